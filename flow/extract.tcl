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

# A net that bears an instance's name makes its SPEF nodes (net:index) read
# as that instance's pins: the top's trunk buffers drive nets of their own
# names, and the reader dropped those nodes (STA-1652, a thousand warnings in
# the first ECO round on the routed top), so the trunk's clock nets were timed
# on broken networks. Such nets take the suffix _net, in the extracting
# session and in the one that reads the SPEF alike; the rename is the same on
# the same database, and a database written afterwards keeps it.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _x }
        $net rename $new
        incr count
    }
    puts "extract: $count nets renamed that bore an instance's name"
}

proc extract_routed {name db} {
    global out_dir
    rename_clashing_nets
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
