# Flat timing of rwc_top with its four partitions in OpenSTA, one mode and one corner a session
#
# Run as: sta -no_init -exit scripts/flat_timing.tcl, with MODE (full, half,
# shift), CORNER (slow, fast), TOP_NETLIST and CHANNEL_NETLIST set, and
# TOP_SPEF and CHANNEL_SPEF for the routed levels.

fconfigure stdout -buffering line
set failures {}

proc fail {text} {
    global failures
    puts "FAIL $text"
    lappend failures $text
}

proc stop {text} {
    puts "FLAT_TIMING FAIL: $text"
    exit 1
}

foreach name {MODE CORNER TOP_NETLIST CHANNEL_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {full half shift}} { stop "unknown mode $mode" }
if {$corner ni {slow fast}} { stop "unknown corner $corner" }
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc $root/constraints/rwc_top_$mode.sdc
foreach path [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) $sdc] {
    if {![file isfile $path]} { stop "missing $path" }
}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
puts "flat_timing: mode $mode, corner $corner"

# Kit and SRAM views of the corner
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
source $root/flow/platform.tcl
suppress_msg 1212
foreach lib [concat [kit_libs $corner] [sram_libs]] {
    if {![file isfile $lib]} { stop "missing Liberty $lib" }
    read_liberty $lib
}

# Both levels, linked flat
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design rwc_top} message]} { stop "rwc_top does not link: $message" }
foreach partition $partitions {
    set cells [get_cells -quiet $partition]
    if {[llength $cells] != 1 || [get_property $cells ref_name] ne "rwc_channel"} {
        stop "no partition $partition in $::env(TOP_NETLIST)"
    }
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        stop "$partition is empty: $::env(CHANNEL_NETLIST) has no rwc_channel"
    }
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, partitions from $::env(CHANNEL_NETLIST)"

# Parasitics of the top, then of each partition copy
proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(CHANNEL_SPEF)
    }
}

set have_top [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]
set have_channel [expr {[info exists ::env(CHANNEL_SPEF)] && $::env(CHANNEL_SPEF) ne ""}]
if {$have_top != $have_channel} { stop "give TOP_SPEF and CHANNEL_SPEF together" }
if {$have_top} {
    foreach path [list $::env(TOP_SPEF) $::env(CHANNEL_SPEF)] {
        if {![file isfile $path]} { stop "missing SPEF $path" }
    }
    read_parasitics
    # Drivers without parasitics count only where they have loads, since
    # the extraction leaves out nets that nothing reads
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
              $annotation -> unannotated listed partial]} {
        stop "cannot read the parasitic annotation report"
    }
    set loaded {}
    foreach {- name} [regexp -inline -all -line {^ (\S+)$} $listed] {
        set driver [get_pins -quiet $name]
        if {[llength $driver] == 0} { set driver [get_ports -quiet $name] }
        if {[llength $driver] == 0} { stop "cannot find the unannotated driver $name" }
        if {[llength [get_fanout -from $driver -levels 1 -flat]] > 1} { lappend loaded $name }
    }
    puts "parasitics: $unannotated drivers without SPEF, [llength $loaded] of them with loads, $partial partly annotated"
    if {[llength $loaded] > 0} { fail "parasitics: [llength $loaded] drivers with loads lack SPEF, e.g. [lindex $loaded 0]" }
    if {$partial > 0} { fail "parasitics: $partial drivers partly annotated" }
    puts "parasitics: $::env(TOP_SPEF), and $::env(CHANNEL_SPEF) for each partition"
} else {
    puts "parasitics: no SPEF, every wire counts as zero, so these figures are estimates"
}

# Mode shift: the kit's clock gates drop their rising-edge arc in OpenSTA
# when scan_en holds their SE at 1, and the registers behind them then have
# no checks at all (runs/shift_gate_arcs.rst). Their SE is held at 0 before
# the constraints are read, as in the flow's shift sessions, unless
# FLAT_GATES=as_read asks for the constraints alone (the failing case of
# make flat-timing-fails).
set gates_as_read [expr {[info exists ::env(FLAT_GATES)] && $::env(FLAT_GATES) eq "as_read"}]
if {$mode eq "shift" && !$gates_as_read} {
    set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                       -filter "direction == input && lib_pin_name == SE"]
    if {[llength $gate_pins] == 0} { stop "shift: no clock gate found" }
    suppress_msg 1521
    set_case_analysis 0 $gate_pins
    puts "shift: SE held at 0 on [llength $gate_pins] clock gates"
}
# Routed levels have their trees, so the port budgets count from the
# registers' mean clock arrival (a -reference_pin), as in sign-off
if {$have_top} { set ::clock_tree_built 1 }
read_sdc $sdc

# The top's SDC cannot name cells inside a partition, whose timing view has
# none, so the partition's FIFO word bound is repeated here for each copy. A
# word is written at least two reader cycles before the synchronized pointer
# lets the reader select it, so its read path into the other domain takes the
# pointers' 1.0 ns bound and no hold check.
if {$mode ne "shift"} {
    set link [expr {$mode eq "full" ? "lnk_full" : "lnk_half"}]
    foreach partition $partitions {
        set index [string index $partition end]
        set rx_words [get_cells "$partition/u_rx_wide/g_entry*word* $partition/u_rx_narrow/g_entry*word*"]
        set tx_words [get_cells "$partition/u_tx_wide/g_entry*word* $partition/u_tx_narrow/g_entry*word*"]
        if {[llength $rx_words] == 0 || [llength $tx_words] == 0} { stop "no FIFO words in $partition" }
        set_max_delay 1000 -ignore_clock_latency -from $rx_words -to [get_clocks fab_clk]
        set_false_path -hold -from $rx_words -to [get_clocks fab_clk]
        set_max_delay 1000 -ignore_clock_latency -from $tx_words -to [get_clocks $link$index]
        set_false_path -hold -from $tx_words -to [get_clocks $link$index]
    }
}
set_propagated_clock [all_clocks]

# The constraints' loads came after the parasitics, which are timed right
# only once read again
if {$have_top} { read_parasitics }

# Setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
    if {abs($slack) > 1e20} {
        fail "$check: no constrained path"
        continue
    }
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    puts [format "%s_wns_ps %s %s: %.1f (target at least 0) %s" $check $mode $corner $slack $verdict]
    if {$slack < 0} { lappend failures "$check WNS [format %.1f $slack] ps" }
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Mode shift: every scan input has a hold check
if {$mode eq "shift"} {
    set scan_inputs [get_pins -quiet -hierarchical */SI]
    if {[llength $scan_inputs] == 0} { stop "shift: no scan input found" }
    set untimed 0
    foreach pin $scan_inputs {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            if {!$untimed} { set first [get_full_name $pin] }
            incr untimed
        }
    }
    puts "shift: [expr {[llength $scan_inputs] - $untimed}] of [llength $scan_inputs] scan inputs have a hold check"
    if {$untimed} { fail "shift: $untimed scan inputs without a hold check, e.g. $first" }
}

# Insertion and skew of one clock: late arrivals of the rising edge at its
# sinks, counted from the arrival at a reference pin
proc insertion {clock sinks reference from limit_insertion limit_skew} {
    global mode corner failures
    if {[llength $sinks] == 0} {
        fail "$clock: no registers found"
        return
    }
    set start [get_property $reference arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e20} {
        fail "$clock: no arrival at $from"
        return
    }
    set lowest 1e30
    set highest -1e30
    set missing 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set clocks [lmap object [get_property $pin clocks] { get_name $object }]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20 || $clock ni $clocks} {
            incr missing
            continue
        }
        set latency [expr {$arrival - $start}]
        if {$latency < $lowest} { set lowest $latency; set early [get_full_name $pin] }
        if {$latency > $highest} { set highest $latency; set late [get_full_name $pin] }
    }
    if {$missing > 0} {
        fail "$clock: $missing of [llength $sinks] sinks without an arrival of $clock"
        return
    }
    set skew [expr {$highest - $lowest}]
    set verdict [expr {$highest <= $limit_insertion ? "pass" : "FAIL"}]
    puts [format "%s insertion_ps %s %s: max %.1f, min %.1f from %s over %d sinks (target at most %d) %s" \
              $clock $mode $corner $highest $lowest $from [llength $sinks] $limit_insertion $verdict]
    puts "  latest $late, earliest $early"
    if {$verdict ne "pass"} { lappend failures "$clock insertion [format %.1f $highest] ps" }
    set verdict [expr {$skew <= $limit_skew ? "pass" : "FAIL"}]
    puts [format "%s skew_ps %s %s: %.1f (target at most %d) %s" $clock $mode $corner $skew $limit_skew $verdict]
    if {$verdict ne "pass"} { lappend failures "$clock skew [format %.1f $skew] ps" }
}

# fab_clk: every register and SRAM of both levels, from the SW corner pin
if {$mode ne "shift"} {
    set sinks [dict create]
    foreach pin [all_registers -clock fab_clk -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
    if {[llength $srams] != 26} { fail "fab_clk: [llength $srams] SRAMs, the plan 26" }
    foreach sram $srams {
        set pin [get_pins -quiet [get_full_name $sram]/clk]
        if {[llength $pin] != 1} {
            fail "fab_clk: [get_full_name $sram] has no clk pin"
            continue
        }
        dict set sinks [get_full_name $pin] $pin
    }
    set partition_sinks [llength [lsearch -all [dict keys $sinks] u_channel*]]
    puts "fab_clk sinks: [dict size $sinks], of them [llength $srams] SRAMs and $partition_sinks in the partitions"
    if {$partition_sinks == 0} { fail "fab_clk: no partition register among the sinks" }
    set sinks [dict values $sinks]
    set reference [get_pins -of_objects [get_nets fab_clk]]
    if {[llength $reference] == 0} { stop "fab_clk drives nothing at the top" }
    insertion fab_clk $sinks [lindex $reference 0] "the fab_clk pin" 600 100
}

# Link clocks: every register behind the rate mux, from the top's own link
# pin. The block is handed over at its pins, so the port buffer and the wire
# to the partition count, as they do for fab_clk.
if {$mode ne "shift"} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    foreach partition $partitions {
        set index [string index $partition end]
        set clock $link$index
        set mux [get_pins -quiet $partition/u_ratemux/u_test_mux/u_mux/Y]
        if {[llength $mux] != 1} {
            fail "$clock: no rate mux output in $partition"
            continue
        }
        set sinks {}
        foreach pin [get_fanout -from $mux -flat] {
            if {[dict exists $registers [get_full_name $pin]]} { lappend sinks $pin }
        }
        set port "$link\[$index\]"
        if {[llength [get_ports -quiet $port]] != 1} { stop "no port $port at the top" }
        set reference [sta::get_port_pin [get_ports $port]]
        set sources [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
        if {$sources ne [list $port]} {
            fail "$clock: defined on $sources, not on the top's pin $port"
            continue
        }
        insertion $clock $sinks $reference $port 420 80
    }
}

if {[llength $failures] > 0} {
    puts "FLAT_TIMING FAIL: mode $mode, corner $corner: [join $failures {, }]"
    exit 1
}
puts "FLAT_TIMING PASS: mode $mode, corner $corner"
