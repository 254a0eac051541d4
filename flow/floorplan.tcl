# Floorplan: die, rows, tracks, macros, pins and taps

source $::env(FLOW_DIR)/open.tcl

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins of one group spread evenly over an edge span, on the layer's tracks.
# Each entry of names is a port, a bus or a pattern; bits go in order from bit 0.
proc place_pin_row {names edge from to {layer ""}} {
    global pin_layer die_width die_height
    if {$layer eq ""} { set layer $pin_layer }
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        lassign [$tracks getGridPatternX 0] origin lines step
    } else {
        lassign [$tracks getGridPatternY 0] origin lines step
    }
    set origin [ord::dbu_to_microns $origin]
    set pitch [ord::dbu_to_microns $step]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set depth [expr {4 * $width}]

    set pins {}
    foreach name $names {
        set bits [lsort -dictionary [lmap term [$block getBTerms] {
            set term_name [$term getName]
            if {$term_name ne $name && ![string match "$name\\\[*\\\]" $term_name] && ![string match $name $term_name]} continue
            set term_name
        }]]
        if {![llength $bits]} { error "place_pin_row: no port matches $name" }
        lappend pins {*}$bits
    }

    set step [expr {($to - $from) / [llength $pins]}]
    if {$step < $pitch} { error "place_pin_row: [llength $pins] pins do not fit between $from and $to on $layer" }
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
            west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            east { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        incr index
    }
    return $pins
}

source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

# Every port must have a place by now
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no pin" }
}

# Taps, with rows cut around macros. A row piece narrower than the M5 strap
# pitch would miss the grid, so none is kept.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.4

report_design_area
write_db $out_dir/2_1_floorplan.odb
