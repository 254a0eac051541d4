# Setup slack of mode full at every net whose driver's slack is under a guard,
# on the extracted routed database at the slow and fast corners: written for
# the hold rounds of the other modes, so that they put no hold cell on a net
# that mode full needs (one line a net: name, worst setup slack in ps).
# SETUP_GUARD: the guard, in ps.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_gates.tcl
hold_gates_open_in_shift full
read_sdc constraints/${design}_full.sdc
set_propagated_clock [all_clocks]
extract_routed setup_slacks_full $::env(INPUT_DB)
report_worst_slack -max

set guard $::env(SETUP_GUARD)
set out [open $::env(SLACK_FILE).tmp w]
set count 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $guard} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    puts $out "[get_full_name $net] $slack"
    incr count
}
close $out
puts "setup slacks: $count nets under $guard ps"
file rename -force $::env(SLACK_FILE).tmp $::env(SLACK_FILE)
