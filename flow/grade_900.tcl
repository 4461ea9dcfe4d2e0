# POWER GRID
# At the grade's power the free pool's two macros would drop about 3% on VDD through their via stacks,
# so those stacks fill the width of the M9 straps.
set wide_stack_macros {u_lid_pool.u_ram_even.u_macro u_lid_pool.u_ram_odd.u_macro}
