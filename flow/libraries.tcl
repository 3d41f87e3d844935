# ============================================================================
# libraries.tcl
# ASAP7 technology, cell and macro views by corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set clock_period_ps 1176

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {
    fakeram_256x128
    fakeregfile_32x46
    fakeregfile_128x64
    fakeram7_256x32
    fakeram7_128x64
    fakeram_256x64
}
set macro_lefs [lmap master $macro_masters {string cat $lef_dir/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
proc cell_libs {flavor corner} {
    set lib_dir $::lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
}

set rvt_slow_libs    [cell_libs RVT SS]
set rvt_slow_seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Repair may use LVT and SLVT, while RVT stays the primary threshold.
set slow_libs [concat [cell_libs RVT SS] [cell_libs LVT SS] [cell_libs SLVT SS] $macro_libs]
set fast_libs [concat [cell_libs RVT FF] [cell_libs LVT FF] [cell_libs SLVT FF] $macro_libs]

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Special cells
# ----------------------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set port_buffer     BUFx4_ASAP7_75t_R
set max_fanout      32
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
