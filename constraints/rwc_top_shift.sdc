# rwc_top, mode shift: scan_clk at 100 MHz on every chain

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift: test_mode selects scan_clk at every test mux, and scan_en selects
# every scan flop's scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held during shift: the clock root and each rate
# mux pass scan_clk alone
set_case_analysis 0 [get_ports {fab_clk lnk_full* lnk_half*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical-only, so they take 10% each way
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against scan_clk
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {ch*_rx_* ch*_tx_* rtr_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# Asynchronous inputs
# The rate requests and both resets are asynchronous and reach only
# synchronizer first stages, here or in a partition, so they get a bound
# instead of a budget.
set async_inputs [get_ports {ch*_rate_half lnk_rst_n* fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Synchronizer first stages
# They keep their 1.0 ns bound in shift too. Both ends run on scan_clk here,
# so their hold stays checked.
set first_stages [get_pins -hierarchical */meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
