# FOUR-STATE SIMULATION
SIM         ?= poppy
SIM_RTL     ?= rtl/files.f
SIM_BENCH   ?= tb/files.f
SIM_TOP     ?= appledore_nto_tb
SIM_TEST    ?= latency
SIM_OUT     ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD  ?= 1.25

.PHONY: sim-four-state

# Registers and memories start unknown, and the simulator exits non-zero on a failed assertion.
sim-four-state:
	@mkdir -p $(SIM_OUT)
	$(SIM) sim -f $(SIM_RTL) -f $(SIM_BENCH) --top $(SIM_TOP) --threads $(SIM_THREADS) \
	  +test=$(SIM_TEST) +period_ns=$(SIM_PERIOD) > $(SIM_OUT)/$(SIM_TEST).log 2>&1
