# ============================================================================
# srs_engine_backend.tcl
# Engine clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_buffer_cells        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Partition branch. A delay buffer adds about 30 ps at the slow corner, so
# the tolerance must exceed half of that for the balance to settle.
set partition_root_buffer     BUFx12_ASAP7_75t_R
set partition_delay_buffer    BUFx4_ASAP7_75t_R
set partition_tolerance_ps    20
set setup_margin_ps           10
set hold_margin_ps            10
set route_hold_margin_ps      15
set route_slew_margin_pct     15
set repair_max_utilization    95
# The top's tree is balanced on placement estimates, which put its wire
# delays 80 ps above global route's, so hold repair after the tree may
# need more buffers than the default fifth of the cells.
set hold_max_buffer_pct      40
set slvt_limit_pct            25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The top's cells stand in the channels, so M2 to M4 are crowded only there.
# Long nets between the partitions run on M6 and M7 above them.
set routing_adjustments {
    M2 0.20
    M3 0.20
    M4 0.10
    M5 0.10
    M6 0.10
    M7 0.10
}
