# ============================================================================
# route_fix.tcl
# Last hold, setup and slew misses mended on the routed database
# ============================================================================

# Hold repair at global route keeps a margin, but extraction after detailed
# routing still left misses of a few picoseconds at FF on paths between the
# top's register groups (run E19: -2.6 ps on a scan path into
# command_drop[2]_reg, one pin 1.9 ps over the slew limit). They are mended
# here in three sessions, because extraction drops the router's patches
# from the database in memory:
#   1. on the parasitics that the threshold-swap stage extracted, each endpoint whose hold slack at FF is
#      under the margin gets one or more delay buffers ahead of its pin,
#      if its setup slack at SS leaves room for them, each driver of a
#      net over the slew limit at SS is sized up within its cell family, and
#      on each path that misses setup at SS the longest stage whose cell has
#      a larger size is sized up, or, without hold room for that, a buffer
#      in series with another is removed.
#      The edits are written to route_fix_edits.tcl.
#   2. on the routed database, the edits are applied, the new and resized
#      cells are legalized with every other cell locked, the wires of the
#      nets that they touch are taken out, and the fillers go back.
#   3. the edited database is read again and routed.
# With no miss, the routed database passes through unchanged.
source flow/common.tcl
source flow/settings/${level}_backend.tcl

read_physical_views
set edit_file $build_dir/route_fix_edits.tcl

proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ============================================================================
# Session 1: the edits
# ============================================================================
if {![info exists ::env(ROUTE_FIX_APPLY)] && ![info exists ::env(ROUTE_FIX_ROUTE)]} {
    define_corners slow fast
    foreach lib [concat $slow_libs $partition_slow_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $partition_fast_libs] {
        read_liberty -corner fast $lib
    }
    read_db $build_dir/route_eco.odb
    # The threshold-swap stage extracted the routed database, and its swaps
    # keep every footprint and wire, so its parasitics serve here.
    set ::clock_tree_built 1
    read_level_constraints $::env(SDC_FILE)
    read_spef -corner slow $build_dir/route_eco.spef
    read_spef -corner fast $build_dir/route_eco.spef
    read_constraints_on_parasitics 0

    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set edits {}
    set report {}

    # Hold at either corner, with scan_en free so that shift paths are judged
    # too. The delay
    # of one buffer at FF and at SS is read from a path through it once it
    # exists; until then these estimates of BUFx2 serve.
    unset_case_analysis [get_ports scan_en]
    set ends [find_timing_paths -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $route_fix_hold_margin_ps]
    # Path ends are read at once, because the next search deletes them.
    set found {}
    foreach end $ends {
        lappend found [list [get_full_name [get_property $end endpoint]] \
            [expr {[$end slack] * 1e12}]]
    }
    set index 0
    foreach entry $found {
        lassign $entry pin_name slack
        set pin [get_pins $pin_name]
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
            lappend report "hold $pin_name [format %.1f $slack] ps: a port, left"
            continue
        }
        set setup [get_property $pin slack_max]
        set needed [expr {int(ceil(($route_fix_hold_margin_ps - $slack) / $route_fix_buffer_fast_ps))}]
        if {$setup eq "" || $setup < $needed * $route_fix_buffer_slow_ps + $setup_margin_ps} {
            lappend report "hold $pin_name [format %.1f $slack] ps: setup [format %.1f $setup] ps leaves no room, left"
            continue
        }
        lappend edits [list hold $pin_name $needed]
        lappend report "hold $pin_name [format %.1f $slack] ps, setup [format %.1f $setup] ps: $needed buffers"
    }

    # Clock leaves on the routed database. The tree stage balances the top's
    # register leaves to within partition_tolerance_ps of the latest on its
    # estimates; on E48's extraction one leaf of the corner group
    # (clkbuf_leaf_15_clkbuf_register_corner_net: the report queue's
    # memory address and enable registers, read_valid and a reset
    # synchronizer stage) stood 36.6 ps before the median leaf at SS, and
    # flat timing put its registers 69.1 ps before u_lane3's port register
    # report_valid (E51), against the 60 ps port register skew limit. A leaf
    # whose registers' mean clock arrival at SS lies more than
    # route_fix_leaf_tolerance_ps before the median leaf's gets a delay
    # buffer for its registers, if hold at their inputs and setup from
    # their outputs leave room for it. Memories' clock pins are not counted.
    set leaves [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict lappend leaves [[$other getInst] getName] [get_full_name $pin]
            }
        }
    }
    set means {}
    dict for {leaf pins} $leaves {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        lappend means [list $leaf [expr {$total / [llength $pins]}]]
    }
    set means [lsort -real -index 1 $means]
    set median [lindex $means [expr {[llength $means] / 2}] 1]
    foreach entry $means {
        lassign $entry leaf mean
        if {$median - $mean <= $route_fix_leaf_tolerance_ps} {
            break
        }
        set hold_room ""
        set setup_room ""
        foreach pin [dict get $leaves $leaf] {
            set cell [get_cells -of_objects [get_pins $pin]]
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_full_name $input] eq $pin} {
                    continue
                }
                set slack [get_property $input slack_min]
                if {$slack ne "" && ($hold_room eq "" || $slack < $hold_room)} {
                    set hold_room $slack
                }
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [get_property $output slack_max]
                if {$slack ne "" && ($setup_room eq "" || $slack < $setup_room)} {
                    set setup_room $slack
                }
            }
        }
        set text [format "leaf %s: %d registers at %.1f ps, %.1f ps before the median, hold room %s ps, setup room %s ps" \
            $leaf [llength [dict get $leaves $leaf]] $mean [expr {$median - $mean}] \
            [expr {$hold_room eq "" ? "--" : [format %.1f $hold_room]}] \
            [expr {$setup_room eq "" ? "--" : [format %.1f $setup_room]}]]
        if {($hold_room ne "" && $hold_room < $route_fix_buffer_fast_ps + $route_fix_hold_margin_ps)
            || ($setup_room ne "" && $setup_room < $route_fix_buffer_slow_ps + $setup_margin_ps)} {
            lappend report "$text: left"
            continue
        }
        lappend edits [list leaf [dict get $leaves $leaf]]
        lappend report "$text: a delay buffer"
    }
    set_case_analysis 0 [get_ports scan_en]

    # Slew at SS and FF: the driver is sized up within its family and
    # threshold. At FF the partitions' data inputs hold the views' 40 ps
    # limit, which seven lane inputs broke by up to 8.9 ps in release run 4.
    # The next size of a cell's family and threshold, or with a factor, the
    # largest size up to that factor times the present one.
    proc pin_location_um {iterm} {
        set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        lassign [$iterm getAvgXY] found x y
        return [list [expr {$x / $scale}] [expr {$y / $scale}]]
    }
    proc larger_master {name {factor 0}} {
        if {![regexp {^(.*)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family size suffix flavor]} {
            return ""
        }
        set current [string map {p .} $size]
        set sizes {}
        foreach master [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
            set other [get_name $master]
            if {![regexp {^.*x(p?[0-9]+)f?_ASAP7_75t_} $other -> other_size]} {
                continue
            }
            set value [string map {p .} $other_size]
            if {$value > $current} {
                lappend sizes [list $value $other]
            }
        }
        if {[llength $sizes] == 0} {
            return ""
        }
        set sizes [lsort -real -index 0 $sizes]
        set best [lindex $sizes 0 1]
        if {$factor > 0} {
            foreach entry $sizes {
                if {[lindex $entry 0] <= $factor * $current} {
                    set best [lindex $entry 1]
                }
            }
        }
        return $best
    }
    set text ""
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $scene
        append text [sta::redirect_string_end] "\n"
    }
    set channel [open $build_dir/route_fix_slew.rpt w]
    puts $channel $text
    close $channel
    # A partition's input over its limit gets a buffer beside it instead,
    # for its edge is set by the wire: release run 4's seven lane inputs
    # at FF were still four at 44.0 ps behind drivers sized to BUFx10.
    set repeated {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        set load [get_pins $pin]
        if {[get_property $load direction] eq "input"
            && [[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
            if {$pin in $repeated} {
                continue
            }
            lappend repeated $pin
            set setup [get_property $load slack_max]
            if {$setup eq "" || $setup < $route_fix_buffer_slow_ps + $setup_margin_ps} {
                lappend report "slew $pin: setup [format %.1f $setup] ps leaves no room for a buffer, left"
                continue
            }
            lappend edits [list repeat $pin]
            lappend report "slew $pin: a buffer beside the pin, setup [format %.1f $setup] ps"
            continue
        }
        # A single load far from its driver gets a buffer midway: in release
        # run 7, place2625/A stood 190 um along the row channel from its
        # driver, and sizing that driver from BUFx12f to BUFx24 took its
        # edge only from 359 to 328 ps against 320.
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        set ends [lmap iterm [$net getITerms] {pin_location_um $iterm}]
        if {[llength $ends] == 2 && [llength [$net getBTerms]] == 0} {
            lassign $ends first second
            set distance [expr {abs([lindex $first 0] - [lindex $second 0]) \
                + abs([lindex $first 1] - [lindex $second 1])}]
            if {$distance > $route_fix_split_um} {
                if {$pin in $repeated} {
                    continue
                }
                lappend repeated $pin
                lappend edits [list split $pin]
                lappend report [format "slew %s: a buffer midway, %.0f um from its driver" $pin $distance]
                continue
            }
        }
        # A net of many loads whose edge is set by its wire gets a buffer
        # per group of nearby loads: in E48, BUFx10 place2440 drove 125
        # mux inputs of report_tdata over a 24 fF wire, and sized to
        # BUFx16f it still left 13 of them 2.2 ps over the limit at FF,
        # 107 ps of the path lying in the wire.
        set load_count [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] \
                                     -filter "direction == input"]]
        if {$load_count > $route_fix_fanout_loads} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] \
                            -filter "direction == output"]
            if {[llength $driver] == 1} {
                set driver_name [get_full_name $driver]
                if {$driver_name in $repeated} {
                    continue
                }
                lappend repeated $driver_name
                set setup [get_property [get_pins $pin] slack_max]
                if {$setup eq "" || $setup < $route_fix_buffer_slow_ps + $setup_margin_ps} {
                    lappend report "slew $pin: $load_count loads on $driver_name, setup [format %.1f $setup] ps leaves no room for a buffer, left"
                    continue
                }
                lappend edits [list fanout $driver_name]
                lappend report "slew $pin: $load_count loads on $driver_name get a buffer per group of at most $route_fix_fanout_group"
                continue
            }
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] \
                            -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set larger [larger_master $master 2.0]
            if {$larger eq ""} {
                # A partition's output or a cell at its largest size gets a
                # buffer beside it that drives the whole net.
                lappend edits [list drive [get_full_name $driver]]
                lappend report "slew $pin: driver [get_full_name $driver] ($master) gets a buffer beside it"
                continue
            }
            lappend edits [list size [get_full_name $cell] $larger]
            lappend report "slew $pin: driver [get_full_name $cell] $master to $larger"
        }
    }

    # Setup at SS: on each path under the margin, the cell output with the
    # longest stage (its cell and wire delay to the next cell's pin) whose
    # family has a larger size is sized up, if hold through that output at
    # FF leaves room for the faster stage. Run E35's routed database missed
    # by 13.3 ps on command_drop[2]_reg, behind a BUFx2 that drove 31 fF of
    # wire (176 ps of edge).
    # Path ends are read at once, because the next search deletes them.
    proc setup_entries {ends} {
        set entries {}
        foreach end $ends {
            set points {}
            foreach point [get_property $end points] {
                lappend points [list [get_full_name [get_property $point pin]] \
                    [get_property $point arrival]]
            }
            lappend entries [list [get_full_name [get_property $end endpoint]] \
                [expr {[$end slack] * 1e12}] $points]
        }
        return $entries
    }
    set found [setup_entries [find_timing_paths -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $route_fix_setup_margin_ps -scenes slow]]
    # Paths from the inputs keep the reserve by which flat timing reads
    # them later than the views do.
    if {[info exists route_fix_input_reserve_ps] && $route_fix_input_reserve_ps > 0} {
        lappend found {*}[setup_entries [find_timing_paths -from [all_inputs -no_clocks] \
            -path_delay max -group_path_count 200 -endpoint_path_count 1 -scenes slow \
            -slack_max [expr {$route_fix_setup_margin_ps + $route_fix_input_reserve_ps}]]]
    }
    # A stage whose net runs to a single load far from its driver is wire
    # more than cell, and gets a buffer midway as the slew misses do: on
    # E44's database the reserve sized wire441 from BUFx12f to BUFx24, and
    # the stage that followed, 90 ps of one wire to place2619, only grew
    # (flat setup -15.8 ps against -1.3 ps).
    proc far_single_load {load_name} {
        set load [get_pins -quiet $load_name]
        if {$load eq ""} {
            return -1
        }
        set net [[sta::sta_to_db_pin $load] getNet]
        if {$net eq "NULL"} {
            return -1
        }
        set ends [lmap iterm [$net getITerms] {pin_location_um $iterm}]
        if {[llength $ends] != 2 || [llength [$net getBTerms]] != 0} {
            return -1
        }
        lassign $ends first second
        return [expr {abs([lindex $first 0] - [lindex $second 0]) \
            + abs([lindex $first 1] - [lindex $second 1])}]
    }
    # Where the stage to size has no hold room, a buffer of the top that
    # follows another buffer on the path, alone on its input net, is removed
    # instead, if hold through it keeps route_fix_hold_margin_ps at FF once
    # its own delay there is taken off. The input sched_req_valid reaches
    # the tracker through a hold buffer and an input buffer, with 13.6 ps
    # of hold at FF and no room to size either (E52's database), and flat
    # timing, which counts its budget from a later register, needs the
    # input buffer's 14.9 ps at SS. Of several, the one with the longest
    # delay at SS goes.
    proc series_buffer {points} {
        set chosen ""
        for {set n 2} {$n < [llength $points] - 1} {incr n} {
            set pin [get_pins [lindex $points $n 0]]
            set before [get_pins -quiet [lindex $points $n-2 0]]
            if {$before eq "" || [get_property $pin direction] ne "output"
                || [get_property $before direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set before_cell [get_cells -quiet -of_objects $before]
            if {$before_cell eq ""
                || ![string match BUF* [get_property $cell ref_name]]
                || ![string match BUF* [get_property $before_cell ref_name]]
                || [string first / [get_full_name $cell]] >= 0} {
                continue
            }
            set input_net [[sta::sta_to_db_pin [get_pins [lindex $points $n-1 0]]] getNet]
            if {[llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]] != 0} {
                continue
            }
            set slow_delay [expr {[lindex $points $n 1] - [lindex $points $n-1 1]}]
            set fast_delay ""
            foreach path [find_timing_paths -through $pin -path_delay min -scenes fast] {
                set arrivals {}
                foreach point [get_property $path points] {
                    dict set arrivals [get_full_name [get_property $point pin]] \
                        [get_property $point arrival]
                }
                set fast_delay [expr {[dict get $arrivals [lindex $points $n 0]] \
                    - [dict get $arrivals [lindex $points $n-1 0]]}]
            }
            set hold [get_property $pin slack_min]
            if {$fast_delay eq "" || $hold eq ""} {
                continue
            }
            set after [expr {$hold - $fast_delay}]
            if {$after < $::route_fix_hold_margin_ps} {
                continue
            }
            if {$chosen eq "" || $slow_delay > [lindex $chosen 1]} {
                set chosen [list [get_full_name $cell] $slow_delay $fast_delay $after]
            }
        }
        return $chosen
    }
    set unbuffered {}
    foreach entry $found {
        lassign $entry end_name slack points
        set longest ""
        set longest_delay 0
        for {set n 1} {$n < [llength $points] - 1} {incr n} {
            set pin [get_pins [lindex $points $n 0]]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set delay [expr {[lindex $points $n+1 1] - [lindex $points $n-1 1]}]
            if {$delay > $longest_delay} {
                set longest [lindex $points $n+1 0]
                set longest_driver [get_full_name [get_cells -of_objects $pin]]
                set longest_delay $delay
            }
        }
        # After a buffer midway, the longest other stage is sized up as
        # well, for the buffer gains little where the wire is long on both
        # sides (E45: 1.9 ps on 187 um).
        set split_driver ""
        if {$longest ne ""} {
            set distance [far_single_load $longest]
            if {$distance > $route_fix_split_um} {
                if {$longest ni $repeated} {
                    lappend repeated $longest
                    lappend edits [list split $longest]
                }
                lappend report [format "setup %s %.1f ps: a buffer midway before %s, %.0f um from its driver (stage %.1f ps)" \
                    $end_name $slack $longest $distance $longest_delay]
                set split_driver $longest_driver
            }
        }
        set best ""
        set best_delay 0
        for {set n 1} {$n < [llength $points] - 1} {incr n} {
            lassign [lindex $points $n] pin_name arrival
            set pin [get_pins $pin_name]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] eq $split_driver} {
                continue
            }
            set master [get_property $cell ref_name]
            set larger [larger_master $master 2.0]
            if {$larger eq ""} {
                continue
            }
            set delay [expr {[lindex $points $n+1 1] - [lindex $points $n-1 1]}]
            if {$delay > $best_delay} {
                set best [list [get_full_name $cell] $master $larger $pin]
                set best_delay $delay
            }
        }
        if {$best eq ""} {
            lappend report "setup $end_name [format %.1f $slack] ps: no cell on the path has a larger size, left"
            continue
        }
        lassign $best cell_name master larger pin
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < $route_fix_setup_hold_room_ps} {
            set removal [series_buffer $points]
            if {$removal ne ""} {
                lassign $removal buffer_name buffer_slow buffer_fast hold_after
                if {$buffer_name ni $unbuffered} {
                    lappend unbuffered $buffer_name
                    lappend edits [list unbuffer $buffer_name]
                }
                lappend report [format "setup %s %.1f ps: %s (%s) has %.1f ps of hold; %s, %.1f ps at SS and %.1f ps at FF, is removed, hold %.1f ps after" \
                    $end_name $slack $cell_name $master $hold $buffer_name $buffer_slow $buffer_fast $hold_after]
                continue
            }
            lappend report "setup $end_name [format %.1f $slack] ps: $cell_name ($master) has [format %.1f $hold] ps of hold, left"
            continue
        }
        lappend edits [list size $cell_name $larger]
        lappend report "setup $end_name [format %.1f $slack] ps: $cell_name $master to $larger (stage [format %.1f $best_delay] ps)"
    }

    set channel [open $edit_file w]
    puts $channel "# Written by flow/route_fix.tcl from the extracted routed database"
    foreach edit [lsort -unique $edits] {
        puts $channel [list route_fix_edit {*}$edit]
    }
    close $channel
    set channel [open $build_dir/route_fix.rpt w]
    puts $channel "edits [llength [lsort -unique $edits]]"
    puts $channel [join $report "\n"]
    close $channel
    puts "route_fix: [llength [lsort -unique $edits]] edits"
    exit
}

# ============================================================================
# Detailed routing of the edited database
# ============================================================================
# The edited database is routed in a session of its own (ROUTE_FIX_ROUTE),
# which reads it from disk: routed in the session that made the edits, with
# the global router's state still in memory, 18 of the 19 trunk nets came
# back on other points although their rule was off (run E49's first try),
# while two routes of the same saved database left all 19 in place.
# An incremental detailed route on a routed block can stop with DRT-1231 (a
# pin without an access point) on a net that no edit touched (run E35:
# desc_user_valid[6]_reg/SE). The nets of such pins lose their wires too,
# and the route session runs again, up to three times: the Makefile runs it
# again while the last log ends on FLW-63.
set access_file $build_dir/route_fix_access_nets.txt

proc route_fix_access_nets {} {
    if {![file exists $::access_file]} {
        return {}
    }
    set channel [open $::access_file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

# The router takes up every net with a non-default rule again, wherever it
# runs: the clock trunk's nets (clock_trunk.tcl) came back from E48's stage
# on other tracks, clkbuf_trunk_2_net with 400 um more wire, and in a trial
# on E48's database even clkbuf_trunk_root_net, 170 um from any edit, was
# routed anew. Read back with their rule, the default-width ends that the
# router drew at the trunk buffers' pins break the rule's double spacing to
# the rails (36 markers in a trial that held the nets fixed), which the
# router mends by routing the net again. For the route, the rule's spacing
# on the layers where it doubles the layer's own is therefore set to the
# layer's own. The router also reads a wire that it did not draw at the
# layer's width, though the rule widens the trunk to 0.096 um on M6 and
# M7: with the rule taken off, E49's route put a new net on top of
# clkbuf_trunk_9_net's M6, and with the rule's 0.072 um spacing kept there,
# E50's route left route_fix_split_12_net4225 0.064 um from its edge. On
# those layers the spacing is therefore widened by half the difference of
# the widths for the route. A trial on E49's edited database left all 19
# trunk nets on their points with the spacing relaxed. Their wires are also
# copied into a block of their own beforehand and written back afterwards,
# and a trunk net whose points or vias the route changed stops the stage.
proc keep_fixed_wires {} {
    set ::keep_block [odb::dbBlock_create $::block route_fix_keep]
    set ::kept_nets {}
    set ::kept_spacings {}
    set rules [dict create]
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set holder [odb::dbNet_create $::keep_block [$net getName]]
        [odb::dbWire_create $holder] append $wire
        lappend ::kept_nets [list $net [wire_points $wire]]
        dict set rules [$rule getName] $rule
    }
    dict for {name rule} $rules {
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set spacing [$layer_rule getSpacing]
            set extra [expr {([$layer_rule getWidth] - [$layer getWidth]) / 2}]
            if {$extra > 0} {
                # The router reads the wide wire at the layer's width.
                lappend ::kept_spacings [list $layer_rule $spacing]
                $layer_rule setSpacing [expr {$spacing + $extra}]
            } elseif {$spacing > [$layer getSpacing]} {
                lappend ::kept_spacings [list $layer_rule $spacing]
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
}

# The points and vias of a wire, in order: its centre line, which the
# router's copy without the rule keeps where it left the net.
proc wire_points {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend points [$decoder getPoint]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend points [[$decoder getVia] getName]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend points [[$decoder getTechVia] getName]
        }
    }
    return $points
}

proc restore_fixed_wires {} {
    foreach entry $::kept_spacings {
        lassign $entry layer_rule spacing
        $layer_rule setSpacing $spacing
    }
    set moved {}
    foreach entry $::kept_nets {
        lassign $entry net points
        set wire [$net getWire]
        if {$wire eq "NULL" || [wire_points $wire] ne $points} {
            lappend moved [$net getName]
            continue
        }
        odb::dbWire_destroy $wire
        set holder [$::keep_block findNet [$net getName]]
        [odb::dbWire_create $net] append [$holder getWire]
    }
    odb::dbBlock_destroy $::keep_block
    if {[llength $moved] > 0} {
        utl::error FLW 66 "The route moved nets with a non-default rule: [join $moved { }]."
    }
    set channel [open $::build_dir/route_fix.rpt a]
    puts $channel "fixed_nets [llength $::kept_nets]"
    close $channel
}

proc route_fix_detailed_route {} {
    global build_dir block
    file delete $build_dir/route_fix_drc.rpt
    keep_fixed_wires
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $build_dir/route_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        restore_fixed_wires
        return
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
        error $message
    }
    set known [route_fix_access_nets]
    set added {}
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {"\\" ""} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 64 "DRT-1231 names $pin, which has no net in the database."
        }
        set name [[$iterm getNet] getName]
        if {$name ni $known && $name ni $added} {
            lappend added $name
        }
    }
    if {[llength $added] == 0} {
        utl::error FLW 65 "DRT-1231 again on nets whose wires were already taken out: [join $known { }]."
    }
    set channel [open $::access_file a]
    puts $channel [join $added "\n"]
    close $channel
    set channel [open $build_dir/route_fix.rpt a]
    puts $channel "access_retry [join $added { }]"
    close $channel
    utl::error FLW 63 "Pins without an access point ([join [dict values [dict create {*}$pins]] { }]); their nets' wires go on the next attempt."
}

# The route of E48's stage moved clkbuf_trunk_2_net and 17 other clock nets
# that no edit touched (+16.6 ps at FF into the lanes). Each clock net's
# wire is summed up by its number of data entries and of shapes before
# and after the route, and each clock net whose wire changed, other than
# those whose wires an edit took out, is listed in route_fix.rpt.
proc clock_wire_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        dict set signatures [$net getName] \
            [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    }
    return $signatures
}

proc route_fix_finish {} {
    global build_dir
    set changed_clocks {}
    dict for {name signature} [clock_wire_signatures] {
        if {[dict exists $::clock_wires_before $name]
            && [dict get $::clock_wires_before $name] ni [list none $signature]} {
            lappend changed_clocks $name
        }
    }
    set channel [open $build_dir/route_fix.rpt a]
    puts $channel "clock_nets_rerouted [llength $changed_clocks] [join $changed_clocks { }]"
    close $channel
    set antenna_violations [check_antennas -report_file $build_dir/route_fix_antennas.rpt]
    if {$antenna_violations > 0} {
        utl::error FLW 30 "$antenna_violations nets break the antenna rules."
    }
    set drc_markers 0
    if {[file exists $build_dir/route_fix_drc.rpt]} {
        set channel [open $build_dir/route_fix_drc.rpt r]
        set drc_markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set channel [open $build_dir/route_fix.rpt a]
    puts $channel "router_drc_markers $drc_markers"
    close $channel
    write_db $build_dir/route_fix.odb
}

proc destroy_net_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

if {[info exists ::env(ROUTE_FIX_ROUTE)]} {
    foreach lib [concat $slow_libs $partition_slow_libs] {
        read_liberty $lib
    }
    read_db $build_dir/route_fix_before_dr.odb
    set block [ord::get_db_block]
    if {[llength [route_fix_access_nets]] > 0} {
        destroy_net_wires [route_fix_access_nets]
        puts "route_fix: detailed route again without the wires of [join [route_fix_access_nets] { }]"
    }
    set clock_wires_before [clock_wire_signatures]
    route_fix_detailed_route
    route_fix_finish
    exit
}

# ============================================================================
# Session 2: the edits on the routed database
# ============================================================================
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty $lib
}
read_db $build_dir/route_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
file delete $access_file $build_dir/route_fix_before_dr.odb

set channel [open $edit_file]
set edit_text [read $channel]
close $channel
if {![regexp -line {^route_fix_edit } $edit_text]} {
    puts "route_fix: no edit, the routed database passes through"
    write_db $build_dir/route_fix.odb
    exit
}

set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers out, so that the new cells find room and pin access is computed
# as the route stage computed it. Each goes back under its own name and
# place unless a new or resized cell covers it, because the decaps hold
# metal that the routed wires were drawn around: filled again from
# scratch, the first pass of detailed routing met 210 violations.
set removed_fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        set box [$inst getBBox]
        lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $inst
    }
}

# The stored guides are read back, and the edits are one incremental round.
global_route
global_route -start_incremental

set changed {}
set touched {}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc route_fix_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [route_fix_groups [lrange $sorted 0 $half-1] $limit] \
        [route_fix_groups [lrange $sorted $half end] $limit]]
}
set edit_index 0
proc route_fix_edit {kind args} {
    switch $kind {
        hold {
            # Each buffer goes between the pin and what drove it before.
            lassign $args load count
            for {set n 0} {$n < $count} {incr n} {
                set pin [get_pins $load]
                set iterm [sta::sta_to_db_pin $pin]
                set name route_fix_hold_[incr ::edit_index]
                insert_buffer -buffer_cell $::route_fix_hold_buffer -load_pins $pin \
                    -buffer_name $name -net_name ${name}_net -location [pin_location $iterm]
                set inst [net_driver [$iterm getNet]]
                dict set ::changed [$inst getName] $inst
            }
        }
        repeat {
            lassign $args load
            set pin [get_pins $load]
            set iterm [sta::sta_to_db_pin $pin]
            set name route_fix_repeat_[incr ::edit_index]
            insert_buffer -buffer_cell $::route_fix_drive_buffer -load_pins $pin \
                -buffer_name $name -net_name ${name}_net -location [pin_location $iterm]
            set inst [net_driver [$iterm getNet]]
            dict set ::changed [$inst getName] $inst
        }
        split {
            lassign $args load
            set pin [get_pins $load]
            set iterm [sta::sta_to_db_pin $pin]
            set driver [net_driver [$iterm getNet]]
            lassign [pin_location $iterm] load_x load_y
            set box [$driver getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            set name route_fix_split_[incr ::edit_index]
            insert_buffer -buffer_cell $::route_fix_drive_buffer -load_pins $pin \
                -buffer_name $name -net_name ${name}_net \
                -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
            set inst [net_driver [$iterm getNet]]
            dict set ::changed [$inst getName] $inst
        }
        drive {
            lassign $args driver
            set iterm [sta::sta_to_db_pin [get_pins $driver]]
            set net [$iterm getNet]
            set name route_fix_drive_[incr ::edit_index]
            insert_buffer -buffer_cell $::route_fix_drive_buffer -net [get_nets [$net getName]] \
                -buffer_name $name -net_name ${name}_net -location [pin_location $iterm]
            set inst ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set inst [$other getInst]
                }
            }
            dict set ::changed [$inst getName] $inst
            touch_inst $inst
        }
        fanout {
            # The loads are halved across their longer extent until each
            # group holds at most route_fix_fanout_group, and each group
            # gets a buffer at its centre, driven from the net.
            lassign $args driver
            set net [[sta::sta_to_db_pin [get_pins $driver]] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list [$iterm getName] {*}[pin_location $iterm]]
                }
            }
            foreach group [route_fix_groups $loads $::route_fix_fanout_group] {
                set x 0.0
                set y 0.0
                foreach load $group {
                    set x [expr {$x + [lindex $load 1]}]
                    set y [expr {$y + [lindex $load 2]}]
                }
                set count [llength $group]
                set name route_fix_fanout_[incr ::edit_index]
                set pins [get_pins [lmap load $group {lindex $load 0}]]
                insert_buffer -buffer_cell $::route_fix_drive_buffer -load_pins $pins \
                    -buffer_name $name -net_name ${name}_net \
                    -location [list [expr {$x / $count}] [expr {$y / $count}]]
                set first [sta::sta_to_db_pin [lindex $pins 0]]
                set inst [net_driver [$first getNet]]
                dict set ::changed [$inst getName] $inst
            }
        }
        leaf {
            # A delay buffer between the leaf and its registers, at their
            # centre; its net is a clock net like the leaf's.
            lassign $args clock_pins
            set pins [get_pins $clock_pins]
            set x 0.0
            set y 0.0
            foreach pin $pins {
                lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
            set count [llength $pins]
            set name route_fix_leaf_[incr ::edit_index]
            insert_buffer -buffer_cell $::partition_delay_buffer -load_pins $pins \
                -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / $count}] [expr {$y / $count}]]
            set first [sta::sta_to_db_pin [lindex $pins 0]]
            [$first getNet] setSigType CLOCK
            set inst [net_driver [$first getNet]]
            dict set ::changed [$inst getName] $inst
        }
        size {
            lassign $args name master
            set inst [$::block findInst $name]
            $inst swapMaster [$::db findMaster $master]
            dict set ::changed [$inst getName] $inst
        }
        unbuffer {
            # The buffer before it drives the buffer's output net, whose
            # wires are drawn again; the buffer, its input net and their
            # wires go, and its sites get fillers.
            lassign $args name
            set inst [$::block findInst $name]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            set driver ""
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || [llength [$input_net getITerms]] != 2
                || [llength [$input_net getBTerms]] != 0} {
                utl::error FLW 67 "$name is not alone on a net driven by another cell."
            }
            set box [$inst getBBox]
            regexp {_(R|L|SL)$} [[$inst getMaster] getName] all flavor
            lappend ::removed_cells [list [$box xMin] [$box xMax] [$box yMin] $flavor]
            $driver disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $input_net
            $driver connect $output_net
            dict set ::touched [$output_net getName] 1
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set removed_cells {}
source $edit_file
dict for {name inst} $changed {
    touch_inst $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
pin_access

# Rows by height, for the orientation of a new filler
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set covered [dict create]
dict for {name inst} $changed {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set freed $removed_cells
set dropped 0
foreach entry $removed_fillers {
    lassign $entry name master x y orient x_min y_min x_max y_max
    set hit 0
    if {[dict exists $covered $y_min]} {
        foreach span [dict get $covered $y_min] {
            if {[lindex $span 0] < $x_max && $x_min < [lindex $span 1]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        incr dropped
        regexp {_(R|L|SL)$} $master all flavor
        lappend freed [list $x_min $x_max $y_min $flavor]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The sites of a dropped filler that no new cell took get fillers without
# metal, widest first, in the dropped filler's threshold.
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
    foreach cell {FILLER FILLERxp5} {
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
                utl::error FLW 31 "A gap of [expr {$x_end - $x}] units at ($x, $y) takes no filler."
            }
            set inst [odb::dbInst_create $block $chosen ROUTE_FIX_FILLER_[incr fillers_added]]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$chosen getWidth]}]
        }
    }
}
puts "route_fix: [expr {[llength $removed_fillers] - $dropped}] fillers kept, $dropped dropped, $fillers_added added"
set channel [open $build_dir/route_fix.rpt a]
puts $channel "fillers_dropped $dropped"
puts $channel "fillers_added $fillers_added"
close $channel
check_placement -verbose
global_connect

set channel [open $build_dir/route_fix.rpt a]
puts $channel "changed_cells [dict size $changed]"
puts $channel "rerouted_nets [dict size $touched]"
close $channel
write_db $build_dir/route_fix_before_dr.odb
