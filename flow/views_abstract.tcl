source [file join [file dirname [info script]] common.tcl]

read_db $env(VIEWS_FROM)/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $env(VIEWS_OUT)
set top [$block getName]
file mkdir $out/lef $out/netlist $out/pins

# NETLISTS
# The logical netlist leaves out taps and fill, which have no timing view. The physical one keeps every
# cell and the supply connections, for LVS-style comparisons at the top.
set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $out/netlist/$top.v
write_verilog -include_pwr_gnd $out/netlist/$top.physical.v

# PIN TABLE
# Each pin with its edge, layer and centre, in the order of the pin-order file: edge by edge, and along
# each edge from its south or west end.
set die [$block getDieArea]
set edge_rank {west 0 east 1 north 2 south 3}
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } else {
        error "views: pin [$term getName] does not touch the die edge"
      }
      lappend rows [list [dict get $edge_rank $edge] $along [$term getName] $edge \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
set table [open $out/pins/pins.txt w]
puts $table [format "%-24s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach row [lsort -real -index 1 [lsort -integer -index 0 $rows]] {
  lassign $row rank along name edge layer x y
  puts $table [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $table
file copy -force [file join [file dirname [info script]] pin_order.txt] $out/pins/pin_order.txt

# ABSTRACT
# The abstract writer closes every occupied layer over the die and gives the supplies only their M9
# straps. The signal pins are kept as written, the supplies get their M8 and M9 straps, and the
# obstructions are written again without the implant layers, open over the monitor's keep-out on the
# layers that the keep-out bars, so that the top can place and wire the monitor there.
set raw $out/lef/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set text [read $input]
close $input
set pins_end [string first "  PIN VDD\n" $text]
if {$pins_end < 0} {
  error "views: the abstract has no VDD pin"
}
set head [string range $text 0 [expr {$pins_end - 1}]]
regsub {^# [^\n]*\n} $head {} head

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $power_layers} continue
      dict lappend shapes $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  lappend supplies [$net getName] [$net getSigType] $shapes
}

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $keepout_block_layers} continue
  dict set keepout $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[lsort [dict keys $keepout]] ne [lsort $keepout_block_layers]} {
  error "views: keep-out found on [dict keys $keepout], expected $keepout_block_layers"
}

set lef [open $out/lef/$top.lef w]
puts -nonewline $lef $head
foreach {name type shapes} $supplies {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$type eq {POWER} ? {POWER} : {GROUND}}] ;"
  puts $lef "    PORT"
  foreach layer $power_layers {
    if {![dict exists $shapes $layer]} {
      error "views: $name has no strap on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach rect [dict get $shapes $layer] {
      puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] dx0 dy0 dx1 dy1
# M8 is closed as well, because besides its straps it holds the landing pads of the via stacks under
# the M9 straps. M9 holds nothing but its straps and stays open for the grid above.
set top_level [[$tech findLayer [lindex $power_layers end]] getRoutingLevel]
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level} {
    lappend obstruction_layers [$layer getName]
  }
}
puts $lef "  OBS"
foreach layer $obstruction_layers {
  puts $lef "    LAYER $layer ;"
  if {[dict exists $keepout $layer]} {
    lassign [dict get $keepout $layer] kx0 ky0 kx1 ky1
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $dx0 $dy0 $kx0 $dy1]
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $kx1 $dy0 $dx1 $dy1]
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $kx0 $dy0 $kx1 $ky0]
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $kx0 $ky1 $kx1 $dy1]
  } else {
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" $dx0 $dy0 $dx1 $dy1]
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file delete $raw
puts "views: abstract with [llength [$block getBTerms]] pins, keep-out open on [dict keys $keepout]"
