# Timing repair after the clock tree, at the slow and fast corners

source $::env(FLOW_DIR)/open.tcl
set_dont_use $dont_use

# The scan flops are barred from synthesis, but repair may size them and swap
# their threshold flavour: a north output register is an SDFHx1 whose QN then
# needs an inverter and a port buffer within 130 ps of its clock at SS
unset_dont_use [get_lib_cells {*/SDFHx*}]

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Timing repair
# scan_en is left free, so shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_design
if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
    if {$repair_hold} {
        repair_hold_timing -hold_margin $hold_margin
    }
} elseif {$repair_hold} {
    repair_hold_timing -hold_margin $hold_margin -allow_setup_violations
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $out_dir/4_2_repair.odb
