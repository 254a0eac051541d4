# rwc_channel: the channel partition, hardened once and placed four times

# synthesis
set design rwc_channel
set blackboxes {}
set abc_delay_ps 900
set slvt_max_pct 25

# floorplan
set die_width 148.5
set die_height 74.25
set macro_halo 2.0
set core_margin 1.08
set utilization_pct 60
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M6

# power grid
set supply_pin_layer M6

# scan
set muxed_clock_ports {fab_clk}
set scan_chains 8
set scan_port_first 0

# placement
set place_density 0.70
