# Fill, supplies and the final database, DEF and netlist

set skip_liberty 1
source $::env(FLOW_DIR)/open.tcl
set final_dir $out_dir/final
file mkdir $final_dir

# Fillers only: a decap beside a routed wire can break its spacing
set fillers [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement -verbose

# Nets named like an instance
# The top's trunk buffers drive nets of their own names, and Yosys can't read
# a netlist in which a wire and a cell share a name, so such a net takes a
# suffix (extract.tcl, whose ECO stages have renamed them already). Only
# names change.
source $::env(FLOW_DIR)/extract.tcl
rename_clashing_nets

report_design_area
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/$design.v
