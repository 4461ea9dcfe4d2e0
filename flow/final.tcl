source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/placement.rpt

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
# Taps and fill carry no logic and have no timing view.
set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $out/final.v
