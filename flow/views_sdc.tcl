# One mode's constraints of a level as plain SDC, written on its hand-off netlist

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set view_dir $::env(OUT_DIR)/views
set mode $::env(MODE)
suppress_msg 1212

foreach lib [concat [kit_libs slow] [sram_libs]] {
    read_liberty $lib
}

# Partitions by their own netlists and parasitics
# The level is linked flat, as the sign-off command reads it, so that the
# constraints' hierarchical queries (the synchronizers' first stages) reach
# into the partitions and come out as the pins that they name there.
foreach block $blackboxes {
    read_verilog $::env(BLOCK_DIR)/$block.v
}
read_verilog $view_dir/$design.v
link_design $design

read_spef $view_dir/$design.spef
foreach block $blackboxes {
    foreach instance [get_cells -filter "ref_name == $block"] {
        read_spef -path [get_full_name $instance] $::env(BLOCK_DIR)/$block.spef
    }
}

# The port budgets count from a register at the mean clock arrival of the
# built tree, which the written constraints name as the reference pin. They
# no longer need the sign-off command's own script.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
