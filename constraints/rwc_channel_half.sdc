# rwc_channel, mode half: link at 500 MHz through the rate mux, fab_clk at 1.0 GHz
#
# Port budgets come from the top. A north pin sits a few um under its top port,
# joined by the top's port buffer and a short M5 wire (about 30 ps at SS), so
# the partition sees the top's 800 ps external delay at half rate as 830 ps.
# The south ports are registered at both ends, so we split the fab_clk cycle
# evenly: 500 ps external delay each way leaves the top's register, its spine
# wire and buffers half the period and the partition's pin register the other
# half.

# Clocks
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name lnk_full -period 1000 [get_ports lnk_full]
create_clock -name lnk_half -period 2000 [get_ports lnk_half]

set_clock_uncertainty -setup 30 [get_clocks {fab_clk lnk_full}]
set_clock_uncertainty -setup 60 [get_clocks lnk_half]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# In operation test_mode selects the functional clocks at every test mux, and
# scan_en keeps every scan flop on its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Half rate: the lnk_full branch of the rate mux's merge is held low and its
# arc cut, so the link registers see lnk_half alone. Case analysis alone does
# not stop a clock in the timer's clock network. The gates' enables stay free.
set full_branch [get_pins -of_objects [get_nets -of_objects [get_pins u_ratemux/u_full_gate/u_icg/GCLK]] -filter "direction == input"]
set_case_analysis 0 $full_branch
set_disable_timing -from [get_property $full_branch lib_pin_name] -to Y [get_cells -of_objects $full_branch]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Host link, north
# The top has no link registers of its own, so its link budgets count from
# the link clock at its pin, and the partition pin sits right under that port.
# The north ports are therefore timed against the clock at the partition's
# pin, not against the mean arrival at its link registers (about 400 ps later
# at SS). This holds each input about 230 ps at FF inside the partition, and
# gives each output that much less time.
set north_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set north_outputs [get_ports -filter "direction == output" {rx_* tx_* rate_now ready}]
set_input_delay -clock lnk_half -max 830 $north_inputs
set_input_delay -clock lnk_half -min 0 $north_inputs
set_output_delay -clock lnk_half -max 830 $north_outputs
set_output_delay -clock lnk_half -min 0 $north_outputs

# Top spine, south
set fab [at_mean_arrival fab_clk]
set south_inputs [get_ports -filter "direction == input" {fab_rst_n fab_ready req_* wd_* rsp_*}]
set south_outputs [get_ports -filter "direction == output" {lnk_up req_* wd_* rsp_*}]
set_input_delay {*}$fab -max 500 $south_inputs
set_input_delay {*}$fab -min 0 $south_inputs
set_output_delay {*}$fab -max 500 $south_outputs
set_output_delay {*}$fab -min 0 $south_outputs

# Asynchronous inputs
# rate_half and lnk_rst_n are asynchronous and reach only synchronizer first
# stages, so they get a bound instead of a budget.
set async_inputs [get_ports {rate_half lnk_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Scan ports
# Outside shift the tester holds scan_in, and scan_out follows its chain's last
# register, fab or link clocked by chain, with nothing sampling it. So scan_in
# is held and scan_out takes a plain bound.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 1000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings between fab_clk and the link clock
# Every first stage of a synchronizer (Gray pointers, reset handshake, rate
# mux, status) takes a bound of 1.0 ns, below both periods, so a pointer is
# never seen torn across two steps, and no hold check, since the two clocks
# have no fixed phase.
set first_stages [get_pins -hierarchical */meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# A FIFO word is written at least two reader cycles before the synchronized
# pointer lets the reader select it, so its read path into the other domain
# gets the pointers' bound and no hold check.
set rx_words [get_cells {u_rx_wide/g_entry*word* u_rx_narrow/g_entry*word*}]
set tx_words [get_cells {u_tx_wide/g_entry*word* u_tx_narrow/g_entry*word*}]
set_max_delay 1000 -ignore_clock_latency -from $rx_words -to [get_clocks fab_clk]
set_false_path -hold -from $rx_words -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from $tx_words -to [get_clocks lnk_half]
set_false_path -hold -from $tx_words -to [get_clocks lnk_half]

# No clock groups: a group between fab_clk and the link clock would remove the
# bounds above, and every path between them is one of these crossings.

# Rate mux status into the link clock
# The lnk_full side's enable (full_en, full_pre) changes only while the gated
# lnk_half source is stopped. The first lnk_half edge after it moves comes at
# least four lnk_half cycles later (the two-stage request synchronizer,
# half_pre and half_on), so no lnk_half register samples it while it moves.
# The path takes a bound of 2.0 ns, a quarter of that, and no hold check. In
# mode full the same path lies within lnk_full and needs about 400 ps of hold
# delay at SS, which a bound of 1.0 ns would not leave room for.
set full_status [get_cells {u_ratemux/full_en* u_ratemux/full_pre*}]
set_max_delay 2000 -ignore_clock_latency -from $full_status -to [get_clocks lnk_half]
set_false_path -hold -from $full_status -to [get_clocks lnk_half]
