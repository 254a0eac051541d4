# Placed timing at the slow corner in one mode

source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)
read_sdc $::env(SDC)
estimate_parasitics -placement

set report $report_dir/place_$mode
report_wns > $report.wns.rpt
report_tns > $report.tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
check_setup -verbose > $report.check_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 > $report.unconstrained.rpt

puts "$mode: [exec cat $report.wns.rpt] [exec cat $report.tns.rpt]"
