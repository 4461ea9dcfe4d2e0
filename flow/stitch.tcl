# SCAN STITCHING
# Chains are cut from the globally placed flops of one clock: the core clock's flops in vertical strips
# of equal count, one chain to a strip, and the ring clock's flops in the last chain. A chain climbs the
# west half of its strip and comes down the east half, so both of its ends lie near the south edge.
# SDFH has only QN, so every link inverts.
set block [ord::get_db_block]

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set source [driver $net]
    if {$source eq {}} break
    set gate [$source getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  error "no clock port behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units: a synchronizer's first stage travels with its second, so that the chain leaves the first stage
# only for the second and never ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units {core_clock {} ring_clock {}}
dict for {name inst} $flops {
  if {[regexp {^(.*)stage2(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} continue
  set members [list $inst]
  if {[regexp {^(.*)stage1(.*)$} $name -> head tail]} {
    if {![dict exists $flops ${head}stage2$tail]} {
      error "synchronizer stage $name has no second stage"
    }
    lappend members [dict get $flops ${head}stage2$tail]
  }
  set domain [dict get {clk core_clock ring_clk ring_clock} [clock_root $inst]]
  dict lappend units $domain [list {*}[centre [lindex $members end]] $members]
}

# Strips of equal flop count, and the climbing and falling halves of each.
proc strips {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set strip {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $strip
      set strip {}
    }
  }
  lappend chains $strip
  lmap strip $chains {
    set half [expr {[llength $strip] / 2}]
    set climb [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set fall [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    concat {*}[lmap unit [concat $climb $fall] { lindex $unit 2 }]
  }
}

set chains [concat [strips [dict get $units core_clock] [expr {$scan_chains - 1}]] \
                   [strips [dict get $units ring_clock] 1]]

# The scan input port, past its port buffer if it has one.
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set readers [loads $net]
  if {[llength $readers] == 1} {
    set buffer [[lindex $readers 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The scan output port is driven from a tie cell, possibly through buffers. The pin next to the tie
# moves to the end of the chain, and the tie goes once nothing else reads it.
proc retie {port net} {
  set term [[ord::get_db_block] findBTerm $port]
  set tied [$term getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [driver $tied]
    if {$source eq {}} {
      error "$port has no driver"
    }
    set cell [$source getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} break
    set term [$cell findITerm A]
    set tied [$term getNet]
  }
  if {![string match TIE* [[$cell getMaster] getName]]} {
    error "$port is not tied off"
  }
  $term disconnect
  $term connect $net
  if {![llength [loads $tied]] && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
  }
}

set index 0
foreach chain $chains {
  set net [scan_input_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  retie "scan_out\[$index\]" $net
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}
