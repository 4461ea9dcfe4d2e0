source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $env(STAGE_IN)
link_design $env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# The core follows from the measured cell area, the scan flops that replace plain ones after this stage,
# the taps and the macros, at the target utilization and aspect. Every other size below derives from it.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[um [$tap getWidth]] * $row_height}]

set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
foreach pass {1 2} {
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set taps [expr {$core_height / $row_height * ($core_width / $tap_distance + 2)}]
  set core_area [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / $core_utilization}]
}
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: cells %.0f um2, scan growth %.0f, taps about %.0f, macros %.0f; core %.3f x %.3f um" \
  $cell_area $scan_growth [expr {$taps * $tap_area}] $macro_area $core_width $core_height]

# The frozen outline replaces the derived one, so that later netlist changes keep the die.
lassign $frozen_core core_width core_height
puts [format "outline: frozen core %.3f x %.3f um" $core_width $core_height]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $env(PLATFORM)/openRoad/make_tracks.tcl

# KEEP-OUT
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre share_x share_y
set keepout [list \
  [expr {$x0 + $share_x * $core_width - $keepout_width / 2}] \
  [expr {$y0 + $share_y * $core_height - $keepout_height / 2}] \
  [expr {$x0 + $share_x * $core_width + $keepout_width / 2}] \
  [expr {$y0 + $share_y * $core_height + $keepout_height / 2}]]
lassign $keepout kx0 ky0 kx1 ky1
set hx0 [expr {$kx0 - $keepout_halo}]
set hy0 [expr {$ky0 - $keepout_halo}]
set hx1 [expr {$kx1 + $keepout_halo}]
set hy1 [expr {$ky1 + $keepout_halo}]
puts [format "keep-out: %.3f %.3f %.3f %.3f um, halo to %.3f %.3f %.3f %.3f um" {*}$keepout $hx0 $hy0 $hx1 $hy1]

# Rows are cut back to the halo, so that no cell, tap or rail lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {$top <= $hy0 || $bottom >= $hy1} continue
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set left_sites [expr {int(([dbu $hx0] - $origin_x) / $step)}]
  set right_start [expr {$origin_x + int(ceil(double([dbu $hx1] - $origin_x) / $step)) * $step}]
  set right_sites [expr {([$box xMax] - $right_start) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
  odb::dbRow_create $block ${name}_east $row_site $right_start $origin_y $orient HORIZONTAL $right_sites $step
}

set blockage [odb::dbBlockage_create $block [dbu $hx0] [dbu $hy0] [dbu $hx1] [dbu $hy1]]
foreach layer $keepout_block_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}

# MACROS
# Each macro is found by its master and the unit that holds it. The pins of every kit SRAM lie on its
# west edge, so R0 faces them west and MY east.
proc unit_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no $master in $unit"
  }
  lsort -dictionary $found
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [um [$cell getWidth]] [um [$cell getHeight]]
}

# The placer puts the pins on tracks, which can push a macro at the core edge a little past it.
proc place {name x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
  set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
  if {$dx != 0 || $dy != 0} {
    set pitch [dbu 0.048]
    set dx [expr {$dx > 0 ? $pitch : ($dx < 0 ? -$pitch : 0)}]
    set dy [expr {$dy > 0 ? $pitch : ($dy < 0 ? -$pitch : 0)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [um [expr {[$box xMin] + $dx}]] [um [expr {[$box yMin] + $dy}]]] \
      -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

lassign [macro_size fakeram7_64x256] fifo_width fifo_height
lassign [macro_size fakeram_256x128] wide_width wide_height
lassign [macro_size fakeram_256x64] narrow_width narrow_height
lassign [macro_size fakeregfile_128x64] pool_width pool_height

# Transport FIFOs on the west edge, pins east towards admission and the matcher.
place [unit_macros u_capsule_buf fakeram7_64x256] [expr {$x0 + $port_column}] [expr {$y1 - $fifo_height}] MY
place [unit_macros u_wr_fifo fakeram7_64x256] [expr {$x0 + $port_column}] $y0 MY

# Context banks east of the keep-out halo: the narrow halves on the north edge and the wide halves on
# the south edge, bank pair k in column k, columns paired MY and R0 across a pin channel. The pairs
# touch at their plain edges with a gap narrower than two row halos, so no rows are cut between them.
# What is left of the width lies between the last column and the entry FIFO, for the entry path. A
# rowed channel a few um wide there left the grid builder with rails that no strap reached.
set entry_x [expr {$x1 - $port_column - $fifo_width}]
set context_x [expr {$hx1 + $macro_gap / 2}]
set slack [expr {$entry_x - $context_x - 4 * $wide_width - 2 * $macro_channel - $macro_gap}]
if {$slack < 2 * $macro_row_halo + [dict get $strap_pitch M9]} {
  error [format "context columns leave %.3f um before the entry FIFO" $slack]
}
set column_x [list $context_x \
  [expr {$context_x + $wide_width + $macro_channel}] \
  [expr {$context_x + 2 * $wide_width + $macro_channel + $macro_gap}] \
  [expr {$context_x + 3 * $wide_width + 2 * $macro_channel + $macro_gap}]]
foreach wide [unit_macros u_context fakeram_256x128] narrow [unit_macros u_context fakeram_256x64] \
        x $column_x orient {MY R0 MY R0} {
  place $narrow $x [expr {$y1 - $narrow_height}] $orient
  place $wide $x $y0 $orient
}

# Queue-pair state above the keep-out, as a facing pair that ends a gap short of the context columns.
set state_x [expr {$context_x - $macro_gap - 2 * $narrow_width - $macro_channel}]
set state_y [expr {$y1 - $narrow_height}]
if {$state_y < $hy1 + $macro_gap} {
  error [format "queue-pair state reaches %.3f um into the keep-out halo" [expr {$hy1 + $macro_gap - $state_y}]]
}
foreach name [unit_macros u_qp_state fakeram_256x64] x [list $state_x [expr {$state_x + $narrow_width + $macro_channel}]] \
        orient {MY R0} {
  place $name $x $state_y $orient
}

# Free pool between the capsule buffer and the queue-pair state, pins west towards admission. It steps
# west onto the M9 strap grid, so that its first strap stands 1.2 um inside the pin edge: at 0.35 um the
# strap's via stacks left the router no way into the pins.
set strap_spacing [expr {[dict get $strap_pitch M9] / 2}]
set strap_grid [expr {$x0 + [dict get $strap_offset M9] - [dict get $strap_width M9] / 2 - 1.2}]
set pool_x [expr {$state_x - $macro_gap - $pool_width}]
set pool_x [expr {$strap_grid + floor(($pool_x - $strap_grid) / $strap_spacing) * $strap_spacing}]
foreach name [unit_macros u_lid_pool fakeregfile_128x64] index {1 2} {
  place $name $pool_x [expr {$y1 - $index * $pool_height - ($index - 1) * $macro_gap}] R0
}

# Engine FIFOs on the east edge, pins west towards the builder and the matcher.
place [unit_macros u_entry_fifo fakeram7_64x256] $entry_x [expr {$y1 - $fifo_height}] R0
place [unit_macros u_cqe_fifo fakeram_256x128] [expr {$x1 - $port_column - $wide_width}] $y0 R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-50s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# PINS
# The committed pin order lists each edge with its span, as shares of the edge from its south or west
# end, and then its ports in order along the edge. A bus stands for its bits from bit 0 up.
set bits {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict set bits $name [list [list 0 $name]]
  }
}

set edges {}
set input [open [file join [file dirname [info script]] pin_order.txt]]
while {[gets $input line] >= 0} {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  if {[lindex $line 0] in {west east north south}} {
    lassign $line edge from to
    dict set edges $edge span [list $from $to]
    dict set edges $edge ports {}
    continue
  }
  foreach port $line {
    if {![dict exists $bits $port]} {
      error "pin order names $port, which is no port"
    }
    foreach pair [lsort -integer -index 0 [dict get $bits $port]] {
      dict with edges $edge {
        lappend ports [lindex $pair 1]
      }
    }
  }
}
close $input

set die [$block getDieArea]
set placed 0
dict for {edge pins} $edges {
  lassign [dict get $pins span] from to
  set ports [dict get $pins ports]
  set layer [dict get $pin_layers $edge]
  if {$edge in {west east}} {
    set length [um [$die dy]]
  } else {
    set length [um [$die dx]]
  }
  set step [expr {($to - $from) * $length / [llength $ports]}]
  set position [expr {$from * $length + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [um [$die xMax]] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [um [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr placed
  }
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pin order places $placed of $ports ports"
}

write_layout floorplan
