kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_ops_per_cycle"
min = 10.0

# throughput with the free list at its floor: ops per cycle over every cycle
# that starts with at least ten tags free (count zero and not allocated)
[[goal]]
figure = "bench_ops_per_cycle_ten_free"
min = 10.0

# outline for 52% placed utilization with the release path's cells (about
# 10,820 um2 placed, so a core of about 20,800 um2 and a die near 21,700 um2);
# the RTL freeze outline (19,212 um2) places them at 58.9%
[[goal]]
figure = "die_area_um2"
max = 22000.0
