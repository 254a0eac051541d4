# rwc_top: clock tree and repair settings

# clock tree
# The fab_clk trunk crosses about 710 um to the northeast partition's pin. On
# M4 and M5, where the router had put it, it took 395 ps of the 600 ps, and the
# partitions' own trees add up to 281 ps in flat timing. So clock nets above
# the leaves are routed on M6 and M7 (12 ohm/um against 20 on M4).
set clock_layers M6-M7
set clock_wire_rc {-layers {M6 M7}}
# The partition's view gives 184 to 214 ps from its fab_clk pin to its
# registers at SS and 122 to 146 ps at FF: its least path early-derated and
# its greatest underated. The routed partition of run 29 timed with its own
# parasitics reads 204 to 225 ps and 134 to 154 ps of late arrival past the
# pin with no driving cell (9,239 registers, 5% derate), so the trunk's aim
# and the clock reports add the difference to each end, in ps by corner.
# (Run 25's partition, in LVT, read 206 to 254 ps in its view and 228 to
# 267 ps routed, offsets 22 and 13 ps; runs/channel_views.rst.)
set partition_tree_offset {slow {20 11} fast {12 7}}
set cts_flavour L
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of 30 sinks over 60 um read up to 155.9 ps of clock slew at TT on
# the routed top of run 21, against 60 (144 pins, bank 2's l2_slot among
# them); the partition's leaves of 24 sinks over 30 um read 51.2 ps. On the
# top of run 27 they left it as it was (133.1 ps at TT at global route): the
# misses come from leaf buffers far from their registers, which the clock
# trunk's gather_leaves step now moves.
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_gate_cell ICGx4_ASAP7_75t_L
set cts_port_buffer BUFx12f_ASAP7_75t_L

# repair, in ps
# The routed top of run 13 signed off 32 ps worse in setup than the flow read
# at global route (+9.9 ps there, -22.6 ps at SS after routing) and 13 to 26 ps
# worse in hold (+5.2 ps there; -8.4 ps at SS and -20.9 ps at FF), since the
# estimate takes every clock net at the trunk's M6 and M7, and the leaves are
# routed lower. The margins cover those losses. (Run 24 still lost 55 ps of
# hold at FF from global route to the routed top, between leaves that came
# out 110 ps apart. A margin of 60 to cover it left 32,980 endpoints short of
# it after the tree, 17.1 ns in all, and was stopped ahead of its hold
# repair: the post-route ECO mends those misses beside their pins.)
set setup_margin 30
set hold_margin 25
set mode_hold_margin 15

# ECO on the routed database, in ps
set eco_hold_margin 5
# The routed top of run 15 missed setup by 62 ps at SS in sign-off, on 140
# endpoints, mostly in the banks' response buffers. The full round repairs
# setup by sizing with this margin, which covers the route after the rounds:
# on the partition that route gave back about 17 ps (runs/channel_eco.rst).
set eco_setup_margin 20
# The link inputs: the partitions hold them inside from a minimum delay of 0
# at their pins, so the top's own hold cells ahead of them are weighed for
# removal (eco.tcl)
set eco_port_hold_trim {ch*_rx_* ch*_tx_*}
# Hold cells of the half and shift rounds stay off every net whose driver
# has less setup slack in mode full than this guard, in ps by mode (eco.tcl).
# The shift round times no setup that mode full shares, and the largest hold
# cell routed into a few fF takes 96 to 167 ps at SS (run 18,
# runs/top_eco.rst), so its guard is 120. The half round times the fab_clk
# paths as mode full does and keeps its own setup margin below; its guard
# covers the link paths, which have twice the period in mode half. With 120
# in both rounds 22,000 nets were held and five hold endpoints of the
# snoop filters' write lines stayed 8.5 ps short (run 19's first rounds).
set eco_setup_guard {half 60 shift 120}
# The hold repair keeps this much of its own mode's setup slack beyond what
# it times, in ps by mode, since the cells it adds have no wires until the
# route: the cell on run 18's worst path, timed without its 6 fF, took
# 167 ps once routed. (A placement estimate under the extracted parasitics,
# so that new nets would be timed with wires, stops the repair in this
# release: EST-0104, inconsistent parasitics state.) 20 ps is the sizing
# margin above; with 40 the full round put 573 hold cells in, against 18
# with 20, for the same +5.00 ps (run 19, runs/top_eco_guard.rst).
set eco_hold_setup_margin {full 20 half 20}
# The partitions' views carry no slew limit on their pins; the rounds give
# the design the kit's limit, in ps (eco.tcl)
set eco_pin_slew_limit 320
# Ports held constant in every mode, with their value in mode full: the full
# round repairs their nets with the constants lifted (eco.tcl)
set eco_static_ports {test_mode 0 scan_en 0}

# Setup repair after the tree. The bank pipeline leaves the top within about
# 40 ps of the period at placement, so repair after the tree has small misses
# to mend (the pass before the bank change made no progress in 25 minutes on
# misses of 300 ps that lay in the RTL).
set repair_setup 1

# Hold repair. The partition's views now hold its north inputs inside the
# partition, and clock wires are estimated at M5, so the top repairs its own
# hold: the first routed pass, which repaired none, missed hold by 275 ps at
# global route.
set repair_hold 1

