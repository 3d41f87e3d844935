# ============================================================================
# srs_tracker_backend.tcl
# Beam tracker clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The same three buffers as the lane, whose tree builder characterized all
# twelve too slowly.
set clock_buffer_cells        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set setup_margin_ps           10
set hold_margin_ps            10
set route_hold_margin_ps      15
set route_slew_margin_pct     15
set repair_max_utilization    75
set hold_max_buffer_pct      20
set cts_hold_repair           1
set slvt_limit_pct            25

# The scheduler request's valid gates the request registers' clock directly,
# and the gate stood 175 ps ahead of the registers after the tree (-4.6 ps
# at its enable). A buffer on its clock pin takes about 20 ps of that.
set clock_delay_pins {
    u_query.u_request_gate.u_icg/CLK BUFx2_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# At placement M3 carried 39% of its tracks, against 17% on M2 and under 7%
# above. The lower layers keep part of their tracks for pin access, so that
# long nets go up to M4 to M6, which are nearly empty.
set routing_adjustments {
    M2 0.30
    M3 0.30
    M4 0.10
    M5 0.10
    M6 0.10
}
