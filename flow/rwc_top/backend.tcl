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

# Setup repair after the tree. The top skips it: its worst paths are in the
# RTL (bank victim allocation), and a two-corner pass over 90,000 cells made
# no progress in 25 minutes.
set repair_setup 0

# Hold repair. The top's first routed pass repairs no hold: 17,329 buffers
# made global route overflow, and the north inputs' share of them belongs in
# the partition, whose views of that pass did not hold them yet.
set repair_hold 0

