# Channel pins: the host link on the north edge, the top's spine on the south edge

set middle [expr {$die_width / 2}]

# north: receive path west, clocks and rate at the centre over the rate mux, transmit path east
place_pin_row {rx_*} north 2.0 [expr {$middle - 4.0}]
place_pin_row {lnk_full lnk_half rate_half rate_now lnk_rst_n ready} north [expr {$middle - 4.0}] [expr {$middle + 4.0}]
place_pin_row {tx_*} north [expr {$middle + 4.0}] [expr {$die_width - 2.0}]

# south: requests and write data west, fab clock and test at the centre, responses east
place_pin_row {req_* wd_*} south 2.0 [expr {$middle - 6.0}]
place_pin_row {scan_in scan_clk scan_en test_mode fab_clk fab_rst_n fab_ready lnk_up scan_out} south [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_pin_row {rsp_*} south [expr {$middle + 6.0}] [expr {$die_width - 2.0}]
