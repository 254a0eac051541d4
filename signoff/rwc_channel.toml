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
# and the south ports registered at both ends with half the cycle each way.
# The top has no link registers, so its north budgets count from the link
# clock pin, and the partition's north ports are timed against its pin too.
[[timing.port]]
name = ["rx_*", "tx_*", "rate_now", "ready"]
modes = ["full"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
against = "pin"

[[timing.port]]
name = ["rx_*", "tx_*", "rate_now", "ready"]
modes = ["half"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]
against = "pin"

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

# Crossings between the link clock and fab_clk, and the asynchronous inputs
[[crossing]]
scheme = "other"
from = ["u_ratemux.half_on", "u_ratemux.half_pre"]
to = ["u_link_tx.*", "u_link_rx.*", "u_tx_wide.*", "u_tx_narrow.*"]
modes = ["full"]
reason = "rate-mux enable of the lnk_half side; it changes only while the gated lnk_full source is stopped, so no lnk_full register samples it while it moves (interface specification, Rate switch)"

[[crossing]]
scheme = "other"
from = ["u_ratemux.full_en", "u_ratemux.full_pre"]
to = ["u_link_tx.*", "u_link_rx.*", "u_tx_wide.*", "u_tx_narrow.*"]
modes = ["half"]
reason = "rate-mux enable of the lnk_full side; it changes only while the gated lnk_half source is stopped, so no lnk_half register samples it while it moves (interface specification, Rate switch)"

[[crossing]]
scheme = "synchroniser"
from = ["rate_half"]
reason = "rate request from the host, asynchronous by the interface specification (Rate switch); two flops on lnk_full"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_narrow.wgray", "u_rx_narrow.rgray", "u_rx_narrow.wptr[*]", "u_rx_narrow.rbin[*]",
        "u_rx_wide.wgray", "u_rx_wide.rgray", "u_rx_wide.wptr[*]", "u_rx_wide.rbin[*]",
        "u_tx_narrow.wgray", "u_tx_narrow.rgray", "u_tx_narrow.wptr[*]", "u_tx_narrow.rbin[*]",
        "u_tx_wide.wgray", "u_tx_wide.rgray", "u_tx_wide.wptr[*]", "u_tx_wide.rbin[*]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; synthesis merges the top bit of each binary pointer with the Gray pointer's, so it appears under the binary name. The transmit FIFOs' readers pause on the rate mux's enables, which are static while the link clock runs"
gated_by = ["u_ratemux.half_on", "u_ratemux.half_pre", "u_ratemux.full_en", "u_ratemux.full_pre"]

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_reset.req", "u_fab_reset.ack", "u_link_reset.req", "u_link_reset.ack",
        "u_ratemux.half_req", "u_ratemux.half_on", "u_tracker.fab_up"]
reason = "four-phase handshakes of the reset and rate controllers and the link-up status, each a level held until the other side answers"
gated_by = ["u_ratemux.half_on", "u_ratemux.half_pre", "u_ratemux.full_en", "u_ratemux.full_pre"]

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
reason = "link reset, asserted asynchronously and released through the link-side reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_narrow.g_entry[*].word*", "u_rx_wide.g_entry[*].word*", "u_tx_narrow.g_entry[*].word*", "u_tx_wide.g_entry[*].word*"]
reason = "FIFO words, written at least two reader cycles before the synchronized write pointer lets the reader select them"
