# render engine with the bank clock gates held open by a control bit, a metal-only change on release 1.4: the specification's limits for the flat block
kind = "block"
kit = "asap7"
cells = 156000                 # twice the planned 78,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 0.68            # a crossing between ring_clk and clk, or an asynchronous input, settles within one core period

# clocks: the first entry that matches a clock and a mode binds
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.68               # 1.47 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0               # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# ports: the first entry that matches a port and a mode binds, for each key
[[timing.port]]
name = ["edge_*"]              # edge stream, beside the database decompressor
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["tile_*"]              # tile stream to the comparator
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = ["ring_*"]              # register ring
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]              # scan ports while the block runs
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]                   # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: LANES pixel updates a cycle in the sustained workload, at LANES = 12 since trial synthesis
[[goal]]
figure = "bench_pixels_per_cycle"
min = 11.7

# outline of release 1.1, which releases 1.3 and 1.4 and this level keep: 186.89 x 116.91 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 21850
