source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_sdc $env(SDC_FILE)
source $env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own and clock them well before the flops. Their
# clock pins leave the root net here and join the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $term
  }
}
foreach term $sram_clock_pins {
  $term disconnect
}

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_limits

# Leaf nets of the core clock that reach registers through buffers alone, not through a clock gate.
proc register_leaf_nets {net} {
  set found {}
  set registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set cell [[$term getInst] getMaster]
    if {[string match {BUF*} [$cell getName]]} {
      lappend found {*}[register_leaf_nets [[[$term getInst] findITerm Y] getNet]]
    } elseif {[string match {SDFH*} [$cell getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend found $net
  }
  return $found
}

# The nets one level above them, which carry the leaf buffers.
set branch_nets {}
foreach net [register_leaf_nets $clock_net] {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set branch [[[$term getInst] findITerm A] getNet]
      dict set branch_nets [$branch getName] $branch
    }
  }
}
puts "clock tree: [dict size $branch_nets] branch nets above the register leaves of clk"

# Each SRAM gets a leaf buffer of its own on the branch net that passes nearest its clock pin, placed
# beside the leaf buffers there, so that it sees about the latency of their flops. A leaf net stretched to
# reach the SRAM clocked it up to 110 ps late, and a buffer at the pin loaded the branch with the wire.
# The pool's two clock pins share one buffer.
set db [ord::get_db]
set leaf_master [$db findMaster $sram_clock_buffer]
set sram_clock_net {}
set sram_clock_buffers {}
foreach term $sram_clock_pins {
  set sram [$term getInst]
  if {[dict exists $sram_clock_net [$sram getName]]} {
    $term connect [dict get $sram_clock_net [$sram getName]]
    continue
  }
  lassign [$term getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e12
  dict for {name net} $branch_nets {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
  }
  set index [dict size $sram_clock_net]
  set buffer [odb::dbInst_create $block $leaf_master sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $term connect $leaf
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  dict set sram_clock_net [$sram getName] $leaf
  dict set sram_clock_buffers [$sram getName] $buffer
  puts [format "clock tree: %s on %s, %.1f um from its nearest pin" [$sram getName] [$best getName] [um $best_distance]]
}
global_connect
detailed_placement

# Where the wire to the SRAM still makes it late against the flops, its buffer moves up the tree a level
# at a time. An early SRAM clock costs only setup into the SRAM, which has room, and saves hold buffers
# on its inputs.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
proc sram_lateness {sram} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 [lindex [get_pins $sram/*clk] 0]}
  regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
  expr {($early + $late) / 2 - [mean_clock_arrival clk SS]}
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  dict for {sram buffer} $sram_clock_buffers {
    set lateness [sram_lateness $sram]
    if {$lateness <= $sram_clock_lateness} continue
    set input [$buffer findITerm A]
    set upper {}
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set upper [[[$term getInst] findITerm A] getNet]
      }
    }
    if {$upper eq {}} continue
    $input connect $upper
    puts [format "clock tree: %s %.1f ps late, its buffer moves up to %s" $sram $lateness [$upper getName]]
  }
}
estimate_parasitics -placement
dict for {sram buffer} $sram_clock_buffers {
  puts [format "clock tree: %s %.1f ps from the mean register latency at SS" $sram [sram_lateness $sram]]
}

# PORT BUDGETS
read_sdc $env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew > $env(STAGE_OUT)/skew.rpt
report_clock_latency > $env(STAGE_OUT)/latency.rpt
report_corners cts

check_placement

write_layout cts
