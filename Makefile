TOP      := appledore_nto
NUM_LSQ  ?= 128
THREADS  ?= 8
BUILD    ?= build/flow

include tools/tools.mk
include tools/sim.mk
include model/model.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan power scan place report image ci-flow check-floorplan early equiv clean-flow FORCE \
        ci bench four-state pytest

# SOURCES
RTL ?= $(shell cat rtl/files.f)
SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL   := $(SDC_FUNC) $(SDC_SHIFT) constraints/electrical.sdc constraints/crossings.sdc

# KIT
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM
VTS       := L R SL
TECH_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS    := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
lib_set    = $(foreach vt,$(VTS),$(foreach g,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(g)))
SLOW_LIBS := $(call lib_set,SS)

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan. The HB delay
# cells are kept for hold repair, since a repair that takes them as buffers slows the paths.
DONT_USE  := DFFHQx4_* SDF* HB*

export THREADS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS DONT_USE PLATFORM

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_OUT := $(BUILD)/synth
$(SYNTH_OUT)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk,$(RTL) NUM_LSQ=$(NUM_LSQ) $(SYNTH_EFFORT) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(SYNTH_OUT)/netlist.v: $(SYNTH_OUT)/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_PARAMETERS="NUM_LSQ=$(NUM_LSQ)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	@tail -3 $(SYNTH_OUT)/cells.rpt

synth: $(SYNTH_OUT)/netlist.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF for other tools.
FLOW_COMMON := flow/settings.tcl flow/common.tcl
LAYOUT_ENV   = STAGE_OUT=$(@D) DESIGN=$(TOP) SDC_FILE=$(SDC_FUNC)
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE | $(2)
	$$(call stamp,$(2) $(FLOW_COMMON) flow/$(1).tcl $(3),$(TOP))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(LAYOUT_ENV) STAGE_IN=$(2) $$(PNR_RUN) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_OUT)/netlist.v,flow/pin_order.txt))
$(eval $(call layout_stage,power,$(BUILD)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,scan,$(BUILD)/power/power.odb,))
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb,flow/stitch.tcl $(SDC_ALL)))

floorplan: $(BUILD)/floorplan/floorplan.odb
power: $(BUILD)/power/power.odb
scan: $(BUILD)/scan/scan.odb
place: $(BUILD)/place/place.odb

# PLACED CHECKS AND TIMING
$(BUILD)/report/inputs.sha: FORCE | $(BUILD)/place/place.odb
	$(call stamp,$(BUILD)/place/place.odb $(FLOW_COMMON) flow/report.tcl $(SDC_ALL) $(PNR_CHECKS),$(TOP))

$(BUILD)/report/summary.rpt: $(BUILD)/report/inputs.sha
	$(LAYOUT_ENV) STAGE_IN=$(BUILD)/place/place.odb PNR_HOOK=$(PNR_CHECKS) $(PNR_CHECKED_RUN) flow/report.tcl \
	  > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	@cat $@

report: $(BUILD)/report/summary.rpt

# PICTURE
$(BUILD)/place/layout.png: $(BUILD)/place/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/place.def IMAGE=$@ openroad -exit -no_splash flow/image.tcl > $(BUILD)/place/image.log 2>&1

image: $(BUILD)/place/layout.png

# CHECKS
check-floorplan: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/place.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/place.def --out build/signoff-early

ci-flow: $(BUILD)/report/summary.rpt check-floorplan

# EQUIVALENCE
# The placed netlist, with scan stitched, against the RTL.
equiv: $(BUILD)/place/place.odb
	$(EQUIV_RUN)

clean-flow:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The test command: the bench and its mutants under sign-off, the model's tests, the four-state
# reset check, the flow through global placement with its checks, equivalence and the early run.
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff-bench

pytest:
	python3 -m pytest -q tests

four-state:
	scripts/four_state_check.sh

ci: bench pytest four-state ci-flow equiv early
