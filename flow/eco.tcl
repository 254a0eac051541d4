# ECO on the routed database: hold and electrical repair in one mode, at the
# slow and fast corners, then an incremental global route of the nets it
# touched; their wires are left to the route stage after the last round

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/mode_session.tcl
set_dont_use $dont_use

if {!$repair_hold} {
    puts "eco $mode: no hold repair at this level"
    write_db $out_dir/$::env(OUTPUT_DB)
    exit
}

set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_cells.tcl
set before [eco_placement]

# Parasitics of the routed nets, extracted from the input database in a
# session of its own (extract.tcl). Nets that the repair adds or changes have
# no parasitics until they are routed, so it keeps its margin.
source $::env(FLOW_DIR)/extract.tcl
global_route -start_incremental
extract_routed eco_${mode}_before $::env(INPUT_DB)
report_worst_slack -max
report_worst_slack -min

# Hold cells that cost setup
# Hold repair in several sessions can stack more delay ahead of an input than
# hold needs: the partition's north inputs missed setup by 31 ps at SS behind
# six hold cells. In mode full, on a path that misses setup, a hold cell is
# taken out when its hold slack exceeds its own delay by the mode hold
# margin; failing that, the one with the most slack moves to a smaller delay
# cell if its hold slack stays above the margin. The hold slack is the worst
# of this mode and the other modes (hold_cells.tcl). At most one cell a path
# changes in a pass; the cells are chosen on the whole timing first and
# changed afterwards, since an edit ends the paths that were found.
source $::env(FLOW_DIR)/hold_cells.tcl
set trim_nets [dict create]
proc trim_hold_cells {} {
    global block mode_hold_margin trim_nets
    set chosen [dict create]
    foreach names [hold_cells_on_failing_paths] {
        set best ""
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
            if {[dict exists $chosen $name] || [[[$inst findITerm Y] getNet] getBTerms] ne ""} continue
            set spare [expr {[hold_cell_slack $name] - [hold_cell_delay $name]}]
            if {$spare > $mode_hold_margin && ($best eq "" || $spare > [lindex $best 1])} {
                set best [list $name $spare]
            }
        }
        if {$best ne ""} { dict set chosen {*}$best }
    }
    dict for {name spare} $chosen { remove_hold_cell $name }
    return [dict size $chosen]
}
# A hold cell out: its loads go back on its input net, which the router
# connects again
proc remove_hold_cell {name} {
    global block trim_nets
    set inst [$block findInst $name]
    set upstream [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $upstream }
    dict set trim_nets [$upstream getName] 1
}

# Hold cells between listed input ports and a partition's pins
# A partition budgets its inputs from the clock at its own pin and holds them
# inside itself from a minimum delay of 0 there, so a hold cell that the top
# puts ahead of the pin only spends the partition's setup budget: on the
# routed top of run 15 the top's hold cell and input buffer (141 ps) on the
# link inputs left them 53.6 ps short at SS in flat timing, while the
# partition's view read them passing. Such a cell is taken out when its hold
# slack over every mode exceeds its own delay by the mode hold margin. The
# walk goes from each port through single-load buffers and delay cells, and
# a pass takes out at most one cell a port, the one with the most to spare.
proc trim_port_hold_cells {patterns} {
    global block mode_hold_margin
    set chosen {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set port [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $port] ? 1 : [continue]} }]]} continue
        set net [$bterm getNet]
        set best ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} break
            set name [$inst getName]
            if {[string match HB* $master] && [string match hold* $name]} {
                set spare [expr {[hold_cell_slack $name] - [hold_cell_delay $name]}]
                if {$spare > $mode_hold_margin && ($best eq "" || $spare > [lindex $best 1])} {
                    set best [list $name $spare]
                }
            }
            set net [[$inst findITerm Y] getNet]
        }
        if {$best ne ""} { lappend chosen [lindex $best 0] }
    }
    foreach name $chosen { remove_hold_cell $name }
    return [llength $chosen]
}
# A smaller delay cell of the same flavour (HB4 to HB3 and so on). The swap
# stays if the hold slack over every mode stays above the margin: this mode's
# is timed again, and another mode's is taken to fall by as much as the
# cell's own delay fell here.
set shrunk [dict create]
proc shrink_hold_cells {} {
    global block mode_hold_margin shrunk other_slacks
    set count 0
    foreach names [hold_cells_on_failing_paths] {
        set best ""
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ([dict exists $shrunk $name] && ![dict get $shrunk $name])} continue
            if {![regexp {^HB(\d)(xp67_ASAP7_75t_.)$} [[$inst getMaster] getName] -> size tail] || $size < 2} continue
            set slack [hold_cell_slack $name]
            if {$best eq "" || $slack > [lindex $best 1]} { set best [list $name $slack $size $tail] }
        }
        if {$best eq ""} continue
        lassign $best name slack size tail
        set delay [hold_cell_delay $name]
        replace_cell $name HB[expr {$size - 1}]$tail
        set fall [expr {$delay - [hold_cell_delay $name]}]
        set here [get_property [get_pins $name/Y] slack_min]
        set other [expr {[dict exists $other_slacks $name] ? [dict get $other_slacks $name] - $fall : $here}]
        if {min($here, $other) < $mode_hold_margin} {
            replace_cell $name HB${size}$tail
            dict set shrunk $name 0
        } else {
            if {[dict exists $other_slacks $name]} { dict set other_slacks $name $other }
            dict set shrunk $name 1
            incr count
        }
    }
    return $count
}
if {$mode eq "full"} {
    read_other_slacks
    for {set pass 0} {$pass < 3} {incr pass} {
        set count [trim_hold_cells]
        puts "eco $mode: pass $pass took out $count hold cells on paths that miss setup"
        report_worst_slack -max
        report_worst_slack -min
        if {!$count} break
    }
    if {[llength $eco_port_hold_trim]} {
        for {set pass 0} {$pass < 3} {incr pass} {
            set count [trim_port_hold_cells $eco_port_hold_trim]
            puts "eco $mode: pass $pass took out $count hold cells between the listed input ports and the partitions"
            report_worst_slack -max
            report_worst_slack -min
            if {!$count} break
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set count [shrink_hold_cells]
        puts "eco $mode: pass $pass moved $count hold cells on paths that miss setup to a smaller delay cell"
        report_worst_slack -max
        report_worst_slack -min
        if {!$count} break
    }
}

# A partition's view carries no slew limit on its pins, so the repair saw
# none there: on the routed top of run 18, 302 of the partitions' input pins
# took more than 320 ps of slew at SS (u_channel0/rsp_data[190]: 987 ps at
# the end of 66 fF of wire), which the view's constraints, scalar in the input
# slew, do not charge, while flat timing found the partition's first cell
# 272 ps slower behind it. Where the level sets eco_pin_slew_limit (ps), the
# design takes that limit, which reaches every pin without a tighter one.
if {$eco_pin_slew_limit ne ""} {
    set_max_transition $eco_pin_slew_limit [current_design]
}
# Nets that the repair adds or changes have no extracted parasitics until
# they are routed, so slew and capacitance keep a margin
repair_design -slew_margin 15 -cap_margin 10
# The repair passes over nets that the mode holds constant, and the level's
# test_mode and scan_en are constant in every mode: their nets reached the
# partitions' pins at up to 1.82 ns of slew on run 18. The full round repairs
# them with those constants lifted (eco_static_ports: port and value in mode
# full), and then sets them again.
if {$mode eq "full" && [llength $eco_static_ports]} {
    dict for {port value} $eco_static_ports { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin 15 -cap_margin 10
    dict for {port value} $eco_static_ports { set_case_analysis $value [get_ports $port] }
}
# Setup in mode full, where the level asks for it (eco_setup_margin), by
# moves that keep each net's pins: sizing and threshold-voltage swaps. A new
# buffer's nets would have no parasitics, and a pin swap changes a routed
# net's pins without moving its cell, which the wire stripping below would
# not see.
if {$mode eq "full" && $eco_setup_margin ne ""} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    report_worst_slack -max
}
# Hold in this mode. The repair weighs only this session's setup, so a hold
# cell that another round puts on a net shared with mode full costs mode full
# its delay unseen: on the routed top of run 18 one cell of the shift round
# took 96 to 119 ps from a configuration path (runs/top_eco.rst). Where the
# level sets a guard for this mode (eco_setup_guard, ps by mode), the round
# keeps its hold cells off every net whose driver has less setup slack in
# mode full than the guard (read in a session of its own), by holding those
# nets untouched while the hold repair runs; the repair then puts its cell
# on another net of the path, or leaves the miss to the report below. The
# repair also keeps eco_hold_setup_margin (ps by mode) of this mode's setup
# beyond what it times, since a cell that a round adds has no wire until the
# route after the rounds.
set guarded {}
if {[dict exists $eco_setup_guard $mode]} {
    set guard [dict get $eco_setup_guard $mode]
    dict for {name slack} [read_full_setup_slacks $guard] {
        set net [get_nets -quiet $name]
        if {[llength $net]} { lappend guarded $net }
    }
    puts "eco $mode: [llength $guarded] nets held from hold repair, under $guard ps of setup slack in mode full"
    if {[llength $guarded]} { set_dont_touch $guarded }
}
set hold_setup_margin [expr {[dict exists $eco_hold_setup_margin $mode] ? [dict get $eco_hold_setup_margin $mode] : 0}]
repair_hold_timing -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
if {[llength $guarded]} { unset_dont_touch $guarded }
report_worst_slack -min

# Only new and resized cells may move (eco_cells.tcl)
eco_legalize $before

# Every net of a cell that was added or resized loses its wires, so the router
# connects it again. No other cell moved, and other nets keep their wires.
set changed [eco_changed_cells $before]
set touched [eco_cell_nets $changed]
# and so does every net whose hold cell was taken out
foreach name [dict keys $trim_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco $mode: [llength $changed] cells added or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# No round routes: a detailed route of the partition passes over the whole
# die whatever it has to route, and an incremental route of the rounds' nets
# among the old wires stalled at 2,027 violations on run 14
# (runs/channel_eco.rst). The rounds leave what they touched without wires,
# and the route stage after the last round takes every wire off and routes
# the level again on the guides kept in the database (droute.tcl).
write_db $out_dir/$::env(OUTPUT_DB)
