# POWER GRID
# At the grade's power the free pool's two macros drop about 3% on VDD, the most of any place, so their
# via stacks take more cut columns than the other macros' (flow/settings.tcl, stack_columns).
set wide_stack_macros {u_lid_pool.u_ram_even.u_macro u_lid_pool.u_ram_odd.u_macro}
