# Extraction of a routed database for timing, sourced after open.tcl
#
# The routed nets are extracted with the platform's rules and its via
# resistances (the technology LEF has none), and the result is read for
# every corner. On the partition's routed database this read the same worst
# slacks as the sign-off command (setup -31.05 ps, hold -6.77 ps in mode
# full), where placement estimates read +2.8 and -20.4 ps.
#
# OpenRCX re-encodes the wires of every net that it extracts: the
# partition's routed database, written out as DEF, fell from 47.6 to 24.5 MB,
# and the detailed router then found about 593,000 violations at 30% of its
# first pass in what it had routed clean (runs/channel_eco.rst). So the
# extraction runs in a session of its own (extract_spef.tcl) on a database
# as saved, and this session reads only the SPEF.

proc extract_routed {name db} {
    global out_dir
    set spef $out_dir/$name.spef
    file delete $spef
    exec env INPUT_DB=$db SPEF=$spef LOG_NAME=extract_$name \
        openroad -no_init -threads 4 -exit $::env(FLOW_DIR)/extract_spef.tcl > $out_dir/logs/extract_$name.log 2>@1
    if {![file exists $spef]} { error "extract $name: no SPEF written from $db" }
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    file delete $spef
}
