# Setup ECO on the routed database by threshold-voltage swaps, in place
#
# A full route after the ECO rounds gave back about 17 ps of the setup slack
# that the rounds had read before routing (run 16, runs/channel_eco.rst), so
# the last setup misses are mended here without touching a wire. On a path
# that misses the setup target in mode full, one hold cell of the R or L
# flavour moves to the next faster flavour (R to L, L to SL). The kit's
# flavours of a cell share one footprint and one pin layout, so the routed
# wires stay as they are and the extracted parasitics stay exact. In the
# kit's tables HB4xp67 from R to L is 25 to 30 ps faster at SS and 7 to 9 ps
# at FF, where taking the cell out gains about 120 ps at SS for about 50 ps
# of hold at FF: a swap buys setup at the least cost in hold. A swap stays if
# the cell's hold slack over every mode stays above the ECO hold margin: this
# mode's is timed again, and another mode's is taken to fall by as much as
# the cell's own delay at the fast corner fell here. A pass changes at most
# one cell a path, the one with the most hold slack.
#
# With SWAP_CELLS=any (the top) every combinational cell of a failing path is
# a candidate, R to L and L to SL, weighed the same way (cell_swap.tcl): the
# routed top of run 19 missed setup on paths that carry no hold cell.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/mode_session.tcl

# The extraction matches the sign-off command's slack (extract.tcl), so the
# target keeps only a small margin over zero, in ps
set setup_target 2

source $::env(FLOW_DIR)/extract.tcl
extract_routed setup_swap_before $::env(INPUT_DB)
source $::env(FLOW_DIR)/hold_cells.tcl
puts "setup swap: before"
report_worst_slack -max
report_worst_slack -min

proc faster_flavour {master} {
    if {![regexp {^(HB\dxp67_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
    return $stem[dict get {R L L SL} $flavour]
}

# Which cells of a failing path may swap: the hold cells (SWAP_CELLS=hold,
# the default) or any combinational cell (SWAP_CELLS=any, cell_swap.tcl)
set swap_cells [expr {[info exists ::env(SWAP_CELLS)] && $::env(SWAP_CELLS) ne "" ? $::env(SWAP_CELLS) : "hold"}]
if {$swap_cells eq "any"} {
    source $::env(FLOW_DIR)/cell_swap.tcl
    interp alias {} swap_candidates {} cells_on_failing_paths
    interp alias {} swap_flavour {} cell_faster_flavour
    interp alias {} swap_slack {} cell_slack
    interp alias {} swap_here {} cell_slack_here
    interp alias {} swap_delay {} cell_arrival
    if {$repair_hold} { read_other_slacks any }
} elseif {$swap_cells eq "hold"} {
    interp alias {} swap_candidates {} hold_cells_on_failing_paths
    proc swap_flavour {name} { return [faster_flavour [[[[ord::get_db_block] findInst $name] getMaster] getName]] }
    interp alias {} swap_slack {} hold_cell_slack
    proc swap_here {name} { return [get_property [get_pins $name/Y] slack_min] }
    interp alias {} swap_delay {} hold_cell_delay
    if {$repair_hold} { read_other_slacks }
} else {
    error "setup swap: SWAP_CELLS must be hold or any, not $swap_cells"
}
puts "setup swap: candidates are the $swap_cells cells of each failing path"
set block [ord::get_db_block]
set refused [dict create]
set swaps {}
for {set pass 0} {$pass < 8} {incr pass} {
    set count 0
    foreach names [swap_candidates $setup_target] {
        set best ""
        foreach name $names {
            if {[dict exists $refused $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [swap_flavour $name] eq ""} continue
            set slack [swap_slack $name]
            if {$best eq "" || $slack > [lindex $best 1]} { set best [list $name $slack] }
        }
        if {$best eq ""} continue
        set name [lindex $best 0]
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set faster [swap_flavour $name]
        set delay [swap_delay $name]
        replace_cell $name $faster
        set fall [expr {$delay - [swap_delay $name]}]
        set here [swap_here $name]
        set other [expr {[dict exists $other_slacks $name] ? [dict get $other_slacks $name] - $fall : $here}]
        if {min($here, $other) < $eco_hold_margin} {
            replace_cell $name $master
            dict set refused $name 1
            continue
        }
        if {[dict exists $other_slacks $name]} { dict set other_slacks $name $other }
        lappend swaps [format "%s %s -> %s, %.1f ps faster at FF, hold slack %.1f ps" \
                           $name $master $faster $fall [expr {min($here, $other)}]]
        incr count
    }
    puts "setup swap: pass $pass moved $count $swap_cells cells to a faster flavour, [dict size $refused] refused so far"
    report_worst_slack -max
    report_worst_slack -min
    if {!$count} break
}
puts "setup swap: [llength $swaps] swaps"
foreach line $swaps { puts "  $line" }
puts "setup swap: after"
report_worst_slack -max
report_worst_slack -min

# Slew, by the same swaps, where any cell may swap: the driver of a pin over
# its limit moves to the next faster flavour if its hold slack allows. On run
# 28 the second route left one load of a post-route ECO buffer at 369 ps
# against 320 (wire48717/A), a net that the ECO had timed without its wire.
if {$swap_cells eq "any"} {
    if {$eco_pin_slew_limit ne ""} {
        set_max_transition $eco_pin_slew_limit [current_design]
    }
    set slew_swaps 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set report $report_dir/setup_swap_slew_$pass.rpt
        report_check_types -max_slew -violators > $report
        set drivers {}
        foreach line [split [read [open $report]] \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
            # By the database's names: a flat instance name holds slashes
            # and brackets that the timer's patterns would read as syntax.
            # A top-level port has no driver inside the level.
            if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "setup swap: no instance $inst_name for slew pin $pin_name" }
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL"} { error "setup swap: no pin $term_name on $inst_name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set name [[$driver getInst] getName]
                if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
            }
        }
        set count 0
        foreach name $drivers {
            set faster [cell_faster_flavour $name]
            if {$faster eq ""} continue
            set master [[[$block findInst $name] getMaster] getName]
            replace_cell $name $faster
            if {[cell_slack $name] < $eco_hold_margin} {
                replace_cell $name $master
                continue
            }
            puts "  $name $master -> $faster for slew"
            incr count
        }
        puts "setup swap: slew pass $pass, [llength $drivers] drivers of pins over the limit, $count swapped"
        incr slew_swaps $count
        if {!$count} break
    }
    report_check_types -max_slew -violators
}

write_db $out_dir/$::env(OUTPUT_DB)
