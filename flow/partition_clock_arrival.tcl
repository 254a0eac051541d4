# Late clock arrival at the routed partition's registers, for partition_tree_offset of the top

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/extract.tcl

# The constraints as the views read them (abstract.tcl): no port driver
set lines {}
foreach line [split [read [open constraints/rwc_channel_full.sdc]] \n] {
    if {[regexp {half_branch|^set_driving_cell} $line]} continue
    lappend lines $line
}
eval [join $lines \n]
extract_routed clock_arrival_$corner $::env(INPUT_DB)
set_propagated_clock [all_clocks]

foreach clk {fab_clk lnk_full} {
    set earliest 1e9
    set latest -1e9
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clk] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "$clk: no arrival at [get_full_name $pin]" }
        incr count
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {!$count} { error "$clk: no registers" }
    puts [format "%s %s: %d registers, late arrival %.1f to %.1f ps" $corner $clk $count $earliest $latest]
}
