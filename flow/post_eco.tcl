# Post-route ECO on the routed database: the last hold and slew misses,
# mended by new cells beside their pins, with every other cell left where it
# was routed. The route stage after it routes the level again on the kept
# guides (droute.tcl with STRIP_WIRES, as after the ECO rounds): a detailed
# route that kept the other wires ripped up the whole die's nets in its
# first pass all the same (22 GB at 10%), and stopped there with DRT-1231 on
# the scan-enable pin of a flop that this stage had not touched (run 21,
# runs/top_post_eco.rst).
#
# The routed top of run 19 and its setup swaps (run 20) missed hold by
# 6.2 ps at FF in every mode on 45 endpoints of the read crossbar, and slew
# on 4 of its pins and 6 partition pins over 320 ps at SS. Hold cells there
# need wires: a Vt swap to a slower flavour, which keeps the wires, reached
# only -4.98 ps. The ECO rounds before the route of 5_6 take about an hour
# at the top; this stage moves no cell that was there.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/mode_session.tcl
set_dont_use $dont_use

# Margins in ps. Sign-off read the routed top's hold as the flow's extracted
# sessions did (-6.2 ps on run 19 and run 20), so the hold margin covers only
# the new output nets, which are timed without wires; a hold cell beside its
# load adds under a femtofarad. Setup keeps 10 ps for those nets. The slew
# margin is that of the ECO rounds (eco.tcl).
set post_eco_hold_margin 8
set post_eco_setup_margin 10
set post_eco_slew_margin 15

set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_cells.tcl
set before [eco_placement]

# Parasitics of the routed nets, extracted in a session of their own
# (extract.tcl). A net that this stage adds has none until it is routed, so
# the repairs keep margins on both sides.
source $::env(FLOW_DIR)/extract.tcl
global_route -start_incremental
extract_routed post_eco_${mode}_before $::env(INPUT_DB)
puts "post eco $mode: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew and capacitance, with the level's pin limit on every pin that has no
# tighter one (the partitions' views carry none), and with the ports that
# every mode holds constant lifted for a second pass (eco.tcl). The second
# pass also lifts the ports that this mode holds and another mode times
# (HELD_PORTS, port and value): the ECO rounds' shift round repaired those
# nets, and without the rounds sign-off found the top's scan_in buffers over
# their capacitance limit in mode shift (run 24: 13 pins, up to 119.9 fF
# against 92.16, runs/top_route_r24.rst).
# Mode shift repairs hold alone: the pass of mode full has mended slew and
# capacitance with the scan inputs lifted, and shift's setup has 900 ps.
set all_repairs [expr {$mode ne "shift"}]
if {$all_repairs && $eco_pin_slew_limit ne ""} {
    set_max_transition $eco_pin_slew_limit [current_design]
}
if {$all_repairs} {
    repair_design -slew_margin $post_eco_slew_margin -cap_margin 10
}
set lifted $eco_static_ports
if {[info exists ::env(HELD_PORTS)]} {
    set lifted [dict merge $lifted $::env(HELD_PORTS)]
}
if {$all_repairs && [dict size $lifted]} {
    dict for {port value} $lifted { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $post_eco_slew_margin -cap_margin 10
    dict for {port value} $lifted { set_case_analysis $value [get_ports $port] }
}

# Setup, by moves that keep each net's pins, as in the ECO rounds (eco.tcl):
# sizing and threshold-voltage swaps. The top's first route and its setup
# swaps left -9.56 ps on one clock-gate enable of the miss engine, fed from
# a partition's output (run 24, runs/top_route_r24.rst), and the route after
# this stage re-routes every resized cell's nets.
if {$all_repairs} {
    repair_timing -setup -setup_margin $post_eco_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    puts "post eco $mode: after the setup repair"
    report_worst_slack -max
    report_worst_slack -min
}

# Hold, with a margin over the sign-off figure, and setup kept beyond what
# is timed, since a new cell's output net has no wire yet
repair_hold_timing -hold_margin $post_eco_hold_margin -setup_margin $post_eco_setup_margin
puts "post eco $mode: after the repairs, new nets without wires"
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells may move (eco_cells.tcl)
eco_legalize $before

# Every net of a cell that was added, resized or moved loses its wires, and
# gets guides from the incremental global route
set changed [eco_changed_cells $before]
set touched [eco_cell_nets $changed]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "post eco $mode: [llength $changed] cells added or changed, [dict size $touched] nets to route again"
foreach name [lsort $changed] {
    puts "  $name [[[$block findInst $name] getMaster] getName]"
}
global_route -end_incremental

write_db $out_dir/$::env(OUTPUT_DB)
