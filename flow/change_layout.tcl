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
# Every cell of the frozen layout is locked, so that only the new cells move. A layout that an earlier
# change wrote still holds that change's don't-touch marks, which would refuse the edits.
remove_fillers
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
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
set unstitched {}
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

# CLOCK TREES OF NEW GATES
# A new clock gate drives its registers as the frozen gates do: a root buffer, and a leaf buffer for
# each group of nearby registers, about 24, so that its registers see the latency of their peers. The
# gate goes beside the buffer that drives its clock. The tree builder gave the third builder record a
# level more and clocked it 115 ps after its peers, which took 1,100 hold buffers (run R21).
set leaf_limit 24
proc centre_of_points {points} {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

# Groups of nearby sinks: k-means from evenly spread starts, with as many groups as the limit asks.
proc group_sinks {terms limit} {
  set points {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend points [list $x $y $term]
  }
  set points [lsort -integer -index 0 $points]
  set count [expr {int(ceil([llength $points] / double($limit)))}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {($index * [llength $points]) / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set nearest -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set best $index
          set nearest $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved {}
    foreach group $groups centre $centres {
      lappend moved [expr {[llength $group] ? [centre_of_points $group] : $centre}]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set found {}
  foreach group $groups {
    if {[llength $group]} {
      lappend found $group
    }
  }
  return $found
}

set gates {}
foreach inst $added {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set source {}
  foreach term [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set source [$term getInst]
    }
  }
  if {$source ne {}} {
    $gate setLocation {*}[$source getLocation]
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  set name [$gated getName]
  set root [new_cell $clock_root_buffer clkbuf_root_$name]
  set root_net [new_net clknet_root_$name]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $root_net
  set groups [group_sinks $sinks $leaf_limit]
  $root setLocation {*}[centre_of_points [concat {*}$groups]]
  $root setPlacementStatus PLACED
  set index 0
  foreach group $groups {
    set leaf [new_cell [lindex $clock_buffers 1] clkbuf_leaf_${index}_$name]
    set leaf_net [new_net clknet_leaf_${index}_$name]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    foreach point $group {
      set term [lindex $point 2]
      $term disconnect
      $term connect $leaf_net
    }
    $leaf setLocation {*}[centre_of_points $group]
    $leaf setPlacementStatus PLACED
    incr index
  }
  $gated setSigType CLOCK
  touch $gated
  puts "change: clock gate [$gate getName] drives [llength $sinks] registers through $index leaf buffers"
}
if {[llength $gates]} {
  detailed_placement
}

# CLOCK LEAVES OF NEW FLOPS
# A new flop outside a new gate's tree first hangs on the clock net of some frozen flop of its clock,
# which can lie far away: revision B's first layout left three clock pins over the slew limit (run
# R21). Each moves to the leaf net nearest to it among those below the same gate, or the same port.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "change: no clock source above [$net getName]"
}

set moved_clocks 0
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      dict set leaves [$net getName] [list [clock_source $net] $x $y]
    }
  }
}
foreach inst $unstitched {
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {![dict exists $leaves [$net getName]]} continue
  set source [lindex [dict get $leaves [$net getName]] 0]
  lassign [$inst getLocation] x y
  set best {}
  set nearest 0
  dict for {name leaf} $leaves {
    lassign $leaf leaf_source lx ly
    if {$leaf_source ne $source} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq {} || $distance < $nearest} {
      set best $name
      set nearest $distance
    }
  }
  if {$best ne [$net getName]} {
    $term disconnect
    $term connect [$block findNet $best]
    incr moved_clocks
  }
}
puts "change: $moved_clocks new flops moved to a nearer clock leaf"

# SCAN BY PLACE
# New flops that the edits leave unstitched go into the chains in runs, one run for the flops of each
# leaf clock net, since links between flops of one leaf need no hold buffers. A run goes into the chain
# of the frozen scan flop of its clock nearest to its first flop, right after that flop, so that every
# chain keeps its frozen order and ends. A synchronizer's first stage and a chain's last flop are never
# the neighbour. Each run takes its scan enable through a buffer of its own, since new loads on the frozen
# enable nets, which repair must leave alone, broke setup and hold at their frozen pins.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set source {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq {}} break
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  error "change: no clock port behind [$inst getName]"
}

proc scan_successors {inst} {
  set found 0
  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
      incr found
    }
  }
  return $found
}

if {[llength $unstitched]} {
  set neighbours {}
  set new_flops {}
  foreach inst $unstitched {
    dict set new_flops [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} continue
    if {[string match *stage1* [$inst getName]] || [scan_successors $inst] != 1} continue
    lassign [$inst getLocation] x y
    dict lappend neighbours [clock_port $inst] [list $x $y [$inst getName]]
  }
  set runs {}
  foreach inst $unstitched {
    lassign [$inst getLocation] x y
    dict lappend runs [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  dict for {clock members} $runs {
    set previous {}
    set enable {}
    foreach member [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
      lassign $member x y inst
      if {$previous eq {}} {
        set best {}
        set nearest 0
        foreach candidate [dict get $neighbours [clock_port $inst]] {
          lassign $candidate cx cy name
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$best eq {} || $distance < $nearest} {
            set best $name
            set nearest $distance
          }
        }
      } else {
        set best [$previous getName]
      }
      splice_scan $inst $best
      set enable_term [$inst findITerm SE]
      if {$enable eq {}} {
        set driver [new_cell BUFx2_ASAP7_75t_R scan_enable_$clock]
        set enable [new_net scan_enable_net_$clock]
        [$driver findITerm A] connect [$enable_term getNet]
        [$driver findITerm Y] connect $enable
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
      $enable_term disconnect
      $enable_term connect $enable
      set previous $inst
    }
  }
  puts "change: [llength $unstitched] new flops spliced by place"
}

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
write_layout placed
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
# The estimates before routing can miss the new paths by a few picoseconds, and the slew of a new
# cell's long wire by more: revision B's first layout left 67 pins over the slew limit (run R21). One
# more repair on the extracted wires sizes and buffers new logic only, and the nets of the cells that
# it changes are routed again.
proc electrical_violators {file} {
  report_check_types -violators -max_slew -max_capacitance > $file
  set input [open $file]
  set count [regexp -all {VIOLATED} [read $input]]
  close $input
  return $count
}

extract_wires change_routed
set electrical [electrical_violators $out/electrical_routed.rpt]
if {[sta::worst_slack -max -scene SS] < 0 || [sta::worst_slack -min -scene SS] < 0 || [sta::worst_slack -min -scene FF] < 0 || $electrical} {
  report_corners change_routed
  puts "change: $electrical slew and load violations on extracted wires"
  set before {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  global_route -start_incremental
  # Repair aims 20% inside the limits, since its wires are estimates until they are routed again.
  if {$electrical} {
    repair_design -slew_margin 20 -cap_margin 20
  }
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
