# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# THRESHOLD VOLTAGES
# Logic and flops are mapped in LVT, and repair may move a path to SLVT. Tie cells and hold buffers are RVT
# because they never sit on a setup path and RVT leaks least.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set logic_vt L
set quiet_vt R

proc cell_lef {tag} {
    return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty for one corner and flavour; the corner letters are the kit's (SS, FF, TT).
proc cell_libs {tag corner} {
    set vt [dict get $::vt_names $tag]
    return [list \
        $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# LAYOUT PERIOD
# One layout serves both speed grades, so every stage builds and repairs it at the 1 GHz grade's core_clk period.
# Sign-off and the target scripts read the same SDC files with the period of the grade that they judge.
set layout_period_ps 1000

# CORNERS
# The flow repairs at the slow and fast corners. The typical corner serves only the block's views.
set corners {slow SS fast FF}
set view_corners {slow SS fast FF typical TT}

# MACROS
# The kit's SRAM views are typical only and serve both corners.
set macro_names {fakeregfile_128x64 fakeram7_128x64}
proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# CELLS NOT USED
# DFFHQx4 has no scan twin, so the flops must come out of synthesis as DFFHQN. The others are the
# platform's congestion list, latches, negative-edge and asynchronous flops, and cells the flow inserts itself.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# NAMED CELLS
set tie_high TIEHIx1_ASAP7_75t_$quiet_vt
set tie_low TIELOx1_ASAP7_75t_$quiet_vt
set hold_buffer BUFx2_ASAP7_75t_$quiet_vt
set tap_cell TAPCELL_ASAP7_75t_$logic_vt
