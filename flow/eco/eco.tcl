# ============================================================================
# eco.tcl
# Functional ECO on the routed tracker database
# ============================================================================

source flow/common.tcl
source flow/settings/${level}_backend.tcl
source flow/scan.tcl

set base_dir   $::env(BASE_DIR)
set patch_file $::env(PATCH_FILE)
set max_added  $::env(ECO_MAX_ADDED)
set max_moved  $::env(ECO_MAX_MOVED)
set max_move   $::env(ECO_MAX_MOVE_UM)

read_physical_views
define_corners slow fast
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $partition_fast_libs] {
    read_liberty -corner fast $lib
}
# The base tracker is finished from its database after the threshold swaps
read_db $base_dir/route_eco.odb

# The base revision's setup reserve on w_word is what the restart spends, so
# it is not applied here.
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
}

proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------
set base_places [dict create]
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        dict set base_places [$inst getName] \
            [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}

# Fillers and decaps are taken out and kept, and each goes back under its
# own name and place unless an ECO cell now covers its sites.
set removed_fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# The routed database keeps the base route's guides, and global_route reads
# them back instead of routing again. They give the first estimate and the
# start of the incremental rounds.
global_route -verbose -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
# The port budgets' reference register is chosen on these parasitics.
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_corner_reports eco_base

# Endpoints that miss setup on this estimate before any patch cell exists
# are the base's, signed off on extracted parasitics. Repair leaves them
# alone unless the patch makes them worse: in release run 7 it swapped the
# request gate's enable path (-12.7 ps here, base sign-off +6.7 ps) to
# faster cells, which took 9 ps of hold from the sched_req_valid input path
# that shares two of its cells, and flat timing of the revised engine then
# read -1.4 ps of hold there at SS.
proc setup_misses {} {
    set misses [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max 0] {
        dict set misses [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]
    }
    return $misses
}
set base_setup_misses [setup_misses]
puts "base setup misses on the estimate: [dict size $base_setup_misses]\
    ([join [dict keys $base_setup_misses] {, }])"
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch names base nets by their database names and new nets by their own.
set new_cells   {}
set new_flops   {}
set touched     {}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 40 "The patch names net $name, which the database lacks."
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend ::new_cells $inst
}

# A new register is built on the scan twin of its synthesized master, under
# the register's own name so that equivalence pairs it.
proc eco_flop {name master d_net qn_net} {
    set scan_master [dict get $::scan_flop_map $master]
    set escaped [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] $escaped]
    [$inst findITerm D] connect [patch_net $d_net]
    [$inst findITerm QN] connect [patch_net $qn_net]
    lappend ::new_cells $inst
    lappend ::new_flops $inst
}

set old_d_nets {}
proc eco_reconnect {name pin net} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set iterm [[$::block findInst $escaped] findITerm $pin]
    set old [$iterm getNet]
    lappend ::old_d_nets $old
    dict set ::touched [$old getName] 1
    $iterm disconnect
    $iterm connect [patch_net $net]
}

source $patch_file

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A cell of an old next-state cone that now drives nothing is removed, back
# to the first cell that still has a load.
set swept {}
set pending $old_d_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The base read no age_limit bit, so the place stage gave those ports no
# buffer. Every input port that a patch cell now reads gets the port buffer
# of the place stage in front of the patch's loads.
set patch_names [dict create]
foreach inst $new_cells {
    dict set patch_names [$inst getName] 1
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[dict exists $patch_names [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set suffix [string map {[ _ ] {}} [$bterm getName]]
    set buffered [odb::dbNet_create $block eco_input_net_$suffix]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] eco_input_$suffix]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    dict set touched [$net getName] 1
    dict set touched [$buffered getName] 1
    lappend new_cells $buffer
    lappend port_buffers [$buffer getName]
}
puts "port buffers: [llength $port_buffers] ([join $port_buffers {, }])"

# ----------------------------------------------------------------------------
# Select drivers
# ----------------------------------------------------------------------------
# Each restart select drives 26 AO32 cells spread over the w_word columns,
# so its driver takes the strongest drive of its function. Repair then
# buffers whatever is still over the slew limit with its margin.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
            || [llength [[$iterm getNet] getITerms]] <= 9} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)x[0-9p]+(_ASAP7_75t_\w+)$} $master all function flavor]} {
            continue
        }
        foreach drive {4 3 2} {
            set stronger [$db findMaster ${function}x$drive$flavor]
            if {$stronger ne "NULL"} {
                break
            }
        }
        if {$stronger ne "NULL" && [$stronger getName] ne $master} {
            $inst swapMaster $stronger
            puts "select driver [$inst getName]: $master to [$stronger getName],\
                [expr {[llength [[$iterm getNet] getITerms]] - 1}] loads"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its nets.
# Nets of more than eight pins, such as the restart selects, are left out
# while a smaller net remains, so that a select lands by the register it
# feeds. Cells whose nets reach only other new cells take their place on the
# next pass.
proc mean_place {inst} {
    set small {}
    set large {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set placed {}
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lappend placed [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend placed [port_location $bterm]
        }
        if {[llength [$net getITerms]] > 8} {
            lappend large {*}$placed
        } else {
            lappend small {*}$placed
        }
    }
    set places [expr {[llength $small] > 0 ? $small : $large}]
    if {[llength $places] == 0} {
        return {}
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $places]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A port buffer starts at its port, inside the core, as the place stage's
# buffers do. Placed at the mean of the port and its loads, its input wire
# ran inside the tracker and gave the view's age_limit[4] pin 6.5 fF, which
# took the top's wire buffer on that input over the view's 40 ps input
# transition at FF (release run 7).
set core [$block getCoreArea]
set unplaced {}
foreach inst $new_cells {
    if {[lsearch -exact $port_buffers [$inst getName]] < 0} {
        lappend unplaced $inst
        continue
    }
    set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
    lassign [port_location $bterm] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4 && [llength $unplaced] > 0} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set place [mean_place $inst]
        if {$place eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    utl::error FLW 41 "[llength $unplaced] new cells have no placed neighbour."
}

# Only new cells may move: every other placed cell is locked for the
# legalizer, and set PLACED again after it.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_cell_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The legalizer gives every cell it handles the row's orientation, which
    # undoes the mirroring of the tree stage. A resized cell that kept its
    # place gets its own orientation back.
    foreach name [dict keys $::eco_cell_names] {
        if {![dict exists $::base_places $name]} {
            continue
        }
        lassign [dict get $::base_places $name] x y master orient
        set inst [$::block findInst $name]
        if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
}

set eco_cell_names [dict create]
foreach inst $new_cells {
    dict set eco_cell_names [$inst getName] 1
}
legalize_new_cells

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
# A new register takes the scan enable net of the nearest base register on a
# chain and enters that chain right after it. It takes the clock leaf net of
# the nearest register whose leaf has room.
set chain_flops {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [dict exists $eco_cell_names [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend chain_flops $inst
            break
        }
    }
}

proc by_distance {inst} {
    lassign [$inst getLocation] x y
    set entries {}
    foreach other $::chain_flops {
        lassign [$other getLocation] other_x other_y
        lappend entries [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}

# A new register takes only a leaf that no clock gate feeds.
proc free_running {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# A leaf takes at most two new registers, because each new sink delays the
# clock of every register on its leaf.
set leaf_sinks [dict create]
set splices {}
foreach flop $new_flops {
    set neighbours [by_distance $flop]
    set neighbour [lindex $neighbours 0]
    foreach candidate $neighbours {
        set leaf [[[$candidate findITerm CLK] getNet] getName]
        if {![dict exists $leaf_sinks $leaf]} {
            dict set leaf_sinks $leaf [expr {[free_running [[$candidate findITerm CLK] getNet]] ? 0 : 2}]
        }
        if {[dict get $leaf_sinks $leaf] < 2} {
            break
        }
    }
    dict incr leaf_sinks $leaf
    set clock_net [[$candidate findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

    set chain_net [[$neighbour findITerm QN] getNet]
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next_si $iterm
        }
    }
    set flop_qn [[$flop findITerm QN] getNet]
    $next_si disconnect
    $next_si connect $flop_qn
    [$flop findITerm SI] connect $chain_net
    foreach net [list $clock_net $chain_net $flop_qn [[$flop findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    lappend splices [list [$flop getName] [$neighbour getName] [$clock_net getName]]
}

# The chains are traced again for the report that the scan shift check
# reads. A chain may pass buffers and inverters between two flops.
proc chain_next {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            set signals {}
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    lappend signals $pin
                }
            }
            if {[llength $signals] == 2 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach pin $signals {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend pending [$pin getNet]
                    }
                }
            }
        }
    }
    return {}
}

set chain_report {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] all bit]} {
        continue
    }
    set flops {}
    set step [chain_next [$bterm getNet]]
    while {[lindex $step 0] eq "flop"} {
        lappend flops [lindex $step 1]
        set step [chain_next [[[lindex $step 1] findITerm QN] getNet]]
    }
    if {[lindex $step 1] ne "scan_out\[$bit\]"} {
        utl::error FLW 44 "Chain $bit does not reach scan_out\[$bit\]."
    }
    lappend chain_report [list $bit clk [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
write_scan_report $build_dir/scan_chains.rpt [lsort -integer -index 0 $chain_report]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Cells made inside an incremental round leave the parasitics state such
# that repair stops on EST-0104, unless they are estimated from placement
# once before the global-route estimate.
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
write_corner_reports eco_placed

# Repair runs on global-route parasitics as in the base route stage, with
# scan_en freed and the route stage's slew and capacitance margin, because
# the new registers load the scan enable leaves of their chain neighbours
# and extracted slews came out up to 11% above these estimates. The base
# leaves endpoints inside the timing margins, so setup is repaired without
# a margin and only the nets that the patch touched may take hold buffers.
# Setup repair stops on a pin swap at a dont_touch net (ODB-0372), so the
# nets are held for hold repair alone, and it removes no buffer, because a
# removed base cell is a change of the frozen placement. The buffers and
# resized cells are legalized like the patch cells, so that nothing else
# moves. A second round repairs what legalization left.
proc repair_round {round} {
    set known [dict create]
    foreach inst [$::block getInsts] {
        dict set known [$inst getName] 1
    }

    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::route_slew_margin_pct -cap_margin $::route_slew_margin_pct
    set_case_analysis 0 [get_ports scan_en]
    set left_out {}
    dict for {name slack} [setup_misses] {
        if {[dict exists $::base_setup_misses $name]
            && $slack >= [dict get $::base_setup_misses $name] - 1.0} {
            lappend left_out $name
        }
    }
    if {[llength $left_out] > 0} {
        puts "round $round: base setup misses left to the base: [join $left_out {, }]"
        set_false_path -setup -to [get_pins $left_out]
    }
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin 0 -skip_buffer_removal \
            -max_utilization $::repair_max_utilization
    }
    if {[llength $left_out] > 0} {
        unset_path_exceptions -setup -to [get_pins $left_out]
    }

    if {[sta::worst_slack_cmd min] < 0} {
        set held_nets {}
        foreach net [$::block getNets] {
            if {![dict exists $::touched [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $::hold_margin_ps -skip_buffer_removal \
            -max_utilization $::repair_max_utilization
        set_case_analysis 0 [get_ports scan_en]
        foreach net $held_nets {
            $net setDoNotTouch 0
        }
    }

    # New sinks on a leaf delay its other registers, which can open hold
    # misses on base paths. Those are repaired without a margin.
    if {[sta::worst_slack_cmd min] < 0} {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin 0 -skip_buffer_removal \
            -max_utilization $::repair_max_utilization
        set_case_analysis 0 [get_ports scan_en]
    }

    # Repair cells take the ECO prefix, so that the frozen check can tell
    # them from the base's repair cells.
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $known $name]} {
            $inst rename eco_$name
            dict set ::eco_cell_names eco_$name 1
            lappend ::new_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set ::touched [[$iterm getNet] getName] 1
                }
            }
        } elseif {[dict exists $::base_places $name]
                  && [[$inst getMaster] getName] ne [lindex [dict get $::base_places $name] 2]} {
            dict set ::eco_cell_names $name 1
        }
    }

    # A base cell that repair sized up to a wider footprint no longer fits
    # its place, and legalization would move it, which the frozen placement
    # forbids: on the base of commit c934124, input3513 went from BUFx4f to
    # BUFx12f and moved 1.944 um. Such a resize is taken back; a resize in
    # the same footprint, such as a threshold swap, stays.
    foreach name [dict keys $::eco_cell_names] {
        if {![dict exists $::base_places $name]} {
            continue
        }
        set inst [$::block findInst $name]
        set base_master [[ord::get_db] findMaster [lindex [dict get $::base_places $name] 2]]
        if {[[$inst getMaster] getWidth] > [$base_master getWidth]} {
            puts "resize of $name to [[$inst getMaster] getName] taken back, wider than its place"
            $inst swapMaster $base_master
            # A swap keeps the instance's origin, which for a flipped
            # orientation is not its lower left corner, so the base place
            # and orientation are set again (input3513, FS, overlapped its
            # neighbour without this).
            lassign [dict get $::base_places $name] x y master orient
            $inst setOrient $orient
            $inst setLocation $x $y
            dict unset ::eco_cell_names $name
        }
    }
    global_route -start_incremental
    legalize_new_cells
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    write_corner_reports eco_repaired_$round
}

repair_round 1
repair_round 2

# ----------------------------------------------------------------------------
# Displacement
# ----------------------------------------------------------------------------
set added   {}
set moved   {}
set resized {}
set largest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_places $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {$new_x != $x || $new_y != $y} {
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
        lappend moved [list $name $distance]
        set largest [expr {max($largest, $distance)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}

set channel [open $build_dir/eco_displacement.rpt w]
puts $channel [format "%-20s %8d  limit %d" cells_added [llength $added] $max_added]
puts $channel [format "%-20s %8d  limit %d" cells_moved [llength $moved] $max_moved]
puts $channel [format "%-20s %8.3f  limit %.3f" largest_move_um $largest $max_move]
puts $channel [format "%-20s %8d" cells_resized [llength $resized]]
puts $channel [format "%-20s %8d" cells_removed [llength $swept]]
puts $channel [format "%-20s %8d" registers_added [llength $new_flops]]
puts $channel ""
puts $channel "added"
foreach name [lsort $added] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "  %-44s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "moved"
foreach entry [lsort -real -decreasing -index 1 $moved] {
    puts $channel [format "  %-44s %9.3f" {*}$entry]
}
puts $channel "resized"
foreach name [lsort $resized] {
    puts $channel "  $name"
}
puts $channel "removed"
foreach name [lsort $swept] {
    puts $channel "  $name"
}
puts $channel "scan and clock"
foreach entry $splices {
    puts $channel [format "  %-44s after %-40s on %s" {*}$entry]
}
close $channel

if {[llength $added] > $max_added || [llength $moved] > $max_moved || $largest > $max_move} {
    utl::error FLW 42 "The ECO exceeds its limits, see $build_dir/eco_displacement.rpt."
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Kept fillers return as they were, and those under new or moved cells are
# dropped, as are those under a resized cell that grew. filler_placement
# takes the sites of fillers that were put back for free, so the sites that
# a dropped filler or a moved or resized cell left are
# filled here instead, widest filler first, in the threshold of the dropped
# filler and the orientation of the row.
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set covered [dict create]
set changed_places [lsort -unique [concat [lmap entry $moved {lindex $entry 0}] $resized]]
foreach name [concat $added $changed_places] {
    set box [[$block findInst $name] getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}

set freed {}
foreach name $changed_places {
    lassign [dict get $base_places $name] x y master
    set width [[$db findMaster $master] getWidth]
    lappend freed [list $x [expr {$x + $width}] $y R]
}

set dropped 0
foreach entry $removed_fillers {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set hit 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {[lindex $span 0] < $x_max && $x < [lindex $span 1]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        incr dropped
        regexp {_(R|L|SL)$} $master_name all flavor
        lappend freed [list $x $x_max $y $flavor]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc uncovered_spans {x_min x_max spans} {
    set pieces [list [list $x_min $x_max]]
    foreach span $spans {
        lassign $span cut_min cut_max
        set next {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_max <= $low || $cut_min >= $high} {
                lappend next $piece
                continue
            }
            if {$cut_min > $low} {
                lappend next [list $low $cut_min]
            }
            if {$cut_max < $high} {
                lappend next [list $cut_max $high]
            }
        }
        set pieces $next
    }
    return $pieces
}

set fill_masters [dict create]
foreach flavor {R L SL} {
    set masters {}
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
        lappend masters [list [$master getWidth] $master]
    }
    dict set fill_masters $flavor [lsort -integer -decreasing -index 0 $masters]
}

set fillers_added 0
foreach span $freed {
    lassign $span x_min x_max y flavor
    set spans [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]
    foreach piece [uncovered_spans $x_min $x_max $spans] {
        lassign $piece x x_end
        while {$x < $x_end} {
            set chosen ""
            foreach entry [dict get $fill_masters $flavor] {
                if {[lindex $entry 0] <= $x_end - $x} {
                    set chosen [lindex $entry 1]
                    break
                }
            }
            if {$chosen eq ""} {
                utl::error FLW 45 "A gap of [expr {$x_end - $x}] units at ($x, $y) takes no filler."
            }
            set inst [odb::dbInst_create $block $chosen ECO_FILLER_[incr fillers_added]]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$chosen getWidth]}]
        }
    }
}
check_placement -verbose
global_connect
puts "fillers: [expr {[llength $removed_fillers] - $dropped}] kept, $dropped dropped, $fillers_added added"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Every net whose pins changed or moved is routed again from its guides.
proc destroy_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Base wires were drawn over fillers, and some of those sites now hold new
# or resized cells. The router left 392 markers around them in run EE2a,
# mostly shorts to the new cells' pins, so every net with a wire on M1 to M3
# within 0.1 um of such a cell is routed again too.
proc box_bins {boxes halo} {
    set bins [dict create]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        set grown [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] \
            [expr {$x_max + $halo}] [expr {$y_max + $halo}]]
        for {set bin [expr {[lindex $grown 1] / $::dbu}]} {$bin <= [lindex $grown 3] / $::dbu} {incr bin} {
            dict lappend bins $bin $grown
        }
    }
    return $bins
}

set path_iterator [odb::new_dbWirePathItr]
set wire_path     [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]

proc shape_level {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getRoutingLevel]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [[$via getBottomLayer] getRoutingLevel]
}

proc wire_hits {wire bins top_level} {
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[shape_level $shape] > $top_level} {
                continue
            }
            set box [$shape getBox]
            set x_min [$box xMin]
            set y_min [$box yMin]
            set x_max [$box xMax]
            set y_max [$box yMax]
            for {set bin [expr {$y_min / $::dbu}]} {$bin <= $y_max / $::dbu} {incr bin} {
                if {![dict exists $bins $bin]} {
                    continue
                }
                foreach other [dict get $bins $bin] {
                    lassign $other other_x_min other_y_min other_x_max other_y_max
                    if {$x_min < $other_x_max && $other_x_min < $x_max
                        && $y_min < $other_y_max && $other_y_min < $y_max} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set cell_boxes {}
foreach name [concat $added $changed_places] {
    set box [[$block findInst $name] getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_bins [box_bins $cell_boxes [expr {round(0.1 * $dbu)}]]

set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[wire_hits [$net getWire] $cell_bins 3]} {
        dict set touched [$net getName] 1
        incr crossing
    }
}

destroy_wires [dict keys $touched]
puts "wires destroyed on [dict size $touched] nets, $crossing of them crossing new or resized cells"
set channel [open $build_dir/eco_rerouted.rpt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Pin access is computed for every cell with the fillers out, as the base
# route computed it before its fillers went in. With the fillers in place
# and the base's stored access kept, run EE4 stalled at 476 markers, and
# run EE5 routed to none this way.
proc compute_pin_access {} {
    set fillers {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} {
            lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    pin_access
    foreach entry $fillers {
        lassign $entry name master x y orient
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# An ECO route can stop on pins without an access point (DRT-1231) on nets
# that were not touched. The nets of every pin that the stop names are
# destroyed too, with the touched nets again in case the stopped run left
# wires on them, and the route is run again.
proc route_block {} {
    compute_pin_access
    file delete $::build_dir/route_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::build_dir/route_drc.rpt \
        -drc_report_iter_step 5 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return ""
    }
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
    if {[llength $pins] > 0} {
        return [lmap {all inst_name pin} $pins {list $inst_name $pin}]
    }
    return [list [list "" $message]]
}

# Every signal wire can be destroyed first, so that the block is routed
# again from its guides with the placement unchanged. That is no
# incremental ECO, so it runs only when asked for (ECO_WHOLE_BLOCK=1), and
# the run record must say so.
set whole_block_routed 0
if {[info exists ::env(ECO_WHOLE_BLOCK)] && $::env(ECO_WHOLE_BLOCK)} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend signal_nets [$net getName]
        }
    }
    destroy_wires $signal_nets
    set whole_block_routed 1
    puts "whole-block route: every signal wire is routed again from its guides"
}

set stops 0
set stop [route_block]
while {$stops < 5 && [llength $stop] > 0 && [lindex $stop 0 0] ne ""} {
    incr stops
    foreach entry $stop {
        lassign $entry inst_name pin
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
        puts "detailed_route stopped at $inst_name/$pin, routing [$net getName] again"
        dict set touched [$net getName] 1
    }
    destroy_wires [dict keys $touched]
    set stop [route_block]
}
if {[llength $stop] > 0} {
    utl::error FLW 46 "detailed_route stopped after $stops retries: $stop"
}

set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
    utl::error FLW 43 "$antenna_violations nets break the antenna rules."
}

set drc_markers 0
if {[file exists $build_dir/route_drc.rpt]} {
    set channel [open $build_dir/route_drc.rpt r]
    set drc_markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $build_dir/route.rpt w]
puts $channel "router_drc_markers $drc_markers"
puts $channel "antenna_violations $antenna_violations"
puts $channel "route_retries $stops"
puts $channel "whole_block_routed $whole_block_routed"
close $channel

write_db $build_dir/route.odb
