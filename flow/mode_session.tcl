# One mode's constraints on the routed database, with propagated clocks,
# sourced after open.tcl by the ECO stages (eco.tcl, setup_swap.tcl)

set mode $::env(MODE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_gates.tcl
hold_gates_open_in_shift $mode
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
