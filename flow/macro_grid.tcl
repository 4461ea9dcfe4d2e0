# MACRO GRID
# The SRAM supply pins run east to west on M4. Via stacks take them up where the M9 straps cross, and M8
# straps over each macro tie those straps together. Stacks that would meet an M8 strap of the other
# supply are left out, which the failed via report lists.
proc macro_grid {name columns placement {low_straps 1}} {
  lassign $::power_layers low_strap high_strap
  define_pdn_grid -name $name -voltage_domains CORE -macro {*}$placement -halo [list $::macro_row_halo]
  if {$low_straps} {
    add_pdn_stripe -grid $name -layer $low_strap -width [dict get $::strap_width $low_strap] \
      -pitch [dict get $::strap_pitch $low_strap] -offset [dict get $::strap_offset $low_strap]
  }
  add_pdn_connect -grid $name -layers [list M4 $high_strap] -cut_pitch $::stack_cut_pitch -max_columns $columns
  # The kit's deck needs a wider cut pitch between the two strap layers than the via rule gives.
  if {$low_straps} {
    add_pdn_connect -grid $name -layers $::power_layers -cut_pitch 0.114
  }
}

# STACK-ONLY MACROS
# An M8 strap blocks the stacks of the pins within about 2 um of it, so a small macro whose drop limits
# takes stacks at every pin and no M8 straps. Its instances are the placed macros that match the pattern.
proc stack_only_instances {pattern} {
  set names {}
  if {$pattern eq ""} {
    return $names
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
