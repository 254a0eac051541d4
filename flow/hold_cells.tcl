# Hold cells on paths that miss setup, sourced by the ECO stages (eco.tcl,
# setup_swap.tcl) after the mode's constraints and parasitics are read.
#
# A hold cell's hold slack is the worst over every mode: this session's, and
# each other mode's, timed on the same database in a session of its own
# (hold_slacks.tcl), since a session holds one mode's constraints.

#
# With cells "any", the slacks are those of every cell that may take a faster
# flavour (cell_swap.tcl), for the setup swaps of the routed top.
set other_slacks [dict create]
proc read_other_slacks {{cells hold}} {
    global mode other_slacks out_dir report_dir
    set tag [dict get {hold eco_hold_slacks any cell_slacks} $cells]
    foreach other {full half shift} {
        if {$other eq $mode} continue
        set file $report_dir/${tag}_$other.txt
        file delete $file
        exec env MODE=$other SLACK_FILE=$file SLACK_CELLS=$cells LOG_NAME=${tag}_$other CORNERS=$::env(CORNERS) \
            openroad -no_init -threads 4 -exit $::env(FLOW_DIR)/hold_slacks.tcl > $out_dir/logs/${tag}_$other.log 2>@1
        if {![file exists $file]} { error "eco $mode: no hold slacks from mode $other" }
        set count 0
        foreach {name slack} [read [open $file]] {
            if {![dict exists $other_slacks $name] || $slack < [dict get $other_slacks $name]} {
                dict set other_slacks $name $slack
            }
            incr count
        }
        puts "eco $mode: hold slacks of $count $cells cells read from mode $other"
    }
}

# Nets whose driver's setup slack in mode full is under the guard, timed on
# the same database in a session of its own (setup_slacks.tcl): a dict of
# net name to slack, for the hold rounds of the other modes
proc read_full_setup_slacks {guard} {
    global mode out_dir report_dir
    set file $report_dir/eco_setup_slacks_full.txt
    file delete $file
    exec env MODE=full SLACK_FILE=$file SETUP_GUARD=$guard LOG_NAME=eco_setup_slacks_full CORNERS=$::env(CORNERS) \
        openroad -no_init -threads 4 -exit $::env(FLOW_DIR)/setup_slacks.tcl > $out_dir/logs/eco_setup_slacks_full.log 2>@1
    if {![file exists $file]} { error "eco $mode: no setup slacks from mode full" }
    return [dict create {*}[read [open $file]]]
}

# The hold cells of each path whose setup slack is under slack_max, one list
# a path. They are read first: a timing query on a pin can end the paths that
# were found.
proc hold_cells_on_failing_paths {{slack_max 0}} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 2000 -endpoint_path_count 1] {
        set names {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $name]} { lappend names $name }
        }
        if {[llength $names]} { lappend candidates $names }
    }
    return $candidates
}

# hold slack over every mode, and the cell's own delay at the fast corner
proc hold_cell_slack {name} {
    global other_slacks
    set slack [get_property [get_pins $name/Y] slack_min]
    if {[dict exists $other_slacks $name]} { set slack [expr {min($slack, [dict get $other_slacks $name])}] }
    return $slack
}
proc hold_cell_delay {name} {
    return [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
}
