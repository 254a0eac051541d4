# Hold slack at the output of every hold cell in one mode, on the extracted
# routed database, at the slow and fast corners: written for the ECO round of
# another mode, so that it takes out or shrinks no hold cell that this mode
# still needs (one line a cell: name, worst hold slack in ps)
#
# With SLACK_CELLS=any, of every cell that may take a faster flavour
# (cell_swap.tcl), at its output pins: written for the setup swaps of mode
# full at the top, so that no swap takes hold slack that this mode needs; a
# cell that no hold path reaches is left out

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_gates.tcl
hold_gates_open_in_shift $::env(MODE)
read_sdc constraints/${design}_$::env(MODE).sdc
set_propagated_clock [all_clocks]
extract_routed hold_slacks_$::env(MODE) $::env(INPUT_DB)

set cells [expr {[info exists ::env(SLACK_CELLS)] ? $::env(SLACK_CELLS) : "hold"}]
set out [open $::env(SLACK_FILE).tmp w]
if {$cells eq "any"} {
    source $::env(FLOW_DIR)/cell_swap.tcl
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[cell_faster_flavour $name] eq ""} continue
        set slack [cell_slack_here $name]
        if {$slack > 1e29} continue
        puts $out "$name $slack"
        incr count
    }
    puts "hold slacks: $count cells in mode $::env(MODE)"
} else {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || ![string match HB* [[$inst getMaster] getName]]} continue
        puts $out "$name [get_property [get_pins $name/Y] slack_min]"
    }
}
close $out
file rename -force $::env(SLACK_FILE).tmp $::env(SLACK_FILE)
