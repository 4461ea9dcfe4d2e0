source [file join [file dirname [info script]] common.tcl]

read_layout
read_sdc $env(SDC_FILE)
source $env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists env(PNR_HOOK)] && $env(PNR_HOOK) ne ""} {
  source $env(PNR_HOOK)
}
set out $env(STAGE_OUT)
set block [ord::get_db_block]

# CHECKS
# The run stops on an unconstrained endpoint, an unclocked register, a supply that does not reach every
# cell and macro, or a cell or macro that is not legally placed.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $out/check_setup.rpt
set input [open $out/check_setup.rpt]
set findings [string trim [read $input]]
close $input
if {$findings ne ""} {
  error "constraints leave gaps:\n$findings"
}
check_power_grid -net VDD -error_file $out/power_grid_vdd.rpt
check_power_grid -net VSS -error_file $out/power_grid_vss.rpt
check_placement -verbose -report_file_name $out/placement.rpt

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/setup_ends.rpt

# SUMMARY
set cells 0
set area 0.0
set flavours {L 0 R 0 SL 0}
set scan_flops 0
set taps 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set area [expr {$area + $size}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set summary [open $out/summary.rpt w]
puts $summary [format "core              %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $summary [format "utilization       %.1f %%" [expr {100 * ($area + $macro_area) / $core_area}]]
puts $summary [format "standard cells    %d without %d taps (%.0f um2 with them), scan flops %d" \
  $cells $taps $area $scan_flops]
dict for {flavour count} $flavours {
  puts $summary [format "  %-3s             %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
# The timer answers in seconds.
puts $summary [format "setup WNS         %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup TNS         %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold WNS          %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
