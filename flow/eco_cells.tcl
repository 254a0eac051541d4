# Cells that an ECO on a routed database adds or changes, sourced by the ECO
# stages (eco.tcl, post_eco.tcl): where every cell stood before, the
# legalization of the new cells with every old one locked, and the nets
# whose wires must come off

# Each instance's location, master and orientation, by name
proc eco_placement {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $places
}

# Only new and resized cells may move: every cell that was there before is
# locked while the placement is legalized, and free again afterwards. A new
# cell that abuts an old one can take that cell's only pin access point
# (DRT-1231), so new cells keep a site clear on each side.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The names of the cells that were added, resized or moved since 'before'
proc eco_changed_cells {before} {
    set changed {}
    dict for {name place} [eco_placement] {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        lappend changed $name
    }
    return $changed
}

# Every net on those cells but the supplies, by name
proc eco_cell_nets {names} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
