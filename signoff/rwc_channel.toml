# rwc_channel: one host-link channel partition, hardened once and placed four times
include = "signoff/rwc_channel.limits.toml"
design = "designs/rwc_channel.json"

[files]
synth = "build/rwc_channel/1_synth.v"
odb = "build/rwc_channel/final/rwc_channel.odb"
gds = "build/rwc_channel/final/rwc_channel.gds"

[[mode]]
name = "full"
sdc = ["constraints/rwc_channel_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/rwc_channel_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwc_channel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# SRAMs of the top, which the system bench around the partition needs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The link clock that a mode does not select is still defined behind the rate mux
[[timing.clock]]
name = ["lnk_half*"]
modes = ["full", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["lnk_full*"]
modes = ["half", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Port budgets derived from the top: the north budget less 30 ps of top wiring,
# and the south ports registered at both ends with half the cycle each way
[[timing.port]]
name = ["rx_*", "tx_*", "rate_now", "ready"]
modes = ["full"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rx_*", "tx_*", "rate_now", "ready"]
modes = ["half"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["req_*", "wd_*", "rsp_*", "fab_ready", "fab_rst_n", "lnk_up", "scan_*"]
modes = ["full", "half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
