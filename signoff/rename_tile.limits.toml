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

# outline at RTL freeze: 196.02 x 98.01 um die, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 19212.0
