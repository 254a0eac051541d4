# rwc_top: clock tree and repair settings

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 60
set cts_gate_cell ICGx4_ASAP7_75t_L
set cts_port_buffer BUFx12f_ASAP7_75t_L

# repair, in ps
set setup_margin 10
set hold_margin 5
set mode_hold_margin 15

# ECO on the routed database, in ps
set eco_hold_margin 5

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

