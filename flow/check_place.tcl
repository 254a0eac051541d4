# Placed database held to its constraints in one mode, to legal placement and to a connected grid

source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)

puts "== read_sdc begin"
read_sdc $::env(SDC)
puts "== read_sdc end"

set file [open $report_dir/checks_$mode.rpt w]

# Findings of the timer's own check, one per line, each pin held at a constant
# by this mode's case analysis left out
set kinds {input_delay output_delay multiple_clocks no_clock endpoints loops generated_clocks}
foreach kind $kinds flags {{1 0 0 0 0 0 0} {0 1 0 0 0 0 0} {0 0 1 0 0 0 0} {0 0 0 1 0 0 0} {0 0 0 0 1 0 0} {0 0 0 0 0 1 0} {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            set pins [concat [get_pins -quiet $name] [lmap port [get_ports -quiet $name] { sta::get_port_pin $port }]]
            if {[llength $pins] == 1 && [sta::pin_case_logic_value [lindex $pins 0]] in {0 1}} continue
            # An endpoint that a set_max_delay alone times is constrained
            if {$kind eq "endpoints" && [llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]]} continue
            puts $file "$kind $name"
        }
    }
}

# Legal placement and every supply connected; both raise an error otherwise
if {$mode eq "full"} {
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts $file "placement legal"
    puts $file "grid connected"
}
close $file
