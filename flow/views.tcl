# Hand-off views of a level: its netlist, or its Liberty at one corner

if {$::env(VIEW) eq "netlist"} { set skip_liberty 1 }
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/extract.tcl
set view_dir $out_dir/views
file mkdir $view_dir

# Names as in the SPEF view, which extract_spef.tcl writes after the same
# rename. The final database has them already.
rename_clashing_nets

# Netlist
if {$::env(VIEW) eq "netlist"} {
    set physical [concat TAPCELL_ASAP7_75t_R {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
    write_verilog -remove_cells $physical $view_dir/$design.v
    exit
}

# Constraints
# Mode full's, as for the partition's abstract: without the port drivers,
# which the model would count into every arc, and with both link rates. The
# partition's rate cut is left out, and the top's hold on its lnk_half pins
# is replaced by a clock on each, so that one model times either rate.
set lines {}
foreach line [split [read [open constraints/${design}_full.sdc]] \n] {
    if {[regexp {half_branch|^set_driving_cell|^set_case_analysis .*lnk_half} $line]} continue
    lappend lines $line
}
eval [join $lines \n]
foreach port [get_ports lnk_half*] {
    set name [string map {\[ "" \] ""} [get_full_name $port]]
    if {[llength [get_clocks -quiet $name]] == 0} {
        create_clock -name $name -period 2000 $port
    }
}

# Parasitics
# The SPEF view is read as it is, one extraction for every corner, since
# the kit has one set of extraction rules
read_spef $view_dir/$design.spef
set_propagated_clock [all_clocks]

# Timing model
set process [dict get $corner_process $corner]
write_timing_model -library_name ${design}_$process -cell_name $design $view_dir/${design}_$process.lib
