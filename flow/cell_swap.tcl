# Any combinational cell of a path that misses setup, as a candidate for a
# faster flavour: sourced by setup_swap.tcl with SWAP_CELLS=any, after the
# mode's constraints and parasitics are read.
#
# The routed top of run 19 missed setup by 57.2 ps at SS in mode full on
# paths that carry no hold cell: from an SRAM's read data through an
# inverter, an OA222 and the slew repair's buffers into a bank's response
# buffer (runs/top_eco_guard.rst). Every flavour of a kit cell has the same
# footprint and pin layout, so a swap leaves every wire as routed, and the
# extracted parasitics stay exact but for the pins' own capacitance.
#
# A candidate's hold slack is the worst over every mode, as for the hold
# cells (hold_cells.tcl): this session's at its output pins, and each other
# mode's, timed on the same database in a session of its own
# (hold_slacks.tcl with SLACK_CELLS=any), less the fall of the cell's output arrival at the fast
# corner here.

# The next faster flavour of a cell that may swap, or "" if it may not: a
# register, latch, clock gate, tie cell, SRAM or partition never swaps, nor
# does a cell that drives a clock net or is kept as it is
proc cell_faster_flavour {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { return "" }
    set master [[$inst getMaster] getName]
    if {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG|TIE)} $master]} { return "" }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    }
    return $stem[dict get {R L L SL} $flavour]
}

proc cell_output_pins {name} {
    return [get_pins -of_objects [get_cells $name] -filter "direction==output"]
}

# Worst hold slack at the cell's output pins in this session
proc cell_slack_here {name} {
    set slack 1e30
    foreach pin [cell_output_pins $name] {
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    return $slack
}

# Worst hold slack over every mode
proc cell_slack {name} {
    global other_slacks
    set slack [cell_slack_here $name]
    if {[dict exists $other_slacks $name]} { set slack [expr {min($slack, [dict get $other_slacks $name])}] }
    return $slack
}

# Earliest arrival at the cell's output pins at the fast corner: its fall
# after a swap is what the swap takes from hold slack downstream
proc cell_arrival {name} {
    set arrival 1e30
    foreach pin [cell_output_pins $name] {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {$value ne "" && $value < $arrival} { set arrival $value }
        }
    }
    return $arrival
}

# The candidates of each path whose setup slack is under slack_max, one list
# a path, read before any swap
proc cells_on_failing_paths {{slack_max 0}} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 2000 -endpoint_path_count 1] {
        set names {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {get_cells -quiet -of_objects $pin} cells] || ![llength $cells]} continue
            set name [get_full_name $cells]
            if {[lsearch -exact $names $name] < 0 && [cell_faster_flavour $name] ne ""} { lappend names $name }
        }
        if {[llength $names]} { lappend candidates $names }
    }
    return $candidates
}
