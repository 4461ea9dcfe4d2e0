source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_grid.tcl]

read_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUT
# The straps stop at the keep-out, so the monitor below gets no vias from them. These blockages go again
# once the grid stands.
set keepout [lindex [$block getBlockages] 0]
set box [$keepout getBBox]
set strap_blocks {}
foreach layer $power_layers {
  lappend strap_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CORE GRID
# Rails on M1 and M2 follow the rows, and the row cuts stop them at macros and the keep-out halo. The M2
# rails run along M8, so via stacks join them to the M9 straps.
lassign $power_layers low_strap high_strap
define_pdn_grid -name core -voltage_domains CORE -pins $high_strap
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $high_strap -width [dict get $strap_width $high_strap] \
  -pitch [dict get $strap_pitch $high_strap] -offset [dict get $strap_offset $high_strap]
add_pdn_connect -grid core -layers {M1 M2}
# The stacks keep the deck's cut pitch on every layer, and are narrow so that they leave tracks to the
# router and no wide metal on M5 and M7.
add_pdn_connect -grid core -layers [list M2 $high_strap] -cut_pitch $stack_cut_pitch \
  -max_columns [dict get $stack_columns core]

# MACRO GRIDS
set stack_only [stack_only_instances $stack_only_macros]
if {[llength $stack_only]} {
  macro_grid sram_stacks [dict get $stack_columns sram] [list -instances $stack_only] 0
}
macro_grid sram [dict get $stack_columns sram] -default

pdngen -failed_via_report $env(STAGE_OUT)/failed_vias.rpt

foreach obstruction $strap_blocks {
  odb::dbObstruction_destroy $obstruction
}

write_layout power
