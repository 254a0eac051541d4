# rwc_top: the top level with its four hardened channel partitions
include = ["signoff/rwc_top.limits.toml", "signoff/rwc_top.coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rwc_top/1_synth.v"
odb = "build/rwc_top/final/rwc_top.odb"
gds = "build/rwc_top/final/rwc_top.gds"

[[mode]]
name = "full"
sdc = ["constraints/rwc_top_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/rwc_top_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwc_top_shift.sdc"]

# SRAMs: the kit's views, with overwriting simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the hardened channel partition
[[macro]]
name = "rwc_channel"
lef = "build/rwc_channel/views/rwc_channel.lef"
gds = "build/rwc_channel/final/rwc_channel.gds"
lib = { slow = "build/rwc_channel/views/rwc_channel_SS.lib", typical = "build/rwc_channel/views/rwc_channel_TT.lib", fast = "build/rwc_channel/views/rwc_channel_FF.lib" }
report = "build/signoff/rwc_channel/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
reason = "fabric reset, asserted asynchronously and released through the fab_clk reset synchronizer at the clock root"

[[crossing]]
scheme = "other"
from = ["ch*_rate_half"]
to = ["u_channel*.rate_half"]
reason = "rate request from the host, asynchronous by the interface specification (Rate switch); it goes straight to the partition's rate_half pin, whose two-flop synchronizer the partition's own sign-off judges as a synchroniser"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n"]
to = ["u_channel*.lnk_rst_n"]
reason = "link reset of each channel, asynchronous by the interface specification; it goes straight to the partition's lnk_rst_n pin, whose reset synchronizers the partition's own sign-off judges as a reset crossing"
