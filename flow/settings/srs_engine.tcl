# ============================================================================
# srs_engine.tcl
# Engine top level flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partitions are black boxes, read only for their ports. The front end
# hands them the lane's MACS and the tracker's bank loop variable as
# parameters, which their views do not take.
set design_top                srs_engine
set rtl_folders               {rtl/common rtl/lane rtl/tracker rtl/top}
set black_box_modules         {srs_lane srs_tracker}
set black_box_parameters      {MACS bank}
set top_parameters            {}
set partition_dir             [file dirname $::env(BUILD_DIR)]
set partition_lefs            [list $partition_dir/srs_lane/srs_lane.lef \
    $partition_dir/srs_tracker/srs_tracker.lef]
set partition_slow_libs       [list $partition_dir/srs_lane/srs_lane_slow.lib \
    $partition_dir/srs_tracker/srs_tracker_slow.lib]
set partition_fast_libs       [list $partition_dir/srs_lane/srs_lane_fast.lib \
    $partition_dir/srs_tracker/srs_tracker_fast.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is the 3:2 rectangle around the partitions, so no utilization
# target applies at this level.
set target_utilization        1.0
set die_aspect                1.5
set core_margin               2.16
set outline_pitch             0.432
set macro_halo                1.08
# With lanes 120.96 um tall, these channels make the outline exactly 3:2:
# the two rows, their channel and the core margins are 254.88 um tall, and
# the west margin, lanes, channels, tracker and scheduler strip 382.32 um
# wide on the outline pitch. The column
# gaps are multiples of the 0.432 um placement grid, so that snapping
# leaves them below 12 um.
set row_channel               8.64
set lane_gap                  11.664
set column_channel            11.664
set scheduler_strip           5.472
set macro_orientations        {R0 MY}
set mirrored_instances        {u_lane2 u_lane3}
# The 324 sample pins take 64 um of the west edge, about 0.18 um a pin on
# M6, whose pitch is 0.064 um.
set sample_pin_span           64.0
set lane_scan_span            16.0
set min_routing_layer         M2
set max_routing_layer         M7

# Pin groups by interface: edge, layers and ports, in order along the edge.
# Sample buses leave M6 free over the lanes, the north edge above the east
# column takes the report stream, the APB port, the clocks and scan, and the
# scheduler port sits in the strip east of the tracker.
set pin_groups {
    west  {M6}    {sample0_*}
    west  {M6}    {sample1_*}
    west  {M6}    {sample3_*}
    west  {M6}    {sample2_*}
    north {M5 M7} {report_*}
    north {M5 M7} {clk rst_n scan_en scan_in* scan_out*}
    north {M5 M7} {pclk presetn apb_*}
    east  {M4 M6} {sched_rsp_*}
    east  {M4 M6} {sched_req_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer          M7
set strap_pitch_m5            5.4
# M6 and M7 straps of the widest width every 3.6 um take 38% of the tracks
# over the lanes and keep the top's grid within 2% from the 40 um feed to
# the partitions' pins (Genova-SRS specification, section Power grid).
set strap_pitch_m6            3.6
set strap_pitch_m7            3.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density             0.62
set scan_chain_plan           {clk 21 3 pclk 24 1}
set sync_first_stage_patterns {*stage1_reg}

# The partitions count as macros, so the core is 84% full from the start.
# Setup repair may buffer the top's long wires up to 95%.
set repair_max_utilization    95

# The top's long wires detour once routed, and 26 pins ended over the
# 320 ps slew limit after repair without a margin at placement (run E7).
set place_slew_margin_pct     25

# Buffers put over a lane, and the port buffers of the lane scan pins above
# the upper lanes, whose strip has no free row, must reach a channel when
# legalized (runs E9 and E11 stopped on them).
set legalize_displacement_um  150

# Each partition pin on a tied net gets a tie cell of its own, since the
# partitions' views limit every data input's transition (run E22).
set split_tied_partition_pins 1

# Long top-level nets cross the lanes and the tracker on M6 and M7 only, so
# their wires are estimated with M6 rather than the platform's average of
# the lower layers, which has 2.7 times the resistance.
set signal_wire_layer         M6

# The tree builder moves clock gates to their registers; they are set there
# before repair at placement (run E26).
set place_clock_gates_at_registers 1

# Buffers at partition inputs (partition_input_buffer, with
# partition_input_buffer_um) are not set: run E32 set BUFx6f_ASAP7_75t_R
# at 40 um (639 buffers), which met setup at the tree, but the lane scan
# inputs' repeaters still wandered and its route stage stopped on GRT-0228.
