# ============================================================================
# engine_views.tcl
# Abstract and timing models of the routed engine
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Partition views of the revision
# ----------------------------------------------------------------------------
set lane_views     $partition_dir/srs_lane
set tracker_views  $::env(TRACKER_VIEWS)
set partition_lefs [list $lane_views/srs_lane.lef $tracker_views/srs_tracker.lef]
set output_dir     $::env(OUTPUT_DIR)

read_physical_views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW) eq "abstract"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $output_dir/$design_top.lef
    exit
}

# ============================================================================
# Timing model, one corner a session
# ============================================================================
# A session with several corners would give every model the slow
# clock-to-output delays, as in the partitions' views.
set corner     $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set libs [concat [cell_libs RVT $kit_corner] [cell_libs LVT $kit_corner] \
    [cell_libs SLVT $kit_corner] $macro_libs \
    $lane_views/srs_lane_$corner.lib $tracker_views/srs_tracker_$corner.lib]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

# write_timing_model counts the input driving cell into every arc, so the
# model is written from a copy of the SDC without it.
set sdc_copy $::env(WORK_DIR)/${design_top}_views_$corner.sdc
file mkdir $::env(WORK_DIR)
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

# The chip's edges at the engine's pins are not known yet, so the model
# takes those of the partitions' views: a trunk's edge on both clocks and a
# repeated wire's on every other input (ps).
set view_transitions {
    slow    {40 80}
    typical {30 60}
    fast    {25 40}
}
lassign [dict get $view_transitions $corner] clock_transition input_transition
set_input_transition $clock_transition [get_ports {clk pclk}]
set_input_transition $input_transition [all_inputs -no_clocks]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $output_dir/${design_top}_$corner.lib
limit_view_input_transitions $output_dir/${design_top}_$corner.lib \
    $input_transition {clk pclk}
