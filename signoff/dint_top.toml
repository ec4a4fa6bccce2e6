include = "signoff/dint_top.limits.toml"
design = "designs/dint_top.json"

# The flow's hold stage reads the sign-off extraction of the ECO stage's layout, which it names by -D layout.
[vars]
layout = "build/dint_top/final/dint_top"

[files]
synth = "build/dint_top/synth/dint_top.v"
def = "$layout.def"
gds = "build/dint_top/final/dint_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dint_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dint_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dint_channel"
lef = "build/dint_channel/views/dint_channel.lef"
gds = "build/dint_channel/final/dint_channel.gds"
lib = { slow = "build/dint_channel/views/dint_channel_slow.lib", typical = "build/dint_channel/views/dint_channel_typical.lib", fast = "build/dint_channel/views/dint_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_count_cdc.request", "u_count_cdc.acknowledge"]
reason = "toggles of the configuration and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_enable", "u_cfg_cdc.hold_mask", "u_count_cdc.hold_valid", "u_count_cdc.hold_count", "u_count_cdc.hold_index"]
reason = "held sets that the receiver loads only after the synchronized request toggles"

# PORT BUDGETS
# Budgets that the specification leaves to the project, and drivers and loads.
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "dm_ready"
modes = ["func"]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the writable registers hold at most 16 bits (PROFILE_MASK), so write data bits 16 to 31 are not stored; HTRANS bit 0 only tells SEQ from NONSEQ, which a zero-wait-state slave with word access alone treats alike"
