# rwc_channel, mode shift: scan_clk at 100 MHz on every chain
#
# In shift the top's clock root drives scan_clk into fab_clk, so both ports
# carry the one clock here. The top allows 3.0 ns at its own pins, and the
# longest scan route from its SW corner to a partition is about 600 um of
# buffered wire, so every partition port gets 3.5 ns of external delay.

# Clocks
create_clock -name scan_clk -period 10000 [get_ports {scan_clk fab_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift: test_mode selects scan_clk at every test mux, and scan_en selects
# every scan flop's scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The link PHY clocks are held during shift. They reach only the rate mux's
# own control registers, which sit on no chain.
set_case_analysis 0 [get_ports {lnk_full lnk_half}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against scan_clk
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {rx_* tx_* fab_rst_n fab_ready req_* wd_* rsp_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$scan -max 3500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3500 $outputs
set_output_delay {*}$scan -min 0 $outputs

# Asynchronous inputs
# rate_half and lnk_rst_n are asynchronous and reach only synchronizer first
# stages, so they get a bound instead of a budget.
set async_inputs [get_ports {rate_half lnk_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Synchronizer first stages
# They keep their 1.0 ns bound in shift too. Both ends run on scan_clk here,
# so their hold stays checked.
set first_stages [get_pins -hierarchical */meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
