# ============================================================================
# views.tcl
# Abstract and timing model of a placed partition
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
read_physical_views
read_timing_views $corner
read_db $build_dir/place.odb

# write_timing_model counts the input driving cell into every arc, which
# would make the top read the partition's hold about 25 ps better than it
# is. The model is therefore written from a copy of the SDC without it.
set sdc_copy $build_dir/views_$corner.sdc
set input [open $::env(SDC_FILE) r]
set output [open $sdc_copy w]
while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
    }
}
close $input
close $output

read_level_constraints $sdc_copy
set_parasitic_estimates
estimate_parasitics -placement

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $build_dir/${design_top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
}
