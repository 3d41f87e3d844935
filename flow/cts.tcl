# ============================================================================
# cts.tcl
# Clock tree and post-tree timing repair
# ============================================================================

source flow/common.tcl
source flow/settings/${level}_backend.tcl

# Setup is repaired at the slow corner and hold at both, in one session.
read_physical_views
define_corners slow fast
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $partition_fast_libs] {
    read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
read_level_constraints $::env(SDC_FILE)
apply_setup_reserve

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
    report_clock_skew -setup -scenes slow -digits 1 > $prefix.clock.rpt
    report_clock_skew -hold -scenes fast -digits 1 >> $prefix.clock.rpt
    report_clock_latency -scenes slow -digits 1 >> $prefix.clock.rpt
    report_clock_latency -scenes fast -digits 1 >> $prefix.clock.rpt
    report_design_area
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts memories and partitions on a tree of their own,
# which clocks them well ahead of the registers they talk to. Their clock
# pins are therefore taken off the clock net here. Memories get a buffer of
# their own on the register tree after it is built, and partitions a branch
# balanced to it.
set block [ord::get_db_block]
set clock_net [[[$block findBTerm clk] getNet] getName]
set macro_clock_pins {}
set partition_clock_pins {}
foreach iterm [[$block findNet $clock_net] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] in $macro_masters} {
        dict lappend macro_clock_pins [$inst getName] $iterm
    } else {
        lappend partition_clock_pins $iterm
    }
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers [lsort -unique [lmap cell [get_lib_cells $clock_buffer_cells] {get_name $cell}]]

# At the engine, the trunk to the partitions and to the roots of the
# register groups is built first, and the tree builder works only below the
# roots and the clock gates.
set tree_options {}
if {[llength $partition_clock_pins] > 0} {
    source flow/clock_trunk.tcl
    # The builder splits its net list at white space, so Tcl's braces
    # around names with brackets must not reach it.
    set tree_options [list -clk_nets [join $tree_nets " "]]
}
if {[info exists cts_apply_ndr]} {
    lappend tree_options -apply_ndr $cts_apply_ndr
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets {*}$tree_options

# Each macro's clock pins (25 fF each) get a buffer beside them, fed from the
# net ahead of the nearest leaf buffer, so that they are clocked like the
# registers without loading a leaf. Only leaves of the free-running tree of
# the core clock qualify, never those behind a clock gate or on pclk.
proc clock_root_net {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {[$driver findITerm A] eq "NULL"} {
            return ""
        }
        set inst $driver
    }
    return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [clock_root_net $inst] eq $clock_net} {
        lappend leaf_buffers $inst
    }
}
set macro_buffer_master [[ord::get_db] findMaster [lindex $clock_buffer_cells end]]
set index 0
dict for {macro pins} $macro_clock_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    set best_distance inf
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    set feed_net [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "$macro clock from [$feed_net getName] through clkbuf_macro_$index"
    incr index
}

# A clock gate whose enable comes from a port is clocked well ahead of the
# registers, which takes its gating check out of the port's budget. Its
# clock pin gets a delay buffer, which moves its registers as late.
if {[info exists clock_delay_pins]} {
    set index 0
    foreach {pin cell} $clock_delay_pins {
        set iterm [$block findITerm $pin]
        set feed_net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
            clkbuf_delay_$index]
        set net [odb::dbNet_create $block clknet_delay_$index]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "$pin clocked from [$feed_net getName] through $cell"
        incr index
    }
}

if {[llength $partition_clock_pins] > 0} {
    source flow/cts_partitions.tcl
}

detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean register arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_level_constraints $::env(SDC_FILE)
apply_setup_reserve
estimate_parasitics -placement
write_corner_reports cts_tree

# Chains reordered by clock branch, in the levels that set
# scan_reorder_by_clock: at run E27's global route, 267 of the 374 hold
# misses at FF were scan inputs, most of them steps from the corner's
# free-running branch into a gated one. Reordered (run E28), the misses
# there fell to 75 in all, for 10.8 mm of flop-to-flop chain against 5.1.
if {[info exists scan_reorder_by_clock] && $scan_reorder_by_clock} {
    source flow/scan.tcl
    write_scan_report $build_dir/scan_chains.rpt [reorder_scan_chains_by_clock]
    estimate_parasitics -placement
    write_corner_reports cts_reordered
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# SLVT is freed only if setup misses remain with LVT, so that its share of
# the cells stays small.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin_ps \
    -max_utilization $repair_max_utilization
if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin_ps \
        -max_utilization $repair_max_utilization
}

# The tree moves clock gates to their registers, and setup repair removes
# repeaters: at the engine's tree, a slot clock gate's enable had moved
# 110 um from its driver (462 ps against 320) and a lane's scan input had
# lost the repeater beside its pin (154 ps against the view's 40 ps), run
# E24. A level that sets cts_repair_design repairs slew and load again here.
if {[info exists cts_repair_design] && $cts_repair_design} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $place_slew_margin_pct -cap_margin $place_slew_margin_pct
    set_case_analysis 0 [get_ports scan_en]
}

# Scan shift paths need hold repair too, so scan_en is freed for it.
if {$cts_hold_repair} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin_ps \
        -max_utilization $repair_max_utilization -max_buffer_percent $hold_max_buffer_pct
    set_case_analysis 0 [get_ports scan_en]
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_corner_reports cts

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set channel [open $build_dir/cts.timing.rpt a]
puts $channel [format "slvt_cells   %d of %d (%.1f%%)" $slvt_cells $cells $slvt_pct]
close $channel
if {$slvt_pct > $slvt_limit_pct} {
    utl::warn FLW 10 [format "SLVT cells are %.1f%% of the cells." $slvt_pct]
}

write_db $build_dir/cts.odb
