# rwc_channel: clock tree and repair settings

# clock tree
# Every clock cell is SLVT. The partition's own tree is most of the block's
# insertion, and on the routed partition of run 25 the same cells in SLVT
# took the latest register from 279 to 238 ps (fab_clk) and from 450 to
# 385 ps (lnk_full) at SS. The kit's BUFx8 leaks 48 nW at TT in SLVT against
# 5 nW in LVT, about 40 uW more for the partition's 932 clock cells.
set cts_flavour SL
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Leaves of 30 sinks over 20 um in the tx FIFO read 83 ps of clock slew at
# TT after routing, against 60
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_gate_cell ICGx4_ASAP7_75t_SL
set cts_port_buffer BUFx12f_ASAP7_75t_SL

# repair, in ps
set setup_margin 10
set hold_margin 5
set mode_hold_margin 15

# ECO on the routed database, in ps
set eco_hold_margin 5
# The rounds repair no setup here: stage 5_7_setup_swap mends the last misses
# by swaps that keep every wire (runs/channel_eco.rst). The partition has no
# hold cells of another level ahead of its pins.
set eco_setup_margin ""
set eco_port_hold_trim {}
# The partition's chain signs off without a setup guard on the half and
# shift rounds' hold cells, and its full round keeps no setup margin in its
# hold repair (eco.tcl)
set eco_setup_guard {}
set eco_hold_setup_margin {}
# The partition's own rounds take the kit's slew limits alone
set eco_pin_slew_limit ""
set eco_static_ports {}

# Setup repair after the tree
set repair_setup 1

# Hold repair in modes half and shift ahead of routing
set repair_hold 1
