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
# A BUFx2 on 25 loads crossing the bank column read under 240 ps at
# global route and 320.5 ps once routed (run R9), because the three strap
# pairs over the column leave its nets few M5 tracks across it, so the
# global router's crossing became a detour. Repair at global route
# therefore works to a 40% margin.
set route_slew_margin_pct     40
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
