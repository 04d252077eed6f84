include = "signoff/rename_stripe.limits.toml"
design = "designs/rename_stripe.json"

[files]
synth = "build/rename_stripe/synth/synth.v"
def = "build/rename_stripe/3_place.def"
gds = "build/rename_stripe/final.gds"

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
lib = { slow = "build/rename_tile/views/rename_tile_ss.lib", fast = "build/rename_tile/views/rename_tile_ff.lib" }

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
