set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM views come last.
read_liberty -dont_use $env(DONT_USE) {*}$env(SYNTH_LIBS) {*}$env(MACRO_LIBS)
read_lef $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# REGISTERS
# Registers keep their names and polarity, so that the RTL check pairs them and the scan swap finds them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# SOURCES
set parameters {}
foreach pair $env(SYNTH_PARAMETERS) { lappend parameters -parameter $pair }
read_rtl -top $top {*}$parameters {*}$env(SYNTH_SOURCES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# BUILD
# The inner stages change nothing in the netlist, and guide the equivalence check. A late change is
# built after the choices of the frozen run (SYNTH_LIKE), so that its netlist stays close to that one.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like [list -like $env(SYNTH_LIKE)]
}
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages {*}$like

write_netlist $out/netlist.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_memories > $out/memories.rpt
report_choices > $out/choices.txt
