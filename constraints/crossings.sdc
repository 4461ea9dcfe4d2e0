# RESETS
# The resets set the synchronizer flops asynchronously and are released through two stages, so only
# the wire from the pin keeps a bound, one period of its domain past the pin's half-period budget.
set_max_delay [expr {1.5 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# As above, for the ring reset.
set_max_delay [expr {1.5 * $ring_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal at the synchronizer flops is not timed, since the two stages take up the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CORE AND RING CLOCK CROSSING
# A core to ring path is a toggle into a two-stage synchronizer or data held until the synchronized
# toggle arrives at least two ring cycles later. One core period bounds its wire and gate delay.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A ring to core path is the same handshake in the other direction, held for two core cycles at least.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The launch edge is unrelated to the capture edge, so a hold check means nothing here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, for the ring to core direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
