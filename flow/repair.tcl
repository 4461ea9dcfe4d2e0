source [file join [file dirname [info script]] common.tcl]

read_layout_corners
read_built_constraints
estimate_parasitics -placement

# SLEW AND LOAD
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Both corners at once. The delay cells are freed here alone, since setup repair would take them as slow
# buffers.
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*}]

detailed_placement
check_placement
estimate_parasitics -placement
report_corners repair

write_layout repair
