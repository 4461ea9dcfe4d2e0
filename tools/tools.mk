# SYNTHESIS
SYNTH         := gatesyn
SYNTH_EFFORT  ?= high
SYNTH_RUN      = $(SYNTH) --run-record $(SYNTH_OUT)/run.json tools/synth.tcl

# PLACE AND ROUTE
# The checked run stops on a constraint that names nothing, and ends with the checks of pnr_checks.tcl.
PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_CHECKED_RUN = $(PNR) --run-record $(@D)/run.json --no-guess -exit -no_splash -threads $(THREADS)
PNR_CHECKS    := tools/pnr_checks.tcl
# Options of the layout stages that only this tool takes.
PNR_STAGE_HOOK := tools/pnr_stages.tcl
# Options of the late change's repair that only this tool takes.
PNR_CHANGE_HOOK := tools/pnr_change.tcl

# SIMULATION AND EQUIVALENCE
SIM           := poppy
EQUIV         := eqcheck

include tools/equiv.mk
