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
