# fab_clk trunk: an H-tree to the partitions' pins, with taps for the top's own sinks

set db [ord::get_db]
set block [ord::get_db_block]

# Link port buffers
# The stage sizes port buffers by exact port name, and at the top the link
# ports are bused (lnk_full[0] ..), so their buffers are sized here. Each
# port drives one partition pin 6 um away through its buffer, which sign-off
# wants at every port that switches; the buffer lies ahead of the
# partition's own 400 ps through its rate mux and tree (flat timing of run
# 27: 441.0 ps from the top's pins at SS, against 420), so it takes SLVT like
# the fab_clk port's buffer below.
set link_ports 0
set link_buffers 0
set link_buffer [regsub {_75t_[LR]$} $cts_port_buffer _75t_SL]
foreach term [$block getBTerms] {
    if {![regexp {^lnk_(full|half)\[[0-9]+\]$} [$term getName]]} continue
    incr link_ports
    foreach load [[$term getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster [$db findMaster $link_buffer]
            incr link_buffers
        }
    }
}
puts "link clocks: $link_buffers buffers on $link_ports ports sized to $link_buffer"

# The H-tree is the common path of every fab_clk register, so its buffers can
# be SLVT without skew between the levels. Paths from a hub to its taps and
# the pads stay LVT like the trees below them, so they track over corners.
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_cell [$db findMaster BUFx4_ASAP7_75t_L]
# A step of 140 um gives about 42 ps a step on the spine at SS (26 ps of
# buffer, the rest wire). At 170 um each split took one buffer fewer, but a
# step cost 65 ps, and the partitions' pins came at 368 ps against 348.
set trunk_step 140.0
# Runs along x are routed on M6, which extraction makes about three times as
# resistive as M7 for the same length, while the estimate gives both layers
# 12 ohm/um. On run 27's routed trunk a 121 um step on M7 read 12.1 ps of
# wire, and 120 um steps on M6 40.7 and 43.0 ps, with 127 and 135 ps of slew
# at the next buffer; the partitions' pins came at 409 to 418 ps where the
# estimate put them at 349. The main runs of the trunks therefore count a um
# along x as trunk_step / trunk_step_x um, which puts their buffers at most
# 80 um apart along x (the square root of three shorter).
set trunk_step_x 80.0

# Root mux, reached from the port through its buffer
set net [[$block findBTerm fab_clk] getNet]
set port_buffers {}
while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1} { error "fab_clk: [llength $loads] loads ahead of the root mux" }
    set root_mux [lindex $loads 0]
    if {![string match BUF* [[$root_mux getMaster] getName]]} break
    lappend port_buffers $root_mux
    set net [[$root_mux findITerm Y] getNet]
}
set root_net [[$root_mux findITerm Y] getNet]

# The port buffer and the root mux are on every sink's path too, so they
# take SLVT like the trunk
foreach inst [list {*}$port_buffers $root_mux] {
    set name [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [regsub {_75t_[LR]$} $name _75t_SL]]
}
puts "fab_clk trunk: root [$root_mux getName] ([[$root_mux getMaster] getName]) drives [$root_net getName]"

# Sinks of the root net
set partition_pins {}
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend partition_pins $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
    $iterm disconnect
}
if {![llength $partition_pins]} { error "fab_clk: no partition on the root net" }
puts "fab_clk trunk: [llength $partition_pins] partitions, [llength $gates] clock gates, [llength $registers] other sinks"

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# One clock buffer centred at x y, driven by net; returns the net that it drives
proc clock_buffer {name master net x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers at equal spacing of at most trunk_step along a path of corners, the
# first at its start; returns the net that arrives at its end. With step_x, a
# um along x counts as trunk_step / step_x um.
proc trunk_path {name master net corners {step_x ""}} {
    global trunk_step
    set weight [expr {$step_x eq "" ? 1.0 : $trunk_step / $step_x}]
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {$length + $weight * abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / $trunk_step - 1e-6)))}]
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$index * $length / $count}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set span [expr {$weight * abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance <= $span || $to eq [lindex $corners end]} break
            set distance [expr {$distance - $span}]
        }
        set fraction [expr {$span > 0 ? $distance / $span : 0}]
        set net [clock_buffer ${name}_$index $master $net \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    return $net
}

# Pads in ahead of a clock input, at its place; returns the first
set pad_count 0
proc pad {input count} {
    global pad_cell pad_count
    set net [$input getNet]
    $input disconnect
    lassign [centre $input] x y
    set first fab_trunk_pad_$pad_count
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer fab_trunk_pad_$pad_count $pad_cell $net $x $y]
        incr pad_count
    }
    $input connect $net
    return $first
}

# H-tree over the partitions' pins
# The trunk leaves the mux north, turns east in the spine just under the
# partitions and splits there, west to east. Both halves of a branch have the
# same length and the same buffers, so every pin sees the same delay.
set partition_bottom Inf
foreach iterm $partition_pins {
    set partition_bottom [expr {min($partition_bottom, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]])}]
}
set trunk_y [expr {$partition_bottom - 4.0}]
set pins {}
foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
}
set pins [lsort -real -index 0 $pins]

proc branch_point {pins} {
    return [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
}

# Branches along y down to one leaf a pin; a leaf that has a pin drives it
# through a buffer at the pin. The partition's pin is a register clock pin to
# the router and the estimate, so without it the last trunk step was a leaf
# net on the signal layers and reached the pin with a 94 ps edge at SS.
# Each leaf is recorded in the dict named store with its net and x.
proc trunk_branch {name net x pins y store} {
    global trunk_cell trunk_step_x
    upvar #0 $store leaves
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] pin_x iterm
        if {$iterm ne ""} {
            lassign [centre $iterm] pin_x pin_y
            $iterm connect [clock_buffer ${name}_pin $trunk_cell $net $pin_x [expr {$pin_y - 1.5}]]
        }
        dict set leaves $name [list $net $pin_x]
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side {w e} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
        set child_x [branch_point $part]
        set child_net [trunk_path $name$side $trunk_cell $net [list [list $x $y] [list $child_x $y]] $trunk_step_x]
        trunk_branch $name$side $child_net $child_x $part $y $store
    }
}

lassign [centre [$root_mux findITerm Y]] mux_x mux_y
set root_x [branch_point $pins]
set net [trunk_path fab_trunk $trunk_cell $root_net [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $root_x $trunk_y]] $trunk_step_x]
set leaves {}
trunk_branch fab_trunk_ $net $root_x $pins $trunk_y leaves

# scan_clk trunk
# In shift the root mux passes scan_clk down the fab_clk trunk to the
# partitions' fab_clk pins and the top's registers, while each partition
# clocks its registers from its own scan_clk pin. Placement had buffered that
# pin's net as data: one BUFx6f drove all four pins across the die (2,477 ps
# of slew at SS), and in flat timing of mode shift the partitions' registers
# clocked about 1.1 ns after the top's. So the scan_clk pins get a copy of the
# fab_clk trunk: it leaves the root mux's scan_clk input through a cell of the
# mux's own kind, whose other inputs are tied so that it passes scan_clk
# alone, and runs beside the fab_clk trunk with the same buffers and the same
# splits, so that each scan_clk pin sees about the delay of its fab_clk pin.
# On run 13's placement, timed in mode shift at SS after the tree, the
# scan_clk pins came at 335.7 to 337.9 ps and the fab_clk pins at 350.1 to
# 351.7 ps: the root mux drives the south trunk as well.
set scan_input [$root_mux findITerm B1]
set scan_net [$scan_input getNet]
set scan_pins {}
set dropped {}
foreach iterm $partition_pins {
    set scan_pin [[$iterm getInst] findITerm scan_clk]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
        error "scan_clk: [[$iterm getInst] getName] has no connected scan_clk pin"
    }
    lappend dropped [$scan_pin getNet]
    $scan_pin disconnect
    set box [$scan_pin getBBox]
    lappend scan_pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $scan_pin]
}
# The buffers that placement put between the root mux's input and the pins
# now drive nothing: they go, with their nets
set removed_buffers 0
while {[llength $dropped]} {
    set net [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    if {[$net getName] eq [$scan_net getName] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$upstream ne "NULL"} { lappend dropped $upstream }
}
set mux_master [$root_mux getMaster]
set mux_copy [odb::dbInst_create $block $mux_master scan_trunk_mux]
$mux_copy setLocation [expr {[ord::microns_to_dbu $mux_x] - [$mux_master getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $mux_y] + [$mux_master getHeight] / 2}]
$mux_copy setPlacementStatus PLACED
[$mux_copy findITerm B1] connect $scan_net
foreach {pin tie_master tie_pin} {B2 TIEHIx1_ASAP7_75t_R H A1 TIELOx1_ASAP7_75t_R L A2 TIELOx1_ASAP7_75t_R L} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_trunk_tie_$pin]
    $tie setLocation [expr {[ord::microns_to_dbu $mux_x] - 2000}] [[$mux_copy getBBox] yMin]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block scan_trunk_tie_$pin]
    [$tie findITerm $tie_pin] connect $tie_net
    [$mux_copy findITerm $pin] connect $tie_net
}
set scan_root [odb::dbNet_create $block scan_trunk_root]
$scan_root setSigType CLOCK
[$mux_copy findITerm Y] connect $scan_root
set scan_y [expr {$trunk_y - 1.08}]
set net [trunk_path scan_trunk $trunk_cell $scan_root [list [list $mux_x $mux_y] [list $mux_x $scan_y] [list $root_x $scan_y]] $trunk_step_x]
set scan_leaves {}
trunk_branch scan_trunk_ $net $root_x [lsort -real -index 0 $scan_pins] $scan_y scan_leaves
puts "scan_clk trunk: [llength $scan_pins] partition pins, $removed_buffers placement buffers removed"

# South trunk
# Sinks in the SRAM row (the banks' logic and the fabric port) hang on a
# second H-tree of the same shape, run from the root mux east along the
# row's sinks. From the spine's hubs their taps lay up to 170 um further,
# which put the fabric port's registers about 100 ps past the aim at SS in
# the trunk's own estimate, and its inputs missed setup after hold repair.
set sram_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
set south_ys {}
foreach iterm [concat $registers $gates] {
    set y [lindex [centre $iterm] 1]
    if {$y < $sram_top} { lappend south_ys $y }
}
set south_leaves {}
if {[llength $south_ys]} {
    set south_y [mean $south_ys]
    set net [trunk_path fab_south $trunk_cell $root_net [list [list $mux_x $mux_y] [list $mux_x $south_y] [list $root_x $south_y]] $trunk_step_x]
    trunk_branch fab_south_ $net $root_x [lmap pin $pins { list [lindex $pin 0] "" }] $south_y south_leaves
}

# Clock gates at their registers
# The placer puts a gate by its enable logic, on average 22 um and up to
# 120 um from the centre of the registers that it clocks, and the tree below
# the gate then spans both. Each gate is moved to that centre, and the tree
# builder's legalization finds it a site.
foreach iterm $gates {
    set inst [$iterm getInst]
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu [mean $xs]] - [$master getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu [mean $ys]] - [$master getHeight] / 2}]
}

# Top sinks by leaf
# Each sink joins the leaf of the nearest partition pin, then a cell of that
# leaf: west or east of the pin, and the SRAM row, the lower or the upper
# spine. Registers, SRAMs and clock gates get taps of their own, and gates that
# drive more than one and a half clusters apart from the rest, because their
# trees are a level deeper. A tap takes at most tap_size registers,
# sram_tap_size SRAMs or gate_tap_size gates, so that the trees below taps of
# one kind come out alike. A wide gate has a tap to itself, which drives it
# with no tree between them: behind a shared tap the bank's 261-register gates
# ended up to 170 ps past their gate and 240 ps past the tap.
set tap_size 250
set sram_tap_size 1
set gate_tap_size 12
set wide_gate_tap_size 1
set spine_middle [expr {($sram_top + $partition_bottom) / 2}]

set cells {}
foreach iterm [concat $registers $gates] {
    lassign [centre $iterm] x y
    set leaf ""
    dict for {name entry} $leaves {
        set distance [expr {abs($x - [lindex $entry 1])}]
        if {$leaf eq "" || $distance < $best} {
            set leaf $name
            set best $distance
        }
    }
    set side [expr {$x < [lindex [dict get $leaves $leaf] 1] ? "w" : "e"}]
    set band [expr {$y < $sram_top ? 0 : ($y < $spine_middle ? 1 : 2)}]
    set kind register
    if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
        set kind sram
    } elseif {$iterm in $gates} {
        set fanout [expr {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] - 1}]
        set kind [expr {$fanout > 1.5 * $cts_cluster_size ? "wide_gate" : "gate"}]
    }
    dict lappend cells [list $leaf $kind $side$band] [list $x $y $iterm]
}

# Delay from a tap's input to its sinks once the tree is built, as this
# design gave it at the slow corner. A register tap of one cluster or less
# gets no tree of its own.
set below {register 110.0 small 70.0 sram 32.0 gate 150.0 wide_gate 200.0}

# Hub at each leaf, then a path from the hub to every tap
# A sink in the SRAM row takes the south trunk's leaf of the same name.
set taps {}
set hubs {}
set hub_y {}
dict for {leaf entry} $leaves {
    lassign $entry net x
    dict set hubs $leaf [clock_buffer ${leaf}_hub $tap_cell $net $x $trunk_y]
    dict set hub_y $leaf $trunk_y
}
dict for {leaf entry} $south_leaves {
    lassign $entry net x
    dict set hubs $leaf [clock_buffer ${leaf}_hub $tap_cell $net $x $south_y]
    dict set hub_y $leaf $south_y
}
dict for {key members} $cells {
    lassign $key leaf kind cell
    set lx [lindex [dict get $leaves $leaf] 1]
    if {[string index $cell end] eq "0" && [dict size $south_leaves]} {
        set leaf [string map {fab_trunk_ fab_south_} $leaf]
    }
    set ly [dict get $hub_y $leaf]
    set members [lsort -real -index 0 $members]
    set limit [dict get [list register $tap_size sram $sram_tap_size gate $gate_tap_size wide_gate $wide_gate_tap_size] $kind]
    set count [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set group [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set tx [mean [lmap member $group { lindex $member 0 }]]
        set ty [mean [lmap member $group { lindex $member 1 }]]
        set name ${leaf}_${kind}_${cell}_$part
        set net [trunk_path $name $tap_cell [dict get $hubs $leaf] [list [list $lx $ly] [list $tx $ly] [list $tx $ty]]]
        set tap_net [clock_buffer ${name}_tap $tap_cell $net $tx $ty]
        foreach member $group {
            [lindex $member 2] connect $tap_net
        }
        set delay [dict get $below [expr {$kind eq "register" && [llength $group] <= $cts_cluster_size ? "small" : $kind}]]
        dict set taps $name [list $leaf [llength $group] $delay]
    }
}

# Aim of the taps
# The top's sinks are aimed at the middle of the partitions' own register
# latency, which the partition's view gives as the clock tree path of its
# fab_clk pin, at the slow corner. The view reads short of the routed
# partition timed with its own parasitics, so partition_tree_offset is added.
set partition_master [[[[lindex $partition_pins 0] getInst] getMaster] getName]
set view_file $::env(BLOCK_DIR)/${partition_master}_[dict get $corner_process slow].lib
set view [open $view_file]
set found [regexp {pin\("fab_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> tree_min tree_max]
close $view
if {!$found} { error "fab_clk: no clock tree path in $view_file" }

lassign [dict get $partition_tree_offset slow] offset_min offset_max
set tree_min [expr {$tree_min + $offset_min}]
set tree_max [expr {$tree_max + $offset_max}]

proc sink_target {} {
    global partition_pins tree_min tree_max
    return [expr {[mean [lmap iterm $partition_pins { arrival $iterm }]] + ($tree_min + $tree_max) / 2}]
}

# Pads
# Each round pads every tap that lacks a whole pad, so a tap ends up to one
# pad early and the trim after the tree rounds it. In the first round what
# every tap of a leaf lacks goes in once at its hub, and the delay of a pad is
# then taken from the hubs.
set_propagated_clock [all_clocks]
set pad_delay 25.0
set hub_pads {}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    if {$round == 1 && [dict size $hub_pads]} {
        set delays {}
        dict for {leaf entry} $hub_pads {
            lassign $entry first count
            set end [arrival [[$block findInst ${leaf}_hub] findITerm A]]
            lappend delays [expr {($end - [arrival [[$block findInst $first] findITerm A]]) / $count}]
        }
        set pad_delay [mean $delays]
    }
    set target [sink_target]
    set shortfall {}
    dict for {name entry} $taps {
        set input [[$block findInst ${name}_tap] findITerm A]
        dict set shortfall $name [expr {$target - [lindex $entry 2] - [arrival $input]}]
    }

    if {$round == 0} {
        dict for {leaf entry} [dict merge $leaves $south_leaves] {
            set least Inf
            dict for {name value} $shortfall {
                if {[lindex [dict get $taps $name] 0] eq $leaf} { set least [expr {min($least, $value)}] }
            }
            set count [expr {int(floor($least / $pad_delay))}]
            if {$count > 0} {
                dict set hub_pads $leaf [list [pad [[$block findInst ${leaf}_hub] findITerm A] $count] $count]
            }
        }
        continue
    }

    set padded 0
    dict for {name value} $shortfall {
        set count [expr {int(floor($value / $pad_delay))}]
        if {$count > 0} {
            pad [[$block findInst ${name}_tap] findITerm A] $count
            incr padded
        }
    }
    if {!$padded} break
}

estimate_parasitics -placement
set target [sink_target]
puts [format "fab_clk trunk: partition pins at %.1f ps, the top's sinks aimed at %.1f ps, %.1f ps a pad" \
    [expr {$target - ($tree_min + $tree_max) / 2}] $target $pad_delay]
dict for {name entry} $taps {
    lassign $entry leaf sinks delay
    set input [arrival [[$block findInst ${name}_tap] findITerm A]]
    puts [format "  %-34s %4d sinks  input at %6.1f ps, %+5.1f from its aim" $name $sinks $input [expr {$input + $delay - $target}]]
}
unset_propagated_clock [all_clocks]

# The resizer tracks every later edit of a net once parasitics are estimated,
# so they are estimated again after legalizing, and the stage must do so after
# the tree before it repairs clock nets (EST-0104).
detailed_placement
estimate_parasitics -placement

# Nets that still need a tree: every tap, and every clock gate's output
# The gates' nets carry escaped brackets and the tree builder splits its list
# at spaces, so the names are joined into a plain string, not a Tcl list.
set names [lmap name [dict keys $taps] { string cat $name _tap }]
foreach iterm $gates {
    lappend names [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set trunk_clock_nets [join $names " "]
puts "fab_clk trunk: [dict size $leaves] partition pins, [dict size $taps] taps, $pad_count pads, [llength $names] nets for the tree builder"

# Trim after the tree
# Each tap is shifted by pads so that its latest leaf meets the aim, which
# takes away pads that went in ahead of the tree where a tree came out slow.
# Pads ahead of every other leaf then bring the mean latency of its sinks to
# the aim, and early sinks on a net that also drives clock cells get pads of
# their own. The stage calls this once the tree is built and the SRAMs hang
# on it, with propagated clocks, ahead of repair_clock_nets.
proc leaf_nets {net} {
    set found {}
    set sinks {}
    set mixed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            # the tree builder's dummy loads drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found {*}[leaf_nets $output]
            set mixed 1
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            lappend found {*}[leaf_nets [[$inst findITerm GCLK] getNet]]
            set mixed 1
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks]} { lappend found [list $net $mixed $sinks] }
    return $found
}

proc leaf_mean {leaf} {
    return [mean [lmap iterm [lindex $leaf 2] { arrival $iterm }]]
}

# Takes away up to count pads right ahead of a clock input; returns how many
proc unpad {input count} {
    for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match fab_trunk_pad_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            return $index
        }
        set upstream [[$driver findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $input connect $upstream
    }
    return $count
}

# Pads from net to a few of its sinks, at their centre
proc pad_sinks {net sinks count} {
    global pad_cell pad_count
    set x [mean [lmap iterm $sinks { lindex [centre $iterm] 0 }]]
    set y [mean [lmap iterm $sinks { lindex [centre $iterm] 1 }]]
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer fab_trunk_pad_$pad_count $pad_cell $net $x $y]
        incr pad_count
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

proc trim_trunk_taps {} {
    global block taps pad_delay pad_count
    set first $pad_count
    estimate_parasitics -placement
    set target [sink_target]
    set removed 0
    dict for {name entry} $taps {
        set latest [tcl::mathfunc::max {*}[lmap leaf [leaf_nets [$block findNet ${name}_tap]] { leaf_mean $leaf }]]
        set count [expr {int(round(($target - $latest) / $pad_delay))}]
        set input [[$block findInst ${name}_tap] findITerm A]
        if {$count > 0} {
            pad $input $count
        } elseif {$count < 0} {
            incr removed [unpad $input [expr {-$count}]]
        }
    }

    estimate_parasitics -placement
    set leaves 0
    dict for {name entry} $taps {
        foreach leaf [leaf_nets [$block findNet ${name}_tap]] {
            lassign $leaf net mixed sinks
            if {$mixed} {
                set early [lmap iterm $sinks { expr {[arrival $iterm] < $target - $pad_delay / 2 ? $iterm : [continue]} }]
                if {![llength $early]} continue
                set count [expr {int(round(($target - [mean [lmap iterm $early { arrival $iterm }]]) / $pad_delay))}]
                if {$count > 0} { pad_sinks $net $early $count }
            } else {
                set count [expr {int(round(($target - [leaf_mean $leaf]) / $pad_delay))}]
                if {$count <= 0} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                pad [$driver findITerm [expr {[[$driver getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]] $count
            }
            incr leaves
        }
    }
    gather_leaves
    estimate_parasitics -placement
    puts [format "fab_clk trunk: trim put in %d pads at %d leaves and took out %d, against %.1f ps" \
        [expr {$pad_count - $first}] $leaves $removed $target]
}

# Leaf buffers beside their registers
# The tree builder leaves some leaf buffers of the gated trees 30 to 80 um
# from the registers that they drive (bank 2's l2_clk: 12 registers 75 um
# from their buffer), and that wire, routed low, gave up to 133 ps of clock
# slew at TT at global route (run 27, 147 of 20,550 registers over the 60 ps
# limit). Each leaf buffer whose registers lie beyond leaf_reach of it moves
# to the centre of their box; a leaf whose registers still lie beyond reach
# of that centre is split in two across its longer side, a copy of its
# buffer taking the far half, until every part is within reach. The
# tree builder's dummy loads on such a net follow its buffer. On run 27's
# placement this moved 180 leaf buffers and added 89 copies, and the global
# routes of the clock-first stage then read 55.3 ps at worst at TT, none over
# 60; the latest register at SS came 12.8 ps later (654.9 ps), since each
# moved buffer's input wire is longer by what its output wire lost.
set leaf_reach 20
set leaf_splits 0

proc sink_box {sinks} {
    set xs [lsort -real [lmap iterm $sinks { lindex [centre $iterm] 0 }]]
    set ys [lsort -real [lmap iterm $sinks { lindex [centre $iterm] 1 }]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc sink_reach {sinks x y} {
    return [tcl::mathfunc::max {*}[lmap iterm $sinks {
        lassign [centre $iterm] sx sy
        expr {abs($sx - $x) + abs($sy - $y)}
    }]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
}

# Moves or splits one leaf; returns the number of buffers added
proc gather_leaf {driver sinks} {
    global leaf_reach leaf_splits
    lassign [sink_box $sinks] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    place_at $driver $x $y
    if {[llength $sinks] < 2 || [sink_reach $sinks $x $y] <= $leaf_reach} { return 0 }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [centre $a] $axis] < [lindex [centre $b] $axis] ? -1 : 1}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    set name fab_leaf_split_[incr leaf_splits]
    lassign [sink_box $far] fx0 fy0 fx1 fy1
    set net [clock_buffer $name [$driver getMaster] [[$driver findITerm A] getNet] \
        [expr {($fx0 + $fx1) / 2}] [expr {($fy0 + $fy1) / 2}]]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
    }
    set copy ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set copy [$iterm getInst] }
    }
    return [expr {1 + [gather_leaf $driver $near] + [gather_leaf $copy $far]}]
}

# The tree builder's dummy loads: clock cells whose output drives nothing
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return [expr {[[$inst getMaster] findMTerm CLK] eq "NULL"}]
}

proc gather_leaves {} {
    global block leaf_reach
    set moved 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set dummies {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} { set driver $inst; continue }
            set master [$inst getMaster]
            if {[is_dummy_load $inst]} {
                lappend dummies $inst
                continue
            }
            if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
                lappend sinks $iterm
            } else {
                set sinks {}
                break
            }
        }
        if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[sink_reach $sinks {*}[centre [$driver findITerm Y]]] <= $leaf_reach} continue
        incr added [gather_leaf $driver $sinks]
        lassign [centre [$driver findITerm Y]] x y
        foreach inst $dummies { place_at $inst $x $y }
        incr moved
    }
    puts "fab_clk trunk: $moved leaf buffers moved to their registers, $added copies for split leaves"
}
