# ============================================================================
# engine.tcl
# Database of the engine in the ECO revision
# ============================================================================

# The revision changes the tracker alone, so its engine is the base top
# cell for cell, wire for wire, around the revised tracker's abstract. The
# base top's DEF is read with that abstract and written as the revision's
# own database, which sign-off's frozen check then compares with the base.
source flow/common.tcl

set partition_lefs [list $::env(LANE_VIEWS)/srs_lane.lef $::env(TRACKER_VIEWS)/srs_tracker.lef]
read_physical_views
read_def $::env(BASE_DIR)/final.def
write_db $build_dir/final.odb
write_def $build_dir/final.def
