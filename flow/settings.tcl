# FLOORPLAN
set core_utilization 0.53                ;# standard cells with taps, and macros, over the core
set core_aspect      1.6                 ;# core width over height
set core_margin      1.08                ;# die edge to core edge
set keepout_size     {20.0 35.0}         ;# process and voltage monitor
set keepout_centre   {0.40 0.55}         ;# shares of core width and height
set keepout_halo     3.0
set keepout_block_layers {M1 M2 M3 M4}
set port_column      14.0                ;# port registers between edge macros and the core edge
set macro_channel    8.0                 ;# facing pin edges of a macro pair
set macro_gap        2.0                 ;# plain edges of neighbouring macros
set macro_orients    {R0 MY}
set macro_row_halo   1.08                ;# rows cut back from macro edges
set tap_distance     25.0
set pin_layers       {west M4 east M4 north M5 south M5}

# ROUTING LAYERS
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set power_layers     {M8 M9}

# POWER GRID
set rail_width       0.018
set strap_width      1.6
set strap_pitch      12.0                ;# one VDD and one VSS strap in each pitch
set strap_offset     {M8 3.0 M9 3.0}

# SCAN
set scan_chains      12
set scan_ring_chain  11                  ;# the only chain of ring_clk flops

# PLACEMENT
set port_buffer      BUFx4_ASAP7_75t_L
set place_density    0.62
set place_seed       1
