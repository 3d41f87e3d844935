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
set repair_max_utilization    75
set slvt_limit_pct            25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The bin banks block M1 to M4 over a column from the bottom to the top of the
# core, so every horizontal net across it passes through the gaps between
# them. M4 keeps its whole capacity and M2 most of it for those gaps. The
# vertical layers are used to a third at most and keep a quarter for pin access.
set routing_adjustments {
    M2 0.10
    M3 0.25
    M4 0.00
    M5 0.25
}
