# Repair in the late change must leave frozen cells where they stand and the clock tree as it is.
# laypnr's repair_timing otherwise moves cells along late paths and places a crowded die again.
set ::change_repair_limits {-skip_cell_moves -skip_placing_again}
