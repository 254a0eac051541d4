# Electrical repair and legalization

source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC)
set_dont_use $dont_use

# scan_en is left free while repairing, so its net to every scan flop gets a
# buffer tree, and is held again for the reports
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $out_dir/3_3_place.odb
