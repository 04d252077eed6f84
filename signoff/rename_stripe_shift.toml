include = "signoff/rename_stripe.limits.toml"
design = "designs/rename_stripe_shift.json"

[files]
synth = "build/rename_stripe/synth/synth.v"
def = "build/rename_stripe/final.def"
gds = "build/rename_stripe/final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each stripe chain leaves its APB registers through a lockup latch on the APB clock (scan_lockup_apb_*) and enters the first tile through one on the channel clock (scan_lockup_*). Each is open while its clock is low, so that the registers after it, clocked later by the channel's phase 3 tree in the test modes or by the tiles' own tree, still see the old value of the register before it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the row-end registers, the APB registers and the channel synchronizers become scan flops and are stitched into the chains after placement, with a lockup latch after each chain's APB registers and one ahead of the first tile; the RTL chains the tiles straight from scan_in to scan_out. With scan_en low every scan flop loads D and the latches drive only scan inputs. A tile's scan_in reaches only the SI pins of its scan flops and its lockup latches, which drive nothing but its scan_out, as the tile's own equivalence check with scan_en held low shows, so the tiles' scan inputs are held in the comparison"

[[mode]]
name = "func"
sdc = ["constraints/rename_stripe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_stripe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rename_stripe/capture.sdc"]

[[macro]]
name = "rename_tile"
lef = "build/rename_tile/views/rename_tile.lef"
lib = { slow = "build/rename_tile/views/rename_tile_ss.lib", typical = "build/rename_tile/views/rename_tile_tt.lib", fast = "build/rename_tile/views/rename_tile_ff.lib" }
gds = "build/rename_tile/final.gds"

# ports that the locked budgets leave open
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.588, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tms"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdi"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdo"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In the test modes the ports of columns 1 and 2 are clocked by phases 2 and 1,
# which clock no register of the stripe's own, so their delays count from the
# phase's edge at the stripe rather than at the tile registers, which the mux,
# the tile's driver and the tile's own tree put 0.52 to 0.54 ns later at SS.
# Counted from the tile registers the tester's 2.5 ns input window after the
# falling edge leaves 1.95 ns, and an output is held 0.55 ns after it.
[[timing.port]]
name = "tile1_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.95]
output_ns = [0.55, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile2_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.95]
output_ns = [0.55, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile5_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.95]
output_ns = [0.55, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile6_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.95]
output_ns = [0.55, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# in the test modes every port changes after the falling edge of its phase
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.elim_en", "u_apb_regs.zero_en"]
reason = "each enable bit leaves its APB register and enters a two-register synchronizer on core_clk, one bit a synchronizer, and the tiles read it only after the second stage"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "both edges of the core reset pass two registers on the channel clock, because the tiles take it as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["bus_rst_n"]
to = ["u_bus_reset_sync.first_stage"]
reason = "both edges of the bus reset pass two registers on the channel clock, because the tiles take it as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.rst_sync_n"]
reason = "the APB reset is asserted at once and released through two registers on the APB clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bypass", "u_tap.idcode_shift", "u_tap.instruction", "u_tap.instruction_shift", "u_tap.state", "u_tap.tdo"]
reason = "trst_n clears the TAP at once, as IEEE 1149.1 has it; the controller leaves Test-Logic-Reset only on a tck edge with tms low, so a release near a tck edge with tms high leaves it reset"

# Scan shift, in the window after a full load. Each tile still counts at the power of its own functional run, because
# a hardened block's figure is added per instance whatever the top's workload.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_loaded_ns"
to_ns = "shift_end_ns"

# the bump array's feed points, five 4 um apart on each M9 strap of its own net under every 16 um pad (the power grid step
# writes them to build/rename_stripe/bumps.toml)
sources.VDD = [
  ["M9", 9.670, 23.010], ["M9", 9.670, 27.010], ["M9", 9.670, 31.010], ["M9", 9.670, 35.010], ["M9", 9.670, 39.010],
  ["M9", 15.270, 23.010], ["M9", 15.270, 27.010], ["M9", 15.270, 31.010], ["M9", 15.270, 35.010], ["M9", 15.270, 39.010],
  ["M9", 104.870, 23.010], ["M9", 104.870, 27.010], ["M9", 104.870, 31.010], ["M9", 104.870, 35.010], ["M9", 104.870, 39.010],
  ["M9", 110.470, 23.010], ["M9", 110.470, 27.010], ["M9", 110.470, 31.010], ["M9", 110.470, 35.010], ["M9", 110.470, 39.010],
  ["M9", 116.070, 23.010], ["M9", 116.070, 27.010], ["M9", 116.070, 31.010], ["M9", 116.070, 35.010], ["M9", 116.070, 39.010],
  ["M9", 205.670, 23.010], ["M9", 205.670, 27.010], ["M9", 205.670, 31.010], ["M9", 205.670, 35.010], ["M9", 205.670, 39.010],
  ["M9", 211.270, 23.010], ["M9", 211.270, 27.010], ["M9", 211.270, 31.010], ["M9", 211.270, 35.010], ["M9", 211.270, 39.010],
  ["M9", 216.870, 23.010], ["M9", 216.870, 27.010], ["M9", 216.870, 31.010], ["M9", 216.870, 35.010], ["M9", 216.870, 39.010],
  ["M9", 306.470, 23.010], ["M9", 306.470, 27.010], ["M9", 306.470, 31.010], ["M9", 306.470, 35.010], ["M9", 306.470, 39.010],
  ["M9", 312.070, 23.010], ["M9", 312.070, 27.010], ["M9", 312.070, 31.010], ["M9", 312.070, 35.010], ["M9", 312.070, 39.010],
  ["M9", 317.670, 23.010], ["M9", 317.670, 27.010], ["M9", 317.670, 31.010], ["M9", 317.670, 35.010], ["M9", 317.670, 39.010],
  ["M9", 407.270, 23.010], ["M9", 407.270, 27.010], ["M9", 407.270, 31.010], ["M9", 407.270, 35.010], ["M9", 407.270, 39.010],
  ["M9", 412.870, 23.010], ["M9", 412.870, 27.010], ["M9", 412.870, 31.010], ["M9", 412.870, 35.010], ["M9", 412.870, 39.010],
  ["M9", 418.470, 23.010], ["M9", 418.470, 27.010], ["M9", 418.470, 31.010], ["M9", 418.470, 35.010], ["M9", 418.470, 39.010],
  ["M9", 508.070, 23.010], ["M9", 508.070, 27.010], ["M9", 508.070, 31.010], ["M9", 508.070, 35.010], ["M9", 508.070, 39.010],
  ["M9", 513.670, 23.010], ["M9", 513.670, 27.010], ["M9", 513.670, 31.010], ["M9", 513.670, 35.010], ["M9", 513.670, 39.010],
  ["M9", 608.870, 23.010], ["M9", 608.870, 27.010], ["M9", 608.870, 31.010], ["M9", 608.870, 35.010], ["M9", 608.870, 39.010],
  ["M9", 614.470, 23.010], ["M9", 614.470, 27.010], ["M9", 614.470, 31.010], ["M9", 614.470, 35.010], ["M9", 614.470, 39.010],
  ["M9", 709.670, 23.010], ["M9", 709.670, 27.010], ["M9", 709.670, 31.010], ["M9", 709.670, 35.010], ["M9", 709.670, 39.010],
  ["M9", 715.270, 23.010], ["M9", 715.270, 27.010], ["M9", 715.270, 31.010], ["M9", 715.270, 35.010], ["M9", 715.270, 39.010],
  ["M9", 804.870, 23.010], ["M9", 804.870, 27.010], ["M9", 804.870, 31.010], ["M9", 804.870, 35.010], ["M9", 804.870, 39.010],
  ["M9", 810.470, 23.010], ["M9", 810.470, 27.010], ["M9", 810.470, 31.010], ["M9", 810.470, 35.010], ["M9", 810.470, 39.010],
  ["M9", 816.070, 23.010], ["M9", 816.070, 27.010], ["M9", 816.070, 31.010], ["M9", 816.070, 35.010], ["M9", 816.070, 39.010],
  ["M9", 54.470, 73.010], ["M9", 54.470, 77.010], ["M9", 54.470, 81.010], ["M9", 54.470, 85.010], ["M9", 54.470, 89.010],
  ["M9", 60.070, 73.010], ["M9", 60.070, 77.010], ["M9", 60.070, 81.010], ["M9", 60.070, 85.010], ["M9", 60.070, 89.010],
  ["M9", 65.670, 73.010], ["M9", 65.670, 77.010], ["M9", 65.670, 81.010], ["M9", 65.670, 85.010], ["M9", 65.670, 89.010],
  ["M9", 155.270, 73.010], ["M9", 155.270, 77.010], ["M9", 155.270, 81.010], ["M9", 155.270, 85.010], ["M9", 155.270, 89.010],
  ["M9", 160.870, 73.010], ["M9", 160.870, 77.010], ["M9", 160.870, 81.010], ["M9", 160.870, 85.010], ["M9", 160.870, 89.010],
  ["M9", 166.470, 73.010], ["M9", 166.470, 77.010], ["M9", 166.470, 81.010], ["M9", 166.470, 85.010], ["M9", 166.470, 89.010],
  ["M9", 256.070, 73.010], ["M9", 256.070, 77.010], ["M9", 256.070, 81.010], ["M9", 256.070, 85.010], ["M9", 256.070, 89.010],
  ["M9", 261.670, 73.010], ["M9", 261.670, 77.010], ["M9", 261.670, 81.010], ["M9", 261.670, 85.010], ["M9", 261.670, 89.010],
  ["M9", 267.270, 73.010], ["M9", 267.270, 77.010], ["M9", 267.270, 81.010], ["M9", 267.270, 85.010], ["M9", 267.270, 89.010],
  ["M9", 356.870, 73.010], ["M9", 356.870, 77.010], ["M9", 356.870, 81.010], ["M9", 356.870, 85.010], ["M9", 356.870, 89.010],
  ["M9", 362.470, 73.010], ["M9", 362.470, 77.010], ["M9", 362.470, 81.010], ["M9", 362.470, 85.010], ["M9", 362.470, 89.010],
  ["M9", 368.070, 73.010], ["M9", 368.070, 77.010], ["M9", 368.070, 81.010], ["M9", 368.070, 85.010], ["M9", 368.070, 89.010],
  ["M9", 457.670, 73.010], ["M9", 457.670, 77.010], ["M9", 457.670, 81.010], ["M9", 457.670, 85.010], ["M9", 457.670, 89.010],
  ["M9", 463.270, 73.010], ["M9", 463.270, 77.010], ["M9", 463.270, 81.010], ["M9", 463.270, 85.010], ["M9", 463.270, 89.010],
  ["M9", 558.470, 73.010], ["M9", 558.470, 77.010], ["M9", 558.470, 81.010], ["M9", 558.470, 85.010], ["M9", 558.470, 89.010],
  ["M9", 564.070, 73.010], ["M9", 564.070, 77.010], ["M9", 564.070, 81.010], ["M9", 564.070, 85.010], ["M9", 564.070, 89.010],
  ["M9", 659.270, 73.010], ["M9", 659.270, 77.010], ["M9", 659.270, 81.010], ["M9", 659.270, 85.010], ["M9", 659.270, 89.010],
  ["M9", 664.870, 73.010], ["M9", 664.870, 77.010], ["M9", 664.870, 81.010], ["M9", 664.870, 85.010], ["M9", 664.870, 89.010],
  ["M9", 754.470, 73.010], ["M9", 754.470, 77.010], ["M9", 754.470, 81.010], ["M9", 754.470, 85.010], ["M9", 754.470, 89.010],
  ["M9", 760.070, 73.010], ["M9", 760.070, 77.010], ["M9", 760.070, 81.010], ["M9", 760.070, 85.010], ["M9", 760.070, 89.010],
  ["M9", 765.670, 73.010], ["M9", 765.670, 77.010], ["M9", 765.670, 81.010], ["M9", 765.670, 85.010], ["M9", 765.670, 89.010],
  ["M9", 9.670, 123.010], ["M9", 9.670, 127.010], ["M9", 9.670, 131.010], ["M9", 9.670, 135.010], ["M9", 9.670, 139.010],
  ["M9", 15.270, 123.010], ["M9", 15.270, 127.010], ["M9", 15.270, 131.010], ["M9", 15.270, 135.010], ["M9", 15.270, 139.010],
  ["M9", 104.870, 123.010], ["M9", 104.870, 127.010], ["M9", 104.870, 131.010], ["M9", 104.870, 135.010], ["M9", 104.870, 139.010],
  ["M9", 110.470, 123.010], ["M9", 110.470, 127.010], ["M9", 110.470, 131.010], ["M9", 110.470, 135.010], ["M9", 110.470, 139.010],
  ["M9", 116.070, 123.010], ["M9", 116.070, 127.010], ["M9", 116.070, 131.010], ["M9", 116.070, 135.010], ["M9", 116.070, 139.010],
  ["M9", 205.670, 123.010], ["M9", 205.670, 127.010], ["M9", 205.670, 131.010], ["M9", 205.670, 135.010], ["M9", 205.670, 139.010],
  ["M9", 211.270, 123.010], ["M9", 211.270, 127.010], ["M9", 211.270, 131.010], ["M9", 211.270, 135.010], ["M9", 211.270, 139.010],
  ["M9", 216.870, 123.010], ["M9", 216.870, 127.010], ["M9", 216.870, 131.010], ["M9", 216.870, 135.010], ["M9", 216.870, 139.010],
  ["M9", 306.470, 123.010], ["M9", 306.470, 127.010], ["M9", 306.470, 131.010], ["M9", 306.470, 135.010], ["M9", 306.470, 139.010],
  ["M9", 312.070, 123.010], ["M9", 312.070, 127.010], ["M9", 312.070, 131.010], ["M9", 312.070, 135.010], ["M9", 312.070, 139.010],
  ["M9", 317.670, 123.010], ["M9", 317.670, 127.010], ["M9", 317.670, 131.010], ["M9", 317.670, 135.010], ["M9", 317.670, 139.010],
  ["M9", 407.270, 123.010], ["M9", 407.270, 127.010], ["M9", 407.270, 131.010], ["M9", 407.270, 135.010], ["M9", 407.270, 139.010],
  ["M9", 412.870, 123.010], ["M9", 412.870, 127.010], ["M9", 412.870, 131.010], ["M9", 412.870, 135.010], ["M9", 412.870, 139.010],
  ["M9", 418.470, 123.010], ["M9", 418.470, 127.010], ["M9", 418.470, 131.010], ["M9", 418.470, 135.010], ["M9", 418.470, 139.010],
  ["M9", 508.070, 123.010], ["M9", 508.070, 127.010], ["M9", 508.070, 131.010], ["M9", 508.070, 135.010], ["M9", 508.070, 139.010],
  ["M9", 513.670, 123.010], ["M9", 513.670, 127.010], ["M9", 513.670, 131.010], ["M9", 513.670, 135.010], ["M9", 513.670, 139.010],
  ["M9", 608.870, 123.010], ["M9", 608.870, 127.010], ["M9", 608.870, 131.010], ["M9", 608.870, 135.010], ["M9", 608.870, 139.010],
  ["M9", 614.470, 123.010], ["M9", 614.470, 127.010], ["M9", 614.470, 131.010], ["M9", 614.470, 135.010], ["M9", 614.470, 139.010],
  ["M9", 709.670, 123.010], ["M9", 709.670, 127.010], ["M9", 709.670, 131.010], ["M9", 709.670, 135.010], ["M9", 709.670, 139.010],
  ["M9", 715.270, 123.010], ["M9", 715.270, 127.010], ["M9", 715.270, 131.010], ["M9", 715.270, 135.010], ["M9", 715.270, 139.010],
  ["M9", 804.870, 123.010], ["M9", 804.870, 127.010], ["M9", 804.870, 131.010], ["M9", 804.870, 135.010], ["M9", 804.870, 139.010],
  ["M9", 810.470, 123.010], ["M9", 810.470, 127.010], ["M9", 810.470, 131.010], ["M9", 810.470, 135.010], ["M9", 810.470, 139.010],
  ["M9", 816.070, 123.010], ["M9", 816.070, 127.010], ["M9", 816.070, 131.010], ["M9", 816.070, 135.010], ["M9", 816.070, 139.010],
  ["M9", 54.470, 173.010], ["M9", 54.470, 177.010], ["M9", 54.470, 181.010], ["M9", 54.470, 185.010], ["M9", 54.470, 189.010],
  ["M9", 60.070, 173.010], ["M9", 60.070, 177.010], ["M9", 60.070, 181.010], ["M9", 60.070, 185.010], ["M9", 60.070, 189.010],
  ["M9", 65.670, 173.010], ["M9", 65.670, 177.010], ["M9", 65.670, 181.010], ["M9", 65.670, 185.010], ["M9", 65.670, 189.010],
  ["M9", 155.270, 173.010], ["M9", 155.270, 177.010], ["M9", 155.270, 181.010], ["M9", 155.270, 185.010], ["M9", 155.270, 189.010],
  ["M9", 160.870, 173.010], ["M9", 160.870, 177.010], ["M9", 160.870, 181.010], ["M9", 160.870, 185.010], ["M9", 160.870, 189.010],
  ["M9", 166.470, 173.010], ["M9", 166.470, 177.010], ["M9", 166.470, 181.010], ["M9", 166.470, 185.010], ["M9", 166.470, 189.010],
  ["M9", 256.070, 173.010], ["M9", 256.070, 177.010], ["M9", 256.070, 181.010], ["M9", 256.070, 185.010], ["M9", 256.070, 189.010],
  ["M9", 261.670, 173.010], ["M9", 261.670, 177.010], ["M9", 261.670, 181.010], ["M9", 261.670, 185.010], ["M9", 261.670, 189.010],
  ["M9", 267.270, 173.010], ["M9", 267.270, 177.010], ["M9", 267.270, 181.010], ["M9", 267.270, 185.010], ["M9", 267.270, 189.010],
  ["M9", 356.870, 173.010], ["M9", 356.870, 177.010], ["M9", 356.870, 181.010], ["M9", 356.870, 185.010], ["M9", 356.870, 189.010],
  ["M9", 362.470, 173.010], ["M9", 362.470, 177.010], ["M9", 362.470, 181.010], ["M9", 362.470, 185.010], ["M9", 362.470, 189.010],
  ["M9", 368.070, 173.010], ["M9", 368.070, 177.010], ["M9", 368.070, 181.010], ["M9", 368.070, 185.010], ["M9", 368.070, 189.010],
  ["M9", 457.670, 173.010], ["M9", 457.670, 177.010], ["M9", 457.670, 181.010], ["M9", 457.670, 185.010], ["M9", 457.670, 189.010],
  ["M9", 463.270, 173.010], ["M9", 463.270, 177.010], ["M9", 463.270, 181.010], ["M9", 463.270, 185.010], ["M9", 463.270, 189.010],
  ["M9", 558.470, 173.010], ["M9", 558.470, 177.010], ["M9", 558.470, 181.010], ["M9", 558.470, 185.010], ["M9", 558.470, 189.010],
  ["M9", 564.070, 173.010], ["M9", 564.070, 177.010], ["M9", 564.070, 181.010], ["M9", 564.070, 185.010], ["M9", 564.070, 189.010],
  ["M9", 659.270, 173.010], ["M9", 659.270, 177.010], ["M9", 659.270, 181.010], ["M9", 659.270, 185.010], ["M9", 659.270, 189.010],
  ["M9", 664.870, 173.010], ["M9", 664.870, 177.010], ["M9", 664.870, 181.010], ["M9", 664.870, 185.010], ["M9", 664.870, 189.010],
  ["M9", 754.470, 173.010], ["M9", 754.470, 177.010], ["M9", 754.470, 181.010], ["M9", 754.470, 185.010], ["M9", 754.470, 189.010],
  ["M9", 760.070, 173.010], ["M9", 760.070, 177.010], ["M9", 760.070, 181.010], ["M9", 760.070, 185.010], ["M9", 760.070, 189.010],
  ["M9", 765.670, 173.010], ["M9", 765.670, 177.010], ["M9", 765.670, 181.010], ["M9", 765.670, 185.010], ["M9", 765.670, 189.010],
]
sources.VSS = [
  ["M9", 57.270, 23.010], ["M9", 57.270, 27.010], ["M9", 57.270, 31.010], ["M9", 57.270, 35.010], ["M9", 57.270, 39.010],
  ["M9", 62.870, 23.010], ["M9", 62.870, 27.010], ["M9", 62.870, 31.010], ["M9", 62.870, 35.010], ["M9", 62.870, 39.010],
  ["M9", 68.470, 23.010], ["M9", 68.470, 27.010], ["M9", 68.470, 31.010], ["M9", 68.470, 35.010], ["M9", 68.470, 39.010],
  ["M9", 158.070, 23.010], ["M9", 158.070, 27.010], ["M9", 158.070, 31.010], ["M9", 158.070, 35.010], ["M9", 158.070, 39.010],
  ["M9", 163.670, 23.010], ["M9", 163.670, 27.010], ["M9", 163.670, 31.010], ["M9", 163.670, 35.010], ["M9", 163.670, 39.010],
  ["M9", 258.870, 23.010], ["M9", 258.870, 27.010], ["M9", 258.870, 31.010], ["M9", 258.870, 35.010], ["M9", 258.870, 39.010],
  ["M9", 264.470, 23.010], ["M9", 264.470, 27.010], ["M9", 264.470, 31.010], ["M9", 264.470, 35.010], ["M9", 264.470, 39.010],
  ["M9", 359.670, 23.010], ["M9", 359.670, 27.010], ["M9", 359.670, 31.010], ["M9", 359.670, 35.010], ["M9", 359.670, 39.010],
  ["M9", 365.270, 23.010], ["M9", 365.270, 27.010], ["M9", 365.270, 31.010], ["M9", 365.270, 35.010], ["M9", 365.270, 39.010],
  ["M9", 454.870, 23.010], ["M9", 454.870, 27.010], ["M9", 454.870, 31.010], ["M9", 454.870, 35.010], ["M9", 454.870, 39.010],
  ["M9", 460.470, 23.010], ["M9", 460.470, 27.010], ["M9", 460.470, 31.010], ["M9", 460.470, 35.010], ["M9", 460.470, 39.010],
  ["M9", 466.070, 23.010], ["M9", 466.070, 27.010], ["M9", 466.070, 31.010], ["M9", 466.070, 35.010], ["M9", 466.070, 39.010],
  ["M9", 555.670, 23.010], ["M9", 555.670, 27.010], ["M9", 555.670, 31.010], ["M9", 555.670, 35.010], ["M9", 555.670, 39.010],
  ["M9", 561.270, 23.010], ["M9", 561.270, 27.010], ["M9", 561.270, 31.010], ["M9", 561.270, 35.010], ["M9", 561.270, 39.010],
  ["M9", 566.870, 23.010], ["M9", 566.870, 27.010], ["M9", 566.870, 31.010], ["M9", 566.870, 35.010], ["M9", 566.870, 39.010],
  ["M9", 656.470, 23.010], ["M9", 656.470, 27.010], ["M9", 656.470, 31.010], ["M9", 656.470, 35.010], ["M9", 656.470, 39.010],
  ["M9", 662.070, 23.010], ["M9", 662.070, 27.010], ["M9", 662.070, 31.010], ["M9", 662.070, 35.010], ["M9", 662.070, 39.010],
  ["M9", 667.670, 23.010], ["M9", 667.670, 27.010], ["M9", 667.670, 31.010], ["M9", 667.670, 35.010], ["M9", 667.670, 39.010],
  ["M9", 757.270, 23.010], ["M9", 757.270, 27.010], ["M9", 757.270, 31.010], ["M9", 757.270, 35.010], ["M9", 757.270, 39.010],
  ["M9", 762.870, 23.010], ["M9", 762.870, 27.010], ["M9", 762.870, 31.010], ["M9", 762.870, 35.010], ["M9", 762.870, 39.010],
  ["M9", 768.470, 23.010], ["M9", 768.470, 27.010], ["M9", 768.470, 31.010], ["M9", 768.470, 35.010], ["M9", 768.470, 39.010],
  ["M9", 6.870, 73.010], ["M9", 6.870, 77.010], ["M9", 6.870, 81.010], ["M9", 6.870, 85.010], ["M9", 6.870, 89.010],
  ["M9", 12.470, 73.010], ["M9", 12.470, 77.010], ["M9", 12.470, 81.010], ["M9", 12.470, 85.010], ["M9", 12.470, 89.010],
  ["M9", 18.070, 73.010], ["M9", 18.070, 77.010], ["M9", 18.070, 81.010], ["M9", 18.070, 85.010], ["M9", 18.070, 89.010],
  ["M9", 107.670, 73.010], ["M9", 107.670, 77.010], ["M9", 107.670, 81.010], ["M9", 107.670, 85.010], ["M9", 107.670, 89.010],
  ["M9", 113.270, 73.010], ["M9", 113.270, 77.010], ["M9", 113.270, 81.010], ["M9", 113.270, 85.010], ["M9", 113.270, 89.010],
  ["M9", 208.470, 73.010], ["M9", 208.470, 77.010], ["M9", 208.470, 81.010], ["M9", 208.470, 85.010], ["M9", 208.470, 89.010],
  ["M9", 214.070, 73.010], ["M9", 214.070, 77.010], ["M9", 214.070, 81.010], ["M9", 214.070, 85.010], ["M9", 214.070, 89.010],
  ["M9", 309.270, 73.010], ["M9", 309.270, 77.010], ["M9", 309.270, 81.010], ["M9", 309.270, 85.010], ["M9", 309.270, 89.010],
  ["M9", 314.870, 73.010], ["M9", 314.870, 77.010], ["M9", 314.870, 81.010], ["M9", 314.870, 85.010], ["M9", 314.870, 89.010],
  ["M9", 404.470, 73.010], ["M9", 404.470, 77.010], ["M9", 404.470, 81.010], ["M9", 404.470, 85.010], ["M9", 404.470, 89.010],
  ["M9", 410.070, 73.010], ["M9", 410.070, 77.010], ["M9", 410.070, 81.010], ["M9", 410.070, 85.010], ["M9", 410.070, 89.010],
  ["M9", 415.670, 73.010], ["M9", 415.670, 77.010], ["M9", 415.670, 81.010], ["M9", 415.670, 85.010], ["M9", 415.670, 89.010],
  ["M9", 505.270, 73.010], ["M9", 505.270, 77.010], ["M9", 505.270, 81.010], ["M9", 505.270, 85.010], ["M9", 505.270, 89.010],
  ["M9", 510.870, 73.010], ["M9", 510.870, 77.010], ["M9", 510.870, 81.010], ["M9", 510.870, 85.010], ["M9", 510.870, 89.010],
  ["M9", 516.470, 73.010], ["M9", 516.470, 77.010], ["M9", 516.470, 81.010], ["M9", 516.470, 85.010], ["M9", 516.470, 89.010],
  ["M9", 606.070, 73.010], ["M9", 606.070, 77.010], ["M9", 606.070, 81.010], ["M9", 606.070, 85.010], ["M9", 606.070, 89.010],
  ["M9", 611.670, 73.010], ["M9", 611.670, 77.010], ["M9", 611.670, 81.010], ["M9", 611.670, 85.010], ["M9", 611.670, 89.010],
  ["M9", 617.270, 73.010], ["M9", 617.270, 77.010], ["M9", 617.270, 81.010], ["M9", 617.270, 85.010], ["M9", 617.270, 89.010],
  ["M9", 706.870, 73.010], ["M9", 706.870, 77.010], ["M9", 706.870, 81.010], ["M9", 706.870, 85.010], ["M9", 706.870, 89.010],
  ["M9", 712.470, 73.010], ["M9", 712.470, 77.010], ["M9", 712.470, 81.010], ["M9", 712.470, 85.010], ["M9", 712.470, 89.010],
  ["M9", 718.070, 73.010], ["M9", 718.070, 77.010], ["M9", 718.070, 81.010], ["M9", 718.070, 85.010], ["M9", 718.070, 89.010],
  ["M9", 807.670, 73.010], ["M9", 807.670, 77.010], ["M9", 807.670, 81.010], ["M9", 807.670, 85.010], ["M9", 807.670, 89.010],
  ["M9", 813.270, 73.010], ["M9", 813.270, 77.010], ["M9", 813.270, 81.010], ["M9", 813.270, 85.010], ["M9", 813.270, 89.010],
  ["M9", 57.270, 123.010], ["M9", 57.270, 127.010], ["M9", 57.270, 131.010], ["M9", 57.270, 135.010], ["M9", 57.270, 139.010],
  ["M9", 62.870, 123.010], ["M9", 62.870, 127.010], ["M9", 62.870, 131.010], ["M9", 62.870, 135.010], ["M9", 62.870, 139.010],
  ["M9", 68.470, 123.010], ["M9", 68.470, 127.010], ["M9", 68.470, 131.010], ["M9", 68.470, 135.010], ["M9", 68.470, 139.010],
  ["M9", 158.070, 123.010], ["M9", 158.070, 127.010], ["M9", 158.070, 131.010], ["M9", 158.070, 135.010], ["M9", 158.070, 139.010],
  ["M9", 163.670, 123.010], ["M9", 163.670, 127.010], ["M9", 163.670, 131.010], ["M9", 163.670, 135.010], ["M9", 163.670, 139.010],
  ["M9", 258.870, 123.010], ["M9", 258.870, 127.010], ["M9", 258.870, 131.010], ["M9", 258.870, 135.010], ["M9", 258.870, 139.010],
  ["M9", 264.470, 123.010], ["M9", 264.470, 127.010], ["M9", 264.470, 131.010], ["M9", 264.470, 135.010], ["M9", 264.470, 139.010],
  ["M9", 359.670, 123.010], ["M9", 359.670, 127.010], ["M9", 359.670, 131.010], ["M9", 359.670, 135.010], ["M9", 359.670, 139.010],
  ["M9", 365.270, 123.010], ["M9", 365.270, 127.010], ["M9", 365.270, 131.010], ["M9", 365.270, 135.010], ["M9", 365.270, 139.010],
  ["M9", 454.870, 123.010], ["M9", 454.870, 127.010], ["M9", 454.870, 131.010], ["M9", 454.870, 135.010], ["M9", 454.870, 139.010],
  ["M9", 460.470, 123.010], ["M9", 460.470, 127.010], ["M9", 460.470, 131.010], ["M9", 460.470, 135.010], ["M9", 460.470, 139.010],
  ["M9", 466.070, 123.010], ["M9", 466.070, 127.010], ["M9", 466.070, 131.010], ["M9", 466.070, 135.010], ["M9", 466.070, 139.010],
  ["M9", 555.670, 123.010], ["M9", 555.670, 127.010], ["M9", 555.670, 131.010], ["M9", 555.670, 135.010], ["M9", 555.670, 139.010],
  ["M9", 561.270, 123.010], ["M9", 561.270, 127.010], ["M9", 561.270, 131.010], ["M9", 561.270, 135.010], ["M9", 561.270, 139.010],
  ["M9", 566.870, 123.010], ["M9", 566.870, 127.010], ["M9", 566.870, 131.010], ["M9", 566.870, 135.010], ["M9", 566.870, 139.010],
  ["M9", 656.470, 123.010], ["M9", 656.470, 127.010], ["M9", 656.470, 131.010], ["M9", 656.470, 135.010], ["M9", 656.470, 139.010],
  ["M9", 662.070, 123.010], ["M9", 662.070, 127.010], ["M9", 662.070, 131.010], ["M9", 662.070, 135.010], ["M9", 662.070, 139.010],
  ["M9", 667.670, 123.010], ["M9", 667.670, 127.010], ["M9", 667.670, 131.010], ["M9", 667.670, 135.010], ["M9", 667.670, 139.010],
  ["M9", 757.270, 123.010], ["M9", 757.270, 127.010], ["M9", 757.270, 131.010], ["M9", 757.270, 135.010], ["M9", 757.270, 139.010],
  ["M9", 762.870, 123.010], ["M9", 762.870, 127.010], ["M9", 762.870, 131.010], ["M9", 762.870, 135.010], ["M9", 762.870, 139.010],
  ["M9", 768.470, 123.010], ["M9", 768.470, 127.010], ["M9", 768.470, 131.010], ["M9", 768.470, 135.010], ["M9", 768.470, 139.010],
  ["M9", 6.870, 173.010], ["M9", 6.870, 177.010], ["M9", 6.870, 181.010], ["M9", 6.870, 185.010], ["M9", 6.870, 189.010],
  ["M9", 12.470, 173.010], ["M9", 12.470, 177.010], ["M9", 12.470, 181.010], ["M9", 12.470, 185.010], ["M9", 12.470, 189.010],
  ["M9", 18.070, 173.010], ["M9", 18.070, 177.010], ["M9", 18.070, 181.010], ["M9", 18.070, 185.010], ["M9", 18.070, 189.010],
  ["M9", 107.670, 173.010], ["M9", 107.670, 177.010], ["M9", 107.670, 181.010], ["M9", 107.670, 185.010], ["M9", 107.670, 189.010],
  ["M9", 113.270, 173.010], ["M9", 113.270, 177.010], ["M9", 113.270, 181.010], ["M9", 113.270, 185.010], ["M9", 113.270, 189.010],
  ["M9", 208.470, 173.010], ["M9", 208.470, 177.010], ["M9", 208.470, 181.010], ["M9", 208.470, 185.010], ["M9", 208.470, 189.010],
  ["M9", 214.070, 173.010], ["M9", 214.070, 177.010], ["M9", 214.070, 181.010], ["M9", 214.070, 185.010], ["M9", 214.070, 189.010],
  ["M9", 309.270, 173.010], ["M9", 309.270, 177.010], ["M9", 309.270, 181.010], ["M9", 309.270, 185.010], ["M9", 309.270, 189.010],
  ["M9", 314.870, 173.010], ["M9", 314.870, 177.010], ["M9", 314.870, 181.010], ["M9", 314.870, 185.010], ["M9", 314.870, 189.010],
  ["M9", 404.470, 173.010], ["M9", 404.470, 177.010], ["M9", 404.470, 181.010], ["M9", 404.470, 185.010], ["M9", 404.470, 189.010],
  ["M9", 410.070, 173.010], ["M9", 410.070, 177.010], ["M9", 410.070, 181.010], ["M9", 410.070, 185.010], ["M9", 410.070, 189.010],
  ["M9", 415.670, 173.010], ["M9", 415.670, 177.010], ["M9", 415.670, 181.010], ["M9", 415.670, 185.010], ["M9", 415.670, 189.010],
  ["M9", 505.270, 173.010], ["M9", 505.270, 177.010], ["M9", 505.270, 181.010], ["M9", 505.270, 185.010], ["M9", 505.270, 189.010],
  ["M9", 510.870, 173.010], ["M9", 510.870, 177.010], ["M9", 510.870, 181.010], ["M9", 510.870, 185.010], ["M9", 510.870, 189.010],
  ["M9", 516.470, 173.010], ["M9", 516.470, 177.010], ["M9", 516.470, 181.010], ["M9", 516.470, 185.010], ["M9", 516.470, 189.010],
  ["M9", 606.070, 173.010], ["M9", 606.070, 177.010], ["M9", 606.070, 181.010], ["M9", 606.070, 185.010], ["M9", 606.070, 189.010],
  ["M9", 611.670, 173.010], ["M9", 611.670, 177.010], ["M9", 611.670, 181.010], ["M9", 611.670, 185.010], ["M9", 611.670, 189.010],
  ["M9", 617.270, 173.010], ["M9", 617.270, 177.010], ["M9", 617.270, 181.010], ["M9", 617.270, 185.010], ["M9", 617.270, 189.010],
  ["M9", 706.870, 173.010], ["M9", 706.870, 177.010], ["M9", 706.870, 181.010], ["M9", 706.870, 185.010], ["M9", 706.870, 189.010],
  ["M9", 712.470, 173.010], ["M9", 712.470, 177.010], ["M9", 712.470, 181.010], ["M9", 712.470, 185.010], ["M9", 712.470, 189.010],
  ["M9", 718.070, 173.010], ["M9", 718.070, 177.010], ["M9", 718.070, 181.010], ["M9", 718.070, 185.010], ["M9", 718.070, 189.010],
  ["M9", 807.670, 173.010], ["M9", 807.670, 177.010], ["M9", 807.670, 181.010], ["M9", 807.670, 185.010], ["M9", 807.670, 189.010],
  ["M9", 813.270, 173.010], ["M9", 813.270, 177.010], ["M9", 813.270, 181.010], ["M9", 813.270, 185.010], ["M9", 813.270, 189.010],
]
