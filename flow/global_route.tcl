# Global route of the top, with its congestion

source $::env(FLOW_DIR)/open.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt

write_db $out_dir/4_groute.odb
write_def $out_dir/4_groute.def
