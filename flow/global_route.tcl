source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
set out $env(STAGE_OUT)

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed_before_repair

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt

# ANTENNAS
# The kit has no antenna rules and no diode cell, so the check stands alone here, and the detailed
# router's own antenna repair has nothing to mend.
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
report_corners global_route
write_guides $out/route.guide
write_layout global_route
