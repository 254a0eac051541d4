# Channel pins: the host link on the north edge, the top's spine on the south edge

set middle [expr {$die_width / 2}]

# north: receive path west, clocks and rate at the centre over the rate mux, transmit path east
place_pin_row {rx_flit rx_valid rx_vc rx_credit} north 2.0 [expr {$middle - 4.0}]
place_pin_row {lnk_full lnk_half rate_half rate_now lnk_rst_n ready} north [expr {$middle - 4.0}] [expr {$middle + 4.0}]
place_pin_row {tx_flit tx_valid tx_vc tx_type tx_tag tx_credit} north [expr {$middle + 4.0}] [expr {$die_width - 2.0}]

# south: requests and write data west, fab clock and test at the centre, responses east
place_pin_row {req_valid req_op req_line req_id req_credit req_snp_valid req_snp_line req_snp_credit
               wd_valid wd_ready wd_beat wd_data wd_id wd_line} south 2.0 [expr {$middle - 6.0}]
place_pin_row {scan_in scan_clk scan_en test_mode fab_clk fab_rst_n fab_ready lnk_up scan_out} south [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_pin_row {rsp_valid rsp_type rsp_id rsp_data rsp_snp_valid rsp_snp_line rsp_snp_credit} south [expr {$middle + 6.0}] [expr {$die_width - 2.0}]
