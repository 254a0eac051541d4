# Power grid

source $::env(FLOW_DIR)/open.tcl

source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}
write_db $out_dir/2_3_pdn.odb
