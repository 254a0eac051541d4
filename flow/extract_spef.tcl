# Extraction of a saved routed database into SPEF, in a session of its own
# (extract.tcl): OpenRCX re-encodes the wires of every net that it extracts,
# so no session that extracts may write its database afterwards

set skip_liberty 1
source $::env(FLOW_DIR)/open.tcl

source $::env(FLOW_DIR)/extract.tcl
rename_clashing_nets

set tech [ord::get_db_tech]
foreach {line via ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} [read [open $platform_dir/setRC.tcl]]] {
    [$tech findLayer $via] setResistance [expr {$ohms * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF).tmp
file rename -force $::env(SPEF).tmp $::env(SPEF)
