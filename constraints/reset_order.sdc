# RING RESET AHEAD OF THE REQUEST TOGGLE
# Read after the functional constraints, whose periods it uses.
#
# The ring side clears its request toggle at its first ring_clk edge after the ring reset
# synchronizer's output (u_reset.u_reset_sync_ring.u_stage2) asserts, and the cleared toggle then
# reaches the core's request synchronizer within the ring to core bound. The core bridge compares the
# toggle one stage beyond its synchronizer, so the reset is seen first whenever it reaches its own
# synchronizer (u_reset.u_sync_ring_reset) no later than one core period after the cleared toggle
# reaches its. The wire from the pin to the set pins comes before both, so the race starts at the
# synchronizer's output, and this bound holds that output's path into the core clock's registers to
# one core period. The timer does not time through the set pin, so the path is measured from the
# flop's clock pin, whose clock-to-output arc drives the same net. As a -from -to exception it takes
# precedence over the ring to core bound, which the 900 MHz grade keeps at 1,250 ps.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_pins u_reset.u_reset_sync_ring.u_stage2/CLK] -to [get_clocks clk]
