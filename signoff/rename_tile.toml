include = "signoff/rename_tile.limits.toml"
design = "designs/rename_tile.json"
# each mode's timing audit at SS runs about an hour on one thread at 118,000
# cells, and one ran past the 60-minute limit per tool
patience = 2

[files]
synth = "build/rename_tile/synth/synth.v"
def = "build/rename_tile/final.def"
gds = "build/rename_tile/final.gds"

[[allow]]
what = "latch"
names = ["g_lockup*"]
reason = "each scan chain leaves the tile through a lockup latch, open while clk is low, so that the next tile in the stripe, clocked up to a quarter of the scan period later, still holds its first flop"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the tile's clock at the stripe; the tile has the port for its scan modes and reads it nowhere"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after placement, and the RTL wires each scan_in straight into its lockup latch"

[[mode]]
name = "func"
sdc = ["constraints/rename_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rename_tile/capture.sdc"]

# north interfaces: the interface budget plus 100 ps in and 120 ps out for the
# stripe's port buffer, wire and clock offset
[[timing.port]]
name = "dec_*"
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_*"
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.71]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel_*"
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "br_*"
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# resets before the bus patterns, since the first entry that matches binds
[[timing.port]]
name = "bus_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bus_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 7.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# spine bus, and in the test modes the quarter-period stagger between columns
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bus_*"
modes = ["shift", "capture"]
input_ns = [2.5, 2.92]
output_ns = [2.5, 2.92]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# resets and configuration from the stripe's synchronizer registers
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 7.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.588, 0.938]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [5.0, 7.85]
output_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the activity of the workload's back-to-back restore phase, the peak
# functional power that the specification defines: ten-op groups with five
# eliminated moves and a zero idiom each, and chained mispredicts; the
# stripe counts each tile at this power
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
