# rwc_top: the shared top with four channel partitions and the SRAM row

# synthesis
set design rwc_top
set blackboxes {rwc_channel}
set abc_delay_ps 900
set slvt_max_pct 25

# floorplan
set die_width 620.0
set die_height 269.73
set macro_halo 2.0
set core_margin 2.16
set partition_inset 6.48
set bank_channel 12.0
set spine_band 10.8
set utilization_pct 52
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M7

# power grid
set supply_pin_layer M7

# scan
set muxed_clock_ports {}
set scan_chains 8
# the partitions take scan_in and scan_out 0 to 31
set scan_port_first 32

# placement
set place_density 0.45
