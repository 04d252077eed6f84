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
# writes them to build/rename_stripe/bumps.toml, and make bump-sources copies them here)
sources.VDD = [
  ["M9", 9.670, 4.220], ["M9", 9.670, 8.220], ["M9", 9.670, 12.220], ["M9", 9.670, 16.220], ["M9", 9.670, 20.220],
  ["M9", 15.270, 4.220], ["M9", 15.270, 8.220], ["M9", 15.270, 12.220], ["M9", 15.270, 16.220], ["M9", 15.270, 20.220],
  ["M9", 104.870, 4.220], ["M9", 104.870, 8.220], ["M9", 104.870, 12.220], ["M9", 104.870, 16.220], ["M9", 104.870, 20.220],
  ["M9", 110.470, 4.220], ["M9", 110.470, 8.220], ["M9", 110.470, 12.220], ["M9", 110.470, 16.220], ["M9", 110.470, 20.220],
  ["M9", 116.070, 4.220], ["M9", 116.070, 8.220], ["M9", 116.070, 12.220], ["M9", 116.070, 16.220], ["M9", 116.070, 20.220],
  ["M9", 205.670, 4.220], ["M9", 205.670, 8.220], ["M9", 205.670, 12.220], ["M9", 205.670, 16.220], ["M9", 205.670, 20.220],
  ["M9", 211.270, 4.220], ["M9", 211.270, 8.220], ["M9", 211.270, 12.220], ["M9", 211.270, 16.220], ["M9", 211.270, 20.220],
  ["M9", 216.870, 4.220], ["M9", 216.870, 8.220], ["M9", 216.870, 12.220], ["M9", 216.870, 16.220], ["M9", 216.870, 20.220],
  ["M9", 306.470, 4.220], ["M9", 306.470, 8.220], ["M9", 306.470, 12.220], ["M9", 306.470, 16.220], ["M9", 306.470, 20.220],
  ["M9", 312.070, 4.220], ["M9", 312.070, 8.220], ["M9", 312.070, 12.220], ["M9", 312.070, 16.220], ["M9", 312.070, 20.220],
  ["M9", 317.670, 4.220], ["M9", 317.670, 8.220], ["M9", 317.670, 12.220], ["M9", 317.670, 16.220], ["M9", 317.670, 20.220],
  ["M9", 407.270, 4.220], ["M9", 407.270, 8.220], ["M9", 407.270, 12.220], ["M9", 407.270, 16.220], ["M9", 407.270, 20.220],
  ["M9", 412.870, 4.220], ["M9", 412.870, 8.220], ["M9", 412.870, 12.220], ["M9", 412.870, 16.220], ["M9", 412.870, 20.220],
  ["M9", 418.470, 4.220], ["M9", 418.470, 8.220], ["M9", 418.470, 12.220], ["M9", 418.470, 16.220], ["M9", 418.470, 20.220],
  ["M9", 508.070, 4.220], ["M9", 508.070, 8.220], ["M9", 508.070, 12.220], ["M9", 508.070, 16.220], ["M9", 508.070, 20.220],
  ["M9", 513.670, 4.220], ["M9", 513.670, 8.220], ["M9", 513.670, 12.220], ["M9", 513.670, 16.220], ["M9", 513.670, 20.220],
  ["M9", 608.870, 4.220], ["M9", 608.870, 8.220], ["M9", 608.870, 12.220], ["M9", 608.870, 16.220], ["M9", 608.870, 20.220],
  ["M9", 614.470, 4.220], ["M9", 614.470, 8.220], ["M9", 614.470, 12.220], ["M9", 614.470, 16.220], ["M9", 614.470, 20.220],
  ["M9", 709.670, 4.220], ["M9", 709.670, 8.220], ["M9", 709.670, 12.220], ["M9", 709.670, 16.220], ["M9", 709.670, 20.220],
  ["M9", 715.270, 4.220], ["M9", 715.270, 8.220], ["M9", 715.270, 12.220], ["M9", 715.270, 16.220], ["M9", 715.270, 20.220],
  ["M9", 804.870, 4.220], ["M9", 804.870, 8.220], ["M9", 804.870, 12.220], ["M9", 804.870, 16.220], ["M9", 804.870, 20.220],
  ["M9", 810.470, 4.220], ["M9", 810.470, 8.220], ["M9", 810.470, 12.220], ["M9", 810.470, 16.220], ["M9", 810.470, 20.220],
  ["M9", 816.070, 4.220], ["M9", 816.070, 8.220], ["M9", 816.070, 12.220], ["M9", 816.070, 16.220], ["M9", 816.070, 20.220],
  ["M9", 54.470, 54.220], ["M9", 54.470, 58.220], ["M9", 54.470, 62.220], ["M9", 54.470, 66.220], ["M9", 54.470, 70.220],
  ["M9", 60.070, 54.220], ["M9", 60.070, 58.220], ["M9", 60.070, 62.220], ["M9", 60.070, 66.220], ["M9", 60.070, 70.220],
  ["M9", 65.670, 54.220], ["M9", 65.670, 58.220], ["M9", 65.670, 62.220], ["M9", 65.670, 66.220], ["M9", 65.670, 70.220],
  ["M9", 155.270, 54.220], ["M9", 155.270, 58.220], ["M9", 155.270, 62.220], ["M9", 155.270, 66.220], ["M9", 155.270, 70.220],
  ["M9", 160.870, 54.220], ["M9", 160.870, 58.220], ["M9", 160.870, 62.220], ["M9", 160.870, 66.220], ["M9", 160.870, 70.220],
  ["M9", 166.470, 54.220], ["M9", 166.470, 58.220], ["M9", 166.470, 62.220], ["M9", 166.470, 66.220], ["M9", 166.470, 70.220],
  ["M9", 256.070, 54.220], ["M9", 256.070, 58.220], ["M9", 256.070, 62.220], ["M9", 256.070, 66.220], ["M9", 256.070, 70.220],
  ["M9", 261.670, 54.220], ["M9", 261.670, 58.220], ["M9", 261.670, 62.220], ["M9", 261.670, 66.220], ["M9", 261.670, 70.220],
  ["M9", 267.270, 54.220], ["M9", 267.270, 58.220], ["M9", 267.270, 62.220], ["M9", 267.270, 66.220], ["M9", 267.270, 70.220],
  ["M9", 356.870, 54.220], ["M9", 356.870, 58.220], ["M9", 356.870, 62.220], ["M9", 356.870, 66.220], ["M9", 356.870, 70.220],
  ["M9", 362.470, 54.220], ["M9", 362.470, 58.220], ["M9", 362.470, 62.220], ["M9", 362.470, 66.220], ["M9", 362.470, 70.220],
  ["M9", 368.070, 54.220], ["M9", 368.070, 58.220], ["M9", 368.070, 62.220], ["M9", 368.070, 66.220], ["M9", 368.070, 70.220],
  ["M9", 457.670, 54.220], ["M9", 457.670, 58.220], ["M9", 457.670, 62.220], ["M9", 457.670, 66.220], ["M9", 457.670, 70.220],
  ["M9", 463.270, 54.220], ["M9", 463.270, 58.220], ["M9", 463.270, 62.220], ["M9", 463.270, 66.220], ["M9", 463.270, 70.220],
  ["M9", 558.470, 54.220], ["M9", 558.470, 58.220], ["M9", 558.470, 62.220], ["M9", 558.470, 66.220], ["M9", 558.470, 70.220],
  ["M9", 564.070, 54.220], ["M9", 564.070, 58.220], ["M9", 564.070, 62.220], ["M9", 564.070, 66.220], ["M9", 564.070, 70.220],
  ["M9", 659.270, 54.220], ["M9", 659.270, 58.220], ["M9", 659.270, 62.220], ["M9", 659.270, 66.220], ["M9", 659.270, 70.220],
  ["M9", 664.870, 54.220], ["M9", 664.870, 58.220], ["M9", 664.870, 62.220], ["M9", 664.870, 66.220], ["M9", 664.870, 70.220],
  ["M9", 754.470, 54.220], ["M9", 754.470, 58.220], ["M9", 754.470, 62.220], ["M9", 754.470, 66.220], ["M9", 754.470, 70.220],
  ["M9", 760.070, 54.220], ["M9", 760.070, 58.220], ["M9", 760.070, 62.220], ["M9", 760.070, 66.220], ["M9", 760.070, 70.220],
  ["M9", 765.670, 54.220], ["M9", 765.670, 58.220], ["M9", 765.670, 62.220], ["M9", 765.670, 66.220], ["M9", 765.670, 70.220],
  ["M9", 855.270, 54.220], ["M9", 855.270, 58.220], ["M9", 855.270, 62.220], ["M9", 855.270, 66.220], ["M9", 855.270, 70.220],
  ["M9", 860.870, 54.220], ["M9", 860.870, 58.220], ["M9", 860.870, 62.220], ["M9", 860.870, 66.220], ["M9", 860.870, 70.220],
  ["M9", 866.470, 54.220], ["M9", 866.470, 58.220], ["M9", 866.470, 62.220], ["M9", 866.470, 66.220], ["M9", 866.470, 70.220],
  ["M9", 9.670, 104.220], ["M9", 9.670, 108.220], ["M9", 9.670, 112.220], ["M9", 9.670, 116.220], ["M9", 9.670, 120.220],
  ["M9", 15.270, 104.220], ["M9", 15.270, 108.220], ["M9", 15.270, 112.220], ["M9", 15.270, 116.220], ["M9", 15.270, 120.220],
  ["M9", 104.870, 104.220], ["M9", 104.870, 108.220], ["M9", 104.870, 112.220], ["M9", 104.870, 116.220], ["M9", 104.870, 120.220],
  ["M9", 110.470, 104.220], ["M9", 110.470, 108.220], ["M9", 110.470, 112.220], ["M9", 110.470, 116.220], ["M9", 110.470, 120.220],
  ["M9", 116.070, 104.220], ["M9", 116.070, 108.220], ["M9", 116.070, 112.220], ["M9", 116.070, 116.220], ["M9", 116.070, 120.220],
  ["M9", 205.670, 104.220], ["M9", 205.670, 108.220], ["M9", 205.670, 112.220], ["M9", 205.670, 116.220], ["M9", 205.670, 120.220],
  ["M9", 211.270, 104.220], ["M9", 211.270, 108.220], ["M9", 211.270, 112.220], ["M9", 211.270, 116.220], ["M9", 211.270, 120.220],
  ["M9", 216.870, 104.220], ["M9", 216.870, 108.220], ["M9", 216.870, 112.220], ["M9", 216.870, 116.220], ["M9", 216.870, 120.220],
  ["M9", 306.470, 104.220], ["M9", 306.470, 108.220], ["M9", 306.470, 112.220], ["M9", 306.470, 116.220], ["M9", 306.470, 120.220],
  ["M9", 312.070, 104.220], ["M9", 312.070, 108.220], ["M9", 312.070, 112.220], ["M9", 312.070, 116.220], ["M9", 312.070, 120.220],
  ["M9", 317.670, 104.220], ["M9", 317.670, 108.220], ["M9", 317.670, 112.220], ["M9", 317.670, 116.220], ["M9", 317.670, 120.220],
  ["M9", 407.270, 104.220], ["M9", 407.270, 108.220], ["M9", 407.270, 112.220], ["M9", 407.270, 116.220], ["M9", 407.270, 120.220],
  ["M9", 412.870, 104.220], ["M9", 412.870, 108.220], ["M9", 412.870, 112.220], ["M9", 412.870, 116.220], ["M9", 412.870, 120.220],
  ["M9", 418.470, 104.220], ["M9", 418.470, 108.220], ["M9", 418.470, 112.220], ["M9", 418.470, 116.220], ["M9", 418.470, 120.220],
  ["M9", 508.070, 104.220], ["M9", 508.070, 108.220], ["M9", 508.070, 112.220], ["M9", 508.070, 116.220], ["M9", 508.070, 120.220],
  ["M9", 513.670, 104.220], ["M9", 513.670, 108.220], ["M9", 513.670, 112.220], ["M9", 513.670, 116.220], ["M9", 513.670, 120.220],
  ["M9", 608.870, 104.220], ["M9", 608.870, 108.220], ["M9", 608.870, 112.220], ["M9", 608.870, 116.220], ["M9", 608.870, 120.220],
  ["M9", 614.470, 104.220], ["M9", 614.470, 108.220], ["M9", 614.470, 112.220], ["M9", 614.470, 116.220], ["M9", 614.470, 120.220],
  ["M9", 709.670, 104.220], ["M9", 709.670, 108.220], ["M9", 709.670, 112.220], ["M9", 709.670, 116.220], ["M9", 709.670, 120.220],
  ["M9", 715.270, 104.220], ["M9", 715.270, 108.220], ["M9", 715.270, 112.220], ["M9", 715.270, 116.220], ["M9", 715.270, 120.220],
  ["M9", 804.870, 104.220], ["M9", 804.870, 108.220], ["M9", 804.870, 112.220], ["M9", 804.870, 116.220], ["M9", 804.870, 120.220],
  ["M9", 810.470, 104.220], ["M9", 810.470, 108.220], ["M9", 810.470, 112.220], ["M9", 810.470, 116.220], ["M9", 810.470, 120.220],
  ["M9", 816.070, 104.220], ["M9", 816.070, 108.220], ["M9", 816.070, 112.220], ["M9", 816.070, 116.220], ["M9", 816.070, 120.220],
  ["M9", 54.470, 154.220], ["M9", 54.470, 158.220], ["M9", 54.470, 162.220], ["M9", 54.470, 166.220], ["M9", 54.470, 170.220],
  ["M9", 60.070, 154.220], ["M9", 60.070, 158.220], ["M9", 60.070, 162.220], ["M9", 60.070, 166.220], ["M9", 60.070, 170.220],
  ["M9", 65.670, 154.220], ["M9", 65.670, 158.220], ["M9", 65.670, 162.220], ["M9", 65.670, 166.220], ["M9", 65.670, 170.220],
  ["M9", 155.270, 154.220], ["M9", 155.270, 158.220], ["M9", 155.270, 162.220], ["M9", 155.270, 166.220], ["M9", 155.270, 170.220],
  ["M9", 160.870, 154.220], ["M9", 160.870, 158.220], ["M9", 160.870, 162.220], ["M9", 160.870, 166.220], ["M9", 160.870, 170.220],
  ["M9", 166.470, 154.220], ["M9", 166.470, 158.220], ["M9", 166.470, 162.220], ["M9", 166.470, 166.220], ["M9", 166.470, 170.220],
  ["M9", 256.070, 154.220], ["M9", 256.070, 158.220], ["M9", 256.070, 162.220], ["M9", 256.070, 166.220], ["M9", 256.070, 170.220],
  ["M9", 261.670, 154.220], ["M9", 261.670, 158.220], ["M9", 261.670, 162.220], ["M9", 261.670, 166.220], ["M9", 261.670, 170.220],
  ["M9", 267.270, 154.220], ["M9", 267.270, 158.220], ["M9", 267.270, 162.220], ["M9", 267.270, 166.220], ["M9", 267.270, 170.220],
  ["M9", 356.870, 154.220], ["M9", 356.870, 158.220], ["M9", 356.870, 162.220], ["M9", 356.870, 166.220], ["M9", 356.870, 170.220],
  ["M9", 362.470, 154.220], ["M9", 362.470, 158.220], ["M9", 362.470, 162.220], ["M9", 362.470, 166.220], ["M9", 362.470, 170.220],
  ["M9", 368.070, 154.220], ["M9", 368.070, 158.220], ["M9", 368.070, 162.220], ["M9", 368.070, 166.220], ["M9", 368.070, 170.220],
  ["M9", 457.670, 154.220], ["M9", 457.670, 158.220], ["M9", 457.670, 162.220], ["M9", 457.670, 166.220], ["M9", 457.670, 170.220],
  ["M9", 463.270, 154.220], ["M9", 463.270, 158.220], ["M9", 463.270, 162.220], ["M9", 463.270, 166.220], ["M9", 463.270, 170.220],
  ["M9", 558.470, 154.220], ["M9", 558.470, 158.220], ["M9", 558.470, 162.220], ["M9", 558.470, 166.220], ["M9", 558.470, 170.220],
  ["M9", 564.070, 154.220], ["M9", 564.070, 158.220], ["M9", 564.070, 162.220], ["M9", 564.070, 166.220], ["M9", 564.070, 170.220],
  ["M9", 659.270, 154.220], ["M9", 659.270, 158.220], ["M9", 659.270, 162.220], ["M9", 659.270, 166.220], ["M9", 659.270, 170.220],
  ["M9", 664.870, 154.220], ["M9", 664.870, 158.220], ["M9", 664.870, 162.220], ["M9", 664.870, 166.220], ["M9", 664.870, 170.220],
  ["M9", 754.470, 154.220], ["M9", 754.470, 158.220], ["M9", 754.470, 162.220], ["M9", 754.470, 166.220], ["M9", 754.470, 170.220],
  ["M9", 760.070, 154.220], ["M9", 760.070, 158.220], ["M9", 760.070, 162.220], ["M9", 760.070, 166.220], ["M9", 760.070, 170.220],
  ["M9", 765.670, 154.220], ["M9", 765.670, 158.220], ["M9", 765.670, 162.220], ["M9", 765.670, 166.220], ["M9", 765.670, 170.220],
  ["M9", 855.270, 154.220], ["M9", 855.270, 158.220], ["M9", 855.270, 162.220], ["M9", 855.270, 166.220], ["M9", 855.270, 170.220],
  ["M9", 860.870, 154.220], ["M9", 860.870, 158.220], ["M9", 860.870, 162.220], ["M9", 860.870, 166.220], ["M9", 860.870, 170.220],
  ["M9", 866.470, 154.220], ["M9", 866.470, 158.220], ["M9", 866.470, 162.220], ["M9", 866.470, 166.220], ["M9", 866.470, 170.220],
  ["M9", 9.670, 204.220], ["M9", 9.670, 208.220], ["M9", 9.670, 212.220], ["M9", 9.670, 216.220], ["M9", 9.670, 220.220],
  ["M9", 15.270, 204.220], ["M9", 15.270, 208.220], ["M9", 15.270, 212.220], ["M9", 15.270, 216.220], ["M9", 15.270, 220.220],
  ["M9", 104.870, 204.220], ["M9", 104.870, 208.220], ["M9", 104.870, 212.220], ["M9", 104.870, 216.220], ["M9", 104.870, 220.220],
  ["M9", 110.470, 204.220], ["M9", 110.470, 208.220], ["M9", 110.470, 212.220], ["M9", 110.470, 216.220], ["M9", 110.470, 220.220],
  ["M9", 116.070, 204.220], ["M9", 116.070, 208.220], ["M9", 116.070, 212.220], ["M9", 116.070, 216.220], ["M9", 116.070, 220.220],
  ["M9", 205.670, 204.220], ["M9", 205.670, 208.220], ["M9", 205.670, 212.220], ["M9", 205.670, 216.220], ["M9", 205.670, 220.220],
  ["M9", 211.270, 204.220], ["M9", 211.270, 208.220], ["M9", 211.270, 212.220], ["M9", 211.270, 216.220], ["M9", 211.270, 220.220],
  ["M9", 216.870, 204.220], ["M9", 216.870, 208.220], ["M9", 216.870, 212.220], ["M9", 216.870, 216.220], ["M9", 216.870, 220.220],
  ["M9", 306.470, 204.220], ["M9", 306.470, 208.220], ["M9", 306.470, 212.220], ["M9", 306.470, 216.220], ["M9", 306.470, 220.220],
  ["M9", 312.070, 204.220], ["M9", 312.070, 208.220], ["M9", 312.070, 212.220], ["M9", 312.070, 216.220], ["M9", 312.070, 220.220],
  ["M9", 317.670, 204.220], ["M9", 317.670, 208.220], ["M9", 317.670, 212.220], ["M9", 317.670, 216.220], ["M9", 317.670, 220.220],
  ["M9", 407.270, 204.220], ["M9", 407.270, 208.220], ["M9", 407.270, 212.220], ["M9", 407.270, 216.220], ["M9", 407.270, 220.220],
  ["M9", 412.870, 204.220], ["M9", 412.870, 208.220], ["M9", 412.870, 212.220], ["M9", 412.870, 216.220], ["M9", 412.870, 220.220],
  ["M9", 418.470, 204.220], ["M9", 418.470, 208.220], ["M9", 418.470, 212.220], ["M9", 418.470, 216.220], ["M9", 418.470, 220.220],
  ["M9", 508.070, 204.220], ["M9", 508.070, 208.220], ["M9", 508.070, 212.220], ["M9", 508.070, 216.220], ["M9", 508.070, 220.220],
  ["M9", 513.670, 204.220], ["M9", 513.670, 208.220], ["M9", 513.670, 212.220], ["M9", 513.670, 216.220], ["M9", 513.670, 220.220],
  ["M9", 608.870, 204.220], ["M9", 608.870, 208.220], ["M9", 608.870, 212.220], ["M9", 608.870, 216.220], ["M9", 608.870, 220.220],
  ["M9", 614.470, 204.220], ["M9", 614.470, 208.220], ["M9", 614.470, 212.220], ["M9", 614.470, 216.220], ["M9", 614.470, 220.220],
  ["M9", 709.670, 204.220], ["M9", 709.670, 208.220], ["M9", 709.670, 212.220], ["M9", 709.670, 216.220], ["M9", 709.670, 220.220],
  ["M9", 715.270, 204.220], ["M9", 715.270, 208.220], ["M9", 715.270, 212.220], ["M9", 715.270, 216.220], ["M9", 715.270, 220.220],
  ["M9", 804.870, 204.220], ["M9", 804.870, 208.220], ["M9", 804.870, 212.220], ["M9", 804.870, 216.220], ["M9", 804.870, 220.220],
  ["M9", 810.470, 204.220], ["M9", 810.470, 208.220], ["M9", 810.470, 212.220], ["M9", 810.470, 216.220], ["M9", 810.470, 220.220],
  ["M9", 816.070, 204.220], ["M9", 816.070, 208.220], ["M9", 816.070, 212.220], ["M9", 816.070, 216.220], ["M9", 816.070, 220.220]
]
sources.VSS = [
  ["M9", 57.270, 4.220], ["M9", 57.270, 8.220], ["M9", 57.270, 12.220], ["M9", 57.270, 16.220], ["M9", 57.270, 20.220],
  ["M9", 62.870, 4.220], ["M9", 62.870, 8.220], ["M9", 62.870, 12.220], ["M9", 62.870, 16.220], ["M9", 62.870, 20.220],
  ["M9", 68.470, 4.220], ["M9", 68.470, 8.220], ["M9", 68.470, 12.220], ["M9", 68.470, 16.220], ["M9", 68.470, 20.220],
  ["M9", 158.070, 4.220], ["M9", 158.070, 8.220], ["M9", 158.070, 12.220], ["M9", 158.070, 16.220], ["M9", 158.070, 20.220],
  ["M9", 163.670, 4.220], ["M9", 163.670, 8.220], ["M9", 163.670, 12.220], ["M9", 163.670, 16.220], ["M9", 163.670, 20.220],
  ["M9", 258.870, 4.220], ["M9", 258.870, 8.220], ["M9", 258.870, 12.220], ["M9", 258.870, 16.220], ["M9", 258.870, 20.220],
  ["M9", 264.470, 4.220], ["M9", 264.470, 8.220], ["M9", 264.470, 12.220], ["M9", 264.470, 16.220], ["M9", 264.470, 20.220],
  ["M9", 359.670, 4.220], ["M9", 359.670, 8.220], ["M9", 359.670, 12.220], ["M9", 359.670, 16.220], ["M9", 359.670, 20.220],
  ["M9", 365.270, 4.220], ["M9", 365.270, 8.220], ["M9", 365.270, 12.220], ["M9", 365.270, 16.220], ["M9", 365.270, 20.220],
  ["M9", 454.870, 4.220], ["M9", 454.870, 8.220], ["M9", 454.870, 12.220], ["M9", 454.870, 16.220], ["M9", 454.870, 20.220],
  ["M9", 460.470, 4.220], ["M9", 460.470, 8.220], ["M9", 460.470, 12.220], ["M9", 460.470, 16.220], ["M9", 460.470, 20.220],
  ["M9", 466.070, 4.220], ["M9", 466.070, 8.220], ["M9", 466.070, 12.220], ["M9", 466.070, 16.220], ["M9", 466.070, 20.220],
  ["M9", 555.670, 4.220], ["M9", 555.670, 8.220], ["M9", 555.670, 12.220], ["M9", 555.670, 16.220], ["M9", 555.670, 20.220],
  ["M9", 561.270, 4.220], ["M9", 561.270, 8.220], ["M9", 561.270, 12.220], ["M9", 561.270, 16.220], ["M9", 561.270, 20.220],
  ["M9", 566.870, 4.220], ["M9", 566.870, 8.220], ["M9", 566.870, 12.220], ["M9", 566.870, 16.220], ["M9", 566.870, 20.220],
  ["M9", 656.470, 4.220], ["M9", 656.470, 8.220], ["M9", 656.470, 12.220], ["M9", 656.470, 16.220], ["M9", 656.470, 20.220],
  ["M9", 662.070, 4.220], ["M9", 662.070, 8.220], ["M9", 662.070, 12.220], ["M9", 662.070, 16.220], ["M9", 662.070, 20.220],
  ["M9", 667.670, 4.220], ["M9", 667.670, 8.220], ["M9", 667.670, 12.220], ["M9", 667.670, 16.220], ["M9", 667.670, 20.220],
  ["M9", 757.270, 4.220], ["M9", 757.270, 8.220], ["M9", 757.270, 12.220], ["M9", 757.270, 16.220], ["M9", 757.270, 20.220],
  ["M9", 762.870, 4.220], ["M9", 762.870, 8.220], ["M9", 762.870, 12.220], ["M9", 762.870, 16.220], ["M9", 762.870, 20.220],
  ["M9", 768.470, 4.220], ["M9", 768.470, 8.220], ["M9", 768.470, 12.220], ["M9", 768.470, 16.220], ["M9", 768.470, 20.220],
  ["M9", 858.070, 4.220], ["M9", 858.070, 8.220], ["M9", 858.070, 12.220], ["M9", 858.070, 16.220], ["M9", 858.070, 20.220],
  ["M9", 863.670, 4.220], ["M9", 863.670, 8.220], ["M9", 863.670, 12.220], ["M9", 863.670, 16.220], ["M9", 863.670, 20.220],
  ["M9", 6.870, 54.220], ["M9", 6.870, 58.220], ["M9", 6.870, 62.220], ["M9", 6.870, 66.220], ["M9", 6.870, 70.220],
  ["M9", 12.470, 54.220], ["M9", 12.470, 58.220], ["M9", 12.470, 62.220], ["M9", 12.470, 66.220], ["M9", 12.470, 70.220],
  ["M9", 18.070, 54.220], ["M9", 18.070, 58.220], ["M9", 18.070, 62.220], ["M9", 18.070, 66.220], ["M9", 18.070, 70.220],
  ["M9", 107.670, 54.220], ["M9", 107.670, 58.220], ["M9", 107.670, 62.220], ["M9", 107.670, 66.220], ["M9", 107.670, 70.220],
  ["M9", 113.270, 54.220], ["M9", 113.270, 58.220], ["M9", 113.270, 62.220], ["M9", 113.270, 66.220], ["M9", 113.270, 70.220],
  ["M9", 208.470, 54.220], ["M9", 208.470, 58.220], ["M9", 208.470, 62.220], ["M9", 208.470, 66.220], ["M9", 208.470, 70.220],
  ["M9", 214.070, 54.220], ["M9", 214.070, 58.220], ["M9", 214.070, 62.220], ["M9", 214.070, 66.220], ["M9", 214.070, 70.220],
  ["M9", 309.270, 54.220], ["M9", 309.270, 58.220], ["M9", 309.270, 62.220], ["M9", 309.270, 66.220], ["M9", 309.270, 70.220],
  ["M9", 314.870, 54.220], ["M9", 314.870, 58.220], ["M9", 314.870, 62.220], ["M9", 314.870, 66.220], ["M9", 314.870, 70.220],
  ["M9", 404.470, 54.220], ["M9", 404.470, 58.220], ["M9", 404.470, 62.220], ["M9", 404.470, 66.220], ["M9", 404.470, 70.220],
  ["M9", 410.070, 54.220], ["M9", 410.070, 58.220], ["M9", 410.070, 62.220], ["M9", 410.070, 66.220], ["M9", 410.070, 70.220],
  ["M9", 415.670, 54.220], ["M9", 415.670, 58.220], ["M9", 415.670, 62.220], ["M9", 415.670, 66.220], ["M9", 415.670, 70.220],
  ["M9", 505.270, 54.220], ["M9", 505.270, 58.220], ["M9", 505.270, 62.220], ["M9", 505.270, 66.220], ["M9", 505.270, 70.220],
  ["M9", 510.870, 54.220], ["M9", 510.870, 58.220], ["M9", 510.870, 62.220], ["M9", 510.870, 66.220], ["M9", 510.870, 70.220],
  ["M9", 516.470, 54.220], ["M9", 516.470, 58.220], ["M9", 516.470, 62.220], ["M9", 516.470, 66.220], ["M9", 516.470, 70.220],
  ["M9", 606.070, 54.220], ["M9", 606.070, 58.220], ["M9", 606.070, 62.220], ["M9", 606.070, 66.220], ["M9", 606.070, 70.220],
  ["M9", 611.670, 54.220], ["M9", 611.670, 58.220], ["M9", 611.670, 62.220], ["M9", 611.670, 66.220], ["M9", 611.670, 70.220],
  ["M9", 617.270, 54.220], ["M9", 617.270, 58.220], ["M9", 617.270, 62.220], ["M9", 617.270, 66.220], ["M9", 617.270, 70.220],
  ["M9", 706.870, 54.220], ["M9", 706.870, 58.220], ["M9", 706.870, 62.220], ["M9", 706.870, 66.220], ["M9", 706.870, 70.220],
  ["M9", 712.470, 54.220], ["M9", 712.470, 58.220], ["M9", 712.470, 62.220], ["M9", 712.470, 66.220], ["M9", 712.470, 70.220],
  ["M9", 718.070, 54.220], ["M9", 718.070, 58.220], ["M9", 718.070, 62.220], ["M9", 718.070, 66.220], ["M9", 718.070, 70.220],
  ["M9", 807.670, 54.220], ["M9", 807.670, 58.220], ["M9", 807.670, 62.220], ["M9", 807.670, 66.220], ["M9", 807.670, 70.220],
  ["M9", 813.270, 54.220], ["M9", 813.270, 58.220], ["M9", 813.270, 62.220], ["M9", 813.270, 66.220], ["M9", 813.270, 70.220],
  ["M9", 57.270, 104.220], ["M9", 57.270, 108.220], ["M9", 57.270, 112.220], ["M9", 57.270, 116.220], ["M9", 57.270, 120.220],
  ["M9", 62.870, 104.220], ["M9", 62.870, 108.220], ["M9", 62.870, 112.220], ["M9", 62.870, 116.220], ["M9", 62.870, 120.220],
  ["M9", 68.470, 104.220], ["M9", 68.470, 108.220], ["M9", 68.470, 112.220], ["M9", 68.470, 116.220], ["M9", 68.470, 120.220],
  ["M9", 158.070, 104.220], ["M9", 158.070, 108.220], ["M9", 158.070, 112.220], ["M9", 158.070, 116.220], ["M9", 158.070, 120.220],
  ["M9", 163.670, 104.220], ["M9", 163.670, 108.220], ["M9", 163.670, 112.220], ["M9", 163.670, 116.220], ["M9", 163.670, 120.220],
  ["M9", 258.870, 104.220], ["M9", 258.870, 108.220], ["M9", 258.870, 112.220], ["M9", 258.870, 116.220], ["M9", 258.870, 120.220],
  ["M9", 264.470, 104.220], ["M9", 264.470, 108.220], ["M9", 264.470, 112.220], ["M9", 264.470, 116.220], ["M9", 264.470, 120.220],
  ["M9", 359.670, 104.220], ["M9", 359.670, 108.220], ["M9", 359.670, 112.220], ["M9", 359.670, 116.220], ["M9", 359.670, 120.220],
  ["M9", 365.270, 104.220], ["M9", 365.270, 108.220], ["M9", 365.270, 112.220], ["M9", 365.270, 116.220], ["M9", 365.270, 120.220],
  ["M9", 454.870, 104.220], ["M9", 454.870, 108.220], ["M9", 454.870, 112.220], ["M9", 454.870, 116.220], ["M9", 454.870, 120.220],
  ["M9", 460.470, 104.220], ["M9", 460.470, 108.220], ["M9", 460.470, 112.220], ["M9", 460.470, 116.220], ["M9", 460.470, 120.220],
  ["M9", 466.070, 104.220], ["M9", 466.070, 108.220], ["M9", 466.070, 112.220], ["M9", 466.070, 116.220], ["M9", 466.070, 120.220],
  ["M9", 555.670, 104.220], ["M9", 555.670, 108.220], ["M9", 555.670, 112.220], ["M9", 555.670, 116.220], ["M9", 555.670, 120.220],
  ["M9", 561.270, 104.220], ["M9", 561.270, 108.220], ["M9", 561.270, 112.220], ["M9", 561.270, 116.220], ["M9", 561.270, 120.220],
  ["M9", 566.870, 104.220], ["M9", 566.870, 108.220], ["M9", 566.870, 112.220], ["M9", 566.870, 116.220], ["M9", 566.870, 120.220],
  ["M9", 656.470, 104.220], ["M9", 656.470, 108.220], ["M9", 656.470, 112.220], ["M9", 656.470, 116.220], ["M9", 656.470, 120.220],
  ["M9", 662.070, 104.220], ["M9", 662.070, 108.220], ["M9", 662.070, 112.220], ["M9", 662.070, 116.220], ["M9", 662.070, 120.220],
  ["M9", 667.670, 104.220], ["M9", 667.670, 108.220], ["M9", 667.670, 112.220], ["M9", 667.670, 116.220], ["M9", 667.670, 120.220],
  ["M9", 757.270, 104.220], ["M9", 757.270, 108.220], ["M9", 757.270, 112.220], ["M9", 757.270, 116.220], ["M9", 757.270, 120.220],
  ["M9", 762.870, 104.220], ["M9", 762.870, 108.220], ["M9", 762.870, 112.220], ["M9", 762.870, 116.220], ["M9", 762.870, 120.220],
  ["M9", 768.470, 104.220], ["M9", 768.470, 108.220], ["M9", 768.470, 112.220], ["M9", 768.470, 116.220], ["M9", 768.470, 120.220],
  ["M9", 858.070, 104.220], ["M9", 858.070, 108.220], ["M9", 858.070, 112.220], ["M9", 858.070, 116.220], ["M9", 858.070, 120.220],
  ["M9", 863.670, 104.220], ["M9", 863.670, 108.220], ["M9", 863.670, 112.220], ["M9", 863.670, 116.220], ["M9", 863.670, 120.220],
  ["M9", 6.870, 154.220], ["M9", 6.870, 158.220], ["M9", 6.870, 162.220], ["M9", 6.870, 166.220], ["M9", 6.870, 170.220],
  ["M9", 12.470, 154.220], ["M9", 12.470, 158.220], ["M9", 12.470, 162.220], ["M9", 12.470, 166.220], ["M9", 12.470, 170.220],
  ["M9", 18.070, 154.220], ["M9", 18.070, 158.220], ["M9", 18.070, 162.220], ["M9", 18.070, 166.220], ["M9", 18.070, 170.220],
  ["M9", 107.670, 154.220], ["M9", 107.670, 158.220], ["M9", 107.670, 162.220], ["M9", 107.670, 166.220], ["M9", 107.670, 170.220],
  ["M9", 113.270, 154.220], ["M9", 113.270, 158.220], ["M9", 113.270, 162.220], ["M9", 113.270, 166.220], ["M9", 113.270, 170.220],
  ["M9", 208.470, 154.220], ["M9", 208.470, 158.220], ["M9", 208.470, 162.220], ["M9", 208.470, 166.220], ["M9", 208.470, 170.220],
  ["M9", 214.070, 154.220], ["M9", 214.070, 158.220], ["M9", 214.070, 162.220], ["M9", 214.070, 166.220], ["M9", 214.070, 170.220],
  ["M9", 309.270, 154.220], ["M9", 309.270, 158.220], ["M9", 309.270, 162.220], ["M9", 309.270, 166.220], ["M9", 309.270, 170.220],
  ["M9", 314.870, 154.220], ["M9", 314.870, 158.220], ["M9", 314.870, 162.220], ["M9", 314.870, 166.220], ["M9", 314.870, 170.220],
  ["M9", 404.470, 154.220], ["M9", 404.470, 158.220], ["M9", 404.470, 162.220], ["M9", 404.470, 166.220], ["M9", 404.470, 170.220],
  ["M9", 410.070, 154.220], ["M9", 410.070, 158.220], ["M9", 410.070, 162.220], ["M9", 410.070, 166.220], ["M9", 410.070, 170.220],
  ["M9", 415.670, 154.220], ["M9", 415.670, 158.220], ["M9", 415.670, 162.220], ["M9", 415.670, 166.220], ["M9", 415.670, 170.220],
  ["M9", 505.270, 154.220], ["M9", 505.270, 158.220], ["M9", 505.270, 162.220], ["M9", 505.270, 166.220], ["M9", 505.270, 170.220],
  ["M9", 510.870, 154.220], ["M9", 510.870, 158.220], ["M9", 510.870, 162.220], ["M9", 510.870, 166.220], ["M9", 510.870, 170.220],
  ["M9", 516.470, 154.220], ["M9", 516.470, 158.220], ["M9", 516.470, 162.220], ["M9", 516.470, 166.220], ["M9", 516.470, 170.220],
  ["M9", 606.070, 154.220], ["M9", 606.070, 158.220], ["M9", 606.070, 162.220], ["M9", 606.070, 166.220], ["M9", 606.070, 170.220],
  ["M9", 611.670, 154.220], ["M9", 611.670, 158.220], ["M9", 611.670, 162.220], ["M9", 611.670, 166.220], ["M9", 611.670, 170.220],
  ["M9", 617.270, 154.220], ["M9", 617.270, 158.220], ["M9", 617.270, 162.220], ["M9", 617.270, 166.220], ["M9", 617.270, 170.220],
  ["M9", 706.870, 154.220], ["M9", 706.870, 158.220], ["M9", 706.870, 162.220], ["M9", 706.870, 166.220], ["M9", 706.870, 170.220],
  ["M9", 712.470, 154.220], ["M9", 712.470, 158.220], ["M9", 712.470, 162.220], ["M9", 712.470, 166.220], ["M9", 712.470, 170.220],
  ["M9", 718.070, 154.220], ["M9", 718.070, 158.220], ["M9", 718.070, 162.220], ["M9", 718.070, 166.220], ["M9", 718.070, 170.220],
  ["M9", 807.670, 154.220], ["M9", 807.670, 158.220], ["M9", 807.670, 162.220], ["M9", 807.670, 166.220], ["M9", 807.670, 170.220],
  ["M9", 813.270, 154.220], ["M9", 813.270, 158.220], ["M9", 813.270, 162.220], ["M9", 813.270, 166.220], ["M9", 813.270, 170.220],
  ["M9", 57.270, 204.220], ["M9", 57.270, 208.220], ["M9", 57.270, 212.220], ["M9", 57.270, 216.220], ["M9", 57.270, 220.220],
  ["M9", 62.870, 204.220], ["M9", 62.870, 208.220], ["M9", 62.870, 212.220], ["M9", 62.870, 216.220], ["M9", 62.870, 220.220],
  ["M9", 68.470, 204.220], ["M9", 68.470, 208.220], ["M9", 68.470, 212.220], ["M9", 68.470, 216.220], ["M9", 68.470, 220.220],
  ["M9", 158.070, 204.220], ["M9", 158.070, 208.220], ["M9", 158.070, 212.220], ["M9", 158.070, 216.220], ["M9", 158.070, 220.220],
  ["M9", 163.670, 204.220], ["M9", 163.670, 208.220], ["M9", 163.670, 212.220], ["M9", 163.670, 216.220], ["M9", 163.670, 220.220],
  ["M9", 258.870, 204.220], ["M9", 258.870, 208.220], ["M9", 258.870, 212.220], ["M9", 258.870, 216.220], ["M9", 258.870, 220.220],
  ["M9", 264.470, 204.220], ["M9", 264.470, 208.220], ["M9", 264.470, 212.220], ["M9", 264.470, 216.220], ["M9", 264.470, 220.220],
  ["M9", 359.670, 204.220], ["M9", 359.670, 208.220], ["M9", 359.670, 212.220], ["M9", 359.670, 216.220], ["M9", 359.670, 220.220],
  ["M9", 365.270, 204.220], ["M9", 365.270, 208.220], ["M9", 365.270, 212.220], ["M9", 365.270, 216.220], ["M9", 365.270, 220.220],
  ["M9", 454.870, 204.220], ["M9", 454.870, 208.220], ["M9", 454.870, 212.220], ["M9", 454.870, 216.220], ["M9", 454.870, 220.220],
  ["M9", 460.470, 204.220], ["M9", 460.470, 208.220], ["M9", 460.470, 212.220], ["M9", 460.470, 216.220], ["M9", 460.470, 220.220],
  ["M9", 466.070, 204.220], ["M9", 466.070, 208.220], ["M9", 466.070, 212.220], ["M9", 466.070, 216.220], ["M9", 466.070, 220.220],
  ["M9", 555.670, 204.220], ["M9", 555.670, 208.220], ["M9", 555.670, 212.220], ["M9", 555.670, 216.220], ["M9", 555.670, 220.220],
  ["M9", 561.270, 204.220], ["M9", 561.270, 208.220], ["M9", 561.270, 212.220], ["M9", 561.270, 216.220], ["M9", 561.270, 220.220],
  ["M9", 566.870, 204.220], ["M9", 566.870, 208.220], ["M9", 566.870, 212.220], ["M9", 566.870, 216.220], ["M9", 566.870, 220.220],
  ["M9", 656.470, 204.220], ["M9", 656.470, 208.220], ["M9", 656.470, 212.220], ["M9", 656.470, 216.220], ["M9", 656.470, 220.220],
  ["M9", 662.070, 204.220], ["M9", 662.070, 208.220], ["M9", 662.070, 212.220], ["M9", 662.070, 216.220], ["M9", 662.070, 220.220],
  ["M9", 667.670, 204.220], ["M9", 667.670, 208.220], ["M9", 667.670, 212.220], ["M9", 667.670, 216.220], ["M9", 667.670, 220.220],
  ["M9", 757.270, 204.220], ["M9", 757.270, 208.220], ["M9", 757.270, 212.220], ["M9", 757.270, 216.220], ["M9", 757.270, 220.220],
  ["M9", 762.870, 204.220], ["M9", 762.870, 208.220], ["M9", 762.870, 212.220], ["M9", 762.870, 216.220], ["M9", 762.870, 220.220],
  ["M9", 768.470, 204.220], ["M9", 768.470, 208.220], ["M9", 768.470, 212.220], ["M9", 768.470, 216.220], ["M9", 768.470, 220.220],
  ["M9", 858.070, 204.220], ["M9", 858.070, 208.220], ["M9", 858.070, 212.220], ["M9", 858.070, 216.220], ["M9", 858.070, 220.220],
  ["M9", 863.670, 204.220], ["M9", 863.670, 208.220], ["M9", 863.670, 212.220], ["M9", 863.670, 216.220], ["M9", 863.670, 220.220]
]
