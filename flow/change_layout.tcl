source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set change_repair_limits {}
if {[info exists env(PNR_CHANGE_HOOK)] && $env(PNR_CHANGE_HOOK) ne ""} {
  source $env(PNR_CHANGE_HOOK)
}

# EDIT PROCEDURES
proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc loaded_outputs {inst} {
  set loaded {}
  foreach net [output_nets $inst] {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loaded $net
        break
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loaded $net
    }
  }
  return $loaded
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "change: cannot create $name of $master"
  }
  lappend ::added $cell
  return $cell
}

# A frozen net from its driver pin, since buffers split many nets after synthesis.
proc frozen_net {name pin} {
  set net [[find_inst $name] findITerm $pin]
  set net [$net getNet]
  if {$net eq "NULL"} {
    error "change: $name/$pin drives no net"
  }
  touch $net
  return $net
}

proc sink_term {name pin} {
  return [[find_inst $name] findITerm $pin]
}

proc sink_net {name pin} {
  return [[sink_term $name $pin] getNet]
}

# An input port's net, past its port buffer and any hold buffers in front of it, since sign-off wants
# a buffer between every port and its logic.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set readers {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend readers $term
      }
    }
    if {[llength $readers] != 1} break
    set buffer [[lindex $readers 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] && ![string match HB* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }
  touch $net
  return $net
}

# The input of an output port's buffer.
proc port_term {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] findITerm A]
    }
  }
  error "change: output $name has no port buffer"
}

proc reconnect {term net} {
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

# A new flop takes the scan input of the next flop in a chain of its own clock, and feeds that flop
# in turn. Its scan enable is the neighbour's.
proc splice_scan {flop neighbour} {
  set neighbour [find_inst $neighbour]
  set link [[$neighbour findITerm QN] getNet]
  set next {}
  foreach term [$link getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
      lappend next $term
    }
  }
  if {[llength $next] != 1} {
    error "change: [$neighbour getName] has no single scan successor"
  }
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  reconnect [lindex $next 0] [[$flop findITerm QN] getNet]
  lappend ::stitched [$flop getName]
}

# FROZEN STATE
# Every cell of the frozen layout is locked, so that only the new cells move.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set unloaded {}
foreach inst [$block getInsts] {
  if {[llength [output_nets $inst]] && ![llength [loaded_outputs $inst]]} {
    dict set unloaded [$inst getName] 1
  }
}

# EDITS
set touched {}
set added {}
set stitched {}
global_route -start_incremental
source $env(CHANGE_EDITS)

# DEAD LOGIC
# Cells that fed only the reconnected pins go, with the buffers behind them. Cells that had no load in
# the frozen layout stay as they were.
set swept 0
for {set round 0} {$round < 64} {incr round} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isSequential]} continue
    if {[dict exists $unloaded [$inst getName]] || [string match ICG* [$master getName]]} continue
    if {[llength [output_nets $inst]] && ![llength [loaded_outputs $inst]]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
global_connect
puts "change: [llength $added] cells added, $swept cells swept, [dict size $touched] nets touched"

# PLACEMENT
# Each new cell starts at the centre of the pins that it connects to, found over a few rounds for cells
# that meet only other new cells. Wide nets (clock, scan enable) do not pull.
proc centre_of {inst {widest 24}} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $widest} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set place [centre_of $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    set place [centre_of $inst 1000000]
    if {![llength $place]} {
      error "change: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

# REPAIR
# Frozen cells and untouched nets are held, so repair sizes only new cells and buffers only the new and
# reconnected nets.
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells -quiet [dict keys $frozen]]
set_dont_touch [get_nets -quiet $kept_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp {*}$change_repair_limits
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin {*}$change_repair_limits
set_dont_use [get_lib_cells {*/HB*}]
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
  }
}

# ROUTING
# The wires of every touched net go, and the router draws them again from the new guides.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "change: $rerouted nets routed again"
global_route -end_incremental
lassign $signal_layers bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
mend_knots $out/drc.rpt

# ROUND ON EXTRACTED WIRES
# The estimates before routing can miss the new paths by a few picoseconds. One more repair on the
# extracted wires sizes and buffers new logic only, and the nets of the cells that it changes are
# routed again.
extract_wires change_routed
if {[sta::worst_slack -max -scene SS] < 0 || [sta::worst_slack -min -scene SS] < 0 || [sta::worst_slack -min -scene FF] < 0} {
  report_corners change_routed
  set before {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp {*}$change_repair_limits
  unset_dont_use [get_lib_cells {*/HB*}]
  repair_timing -hold -hold_margin $hold_margin {*}$change_repair_limits
  set_dont_use [get_lib_cells {*/HB*}]
  detailed_placement
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
  }
  puts "change: $again nets routed again after the round"
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  mend_knots $out/drc.rpt
}
check_antennas -report_file $out/antenna.rpt

# FILL
dict for {name status} $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/placement.rpt

# TIMING ON EXTRACTED WIRES
extract_wires change
report_corners change
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_cells change
set summary [open $out/change.edits w]
puts $summary "cells added [llength $added], swept $swept, nets routed again $rerouted"
puts $summary "scan flops spliced: [join $stitched {, }]"
close $summary

# The views of the hand-off read the database under the final stage's names.
write_layout final

# NETLIST
set empty_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $out/final.v
