# FLOORPLAN
# The outline was derived from the measured area at RTL freeze and is fixed from then on.
set frozen_core      {264.222 164.970}   ;# core width and height, um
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
set macro_row_halo   1.728               ;# rows cut back from macro edges, past an M9 strap across the edge
set tap_distance     25.0
set pin_layers       {west M4 east M4 north M5 south M5}

# ROUTING LAYERS
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set power_layers     {M8 M9}
set routing_adjustment 0.25              ;# share of each signal layer kept back from global routing

# POWER GRID
set rail_width       0.018
set strap_width      {M8 1.6 M9 0.96}
set strap_pitch      {M8 12.0 M9 4.0}    ;# one VDD and one VSS strap in each pitch
set strap_offset     {M8 3.0 M9 1.0}
set stack_cut_pitch  0.114               ;# um, V6 needs 0.078 and V8 0.114 for the deck
set stack_columns    {core 2 sram 4}  ;# cuts across a strap in a via stack, to leave M3 to M7 tracks
set pool_macros      {u_lid_pool.*}      ;# the free pool's two macros
set stack_only_macros {}               ;# pattern of the macros that take via stacks and no M8 straps

# SCAN
set scan_chains      12
set scan_ring_chain  11                  ;# the only chain of ring_clk flops

# PLACEMENT
set port_buffer      BUFx4_ASAP7_75t_L
set place_density    0.62
set place_seed       1

# CLOCK TREE
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L    ;# drives the wire from the leaf buffers to the SRAM pin
set sram_clock_lateness 10                ;# ps past the mean register latency

# TIMING REPAIR
set setup_margin     10                  ;# ps
set hold_margin      10                  ;# ps, for the step from estimates to extraction

# FILL
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold voltage fills beside its own
