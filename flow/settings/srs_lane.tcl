# ============================================================================
# srs_lane.tcl
# Sounding lane flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_top                srs_lane
set rtl_folders               {rtl/common rtl/lane}
set black_box_modules         {}
set black_box_parameters      {}
set top_parameters            [list MACS $::env(MACS)]
set partition_lefs            {}
set partition_slow_libs       {}
set partition_fast_libs       {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The height is chosen for the engine rather than the buffers. Four lanes
# in two rows beside the tracker column fill a 3:2 engine when a lane is
# about 120 um tall, while an 84 um buffer-height lane twice as wide left a
# third of the engine empty. The buffers stand at the south end of each
# side, and logic fills the 31 um above them.
set target_utilization        0.54
set die_height                120.96
set core_margin               2.16
set outline_pitch             0.432
set macro_halo                1.08
set bank_gap                  2.16
set east_facing_banks         {u_power_bank*}
set macro_orientations        {R0 MY}
set mirrored_instances        {}

# Pin groups by interface: edge, layers and ports, in order along the edge.
# Samples come from the west, the sequencer and the reports sit towards the
# channel in the east, and the clock and test pins lie between them.
set pin_groups {
    north {M3 M5} {sample_tdata* sample_tvalid sample_tlast sample_tuser* sample_tready}
    north {M3 M5} {sof_*}
    north {M3 M5} {clk rst_n scan_en scan_in* scan_out*}
    north {M3 M5} {head_* command_* desc_*}
    north {M3 M5} {search_done frame_error report_*}
}
set min_routing_layer         M2
set max_routing_layer         M5

# The reserved report bits are tied in the RTL, to one cell after
# synthesis, which shorts the ports together at the engine (run E18).
set split_tied_ports          1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer          M5
# Straps at 2.7 um passed IR but took tracks from the buffer and bank
# buses everywhere (runs R5, R6). At 5.4 um the grid is aligned to the bank
# column instead, with pairs 0.26 um inside the west and east ends of each
# 6.08 um bank memory and one more over its middle. With the two end pairs
# alone the middle of the M4 bars dropped 1.003% (run R7).
set strap_pitch_m5            5.4
set bank_strap_inset          0.26
set bank_middle_inset         2.944

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density             0.62
set scan_chain_plan           {clk 0 4}
set sync_first_stage_patterns {*stage1_reg}

# Setup repair may fill the core to 75%, leaving room for the clock tree
# and hold buffers.
set repair_max_utilization    75

# Nets of 27 and 39 loads behind a BUFx5 cross the bank column and ended
# 1.6 and 18 ps over the 320 ps slew limit once routed, although repair at
# global route works to a 25% margin (runs R6, R7). Repair at placement
# therefore works to a 20% margin and splits nets of more than 16 loads.
# With the split at 24, two BUFx2 and BUFx5 drivers of 24 loads across the
# bank column still read 322 ps once routed (run R11).
set place_slew_margin_pct     20
set place_max_fanout          16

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
