source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_grid.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)
set block [ord::get_db_block]
set halo [dbu $macro_row_halo]

# POOL MACROS
set pool [stack_only_instances $pool_macros]
if {[llength $pool] != 2} {
  error "pool grid: expected the two pool macros, found [llength $pool]"
}
set areas {}
foreach name $pool {
  set box [[$block findInst $name] getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside_pool {box} {
  foreach area $::areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# A supply shape as {net layer xmin ymin xmax ymax}, a via as the boxes of its layers.
proc supply_shapes {net box} {
  if {![$box isVia]} {
    return [list [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set shapes {}
  lassign [$box getViaXY] x y
  foreach part [[via_of $box] getBoxes] {
    lappend shapes [list $net [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] \
      [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
  }
  return $shapes
}

proc pool_supply_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach wire [[$::block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[inside_pool $box]} {
          lappend shapes {*}[supply_shapes $net $box]
        }
      }
    }
  }
  return $shapes
}

# OLD MACRO GRID
# The M8 straps over the two macros go, with their vias and the stacks that the straps left. The M9
# straps run the whole height of the core and stay.
set before [pool_supply_shapes]
set removed {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[inside_pool $box]} {
        lappend removed $box
      }
    }
  }
}
puts "pool grid: [llength $removed] supply shapes removed over [join $pool {, }]"
foreach box $removed {
  odb::dbSBox_destroy $box
}

# STACKS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
macro_grid sram_stacks [dict get $stack_columns sram] [list -instances $pool] 0
pdngen -failed_via_report $out/failed_vias.rpt

set known {}
foreach shape $before {
  dict set known $shape 1
}

# EDGE STRAPS
# An M9 strap that crosses a macro's west edge, where its signal pins are, keeps only the stacks that it
# had: new ones there would crowd the wires into those pins for a sliver of strap.
set edges {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      foreach name $pool {
        set macro [[$block findInst $name] getBBox]
        if {[$box xMin] < [$macro xMin] && [$box xMax] > [$macro xMin]} {
          lappend edges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
set edge_shapes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![inside_pool $box]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach edge [lsort -unique $edges] {
        lassign $edge x0 x1
        if {$x >= $x0 && $x <= $x1} {
          lappend edge_shapes $box
          break
        }
      }
    }
  }
}
set dropped 0
foreach box $edge_shapes {
  set old 1
  foreach shape [supply_shapes [[[$box getSWire] getNet] getName] $box] {
    if {![dict exists $known $shape]} {
      set old 0
    }
  }
  if {!$old} {
    odb::dbSBox_destroy $box
    incr dropped
  }
}
puts "pool grid: [llength [lsort -unique $edges]] edge straps, $dropped new shapes on them dropped"

set added {}
foreach shape [pool_supply_shapes] {
  if {![dict exists $known $shape]} {
    lappend added $shape
  }
}
puts "pool grid: [llength $added] new supply shapes"

# NETS THAT THE STACKS MEET
# A signal wire meets a new shape when it overlaps it or comes within the wide-metal spacing (72 nm).
proc shape_parts {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set bounds [$via getBBox]
    set x [expr {[[$shape getBox] xMin] - [$bounds xMin]}]
    set y [expr {[[$shape getBox] yMin] - [$bounds yMin]}]
    set parts {}
    foreach part [$via getBoxes] {
      lappend parts [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
    return $parts
  }
  set box [$shape getBox]
  return [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc nets_meeting {shapes spacing} {
  set by_layer {}
  foreach shape $shapes {
    dict lappend by_layer [lindex $shape 1] [lrange $shape 2 5]
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set met {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set bounds [[$net getWire] getBBox]
    set near 0
    foreach area $::areas {
      lassign $area x0 y0 x1 y1
      if {[$bounds xMax] >= $x0 - $spacing && [$bounds xMin] <= $x1 + $spacing &&
          [$bounds yMax] >= $y0 - $spacing && [$bounds yMin] <= $y1 + $spacing} {
        set near 1
      }
    }
    if {!$near} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      foreach part [shape_parts $shape] {
        lassign $part layer a0 b0 a1 b1
        if {![dict exists $by_layer $layer]} continue
        foreach box [dict get $by_layer $layer] {
          lassign $box x0 y0 x1 y1
          if {$a1 > $x0 - $spacing && $a0 < $x1 + $spacing && $b1 > $y0 - $spacing && $b0 < $y1 + $spacing} {
            dict set met [$net getName] $layer 1
            break
          }
        }
      }
    }
  }
  return $met
}

set met [nets_meeting $added [dbu 0.072]]

# PINNED NETS
# A net whose pin vias the router moved in an earlier pass keeps its wire, and the new stacks that it
# meets are left out, so that M1 and V1 stay as they were.
set pinned {}
if {[file exists $env(GRID_PINNED)]} {
  set input [open $env(GRID_PINNED)]
  foreach name [split [string trim [read $input]] \n] {
    if {$name ne ""} {
      dict set pinned $name 1
    }
  }
  close $input
}

set report [open $out/met_nets.rpt w]
dict for {name layers} $met {
  puts $report "$name [lsort [dict keys $layers]]"
}
close $report
puts "pool grid: [dict size $met] signal nets meet the new shapes"

# ROUTING
# The router mends the wires that the stacks meet where they lie, and the rest of the routing stays. A
# stack that still meets a wire after a round, where more wires cross the macro than its tracks hold,
# is left out and the round repeats.
proc violations {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set found {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
    lappend found [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  return $found
}

proc stacks_near {markers} {
  set reach_x [dbu 0.05]
  set reach_y [dbu 0.2]
  set centres {}
  foreach net {VDD VSS} {
    foreach wire [[$::block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![inside_pool $box] || ![$box isVia] && [[$box getTechLayer] getName] eq "M9"} continue
        foreach marker $markers {
          lassign $marker x0 y0 x1 y1
          if {[$box xMax] > $x0 - $reach_x && [$box xMin] < $x1 + $reach_x &&
              [$box yMax] > $y0 - $reach_y && [$box yMin] < $y1 + $reach_y} {
            dict set centres [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
            break
          }
        }
      }
    }
  }
  return [dict keys $centres]
}

# A stack is every supply shape of one net on the pin row and strap column of a marked shape.
proc remove_stacks {centres} {
  set pitch [dbu 0.05]
  set gone {}
  foreach net {VDD VSS} {
    foreach wire [[$::block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![inside_pool $box]} continue
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach centre $centres {
          lassign $centre owner cx cy
          if {$owner eq $net && abs($y - $cy) < $pitch && abs($x - $cx) < [dbu 0.5]} {
            lappend gone $box
            dict set ::left_out [list $net [format %.3f [um $cx]] [format %.3f [um $cy]]] 1
            break
          }
        }
      }
    }
  }
  foreach box $gone {
    odb::dbSBox_destroy $box
  }
  return [llength $gone]
}

proc stacks_meeting {names spacing} {
  set by_layer {}
  foreach supply [pool_supply_shapes] {
    if {[lindex $supply 1] ne "M9"} {
      dict lappend by_layer [lindex $supply 1] $supply
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set centres {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      foreach part [shape_parts $shape] {
        lassign $part layer a0 b0 a1 b1
        if {![dict exists $by_layer $layer]} continue
        foreach supply [dict get $by_layer $layer] {
          lassign $supply owner supply_layer x0 y0 x1 y1
          if {$a1 > $x0 - $spacing && $a0 < $x1 + $spacing && $b1 > $y0 - $spacing && $b0 < $y1 + $spacing} {
            dict set centres [list $owner [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] 1
          }
        }
      }
    }
  }
  return [dict keys $centres]
}

set left_out {}
set pinned_met {}
foreach name [dict keys $pinned] {
  if {[dict exists $met $name]} {
    lappend pinned_met $name
    dict unset met $name
  }
}
if {[llength $pinned_met]} {
  set centres [stacks_meeting $pinned_met [dbu 0.072]]
  puts "pool grid: [llength $pinned_met] pinned nets leave out [remove_stacks $centres] shapes of [llength $centres] stacks"
}

# PIN VIAS
proc pin_vias {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach part [shape_parts $shape] {
      if {[lindex $part 0] in {M1 V1}} {
        lappend found $part
      }
    }
  }
  return [lsort $found]
}
set vias_before {}
foreach name [dict keys $met] {
  dict set vias_before $name [pin_vias [$block findNet $name]]
}

# HELD WIRES
# The router moves neighbours to make way, and moved pin vias would change M1. Every other signal net is
# held for the rounds as special wiring, a copy of its own shapes, while its wire stays aside unchanged.
set held {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $met [$net getName]]} continue
  set wire [$net getWire]
  set copy NULL
  if {$wire ne "NULL"} {
    set copy [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bounds [$via getBBox]
        odb::dbSBox_create $copy $via [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}] NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held $net $wire $copy
}
puts "pool grid: [expr {[llength $held] / 3}] nets held"

lassign $signal_layers bottom top
for {set round 1} {$round <= 4} {incr round} {
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set markers [violations $out/drc.rpt]
  puts "pool grid: round $round leaves [llength $markers] violations"
  if {![llength $markers] || $round == 4} break
  set centres [stacks_near $markers]
  puts "pool grid: round $round leaves out [remove_stacks $centres] shapes of [llength $centres] marked stacks"
}
set moved {}
foreach name [dict keys $met] {
  if {[pin_vias [$block findNet $name]] ne [dict get $vias_before $name]} {
    lappend moved $name
  }
}
set output [open $env(GRID_PINNED) a]
foreach name $moved {
  puts $output $name
}
close $output
puts "pool grid: [llength $moved] nets moved their pin vias"

foreach {net wire copy} $held {
  if {$copy ne "NULL"} {
    odb::dbSWire_destroy $copy
    $wire attach $net
  }
  $net clearSpecial
}

set report [open $out/left_out.rpt w]
foreach stack [lsort [dict keys $left_out]] {
  puts $report $stack
}
close $report
puts "pool grid: [dict size $left_out] stacks left out"

# CHECKS
check_antennas -report_file $out/antenna.rpt
check_power_grid -net VDD -error_file $out/power_grid_vdd.rpt
check_power_grid -net VSS -error_file $out/power_grid_vss.rpt

# TIMING ON EXTRACTED WIRES
extract_wires final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_cells final

write_layout final

# NETLIST
set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $out/final.v
