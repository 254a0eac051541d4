# ECO on the routed database: hold and electrical repair in one mode, at the
# slow and fast corners, then an incremental route of the nets it touched

source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

if {!$repair_hold} {
    puts "eco $mode: no hold repair at this level"
    write_db $out_dir/$::env(OUTPUT_DB)
    exit
}

set block [ord::get_db_block]
proc placement {} {
    global block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $places
}
set before [placement]

# The router's guides no longer match every routed net, so the repair works
# on placement estimates and keeps a margin for the difference
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -min
# Extraction reads slews up to 7% above the placement estimate
repair_design -slew_margin 15 -cap_margin 10
repair_hold_timing -hold_margin $eco_hold_margin

# Only new and resized cells may move: every cell that was there before is
# locked while the placement is legalized, and free again afterwards
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# A new cell that abuts an old one can take that cell's only pin access
# point (DRT-1231), so new cells keep a site clear on each side
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net of a cell that was added or resized loses its wires, so the router
# connects it again. No other cell moved, and other nets keep their wires.
set changed {}
dict for {name place} [placement] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    lappend changed [$block findInst $name]
}
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco $mode: [llength $changed] cells added or moved, [dict size $touched] nets to route again"
global_route -end_incremental
if {![llength $changed]} {
    puts "eco $mode: nothing to route"
    write_db $out_dir/$::env(OUTPUT_DB)
    exit
}

# The router can still stop on a pin of an untouched net whose access points
# the wires around it now cover (DRT-1231). That net loses its wires too, and
# the route runs again; the pins are read back from this stage's log.
set log $out_dir/logs/$::env(LOG_NAME).log
for {set round 0} {[catch {detailed_route -output_drc $report_dir/eco_${mode}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1}]} {incr round} {
    if {$round >= 4} { error "eco $mode: detailed route failed $round times" }
    set found 0
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} [read [open $log]]] {
        set split [string last / $pin]
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr found }
    }
    if {!$found} { error "eco $mode: detailed route failed with no pin to free" }
    puts "eco $mode: $found nets freed for pin access, routing again"
}

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $out_dir/$::env(OUTPUT_DB)
