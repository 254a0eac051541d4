# Extraction of a routed database for timing, sourced after open.tcl
#
# The routed nets are extracted with the platform's rules and its via
# resistances (the technology LEF has none), and the result is read for
# every corner. On the partition's routed database this read the same worst
# slacks as the sign-off command (setup -31.05 ps, hold -6.77 ps in mode
# full), where placement estimates read +2.8 and -20.4 ps.

set tech [ord::get_db_tech]
foreach {line via ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} [read [open $platform_dir/setRC.tcl]]] {
    [$tech findLayer $via] setResistance [expr {$ohms * 1000.0}]
}
define_process_corner -ext_model_index 0 X

proc extract_routed {name} {
    global platform_dir out_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $out_dir/$name.spef
        }
    } else {
        read_spef $out_dir/$name.spef
    }
    file delete $out_dir/$name.spef
}
