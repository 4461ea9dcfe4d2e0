source [file join [file dirname [info script]] common.tcl]

# LAYOUT AND CONSTRAINTS
# Both corners and the built tree, as the final stage reads them, so that the port budgets take the
# same reference pins.
set env(STAGE_IN) $env(VIEWS_FROM)/final.odb
read_layout_corners
read_built_constraints
if {[info exists env(SDC_EXTRA)] && $env(SDC_EXTRA) ne ""} {
  read_sdc $env(SDC_EXTRA)
}
extract_parasitics -for_timing -ext_model_file $env(PLATFORM)/rcx_patterns.rules

# STANDALONE CONSTRAINTS
# The writer names the slow library in each set_driving_cell, which a session at another corner lacks,
# so the library is dropped and the cell found by name. Its stamp lines are dropped too.
if {[info exists env(SDC_STANDALONE)]} {
  set raw $env(SDC_STANDALONE).raw
  write_sdc -digits 4 $raw
  set input [open $raw]
  set output [open $env(SDC_STANDALONE) w]
  while {[gets $input line] >= 0} {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    puts $output $line
  }
  close $input
  close $output
  file delete $raw
}

# SLACK SAMPLE
# Every port, and the endpoints of the worst paths of each group, at each corner and on both sides.
# A read-back session measures the pins of the first session's sample.
if {[info exists env(SLACK_PINS)]} {
  set input [open $env(SLACK_PINS)]
  set sample {}
  while {[gets $input line] >= 0} {
    lassign $line corner side pin
    dict set sample [list $corner $side $pin] 1
  }
  close $input
} else {
  set sample {}
  foreach corner {SS FF} {
    foreach side {max min} {
      foreach port [get_ports *] {
        dict set sample [list $corner $side [get_full_name $port]] 1
      }
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1] {
        dict set sample [list $corner $side [get_full_name [get_property $path endpoint]]] 1
      }
    }
  }
}

set output [open $env(SLACK_OUT) w]
foreach key [dict keys $sample] {
  lassign $key corner side name
  set pin [get_ports -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins $name]
  }
  set direction [get_property $pin direction]
  if {[llength [get_ports -quiet $name]] && $direction eq "input"} {
    set paths [find_timing_paths -from $pin -path_delay $side -scenes $corner]
  } else {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  }
  set slack untimed
  if {[llength $paths]} {
    set slack [format %.3f [get_property [lindex $paths 0] slack]]
  }
  puts $output "$corner $side $name $slack"
}
close $output
