# ============================================================================
# route_markers.tcl
# Reroute of the nets that router markers name
# ============================================================================

# Sourced by route.tcl with the routed block in memory and drc_markers set.
# The signal nets that a marker names lose their wires and are routed again
# from their guides, with every other wire kept, for at most
# marker_repair_rounds rounds.
proc marker_nets {report} {
    set names {}
    set channel [open $report r]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        dict set names [string map {\\ {}} $name] 1
    }
    close $channel
    return [dict keys $names]
}

proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

set block [ord::get_db_block]
set repair_round 0
while {$drc_markers > 0 && $repair_round < $marker_repair_rounds} {
    incr repair_round
    set rerouted 0
    foreach name [marker_nets $build_dir/route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    file copy -force $build_dir/route_drc.rpt $build_dir/route_drc_before_repair_$repair_round.rpt
    file delete $build_dir/route_drc.rpt
    detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
        {*}$route_options
    set before $drc_markers
    set drc_markers [count_markers $build_dir/route_drc.rpt]
    utl::info FLW 47 "Marker repair round $repair_round: $rerouted nets routed again, markers $before to $drc_markers."
}
