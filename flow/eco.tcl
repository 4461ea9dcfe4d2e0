source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)

# PARASITICS
# A round after sign-off reads its extraction, one file a corner. Without one the router's extraction
# stands in.
proc extract_or_read {} {
  if {$::env(ECO_PARASITICS) ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
    }
  } else {
    extract_wires eco_before
  }
}
extract_or_read

# VIOLATIONS
# Setup and hold at both corners, and slew, load and fanout, as sign-off judges them.
proc violations {file} {
  report_check_types -violators -format end -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $file
  set input [open $file]
  set count [regexp -all {VIOLATED} [read $input]]
  close $input
  return $count
}
set found [violations $out/violations_before.rpt]
report_corners eco_before
puts "eco: $found violations"

# ROUND
# Only cells that the repairs add or size move, and only the nets that they touch are routed again.
if {$found} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed [$inst getName]
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use [get_lib_cells {*/HB*}]
  repair_timing -hold -hold_margin 0
  set_dont_use [get_lib_cells {*/HB*}]
  detailed_placement
  foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  lassign $signal_layers bottom top
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  mend_knots $out/drc.rpt
  check_antennas -report_file $out/antenna.rpt
  extract_wires eco
  puts "eco: [violations $out/violations_after.rpt] violations left"
}
report_corners eco

write_layout eco
