source [file join [file dirname [info script]] common.tcl]

# An estimate of the static drop on a placed or routed database, before sign-off's own analysis. Cells
# take the timer's power at TT with its default activity on placement wires, and each SRAM its Liberty
# power plus the specification's 5 mW. The DPU's landing points feed each rail.
read_db $env(STAGE_IN)
foreach lib [concat $env(TYPICAL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc $env(SDC_FILE)
source $env(PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set out $env(STAGE_OUT)
file mkdir $out

# SRAM POWER
set macro_watts 0.005
set summary [open $out/ir_estimate.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  report_power -instances [get_cells $name] -format json > $out/macro_power.json
  set input [open $out/macro_power.json]
  regexp {"total": ([0-9.e+-]+)} [read $input] -> liberty_watts
  close $input
  set watts [expr {$liberty_watts + $macro_watts}]
  set_pdnsim_inst_power -inst $name -power $watts
  puts $summary [format "macro %s %.3f mW" $name [expr {1000 * $watts}]]
}
report_power > $out/power.rpt

# DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $env(IR_SOURCES)/$net.csv -voltage_file $out/$net.voltage.csv
}
close $summary
