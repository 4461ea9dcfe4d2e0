TOP      := appledore_nto
NUM_LSQ  ?= 128
THREADS  ?= 8
# Checks that a sign-off run makes side by side. Its figures do not depend on it.
SIGNOFF_JOBS ?= 8
BUILD    ?= build/flow
GRADE_SETTINGS ?=

include tools/tools.mk
include tools/sim.mk
include model/model.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan power scan place cts repair global_route route eco final gds picture report image ci-flow check-floorplan early equiv clean-flow FORCE \
        ci bench four-state pytest scan-sim check-vt signoff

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
FAST_LIBS := $(call lib_set,FF)

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan. The HB delay
# cells are kept for hold repair, since a repair that takes them as buffers slows the paths.
DONT_USE  := DFFHQx4_* SDF* HB*

export THREADS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS DONT_USE PLATFORM

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each make that checks a stamp writes its own temporary file, so that branches of make signoff can
# check the same stamp side by side.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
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
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(PNR_STAGE_HOOK) $(GRADE_SETTINGS)
LAYOUT_ENV   = STAGE_OUT=$(@D) DESIGN=$(TOP) SDC_FILE=$(SDC_FUNC) PNR_STAGE_HOOK=$(PNR_STAGE_HOOK) GRADE_SETTINGS=$(GRADE_SETTINGS)
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE | $(2)
	$$(call stamp,$(2) $(FLOW_COMMON) flow/$(1).tcl $(3),$(TOP) $(4))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(LAYOUT_ENV) STAGE_IN=$(2) $$(PNR_RUN) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_OUT)/netlist.v,flow/pin_order.txt))
$(eval $(call layout_stage,power,$(BUILD)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,scan,$(BUILD)/power/power.odb,))
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb,flow/stitch.tcl $(SDC_ALL)))
$(eval $(call layout_stage,cts,$(BUILD)/place/place.odb,$(SDC_ALL)))
$(eval $(call layout_stage,repair,$(BUILD)/cts/cts.odb,$(SDC_ALL)))
$(eval $(call layout_stage,global_route,$(BUILD)/repair/repair.odb,$(SDC_ALL)))
$(eval $(call layout_stage,route,$(BUILD)/global_route/global_route.odb,$(SDC_ALL)))

# An ECO round reads sign-off's extraction when ECO_PARASITICS names its folder (SS.spef, FF.spef), and
# else extracts for itself. It changes nothing on a clean layout.
ECO_PARASITICS ?=
export ECO_PARASITICS
$(eval $(call layout_stage,eco,$(BUILD)/route/route.odb,$(SDC_ALL) $(wildcard $(ECO_PARASITICS)/*.spef),$(ECO_PARASITICS)))
$(eval $(call layout_stage,final,$(BUILD)/eco/eco.odb,$(SDC_ALL)))

floorplan: $(BUILD)/floorplan/floorplan.odb
power: $(BUILD)/power/power.odb
scan: $(BUILD)/scan/scan.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
repair: $(BUILD)/repair/repair.odb
global_route: $(BUILD)/global_route/global_route.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb
$(BUILD)/final/final.def $(BUILD)/final/final.v: $(BUILD)/final/final.odb ;

# GDS
# KLayout streams the final DEF with the platform's layer map and puts the drawn cells in. The SRAMs have
# no drawn layout and keep their LEF abstract.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/gds/inputs.sha: FORCE | $(BUILD)/final/final.odb
	$(call stamp,$(BUILD)/final/final.def flow/gds.py,$(CELL_GDS))

$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds/inputs.sha
	@mkdir -p $(@D)
	klayout -zz -rd design=$(BUILD)/final/final.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fake.*' \
	  -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

gds: $(BUILD)/gds/$(TOP).gds

# PLACED CHECKS AND TIMING
$(BUILD)/report/inputs.sha: FORCE | $(BUILD)/place/place.odb
	$(call stamp,$(BUILD)/place/place.odb $(FLOW_COMMON) flow/report.tcl $(SDC_ALL) $(PNR_CHECKS),$(TOP))

$(BUILD)/report/summary.rpt: $(BUILD)/report/inputs.sha
	$(LAYOUT_ENV) STAGE_IN=$(BUILD)/place/place.odb PNR_HOOK=$(PNR_CHECKS) $(PNR_CHECKED_RUN) flow/report.tcl \
	  > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	@cat $@

report: $(BUILD)/report/summary.rpt

# DROP ESTIMATE
# The static drop of a stage's database (IR_STAGE), or of any database (IR_DB, without its extension),
# at the timer's power, fed at the DPU's landing points, ahead of sign-off's analysis on the routed layout.
IR_STAGE ?= place
IR_DB    ?= $(BUILD)/$(IR_STAGE)/$(IR_STAGE)
IR_OUT   ?= $(BUILD)/ir_estimate
.PHONY: ir-estimate
ir-estimate:
	@test -f $(IR_DB).odb || { echo "no database $(IR_DB).odb"; exit 1; }
	@mkdir -p $(IR_OUT)
	python3 scripts/power_sources.py $(IR_DB).def --vsrc $(IR_OUT)/sources
	STAGE_IN=$(IR_DB).odb STAGE_OUT=$(IR_OUT) SDC_FILE=$(SDC_FUNC) IR_SOURCES=$(IR_OUT)/sources TYPICAL_LIBS="$(call lib_set,TT)" \
	  PNR_STAGE_HOOK=$(PNR_STAGE_HOOK) GRADE_SETTINGS=$(GRADE_SETTINGS) $(PNR_RUN) flow/ir_estimate.tcl > $(IR_OUT)/ir.log 2>&1 \
	  || { tail -20 $(IR_OUT)/ir.log; exit 1; }
	@grep -E '^Net|Percentage drop|Worstcase voltage' $(IR_OUT)/ir.log

# PICTURES
# The placed layout for the floorplan checks, and the routed one that the README shows.
$(BUILD)/place/layout.png: $(BUILD)/place/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/place.def IMAGE=$@ openroad -exit -no_splash flow/image.tcl > $(BUILD)/place/image.log 2>&1

# The two top signal layers keep the routed picture under 300 KB.
doc/layout.png: $(BUILD)/final/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/final.def IMAGE=$@ IMAGE_WIDTH=600 IMAGE_LAYERS="M6 M7" \
	  openroad -exit -no_splash flow/image.tcl > $(BUILD)/final/image.log 2>&1

image: $(BUILD)/place/layout.png
picture: doc/layout.png

# The floorplan drawing with named macros, the keep-out and the edges. It depends on the final DEF
# alone, so that drawing another build folder never reruns or stamps that folder's stages.
.PHONY: floorplan-picture
doc/floorplan.png: $(BUILD)/final/final.def flow/floorplan_image.py
	klayout -zz -rd design=$< -rd out=$@ -rd width=1100 -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -r flow/floorplan_image.py

floorplan-picture: doc/floorplan.png

# CHECKS
check-floorplan: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/place.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The shift runs on the placed netlist unless SCAN_NETLIST names a later one.
SCAN_NETLIST ?= $(BUILD)/place/place.v
scan-sim: $(BUILD)/place/place.odb
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_sim --jobs $(THREADS)

check-vt: $(BUILD)/place/place.odb
	python3 scripts/check_vt.py $(BUILD)/place/place.def

# Share of flops behind a clock gate in the final netlist, with the reason for every register left on a
# free clock.
.PHONY: clock-gating
clock-gating: $(BUILD)/final/final.odb
	python3 scripts/clock_gating.py $(BUILD)/final/final.v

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
# The test command. For the frozen design the model's tests, the four-state reset check, the unit benches,
# the bench with assertions inside the design, and the flow through global placement with its checks,
# equivalence and the early run. For the delivered design, revision B, the bench under sign-off with its
# coverage and mutants, and the early run on its synthesized netlist. For the 900 MHz grade the flow
# through global placement, equivalence and the early run. The frozen design's bench under sign-off is
# make bench.
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-bench -j $(SIGNOFF_JOBS)

pytest:
	python3 -m pytest -q tests

four-state:
	scripts/four_state_check.sh

# Unit benches, each built and run on its own.
.PHONY: unit
UNIT_OUT ?= build/unit
unit:
	python3 tb/unit/run_unit.py --out $(UNIT_OUT) --jobs $(THREADS)

# Every bench run in the simulator with the bench's own assertions on the design's insides, which the
# sign-off bench may not bind.
.PHONY: bench-assertions
bench-assertions:
	scripts/run_bench.sh -j $(THREADS)

ci: pytest four-state ci-flow equiv early unit bench-assertions revb-ci grid-ci grade-ci

# SIGN-OFF
# Every stage from a clean checkout to GDS, the whole sign-off, and the project's own checks on the
# final layout: scan shift through every chain, clock gating, the SLVT share, the floorplan and
# four-state checks. The same for the late change on that layout, for revision B on the late change's
# layout and for the grid change on revision B's, their pictures, and the hand-off views of the grid
# change's layout, which is the one delivered. The 900 MHz grade from its own synthesis to GDS, its
# sign-off and the same scripts, and last its picture and its views.
#
# A sign-off run of this block holds about 12 GB, and a third one beside two others ran the machine out
# of memory (run R22), so at most two run at a time, each on SIGNOFF_BRANCH_JOBS cores. The frozen
# design and the late change are built while the grade is; then the frozen design's sign-off and the
# grade's follow one another, the late change's runs while revision B and the grid change are built,
# and revision B's and the grid change's run side by side last. No branch builds what another one needs.
SIGNOFF_BRANCH_JOBS ?= 4
# Options of every full sign-off run: --record renews runs/signoff.csv after a change that moves its figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base signoff-grade-gds signoff-first signoff-late signoff-later-build signoff-revb signoff-grid
signoff:
	$(MAKE) -j2 --output-sync=target signoff-base signoff-grade-gds
	$(MAKE) -j3 --output-sync=target signoff-first signoff-late signoff-later-build SIGNOFF_JOBS=$(SIGNOFF_BRANCH_JOBS)
	$(MAKE) -j2 --output-sync=target signoff-revb signoff-grid SIGNOFF_JOBS=$(SIGNOFF_BRANCH_JOBS)
	$(MAKE) views
	$(MAKE) grade-picture
	$(MAKE) grade-views

signoff-base:
	$(MAKE) gds eco-layout

signoff-grade-gds: grade-src
	$(GRADE_MAKE) gds

signoff-first:
	$(MAKE) signoff-frozen
	$(MAKE) grade-signoff

signoff-frozen: gds four-state
	signoff run signoff/$(TOP).toml --out build/signoff-full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final/final.v
	$(MAKE) clock-gating
	python3 scripts/check_vt.py $(BUILD)/final/final.def
	python3 scripts/check_floorplan.py --routed --def $(BUILD)/final/final.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

signoff-late:
	$(MAKE) eco-signoff
	$(MAKE) late-change-picture

signoff-later-build:
	$(MAKE) revb-flow REVB_GOAL="eco-gds eco-compare"
	$(MAKE) revb-src
	$(MAKE) grid-layout
	$(MAKE) grid-gds grid-compare

signoff-revb:
	$(MAKE) revb-signoff
	$(MAKE) revb-picture

signoff-grid:
	$(MAKE) grid-signoff
	$(MAKE) grid-picture

# LATE CHANGE
# The change is applied as patches to a copy of the sources, synthesized with the frozen settings and
# laid onto the frozen routed database, whose sources stay as they are. ECO_FROZEN is the frozen build.
ECO_BUILD   ?= build/eco
ECO_FROZEN  ?= $(BUILD)
# The routed layout that the change starts from (final.odb, final.def, final.v), and the synthesis whose
# choices the change's synthesis follows (netlist.v, choices.txt, inputs.sha). Revision B sets both to the
# late change's.
ECO_BASE    ?= $(ECO_FROZEN)/final
ECO_LIKE    ?= $(ECO_BUILD)/frozen-synth
# Options of the netlist patch, and the files that they name.
ECO_PATCH_OPTIONS ?=
ECO_PATCH_FILES   ?=
ECO_PATCHES ?= eco/late_change.patch eco/late_change_bench.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_COPIED  := rtl tb model tests design.json
ECO_LAYOUT  := $(ECO_BUILD)/layout

.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds eco-compare eco-signoff

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort),$(ECO_PATCHES))

# The copied design file names the patched sources, so that sign-off reads them.
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# The frozen sources go through synthesis once more for the choices that the change is built after,
# and must give the frozen netlist byte for byte.
$(ECO_BUILD)/frozen-synth/inputs.sha: FORCE | $(ECO_FROZEN)/synth/netlist.v
	$(call stamp,$(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk $(ECO_FROZEN)/synth/netlist.v,$(RTL) NUM_LSQ=$(NUM_LSQ) $(SYNTH_EFFORT) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(ECO_BUILD)/frozen-synth/netlist.v: private SYNTH_OUT = $(ECO_BUILD)/frozen-synth
$(ECO_BUILD)/frozen-synth/netlist.v: $(ECO_BUILD)/frozen-synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_PARAMETERS="NUM_LSQ=$(NUM_LSQ)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cmp $(@D)/netlist.v $(ECO_FROZEN)/synth/netlist.v || { echo "frozen netlist differs"; rm $@; exit 1; }

$(ECO_BUILD)/synth/inputs.sha: FORCE | $(ECO_SRC)/design.json $(ECO_LIKE)/inputs.sha
	$(call stamp,$(ECO_SRC)/inputs.sha $(ECO_LIKE)/inputs.sha,$(ECO_SRC))

$(ECO_BUILD)/synth/netlist.v: private SYNTH_OUT = $(ECO_BUILD)/synth
$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth/inputs.sha $(ECO_LIKE)/netlist.v
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SOURCES="$$(sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f)" SYNTH_LIKE=$(ECO_LIKE)/choices.txt \
	SYNTH_PARAMETERS="NUM_LSQ=$(NUM_LSQ)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@tail -3 $(@D)/cells.rpt

eco-synth: $(ECO_BUILD)/synth/netlist.v

# The difference between the frozen layout's netlist and the patched netlist, as database edits, and
# the frozen netlist with those edits, which must be proved equal to the patched sources before layout.
$(ECO_BUILD)/patch/inputs.sha: FORCE | $(ECO_BUILD)/synth/netlist.v $(ECO_BASE)/final.def
	$(call stamp,$(ECO_BUILD)/synth/netlist.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_SRC)/inputs.sha scripts/eco_patch.py \
	  tools/equiv.mk tools/equiv_changed.py $(ECO_PATCH_FILES),$(ECO_BASE) $(EQUIV_BUDGET) $(ECO_PATCH_OPTIONS))

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/patch/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/eco_patch.py --frozen $(ECO_BASE)/final.v --changed $(ECO_BUILD)/synth/netlist.v --layout $(ECO_BASE)/final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SLOW_LIBS) --netlist $(@D)/patched.v \
	  --tcl $(@D)/unproved_edits.tcl --report $(@D)/patch.rpt $(ECO_PATCH_OPTIONS)
	$(ECO_EQUIV_RUN)
	mv $(@D)/unproved_edits.tcl $@

eco-patch: $(ECO_BUILD)/patch/edits.tcl

# The edits go onto the frozen final database. Only new cells are placed, and only their nets and
# those of reconnected pins are routed again.
$(ECO_LAYOUT)/inputs.sha: FORCE | $(ECO_BUILD)/patch/edits.tcl
	$(call stamp,$(ECO_BASE)/final.odb $(ECO_BUILD)/patch/edits.tcl $(FLOW_COMMON) flow/change_layout.tcl $(PNR_CHANGE_HOOK) $(SDC_ALL),$(TOP))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/inputs.sha
	$(LAYOUT_ENV) STAGE_IN=$(ECO_BASE)/final.odb CHANGE_EDITS=$(ECO_BUILD)/patch/edits.tcl PNR_CHANGE_HOOK=$(PNR_CHANGE_HOOK) \
	  $(PNR_RUN) flow/change_layout.tcl > $(@D)/change.log 2>&1 || { tail -30 $(@D)/change.log; exit 1; }
	@cat $(@D)/change.timing

eco-layout: $(ECO_LAYOUT)/final.odb

$(ECO_BUILD)/gds/inputs.sha: FORCE | $(ECO_LAYOUT)/final.odb
	$(call stamp,$(ECO_LAYOUT)/final.def flow/gds.py,$(CELL_GDS))

$(ECO_BUILD)/gds/$(TOP).gds: $(ECO_BUILD)/gds/inputs.sha
	@mkdir -p $(@D)
	klayout -zz -rd design=$(ECO_LAYOUT)/final.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fake.*' \
	  -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

eco-gds: $(ECO_BUILD)/gds/$(TOP).gds

# Outline, pins and macros against the frozen layout, and the share of frozen instances that moved.
# The report stays when the comparison fails, so the target is a mark of its own.
$(ECO_BUILD)/compare.pass: $(ECO_LAYOUT)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py --frozen $(ECO_BASE)/final.def --changed $(ECO_LAYOUT)/final.def \
	  --report $(ECO_BUILD)/compare.rpt || { tail -20 $(ECO_BUILD)/compare.rpt; exit 1; }
	@grep -A8 '^instances' $(ECO_BUILD)/compare.rpt
	@touch $@

eco-compare: $(ECO_BUILD)/compare.pass

# The frozen floorplan picture with the cells that the change adds and the sites of those it removes,
# counted as in the comparison above. The rule must follow the ECO variables, since make expands a
# prerequisite list as it reads the rule.
.PHONY: late-change-picture
doc/late_change.png: $(ECO_FROZEN)/final/final.def $(ECO_LAYOUT)/final.def flow/late_change_image.py flow/floorplan_image.py
	klayout -zz -rd frozen=$(ECO_FROZEN)/final/final.def -rd changed=$(ECO_LAYOUT)/final.def -rd out=$@ -rd width=1100 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -r flow/late_change_image.py

late-change-picture: doc/late_change.png

eco-signoff: eco-gds eco-compare
	signoff run signoff/$(TOP)_eco.toml -D eco=$(ECO_BUILD) -D frozen=$(ECO_FROZEN) --out $(ECO_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	python3 scripts/scan_shift.py --netlist $(ECO_LAYOUT)/final.v --out $(ECO_BUILD)/scan_sim --jobs $(THREADS)
	python3 scripts/clock_gating.py $(ECO_LAYOUT)/final.v
	python3 scripts/check_vt.py $(ECO_LAYOUT)/final.def
	python3 scripts/check_floorplan.py --routed --def $(ECO_LAYOUT)/final.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# REVISION B ON THE DELIVERED LAYOUT
# Revision B (the late change's sources with the revision's RTL and bench patches) laid onto the late
# change's routed database by the late change's own rules: synthesized at the delivered period after the
# late change's synthesis choices, patched at the logic difference, proved equal to its sources before
# layout, and placed and routed only where it changed. Its layout is the one delivered. Any of those
# rules for revision B: make revb-flow REVB_GOAL=eco-patch
REVB_BUILD   ?= build/revb
REVB_PATCHES := $(ECO_PATCHES) eco/revision_b.patch eco/revision_b_bench.patch
REVB_LAYOUT  := $(REVB_BUILD)/layout
REVB_OPTIONS := --prefix revb_ --registers eco/revision_b.registers --scan-by-place
REVB_MAKE     = $(MAKE) --no-print-directory ECO_BUILD=$(REVB_BUILD) ECO_BASE=$(ECO_LAYOUT) ECO_LIKE=$(ECO_BUILD)/synth \
                ECO_PATCHES="$(REVB_PATCHES)" ECO_PATCH_OPTIONS="$(REVB_OPTIONS)" ECO_PATCH_FILES=eco/revision_b.registers
REVB_GOAL    ?= eco-layout

.PHONY: revb-src revb-flow revb-four-state revb-signoff revb-picture revb-ci

revb-src:
	$(REVB_MAKE) eco-src
	sed 's|^|$(REVB_BUILD)/src/|' $(REVB_BUILD)/src/rtl/files.f > $(REVB_BUILD)/rtl.f
	sed -e 's|^+incdir+|+incdir+$(REVB_BUILD)/src/|' -e '/^+/!s|^|$(REVB_BUILD)/src/|' $(REVB_BUILD)/src/tb/files.f > $(REVB_BUILD)/tb.f

# The late change's synthesis and layout come first, since revision B follows the one and starts from the other.
revb-flow: eco-layout
	$(REVB_MAKE) $(REVB_GOAL)

revb-four-state: revb-src
	scripts/four_state_check.sh $(REVB_BUILD)/rtl.f $(REVB_BUILD)/sim/four_state $(REVB_BUILD)/tb.f

# The whole sign-off of revision B on the delivered layout, against the late change's layout as its frozen
# start, and the project's own scripts on it.
revb-signoff: revb-four-state
	$(MAKE) revb-flow REVB_GOAL=eco-patch
	signoff run signoff/$(TOP)_revb.toml --early $(REVB_BUILD)/patch/patched.v -D revb=$(REVB_BUILD) -D eco=$(ECO_BUILD) \
	  --out $(REVB_BUILD)/signoff-early
	$(MAKE) revb-flow REVB_GOAL="eco-gds eco-compare"
	signoff run signoff/$(TOP)_revb.toml -D revb=$(REVB_BUILD) -D eco=$(ECO_BUILD) --out $(REVB_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	python3 scripts/scan_shift.py --netlist $(REVB_LAYOUT)/final.v --out $(REVB_BUILD)/scan_sim --jobs $(THREADS)
	python3 scripts/clock_gating.py $(REVB_LAYOUT)/final.v
	python3 scripts/check_vt.py $(REVB_LAYOUT)/final.def
	python3 scripts/check_floorplan.py --routed --def $(REVB_LAYOUT)/final.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The late change's layout with the cells that revision B adds and the sites of those it removes.
doc/revision_b.png: $(ECO_LAYOUT)/final.def $(REVB_LAYOUT)/final.def flow/late_change_image.py flow/floorplan_image.py
	klayout -zz -rd frozen=$(ECO_LAYOUT)/final.def -rd changed=$(REVB_LAYOUT)/final.def -rd out=$@ -rd width=1100 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd change="revision B" -r flow/late_change_image.py

revb-picture: doc/revision_b.png

# The delivered design's bench at 1.25 ns with both bench patches, its coverage and mutants, and an early
# sign-off run on revision B's synthesized netlist. The patched netlist needs the late change's routed
# layout, which CI does not build, so make signoff runs the early check on it.
revb-ci: revb-src $(ECO_BUILD)/synth/netlist.v
	signoff run signoff/$(TOP)_revb.toml --only lock,design,bench,coverage,mutants -D revb=$(REVB_BUILD) \
	  -D eco=$(ECO_BUILD) --out build/signoff-bench-revb -j $(SIGNOFF_JOBS)
	$(REVB_MAKE) eco-synth
	signoff run signoff/$(TOP)_revb.toml --early $(REVB_BUILD)/synth/netlist.v -D revb=$(REVB_BUILD) -D eco=$(ECO_BUILD) \
	  --out build/signoff-early-revb

# THE FREE POOL'S GRID ON THE DELIVERED LAYOUT
# A metal-only change of revision B's routed layout: over the two pool macros the M8 straps go and a via
# stack is built at each supply pin, and only the signal wires that the stacks meet are routed again.
# Each pass starts from revision B's database. A net whose pin vias the router moved is pinned for the
# next pass, which keeps its wire and leaves out the stacks that it meets, and the stage ends with the
# first pass that moves no pin via. Its layout is the one delivered.
GRID_BUILD    ?= build/grid
GRID_LAYOUT   := $(GRID_BUILD)/layout
GRID_PASSES   ?= 8
# Nets that the new stacks meet in revision B's routing, and the two supply nets (plan).
GRID_REROUTED ?= 198
GRID_AREA     := 64.672 95.136 76.488 167.76
GRID_SIGNOFF   = signoff run signoff/$(TOP)_grid.toml -D grid=$(GRID_BUILD) -D revb=$(REVB_BUILD)

.PHONY: grid-flow grid-layout grid-gds grid-compare grid-signoff grid-picture grid-ci

$(GRID_LAYOUT)/inputs.sha: FORCE
	$(call stamp,$(REVB_LAYOUT)/final.def $(FLOW_COMMON) flow/macro_grid.tcl flow/pool_grid.tcl $(SDC_ALL),$(TOP) $(GRID_PASSES))

$(GRID_LAYOUT)/final.odb: $(GRID_LAYOUT)/inputs.sha
	rm -f $(@D)/pinned.txt $(@D)/pool_grid_*.log
	for pass in $$(seq $(GRID_PASSES)); do \
	  $(LAYOUT_ENV) STAGE_IN=$(REVB_LAYOUT)/final.odb GRID_PINNED=$(@D)/pinned.txt $(PNR_RUN) flow/pool_grid.tcl \
	    > $(@D)/pool_grid_$$pass.log 2>&1 || { tail -30 $(@D)/pool_grid_$$pass.log; exit 1; }; \
	  grep '^pool grid' $(@D)/pool_grid_$$pass.log | tail -4; \
	  if grep -q '^pool grid: 0 nets moved' $(@D)/pool_grid_$$pass.log; then cat $(@D)/final.timing; exit 0; fi; \
	done; echo "pool grid: pin vias still move after $(GRID_PASSES) passes"; rm -f $@; exit 1

grid-layout: $(GRID_LAYOUT)/final.odb
$(GRID_LAYOUT)/final.def $(GRID_LAYOUT)/final.v: $(GRID_LAYOUT)/final.odb ;

# Revision B's layout comes first, since the change starts from it.
grid-flow:
	$(MAKE) revb-flow REVB_GOAL=eco-layout
	$(MAKE) grid-layout

$(GRID_BUILD)/gds/inputs.sha: FORCE | $(GRID_LAYOUT)/final.odb
	$(call stamp,$(GRID_LAYOUT)/final.def flow/gds.py,$(CELL_GDS))

$(GRID_BUILD)/gds/$(TOP).gds: $(GRID_BUILD)/gds/inputs.sha
	@mkdir -p $(@D)
	klayout -zz -rd design=$(GRID_LAYOUT)/final.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fake.*' \
	  -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

grid-gds: $(GRID_BUILD)/gds/$(TOP).gds

# Every cell, fill included, and every pin against revision B's layout, and the nets routed again.
$(GRID_BUILD)/compare.pass: $(GRID_LAYOUT)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py --frozen $(REVB_LAYOUT)/final.def --changed $(GRID_LAYOUT)/final.def --metal-only \
	  --untouched V0 M1 V1 --most-rerouted $(GRID_REROUTED) --report $(GRID_BUILD)/compare.rpt \
	  || { tail -20 $(GRID_BUILD)/compare.rpt; exit 1; }
	@grep -E '^(instances|rerouted|supply)' $(GRID_BUILD)/compare.rpt
	@touch $@

grid-compare: $(GRID_BUILD)/compare.pass

# The sign-off of the grid change on revision B's layout, its early run on revision B's routed database,
# and the project's own scripts on its final layout, with the four-state check of revision B's RTL, which
# it keeps.
grid-signoff:
	$(MAKE) grid-flow
	@mkdir -p $(GRID_BUILD)
	sed 's|^|$(REVB_BUILD)/src/|' $(REVB_BUILD)/src/rtl/files.f > $(GRID_BUILD)/rtl.f
	sed -e 's|^+incdir+|+incdir+$(REVB_BUILD)/src/|' -e '/^+/!s|^|$(REVB_BUILD)/src/|' $(REVB_BUILD)/src/tb/files.f > $(GRID_BUILD)/tb.f
	scripts/four_state_check.sh $(GRID_BUILD)/rtl.f $(GRID_BUILD)/sim/four_state $(GRID_BUILD)/tb.f
	$(GRID_SIGNOFF) --early $(REVB_LAYOUT)/final.def --out $(GRID_BUILD)/signoff-early
	$(MAKE) grid-gds grid-compare
	$(GRID_SIGNOFF) --out $(GRID_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	python3 scripts/scan_shift.py --netlist $(GRID_LAYOUT)/final.v --out $(GRID_BUILD)/scan_sim --jobs $(THREADS)
	python3 scripts/clock_gating.py $(GRID_LAYOUT)/final.v
	python3 scripts/check_vt.py $(GRID_LAYOUT)/final.def
	python3 scripts/check_floorplan.py --routed --def $(GRID_LAYOUT)/final.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The grid over the two pool macros in revision B's layout and in the delivered one.
doc/pool_grid.png: $(REVB_LAYOUT)/final.def $(GRID_LAYOUT)/final.def flow/pool_grid_image.py flow/floorplan_image.py
	klayout -zz -rd before=$(REVB_LAYOUT)/final.def -rd after=$(GRID_LAYOUT)/final.def -rd out=$@ -rd width=1100 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -r flow/pool_grid_image.py

grid-picture: doc/pool_grid.png

# The early run of the grid change's level on revision B's synthesized netlist, which CI builds; the
# routed database that the change starts from is make signoff's.
grid-ci: revb-src $(ECO_BUILD)/synth/netlist.v
	$(REVB_MAKE) eco-synth
	$(GRID_SIGNOFF) --early $(REVB_BUILD)/synth/netlist.v --out build/signoff-early-grid

# HAND-OFF VIEWS
# The views of one routed database and each one's check against it. VIEWS_FROM names the folder with
# final.odb and final.def, and VIEWS_GDS its stream, so that every level's database goes through the same
# rules. make views builds those of the delivered layout, the grid change's, and compares its abstract and
# pin table with revision B's, whose slot it takes: its supply straps may differ only over the free pool.
.PHONY: views layout-views
views:
	$(MAKE) grid-flow
	$(MAKE) grid-gds
	$(MAKE) layout-views VIEWS_FROM=$(GRID_LAYOUT) VIEWS_GDS=$(GRID_BUILD)/gds/$(TOP).gds VIEWS_OUT=$(GRID_BUILD)/views
	python3 scripts/check_views.py lef --lef $(GRID_BUILD)/views/lef/$(TOP).lef --def $(REVB_LAYOUT)/final.def \
	  --changed-within $(GRID_AREA) > $(GRID_BUILD)/views/check/slot_lef.txt || { cat $(GRID_BUILD)/views/check/slot_lef.txt; exit 1; }
	@tail -1 $(GRID_BUILD)/views/check/slot_lef.txt
	python3 scripts/check_views.py pins --table $(GRID_BUILD)/views/pins/pins.txt --def $(REVB_LAYOUT)/final.def \
	  --order flow/pin_order.txt > $(GRID_BUILD)/views/check/slot_pins.txt || { cat $(GRID_BUILD)/views/check/slot_pins.txt; exit 1; }
	@tail -1 $(GRID_BUILD)/views/check/slot_pins.txt
# The timing models of the delivered layout against revision B's at each corner. The grid change routes
# signal nets again over the pool, so its models are written again; this shows what that changed. Every
# corner is compared before the target fails.
.PHONY: views-models
views-models:
	$(MAKE) layout-views VIEWS_FROM=$(REVB_LAYOUT) VIEWS_GDS=$(REVB_BUILD)/gds/$(TOP).gds VIEWS_OUT=$(REVB_BUILD)/views
	status=0; for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/check_views.py models --old $(REVB_BUILD)/views/lib/$(TOP)_$$corner.lib \
	    --new $(GRID_BUILD)/views/lib/$(TOP)_$$corner.lib > $(GRID_BUILD)/views/check/models_$$corner.txt \
	    || { cat $(GRID_BUILD)/views/check/models_$$corner.txt; status=1; }; \
	  echo "$$corner: $$(tail -1 $(GRID_BUILD)/views/check/models_$$corner.txt)"; \
	done; exit $$status

VIEWS_FROM    ?= $(BUILD)/final
VIEWS_GDS     ?= $(BUILD)/gds/$(TOP).gds
VIEWS_OUT     ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_FUNC    ?= func
VIEWS_MODES    = $(VIEWS_FUNC) shift
VIEWS_ENV      = VIEWS_FROM=$(VIEWS_FROM) VIEWS_OUT=$(VIEWS_OUT) PNR_STAGE_HOOK=$(PNR_STAGE_HOOK) GRADE_SETTINGS=$(GRADE_SETTINGS)
VIEWS_SCRIPTS := flow/settings.tcl flow/common.tcl $(PNR_STAGE_HOOK) $(GRADE_SETTINGS)

define view_check
	@mkdir -p $(@D)
	python3 scripts/check_views.py $(1) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@
endef

$(VIEWS_OUT)/gds/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/lef/$(TOP).lef: $(VIEWS_FROM)/final.odb flow/views_abstract.tcl flow/pin_order.txt $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_OUT)/log
	$(VIEWS_ENV) $(PNR_RUN) flow/views_abstract.tcl > $(VIEWS_OUT)/log/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/log/abstract.log; exit 1; }
$(VIEWS_OUT)/netlist/$(TOP).v $(VIEWS_OUT)/pins/pins.txt: $(VIEWS_OUT)/lef/$(TOP).lef ;

# Each mode's constraints written out in a session like the final stage's, with the slack of a sample
# of paths, and read back in a second session that measures the same paths. The functional mode of the
# 800 MHz levels reads the ring reset's bound after its own file, as their sign-off does.
VIEWS_SDC_EXTRA_func := constraints/reset_order.sdc
$(VIEWS_OUT)/sdc/%.sdc: constraints/%.sdc $(VIEWS_FROM)/final.odb flow/views_sdc.tcl $(SDC_ALL) constraints/reset_order.sdc $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(VIEWS_OUT)/log $(VIEWS_OUT)/check
	SDC_FILE=$< SDC_EXTRA=$(VIEWS_SDC_EXTRA_$*) SDC_STANDALONE=$@ SLACK_OUT=$(VIEWS_OUT)/check/$*.original.slack $(VIEWS_ENV) \
	  $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_OUT)/log/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/log/sdc_$*.log; exit 1; }

$(VIEWS_OUT)/check/sdc_%.txt: $(VIEWS_OUT)/sdc/%.sdc
	SDC_FILE=$< SLACK_PINS=$(VIEWS_OUT)/check/$*.original.slack SLACK_OUT=$(VIEWS_OUT)/check/$*.standalone.slack \
	  $(VIEWS_ENV) $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_OUT)/log/sdc_$*_readback.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/log/sdc_$*_readback.log; exit 1; }
	$(call view_check,sdc --original $(VIEWS_OUT)/check/$*.original.slack --standalone $(VIEWS_OUT)/check/$*.standalone.slack)

# Timing model and parasitics, one corner a session. The SRAMs have a typical view only, which every
# corner reads.
$(VIEWS_OUT)/lib/$(TOP)_%.lib: $(VIEWS_OUT)/sdc/$(VIEWS_FUNC).sdc $(VIEWS_FROM)/final.odb flow/views_timing.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_OUT)/log
	VIEWS_CORNER=$* VIEWS_LIBS="$(call lib_set,$*)" VIEWS_SDC=$< $(VIEWS_ENV) \
	  $(PNR_RUN) flow/views_timing.tcl > $(VIEWS_OUT)/log/timing_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/log/timing_$*.log; exit 1; }
$(VIEWS_OUT)/spef/$(TOP)_%.spef: $(VIEWS_OUT)/lib/$(TOP)_%.lib ;

$(VIEWS_OUT)/check/liberty_%.txt: $(VIEWS_OUT)/lib/$(TOP)_%.lib scripts/check_views.py
	$(call view_check,liberty --lib $< --report $(VIEWS_OUT)/check/ports_$*.rpt --sdc $(VIEWS_OUT)/check/model_$*.sdc)

$(VIEWS_OUT)/check/lef.txt: $(VIEWS_OUT)/lef/$(TOP).lef scripts/check_views.py
	$(call view_check,lef --lef $< --def $(VIEWS_FROM)/final.def)

$(VIEWS_OUT)/check/pins.txt: $(VIEWS_OUT)/pins/pins.txt scripts/check_views.py
	$(call view_check,pins --table $< --def $(VIEWS_FROM)/final.def --order flow/pin_order.txt)

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(TOP)_$(corner).spef)
$(VIEWS_OUT)/check/spef.txt: $(VIEWS_SPEF) $(VIEWS_OUT)/netlist/$(TOP).v scripts/check_views.py
	$(call view_check,spef --netlist $(VIEWS_OUT)/netlist/$(TOP).v --spef $(VIEWS_SPEF))

VIEWS_FILES := $(VIEWS_OUT)/gds/$(TOP).gds $(VIEWS_OUT)/lef/$(TOP).lef $(VIEWS_OUT)/netlist/$(TOP).v \
               $(VIEWS_OUT)/pins/pins.txt $(VIEWS_SPEF) $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/$(mode).sdc) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/$(TOP)_$(corner).lib)
layout-views: $(VIEWS_FILES) $(VIEWS_OUT)/check/lef.txt $(VIEWS_OUT)/check/pins.txt $(VIEWS_OUT)/check/spef.txt \
       $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/check/sdc_$(mode).txt) \
       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/check/liberty_$(corner).txt)

# 900 MHZ GRADE
# Revision B of the delivered function (the frozen sources with the late change and the revision's
# patches) synthesized and laid out afresh for a 1,111 ps core clock, in the frozen outline with the
# same pins in the same order. Its build folder holds the same stages as the frozen design's, and its
# settings differ only where flow/grade_900.tcl says so.
GRADE_BUILD   ?= build/g900
GRADE_SDC     := constraints/func_900.sdc
GRADE_PATCHES := $(ECO_PATCHES) eco/revision_b.patch eco/revision_b_bench.patch
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_FLOW    ?= flow/grade_900.tcl
GRADE_MAKE     = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC_FUNC=$(GRADE_SDC) \
                 SDC_ALL="$(GRADE_SDC) constraints/reset_order.sdc $(SDC_ALL)" GRADE_SETTINGS=$(GRADE_FLOW) \
                 RTL="$(addprefix $(GRADE_SRC)/,$(shell cat $(GRADE_SRC)/rtl/files.f))"

.PHONY: grade-src grade-flow grade-ci grade-signoff grade-views

$(GRADE_SRC)/inputs.sha: FORCE
	$(call stamp,$(GRADE_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort),$(GRADE_PATCHES))

$(GRADE_SRC)/design.json: $(GRADE_SRC)/inputs.sha
	rm -rf $(addprefix $(GRADE_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(GRADE_SRC)

$(GRADE_BUILD)/design.json: $(GRADE_SRC)/design.json $(GRADE_SDC) scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --period-ns 1.111 --sdc $(GRADE_SDC)

grade-src: $(GRADE_BUILD)/design.json

# Any stage of the grade: make grade-flow GRADE_GOAL=place
GRADE_GOAL ?= gds
grade-flow: grade-src
	$(GRADE_MAKE) $(GRADE_GOAL)

# The grade's placed checks, its equivalence with revision B's sources and its early sign-off run. Its
# bench is revision B's, which revb-ci runs at the delivered period; make grade-bench runs it at 1.111 ns.
.PHONY: grade-bench
grade-bench: grade-src
	signoff run signoff/$(TOP)_900.toml --only lock,design,bench,coverage,mutants -D grade=$(GRADE_BUILD) \
	  -D frozen=$(BUILD) --out build/signoff-bench-900 -j $(SIGNOFF_JOBS)

grade-ci: grade-src
	$(GRADE_MAKE) ci-flow equiv
	signoff run signoff/$(TOP)_900.toml --early $(GRADE_BUILD)/place/place.def -D grade=$(GRADE_BUILD) \
	  -D frozen=$(BUILD) --out build/signoff-early-900

# The patched sources and bench as lists for the simulator, with paths from the project's root.
$(GRADE_BUILD)/rtl.f $(GRADE_BUILD)/tb.f: $(GRADE_SRC)/design.json
	@mkdir -p $(GRADE_BUILD)
	sed 's|^|$(GRADE_SRC)/|' $(GRADE_SRC)/rtl/files.f > $(GRADE_BUILD)/rtl.f
	sed -e 's|^+incdir+|+incdir+$(GRADE_SRC)/|' -e '/^+/!s|^|$(GRADE_SRC)/|' $(GRADE_SRC)/tb/files.f > $(GRADE_BUILD)/tb.f

.PHONY: grade-four-state
grade-four-state: $(GRADE_BUILD)/rtl.f $(GRADE_BUILD)/tb.f
	SIM_PERIOD=1.111 scripts/four_state_check.sh $(GRADE_BUILD)/rtl.f $(GRADE_BUILD)/sim/four_state $(GRADE_BUILD)/tb.f

# Outline, pins and macros against the 800 MHz frozen layout. Every cell is new in the grade, so the
# moved share is not judged.
$(GRADE_BUILD)/compare.pass: grade-flow scripts/compare_frozen.py
	python3 scripts/compare_frozen.py --frozen $(BUILD)/final/final.def --changed $(GRADE_BUILD)/final/final.def \
	  --most-moved 100 --report $(GRADE_BUILD)/compare.rpt || { head -30 $(GRADE_BUILD)/compare.rpt; exit 1; }
	@sed -n '/^die/,/^macros/p' $(GRADE_BUILD)/compare.rpt
	@touch $@

grade-signoff: grade-src grade-four-state
	$(GRADE_MAKE) gds
	$(MAKE) $(GRADE_BUILD)/compare.pass
	signoff run signoff/$(TOP)_900.toml -D grade=$(GRADE_BUILD) -D frozen=$(BUILD) \
	  --out $(GRADE_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	python3 scripts/scan_shift.py --netlist $(GRADE_BUILD)/final/final.v --out $(GRADE_BUILD)/scan_sim --jobs $(THREADS)
	python3 scripts/clock_gating.py $(GRADE_BUILD)/final/final.v
	python3 scripts/check_vt.py $(GRADE_BUILD)/final/final.def
	python3 scripts/check_floorplan.py --routed --def $(GRADE_BUILD)/final/final.def --settings flow/settings.tcl \
	  --pins flow/pin_order.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The grade's views, and its abstract and pin table against the delivered 800 MHz layout, so that the
# grade fits the same slot. Since the grid change, neither has M8 straps over the free pool, and the
# straps on M8 and M9 must be equal.
grade-views: grade-src
	$(GRADE_MAKE) layout-views VIEWS_FROM=$(GRADE_BUILD)/final VIEWS_GDS=$(GRADE_BUILD)/gds/$(TOP).gds \
	  VIEWS_OUT=$(GRADE_BUILD)/views VIEWS_FUNC=func_900
	python3 scripts/check_views.py lef --lef $(GRADE_BUILD)/views/lef/$(TOP).lef --def $(GRID_LAYOUT)/final.def \
	  > $(GRADE_BUILD)/views/check/slot_lef.txt || { cat $(GRADE_BUILD)/views/check/slot_lef.txt; exit 1; }
	@tail -1 $(GRADE_BUILD)/views/check/slot_lef.txt
	python3 scripts/check_views.py pins --table $(GRADE_BUILD)/views/pins/pins.txt --def $(GRID_LAYOUT)/final.def \
	  --order flow/pin_order.txt > $(GRADE_BUILD)/views/check/slot_pins.txt || { cat $(GRADE_BUILD)/views/check/slot_pins.txt; exit 1; }
	@tail -1 $(GRADE_BUILD)/views/check/slot_pins.txt

# The grade's routed layout drawn as the floorplan picture, with each macro named and its cells shaded.
.PHONY: grade-picture
doc/layout_900.png: $(GRADE_BUILD)/final/final.def flow/floorplan_image.py
	klayout -zz -rd design=$< -rd out=$@ -rd width=1100 -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -r flow/floorplan_image.py > $(GRADE_BUILD)/final/image.log 2>&1

grade-picture: doc/layout_900.png
