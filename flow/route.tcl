source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)

# DETAILED ROUTE
read_guides [file join [file dirname $env(STAGE_IN)] route.guide]
lassign $signal_layers bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# KNOTS
mend_knots $out/drc.rpt

# ANTENNAS
check_antennas -report_file $out/antenna.rpt

# TIMING ON EXTRACTED WIRES
extract_wires route
report_corners route

write_layout route
