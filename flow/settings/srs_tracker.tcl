# ============================================================================
# srs_tracker.tcl
# Tracker flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_top                srs_tracker
set rtl_folders               {rtl/common rtl/tracker}
set black_box_modules         {}
set black_box_parameters      {}
set top_parameters            {}
set partition_lefs            {}
set partition_slow_libs       {}
set partition_fast_libs       {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two columns of four filter banks set the height, so only the width
# follows the area.
set target_utilization        0.52
set die_height                142.56
set core_margin               2.16
set outline_pitch             0.432
set macro_halo                1.08
set macro_orientations        {R0 MY}
set mirrored_instances        {}
set min_routing_layer         M2
set max_routing_layer         M6

# The reserved response bits and the scan outputs are tied in the RTL, to
# one cell after synthesis.
set split_tied_ports          1

# Share of the logic width between the bank columns, where the update
# pipeline sits. The query logic and the leakage table take the rest.
set pipeline_share            0.45

# Pin groups by interface: edge, layers and ports, in order along the edge.
# The scheduler port faces the east edge of the engine, the reports and the
# register settings come from the top's logic in the north.
set pin_groups {
    north {M3 M5} {report_valid report_data* report_last report_ready symbol_pulse}
    north {M3 M5} {clk rst_n scan_en scan_in* scan_out*}
    north {M3 M5} {filter_shift* power_shift* age_tick* power_floor* leak_threshold* age_limit*}
    north {M3 M5} {table_* init_done}
    east  {M4 M6} {sched_rsp_data* sched_rsp_valid sched_rsp_ready}
    east  {M4 M6} {sched_req_data* sched_req_valid sched_req_ready}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer          M6
set strap_pitch_m5            5.4
# The M6 straps are the tracker's supply pins, and the engine's M7 feeds
# them from points 40 um apart, so current runs along them to the nearest
# fed M7 strap. At 0.288 um every 5.4 um they took 9 mV of the engine's
# 32 mV (run E7); at 0.544 um every 2.16 um the top grid stays within 2%
# (Genova-SRS specification, section Power grid).
set strap_pitch_m6            2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density             0.62
set scan_chain_plan           {clk 0 5}
set sync_first_stage_patterns {*stage1_reg}

# The update pipeline between the bank columns, stage F among it, is held to
# 85% of the block's average density, so that the stale-entry change finds
# free sites within 2 um.
set update_density_ratio      0.85

# The stage F registers keep free sites beside them, because half of them
# are drawn east of the bank column, towards the query logic that reads F.
set update_stage_flops        {u_pipeline.f_*}
set update_padding_sites      8

# Stage F ends in w_word. Repair holds it to 60 ps more setup slack than
# the rest, the reserve that the stale-entry restart of the later revision
# spends there.
set reserve_setup_pins        {u_pipeline.w_word*_reg/CLK}
set reserve_setup_ps          60

# LVT alone leaves stage F short of that reserve, so repair may use SLVT
# here. Only paths that miss take it, which are those of stage F.
set repair_with_slvt          1

# Setup repair may fill the core to 75%, leaving room for the clock tree
# and hold buffers.
set repair_max_utilization    75

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Clock and input transitions (ps) by corner for the timing models. The
# clock's is what the engine's trunk delivers at the partition pins, and the
# inputs' that of a repeated top wire. Each data input of a model carries
# its transition as max_transition (limit_view_input_transitions), so that
# the engine's repair and sign-off keep every edge into the partition within
# what the model was written for; flat timing judges the real edges.
set view_transitions {
    slow    {40 80}
    typical {30 60}
    fast    {25 40}
}
