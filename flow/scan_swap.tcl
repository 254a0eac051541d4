# Scan flops: every register that scan_clk reaches in shift becomes its scan twin

set skip_liberty 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set roots [scan_roots]

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN: D, CLK and QN are
# alike, SE joins scan_en, and SI stays open until the chains are stitched
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    if {[clock_root $inst] ni $roots} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

set file [open $report_dir/scan_swap.rpt w]
puts $file "swapped $swapped"
puts $file "kept [llength $kept] (clock root not reached by scan_clk)"
foreach name [lsort $kept] {
    puts $file "  $name"
}
close $file
puts "scan: swapped $swapped flops, kept [llength $kept] off the chains"

write_db $out_dir/2_2_scan.odb
