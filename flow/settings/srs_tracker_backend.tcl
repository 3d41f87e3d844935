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
set repair_max_utilization    75
set slvt_limit_pct            25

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
