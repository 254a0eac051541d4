# Hold repair in a further mode, at the slow and fast corners
#
# The repair after the tree times mode full. Mode half moves the link
# registers onto lnk_half behind the rate mux, and mode shift puts every
# register on scan_clk, so each gets a session of its own with its own SDC.

source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)
set_dont_use $dont_use

if {!$repair_hold} {
    puts "hold $mode: not repaired at this level"
    write_db $out_dir/$::env(OUTPUT_DB)
    exit
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_gates.tcl
hold_gates_open_in_shift $mode
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# Global route and extraction move hold by a few ps, and no later stage
# times this mode before the ECO, so the margin is wider than at the tree
repair_hold_timing -hold_margin $mode_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns
report_design_area
write_db $out_dir/$::env(OUTPUT_DB)
