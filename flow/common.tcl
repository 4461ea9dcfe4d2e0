source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_layout {} {
  read_db $::env(STAGE_IN)
  read_libraries
}

proc write_layout {name} {
  set out $::env(STAGE_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Micron value of a database length, and back.
proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }
