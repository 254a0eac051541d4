# Abstract of the placed channel for the top: the LEF, or the Liberty of one corner

source $::env(FLOW_DIR)/open.tcl
set view_dir $out_dir/views
file mkdir $view_dir

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# The model carries both link clocks through the rate mux, so the top can time
# either rate, and no port driver, which would count into every arc. So the
# mode full constraints are read without the rate cut and the driving cell.
set lines {}
foreach line [split [read [open constraints/${design}_full.sdc]] \n] {
    if {[regexp {half_branch|^set_driving_cell} $line]} continue
    lappend lines $line
}
eval [join $lines \n]

# The routed partition is extracted in a session of its own and its SPEF
# read here (extract.tcl), as in every other timing session of the flow.
# extract_parasitics alone annotates nothing that the timer reads: the views
# written that way until run 17 were timed without a wire. Their clock tree
# path read 158 to 206 ps at SS against 206 to 254 ps from the SPEF, and the
# clock-to-output arc of wd_data[18] 330 ps at 1.44 fF against 513 ps, so
# the top timed every partition output up to about 190 ps early; flat timing
# of the routed top of run 19 missed setup there by 177 ps where the top's
# own timing read -57 ps (runs/channel_views.rst). A database with its tree
# built is estimated. A placed one gets a trial clock tree in this session
# only, since the unbuffered clock nets would otherwise show over a
# nanosecond of insertion.
set process [dict get $corner_process $corner]
if {[string match "*/final/*" $::env(INPUT_DB)]} {
    source $::env(FLOW_DIR)/extract.tcl
    extract_routed abstract_$process $::env(INPUT_DB)
    set_propagated_clock [all_clocks]
} elseif {[regexp {/[45]_[^/]*\.odb$} $::env(INPUT_DB)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -sink_clustering_enable
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$process -cell_name $design $view_dir/${design}_$process.lib
