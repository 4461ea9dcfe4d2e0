source [file join [file dirname [info script]] settings.tcl]

# A faster grade of the block changes some settings in a file of its own.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# Options that only the tool in use takes come from its own hook.
set clock_tree_limits {}
if {[info exists ::env(PNR_STAGE_HOOK)] && $::env(PNR_STAGE_HOOK) ne ""} {
  source $::env(PNR_STAGE_HOOK)
}

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_layout {} {
  read_db $::env(STAGE_IN)
  read_libraries
}

# Behind the tree every stage times SS for setup and hold and FF for hold. The SRAMs have a typical
# view only, which both corners read.
proc read_layout_corners {} {
  read_db $::env(STAGE_IN)
  define_corners SS FF
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner FF $lib
  }
}

# The port budgets of the SDC count from the mean clock arrival once the tree stands.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::env(DONT_USE)
}

# Extraction of the routed wires, handed to the timer through a SPEF file for both corners.
proc extract_wires {name} {
  set spef $::env(STAGE_OUT)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Setup and hold at each corner, into the log and a summary file of the stage.
proc report_corners {name} {
  set out $::env(STAGE_OUT)
  set summary [open $out/$name.timing w]
  foreach corner {SS FF} {
    set line [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    puts $line
    puts $summary $line
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $out/${name}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold_$corner.rpt
  }
  close $summary
}

proc write_layout {name} {
  set out $::env(STAGE_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Micron value of a database length, and back.
proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Cells by threshold voltage, without taps and fill, and the utilization that counts taps and macros.
proc report_cells {name} {
  set block [ord::get_db_block]
  set cells 0
  set flavours {L 0 R 0 SL 0}
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set area [expr {$area + $size}]
      }
      continue
    }
    set area [expr {$area + $size}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set summary [open $::env(STAGE_OUT)/$name.cells w]
  puts $summary [format "cells %d, utilization %.1f %%" $cells \
    [expr {100 * ($area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
  dict for {flavour count} $flavours {
    puts $summary [format "  %-3s %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $summary
}

# A pin beside a strap's via stack can keep a violation that no routing pass opens. Each cell that a
# leftover violation names steps aside, four sites east in the first round and then to the other side
# and further, and the nets that this touches are routed again. Returns the count of violations left.
proc mend_knots {report_file} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $::signal_layers bottom top
  for {set round 1} {$round <= 3} {incr round} {
    set input [open $report_file]
    set report [read $input]
    close $input
    set knots {}
    foreach {match name} [regexp -all -inline {inst:(\S+)} $report] {
      lappend knots [string map {\\ {}} $name]
    }
    set knots [lsort -unique $knots]
    if {![llength $knots]} break
    puts "route: round $round moves [join $knots {, }]"
    global_route -start_incremental
    set step [expr {($round % 2 ? 4 : -4) * $round * $site}]
    foreach name $knots {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  }
  set input [open $report_file]
  set left [regexp -all {violation type} [read $input]]
  close $input
  puts "route: $left violations left"
  return $left
}
