source [file join [file dirname [info script]] common.tcl]

read_layout
read_sdc $env(SDC_FILE)
source $env(PLATFORM)/setRC.tcl
# The platform's clock wire estimate is far above M5, which the clock tree will use.
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $env(DONT_USE)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] stitch.tcl]

# REPAIR
# The scan enable and the new scan links get their buffers here, with the rest of the slew and load repair.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_layout place

# NETLIST
# Tap cells carry no logic and have no timing view, so the netlist for the equivalence check leaves them out.
set tap_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend tap_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $tap_cells $env(STAGE_OUT)/place.v
