# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan chain stitching
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/pdn.odb
read_level_constraints $::env(SDC_FILE)

set_parasitic_estimates
set_dont_use $dont_use_cells
if {[info exists update_stage_flops]} {
    set_placement_padding -instances [get_cells $update_stage_flops] \
        -left $update_padding_sites -right $update_padding_sites
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [stitch_scan_chains]
write_scan_report $build_dir/scan_chains.rpt $chains

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_constraints
estimate_parasitics -placement
write_timing_reports global_place
write_db $build_dir/global_place.odb
