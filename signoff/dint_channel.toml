include = "signoff/dint_channel.limits.toml"
design = "designs/dint_channel.json"

[files]
synth = "build/dint_channel/synth/dint_channel.v"
def = "build/dint_channel/final/dint_channel.def"
gds = "build/dint_channel/final/dint_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/dint_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dint_channel_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# PORT BUDGETS
# The partition's budgets follow from the top's hops and, on the outer edge, from the top's share between
# its ports and the partition's pins, as Budgets derives them.
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cw_ready"
modes = ["func"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cw_*"
modes = ["func"]
output_ns = [0.0, 0.395]
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.395]
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dm_ready"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 5

[[timing.port]]
name = "dm_valid"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dm_header"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dm_count*"
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"

# The profile bits, dm_data[3:0], take 390 ps and the bits above them 460 ps in the constraints.
[[timing.port]]
name = "dm_data*"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 5

[[timing.port]]
name = "dm_ready"
modes = ["shift"]
output_ns = [0.0, 2.075]
load_ff = 5

[[timing.port]]
name = "dm_*"
modes = ["shift"]
input_ns = [0.0, 2.110]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.130]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.075]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
