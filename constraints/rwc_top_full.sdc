# rwc_top, mode full: links at 1.0 GHz, fab_clk at 1.0 GHz

# Clocks
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
foreach channel {0 1 2 3} {
    create_clock -name lnk_full$channel -period 1000 [get_ports "lnk_full\[$channel\]"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The link clocks reach no register at this level: each runs from its port
# through one buffer to its partition's pin. They are timed propagated at
# every stage. As ideal clocks the timer would put the partition's registers
# at the edge and its pin one partition clock tree earlier (the view's clock
# tree path, about 350 ps at SS), so every link input would read that much
# short: -295.9 ps at placement in run 26, +82.8 ps propagated.
set_propagated_clock [get_clocks lnk_full*]

# Mode
# In operation test_mode selects the functional clocks at every test mux, and
# scan_en keeps every scan flop on its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The rate is chosen inside each partition, whose timing view carries both
# link clocks. At this level mode full times the channels against lnk_full,
# so the lnk_half pins are held.
set_case_analysis 0 [get_ports lnk_half*]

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

# Host links, north
# The link registers are all inside the partitions, which budget their north
# pins from the clock at the pin. These ports are timed the same way, as the
# sign-off command reads them at this level; a flat run would otherwise count
# from the partitions' registers, about 400 ps later at SS.
foreach channel {0 1 2 3} {
    set link [list -clock lnk_full$channel]
    set inputs [get_ports -filter "direction == input" "ch${channel}_rx_* ch${channel}_tx_*"]
    set outputs [get_ports -filter "direction == output" "ch${channel}_*"]
    set_input_delay {*}$link -max 400 $inputs
    set_input_delay {*}$link -min 0 $inputs
    set_output_delay {*}$link -max 400 $outputs
    set_output_delay {*}$link -min 0 $outputs
}

# Fabric port to the router, south
set fab [at_mean_arrival fab_clk]
set inputs [get_ports -filter "direction == input" rtr_*]
set outputs [get_ports -filter "direction == output" rtr_*]
set_input_delay {*}$fab -max 500 $inputs
set_input_delay {*}$fab -min 0 $inputs
set_output_delay {*}$fab -max 550 $outputs
set_output_delay {*}$fab -min 0 $outputs

# Asynchronous inputs
# The rate requests and both resets are asynchronous and reach only
# synchronizer first stages, here or in a partition, so they get a bound
# instead of a budget.
set async_inputs [get_ports {ch*_rate_half lnk_rst_n* fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Scan ports
# Outside shift the tester holds scan_in, and scan_out follows its chain's last
# register with nothing sampling it. So scan_in is held and scan_out takes a
# plain bound. The bound leaves out the clock's latency, since a chain's last
# register can sit anywhere on the die, behind 600 ps of trunk and tree. A
# partition's chains end inside it, and its view gives each scan_out pin one
# arc from the partition's clock pin, with the partition's own tree inside
# it (up to 420 ps of link tree through the rate mux), which the option
# cannot take out: with views timed with their wires, u_channel3's arc from
# lnk_full to scan_out[7] reads 644 ps at SS, and its spine to the SW corner
# 477 ps more (run 22 at global route). So the bound is 1000 ps past the
# partition's tree, 1500 ps in all.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 1500 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings
# The fab reset synchronizer's first stage takes the same 1.0 ns bound as every
# crossing inside the partitions, and no hold check.
set first_stages [get_pins -hierarchical */meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# No clock groups: no path at this level joins two of these clocks, and inside
# a partition every crossing between fab_clk and its link clock has its own
# bound, which a group would remove.
