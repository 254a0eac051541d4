# Clock trees

source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC)
set_dont_use $dont_use

set block [ord::get_db_block]

# Stronger clock cells
# Each clock gate drives the root buffer of its own subtree, and each clock
# port's buffer drives a whole tree, so the minimum sizes from synthesis would
# add about 40 ps of insertion at every level. We swap them for larger ones.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster $cts_gate_cell]
    }
}
# The clock muxes' OR and AO22 cells sit on every register's path, so they
# take the clock cells' flavour (cts_flavour) in the same footprint
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {u_(merge/u_or|test_mux/u_mux)$} [$inst getName]] && [string match *_ASAP7_75t_R $master]} {
        $inst swapMaster [$db findMaster [string map [list _75t_R _75t_$cts_flavour] $master]]
    }
}
foreach port {fab_clk lnk_full lnk_half scan_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
        if {[string match "BUF*" [[[$load getInst] getMaster] getName]]} {
            [$load getInst] swapMaster [$db findMaster $cts_port_buffer]
        }
    }
}

# Clock trees
# A level with a trunk script places its own trunk and taps first, and the
# tree builder then builds only below the taps and the clock gates
set trunk_script $::env(FLOW_DIR)/$::env(LEVEL)/clock_trunk.tcl
set clock_nets {}
if {[file exists $trunk_script]} {
    source $trunk_script
    set clock_nets [list -clk_nets $trunk_clock_nets]
}
clock_tree_synthesis {*}$clock_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

set_propagated_clock [all_clocks]
if {[file exists $trunk_script]} {
    estimate_parasitics -placement
    trim_trunk_taps
}
repair_clock_nets
detailed_placement

report_design_area
write_db $out_dir/4_1_tree.odb
