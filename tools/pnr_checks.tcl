# laypnr judges the run by these checks at its end: legal placement of cells and macros, a supply
# that reaches every cell and macro pin, and every endpoint and register timed.
check_run {placement power_grid clocked timed}
