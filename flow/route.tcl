# ============================================================================
# route.tcl
# Global and detailed routing with filler cells
# ============================================================================

source flow/common.tcl
source flow/settings/${level}_backend.tcl

read_physical_views
define_corners slow fast
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $partition_fast_libs] {
    read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
apply_setup_reserve
set_propagated_clock [all_clocks]

set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer

proc write_corner_reports {stage} {
    set prefix $::build_dir/$stage
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set channel [open $prefix.timing.rpt w]
    foreach {label scene side} [list setup_slow $slow max setup_fast $fast max \
                                    hold_slow $slow min hold_fast $fast min] {
        puts $channel [format "%-12s wns_ps %7.1f  tns_ps %9.1f" $label \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    close $channel
    report_checks -path_delay max -scenes slow -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $prefix.setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $prefix.hold_paths.rpt
    report_design_area
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -verbose -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
read_constraints_on_parasitics
write_corner_reports global_route

if {[[ord::get_db_block] findInst clkbuf_trunk_root] ne "NULL"} {
    source flow/route_partitions.tcl
    write_corner_reports global_route_balanced
}

# Repair on global-route parasitics. Rerouting the cells that legalization
# moves also changes the detours of clock nets around the bin banks, which
# can open new hold misses, so timing is checked again after each round.
# Extracted wires came out up to 11% slower in slew and 7 ps worse in hold
# than these estimates, so the first round always runs, with margins for
# both. The scan enable tree is repaired too, which its case analysis would
# hide.
# Repeaters that repair puts on a wire over a partition have their nearest
# free site up to about 70 um away, beyond the legalizer's default reach.
set legalize_options {}
if {[info exists legalize_displacement_um]} {
    set legalize_options [list -max_displacement $legalize_displacement_um]
}
set round 0
while {$round < 3
       && ($round == 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    incr round
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin_ps \
        -max_utilization $repair_max_utilization
    unset_case_analysis [get_ports scan_en]
    # Hold repair legalizes the whole block first, at the legalizer's default
    # reach, and stopped there on three of the repeaters that repair_design
    # had put over a lane (DPL-0036 in the engine of release run 3, once the
    # partitions' views limited their input transitions). A level with a
    # wider reach therefore legalizes with it before hold repair.
    if {$legalize_options ne {}} {
        detailed_placement {*}$legalize_options
    }
    # Each hold buffer inserted on global-route parasitics routes its nets
    # again at once, which took the engine's hold repair about 55 minutes
    # for 153 endpoints (run E29; E28's, for 308, was stopped after 80). A
    # level that sets route_hold_on_placement_estimates repairs hold on
    # placement estimates instead, which put the engine's hold within 3 ps
    # of global route at FF (run E28: -49.1 against -46.5 ps), and the
    # round's global route then routes the new nets together; the next round
    # and the routed-database stage judge the result on global-route and
    # extracted parasitics.
    if {[info exists route_hold_on_placement_estimates] && $route_hold_on_placement_estimates} {
        estimate_parasitics -placement
    }
    repair_timing -hold -hold_margin $route_hold_margin_ps \
        -max_utilization $repair_max_utilization -max_buffer_percent $hold_max_buffer_pct
    set_case_analysis 0 [get_ports scan_en]

    detailed_placement {*}$legalize_options
    # The incremental global route keeps every route that repair left alone
    # and fits only the changed nets around them. At the engine it ended in
    # congestion after repair rounds that added about 320 cells (GRT-0116,
    # runs E22, E29 and E30), while the same placement, routed whole, had no
    # overflow on any layer (E30's kept database). An incremental route that
    # fails is therefore followed by a whole one (run E31); only if that
    # fails too does the stage stop, keeping the repaired placement for the
    # congestion map. A level that sets route_whole_after_repair instead
    # accepts the incremental route's overflow in the rounds and routes
    # whole once after the last (run E33, which stopped earlier, on GRT-0228).
    if {[info exists route_whole_after_repair] && $route_whole_after_repair} {
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $build_dir/route_congestion_repair_$round.rpt
    } elseif {[catch {global_route -end_incremental \
            -congestion_report_file $build_dir/route_congestion_repair_$round.rpt} message]} {
        utl::warn FLW 60 "Incremental global route after repair round $round: $message; routing whole."
        if {[catch {global_route -verbose \
                -congestion_report_file $build_dir/route_congestion_repair_$round.rpt} message]} {
            write_db $build_dir/route_repair_${round}_failed.odb
            utl::error FLW 53 "Global route after repair round $round: $message"
        }
    }
    estimate_parasitics -global_routing
    read_constraints_on_parasitics
    write_corner_reports global_route_repair_$round
}

if {$round > 0 && [info exists route_whole_after_repair] && $route_whole_after_repair} {
    if {[catch {global_route -verbose -congestion_report_file $build_dir/route_congestion_final.rpt} \
            message]} {
        write_db $build_dir/route_repair_failed.odb
        utl::error FLW 53 "Global route after the repair rounds: $message"
    }
    estimate_parasitics -global_routing
    read_constraints_on_parasitics
    write_corner_reports global_route_final
}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Decaps and fillers go in before detailed routing, so that the router sees
# them, to avoid spacing errors against wires that are already drawn. Each
# threshold's implant needs fillers of its own.
set filler_masters {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $filler_masters
check_placement -verbose
global_connect
write_db $build_dir/route_global.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set route_options {}
if {[info exists detail_route_end_iteration]} {
    set route_options [list -droute_end_iter $detail_route_end_iteration]
}
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    {*}$route_options

# ASAP7's technology LEF has no antenna rules, and the library has no diode,
# so any violation found here stops the run.
set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
    utl::error FLW 20 "$antenna_violations nets break the antenna rules."
}

# The router writes its marker file only when markers remain.
set drc_markers 0
if {[file exists $build_dir/route_drc.rpt]} {
    set channel [open $build_dir/route_drc.rpt r]
    set drc_markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $build_dir/route.rpt w]
puts $channel "router_drc_markers $drc_markers"
puts $channel "antenna_violations $antenna_violations"
close $channel

write_db $build_dir/route.odb
