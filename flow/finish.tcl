# ============================================================================
# finish.tcl
# Final database, parasitics, timing, GDS and views
# ============================================================================

source flow/common.tcl

read_physical_views

# ============================================================================
# Views of the routed partition, one corner a session
# ============================================================================
# With CORNER set, the session writes that corner's Liberty model, and the
# slow one also the abstract. Several corners in one session would give every
# model the slow clock-to-output delays.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    switch $corner {
        slow    {set libs [concat $slow_libs $partition_slow_libs]}
        fast    {set libs [concat $fast_libs $partition_fast_libs]}
        typical {
            set libs [concat [cell_libs RVT TT] [cell_libs LVT TT] [cell_libs SLVT TT] \
                $macro_libs]
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $build_dir/final.odb

    # write_timing_model counts the input driving cell into every arc, so the
    # model is written from a copy of the SDC without it.
    set sdc_copy $build_dir/final_views_$corner.sdc
    set input [open $::env(SDC_FILE) r]
    set output [open $sdc_copy w]
    while {[gets $input line] >= 0} {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
        }
    }
    close $input
    close $output

    set ::clock_tree_built 1
    read_level_constraints $sdc_copy
    read_spef $build_dir/final.spef

    # Without a driving cell the ports would see ideal edges, and the model's
    # checks and insertion delay would be optimistic at the top (a lane input
    # 534 ps slow read 93 ps of setup better in the model than flat, run E7).
    # The clock gets the slew of the top's trunk, the inputs that of a
    # repeated top wire.
    lassign [dict get $view_transitions $corner] clock_transition input_transition
    set_input_transition $clock_transition [get_ports clk]
    set_input_transition $input_transition [all_inputs -no_clocks]

    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
        $build_dir/${design_top}_$corner.lib
    limit_view_input_transitions $build_dir/${design_top}_$corner.lib \
        $input_transition {clk}
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
    }
    exit
}

# ============================================================================
# Final database
# ============================================================================
define_corners slow fast
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $partition_fast_libs] {
    read_liberty -corner fast $lib
}
# The base levels finish the database of their threshold swaps.
set finish_input route.odb
if {[info exists ::env(FINISH_INPUT)]} {
    set finish_input $::env(FINISH_INPUT)
}
read_db $build_dir/$finish_input
global_connect

# Database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out fillers, decaps and taps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
file delete $design_top.totCap

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The SPEF is read after the SDC, because a load set after it would be timed
# without it, and the SDC once more after the SPEF, for the port budgets'
# reference register.
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
read_constraints_on_parasitics 0

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set channel [open $build_dir/final.timing.rpt w]
foreach {label scene side} [list setup_slow $slow max setup_fast $fast max \
                                hold_slow $slow min hold_fast $fast min] {
    puts $channel [format "%-12s wns_ps %7.1f  tns_ps %9.1f" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $build_dir/final.setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $build_dir/final.hold_paths.rpt
report_clock_skew -setup -scenes slow -digits 1 > $build_dir/final.clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $build_dir/final.clock.rpt
report_clock_latency -scenes slow -digits 1 >> $build_dir/final.clock.rpt
report_clock_latency -scenes fast -digits 1 >> $build_dir/final.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/final.electrical.rpt
report_design_area

# ============================================================================
# GDS
# ============================================================================
# KLayout finds the LEFs named in its technology file relative to the DEF,
# so the file is written beside the DEF. The fake memories have no layout.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/final.lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$partition_lefs \
    --reference-dir $build_dir

set cell_gds [lmap flavor {R L SL} {
    string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}]
foreach lef $partition_lefs {
    lappend cell_gds [file dirname $lef]/final.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design_top \
    -rd in_def=$build_dir/final.def \
    -rd in_files=$cell_gds \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$build_dir/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
