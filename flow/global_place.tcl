# Global placement, timing-driven in mode full

source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC)
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $out_dir/3_1_gplace.odb
