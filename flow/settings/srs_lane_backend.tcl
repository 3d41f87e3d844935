# ============================================================================
# srs_lane_backend.tcl
# Sounding lane clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree builder's characterization grows with the buffers it is offered.
# With all twelve RVT buffers it had not ended after four minutes.
set clock_buffer_cells        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set setup_margin_ps           10
set hold_margin_ps            10
set route_hold_margin_ps      15
set route_slew_margin_pct     25
set repair_max_utilization    75
set hold_max_buffer_pct      20
set cts_hold_repair           1
set slvt_limit_pct            25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# At placement the lane's global route used M2 and M3 to a quarter and M4
# and M5 hardly at all (10% and 2%). The lower layers keep a quarter of their
# tracks for pin access, so that more of the long nets go up, and the column
# of bin banks, which blocks M1 to M4, keeps most of M4 for the horizontal
# nets that pass it in the gaps and round its ends.
set routing_adjustments {
    M2 0.30
    M3 0.25
    M4 0.10
    M5 0.10
}
