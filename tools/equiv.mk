EQUIV_OUT     = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/place/place.v
EQUIV_LIBS    = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_BUDGET  ?= 600

# JOB
# The checker refuses inputs in its working folder and any path through a link, so it runs in the
# real build folder and every path below is relative to that.
comma := ,
define EQUIV_JOB
input_paths:
  - ['equiv/reference.v', 'equiv/reference.v.boxes']
  - ['equiv/netlist.v', 'equiv/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
endef
export EQUIV_JOB

# RUN
# The RTL ties the scan outputs low and the layout drives them from the chains, so both sides lose them.
# Only exit 0 is a proof, and exit 2 (no answer within the budget) fails like a difference.
define EQUIV_RUN
@mkdir -p $(EQUIV_OUT)
$(SYNTH) ref --top $(TOP) -G NUM_LSQ=$(NUM_LSQ) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --findings $(EQUIV_OUT)/reference.findings -o $(EQUIV_OUT)/reference.v $(RTL) \
  > $(EQUIV_OUT)/reference.log 2>&1 || { tail -20 $(EQUIV_OUT)/reference.log; exit 1; }
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output\( *\[[0-9]*:0\]\) scan_out;/\1wire\2 scan_out;/' \
  $(EQUIV_NETLIST) > $(EQUIV_OUT)/netlist.v
@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_OUT)/job.yaml
cd "$$(realpath $(BUILD))" && $(EQUIV) --config equiv/job.yaml > equiv/run.log 2>&1; \
  status=$$?; grep -h 'Verdict' equiv/run.log; exit $$status
endef

# LATE CHANGE
# The frozen layout's netlist with the patch against the patched sources, ahead of layout. Only exit 0
# passes. Otherwise the registers that the run did not prove are listed beside its report.
ECO_EQUIV_OUT = $(ECO_BUILD)/patch/equiv
define ECO_EQUIV_JOB
input_paths:
  - ['equiv/reference.v', 'equiv/reference.v.boxes']
  - ['equiv/netlist.v', 'equiv/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath $(ECO_BUILD)/synth/stages)']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET)
max_reported_differences: 100000
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
endef
export ECO_EQUIV_JOB

define ECO_EQUIV_RUN
@mkdir -p $(ECO_EQUIV_OUT)
rm -f $(ECO_EQUIV_OUT)/report.json $(ECO_BUILD)/patch/unproved_registers.txt
$(SYNTH) ref --top $(TOP) -G NUM_LSQ=$(NUM_LSQ) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --findings $(ECO_EQUIV_OUT)/reference.findings -o $(ECO_EQUIV_OUT)/reference.v \
  $$(sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f) > $(ECO_EQUIV_OUT)/reference.log 2>&1 \
  || { tail -20 $(ECO_EQUIV_OUT)/reference.log; exit 1; }
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output\( *\[[0-9]*:0\]\) scan_out;/\1wire\2 scan_out;/' \
  $(ECO_BUILD)/patch/patched.v > $(ECO_EQUIV_OUT)/netlist.v
@printf '%s\n' "$$ECO_EQUIV_JOB" > $(ECO_EQUIV_OUT)/job.yaml
cd "$$(realpath $(ECO_BUILD)/patch)" && $(EQUIV) --config equiv/job.yaml > equiv/run.log 2>&1; \
  status=$$?; grep -h 'Verdict' equiv/run.log; [ $$status -eq 0 ] || { tail -5 equiv/run.log; \
  python3 $(CURDIR)/tools/equiv_changed.py --report equiv/report.json --reference equiv/reference.v --netlist equiv/netlist.v \
    --out unproved_registers.txt && echo "registers not proved:" && cat unproved_registers.txt; exit 1; }
endef
