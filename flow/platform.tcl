# ASAP7 kit, read from the installed flow at run time

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set site asap7sc7p5t

# Corners by role, named as the kit's Liberty files end
set corner_process {slow SS fast FF typical TT}

# Liberty of every threshold flavour at one corner (slow, fast or typical)
proc kit_libs {corner} {
    global lib_dir corner_process
    set process [dict get $corner_process $corner]
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $process]
        }
    }
    return $libs
}

# The fakeram views are typical-only, so every corner reads the same file
proc sram_libs {} {
    global lib_dir sram_masters
    return [lmap master $sram_masters { string cat $lib_dir/$master.lib }]
}

# Flops without a scan twin, and the kit's own exclusions
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# Delay cells, which the exclusions above bar, are freed for hold repair
# alone. HB4xp67 gives 41 ps at FF where BUFx2 gives 19, so a north input
# held against its pin takes six cells instead of twelve.
set hold_cells {*/HB?xp67_ASAP7_75t_R */HB?xp67_ASAP7_75t_L}
proc repair_hold_timing {args} {
    global hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -max_buffer_percent 40 {*}$args
    set_dont_use [get_lib_cells $hold_cells]
}
