# ============================================================================
# srs_engine_backend.tcl
# Engine clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_buffer_cells        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Trunk to the partitions and the register groups. A stage takes about
# 50 ps at the slow corner whatever its wire, and 170 um of M5 add about
# 40 ps, so long stages keep the partitions' insertion short.
set trunk_buffer              BUFx16f_ASAP7_75t_R
set trunk_repeater_um         170.0

# Registers up to this height above the tracker belong to the report
# arbiter's group, beside the tracker's clock pin.
set arbiter_strip_um          12.0

# A delay buffer adds about 30 ps at the slow corner, so the tolerance must
# exceed half of that for the balance to settle.
# The tree builder gives the root net of each subtree below the trunk its
# own rule of double spacing. Six of E18's nine router markers were on such
# roots, the sequencer's slot clocks, which run a few microns inside the
# crowded row channel; the long trunk keeps its rule (clock_trunk.tcl).
set cts_apply_ndr             none

# Extracted trunk capacitance (fF/um) by direction, for the tree stage's
# estimates (partition_clock.tcl, run E37).
set trunk_wire_capacitance    {horizontal 0.146 vertical 0.070}

set partition_delay_buffer    BUFx4_ASAP7_75t_R
set partition_tolerance_ps    20
set partition_pin_tolerance_ps 12

set setup_margin_ps           10
set hold_margin_ps            10
set route_hold_margin_ps      15
set repair_max_utilization    95
set slvt_limit_pct            25

# Hold is repaired after the tree. Run E7 had left it to global route,
# since the estimates then put the top's clock skew elsewhere than routing
# did and the tree's hold buffers made ten-buffer chains on setup paths.
# With the clock gates at their registers and the chains reordered, the
# tree's estimates put hold within 3 ps of global route at FF (run E28:
# -49.1 against -46.5 ps), and repair there took seconds for 237 endpoints
# (57 buffers, run E29), where on global-route parasitics, which route
# each new buffer's nets again, it took 55 minutes for 153 (E29's route
# stage) and was stopped after 80 for 308 (E28's).
set cts_hold_repair           1
# Slew and load repaired again after the tree (run E24: 14 pins over a limit
# at the tree, behind moved clock gates and removed repeaters).
set cts_repair_design         1
set hold_max_buffer_pct       40

# The last hold misses after routing get delay buffers on the routed
# database (flow/route_fix.tcl) up to this margin at FF, for the few
# picoseconds by which sign-off's figures differed from the flow's (run
# E18). A BUFx2 adds about 13 ps at FF and 30 ps at SS.
set route_fix_hold_margin_ps  5
set route_fix_hold_buffer     BUFx2_ASAP7_75t_R
set route_fix_buffer_fast_ps  13
set route_fix_buffer_slow_ps  30
# A setup miss on the routed database gets its longest sizable stage sized
# up, where hold through it has this much room at FF.
set route_fix_setup_margin_ps 2
set route_fix_setup_hold_room_ps 20
# Paths from the top's inputs are judged there with this much more margin.
# Flat timing counts the inputs' budgets from the register nearest the mean
# clock arrival of all the engine's registers, which at SS stands 25.2 ps
# later than the top register that the views leave to choose from (run E44:
# 772.18 against 747.02 ps), and it read the lane's check on sample_tlast
# 6.8 ps later than the lane's view does; E44 missed flat setup by 1.3 ps on
# sample3_tlast with +30.7 ps in the flow's own timing.
set route_fix_input_reserve_ps 35
# A net over the slew limit whose driver has no larger size, such as a
# partition's output, gets this buffer beside its driver.
set route_fix_drive_buffer    BUFx6f_ASAP7_75t_R
# A slew miss on a net with one load this far from its driver gets a buffer
# midway instead of a larger driver.
set route_fix_split_um        100.0
# A net over the slew limit with more loads than this gets a buffer per
# group of at most route_fix_fanout_group nearby loads instead of a larger
# driver (E48: 125 loads on one BUFx16f, 107 ps of wire).
set route_fix_fanout_loads    40
set route_fix_fanout_group    32
# A register leaf whose mean clock arrival at SS lies more than this before
# the median leaf's on the routed database gets a delay buffer.
set route_fix_leaf_tolerance_ps 30

# Long top-level wires detour in detailed routing, and 26 pins were over the
# slew limit after routing with a margin of 15% (run E7).
set route_slew_margin_pct     25



# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The top's cells stand in the channels, so M2 to M4 are crowded only there.
# Long nets between the partitions run on M6 and M7 above them. With M2 and
# M3 kept at almost a third, the top's register groups came out later at
# global route and a scheduler input missed by 76 ps (run E12).
set routing_adjustments {
    M2 0.20
    M3 0.20
    M4 0.10
    M5 0.10
    M6 0.10
    M7 0.10
}

# From the twelfth pass on, detailed routing worked single threaded on a
# few stubborn tiles for about 20 minutes a pass, and passes 15 to 20 took
# the markers only from 23 to 19 (run E14).
set detail_route_end_iteration 14

# Scan chains reordered by clock branch after the tree (run E28).
set scan_reorder_by_clock 1

# Hold repair in the route stage's rounds on placement estimates (runs E30
# and E31).
set route_hold_on_placement_estimates 1

# route_whole_after_repair is not set: run E33, which set it, stopped on
# GRT-0228 in its first round's incremental route.
