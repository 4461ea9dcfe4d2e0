# Appledore-NTO: the specification's targets
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power straps on M8 and M9

[power]
corner = "SS"                  # the static drop is judged at SS, 0.63 V

[power.macro_mw]               # every macro counts 5 mW in the IR analysis
fakeram_256x128 = 5.0
fakeram_256x64 = 5.0
fakeregfile_128x64 = 5.0
fakeram7_64x256 = 5.0

# CORNERS
[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                    # hold
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]                   # scan shift at 100 MHz on both clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# PORTS
[[timing.port]]
name = ["tp_*"]                # RDMA transport, adjacent on the west
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["nq_*"]                # NVMe queue engine, across a channel on the east
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]              # register ring, north
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # every port during scan shift
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # any other port, and drivers and loads everywhere
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "capsule_interval"    # sustained: one capsule every 6 cycles
value = "bench_capsule_cycles / bench_capsules"
max = 6.0

[[goal]]
figure = "completion_interval" # sustained: one completion every 6 cycles
value = "bench_completion_cycles / bench_completions"
max = 6.0

[[goal]]
figure = "bench_read_entry_latency"      # read capsule's last beat to its entry's first beat
max = 7

[[goal]]
figure = "bench_completion_wr_latency"   # completion entry to its first work request
max = 7

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 53% of a 1.6:1 core holds the routed cells and macros (about 23,080 um2)
min = 44000.0
max = 44800.0
