# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------
# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name on the scan master. Flops without a
# scan twin (the reset synchronizer's DFFASRHQN) are left as they are.
proc replace_scan_flops {scan_enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]

    set replaced 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_flop_map $master_name]} {
            continue
        }
        set scan_master [$db findMaster [dict get $::scan_flop_map $master_name]]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr replaced
    }
    return $replaced
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates, buffers and inverters to
# the port that sources it.
proc clock_source_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set input_name [[$input getMTerm] getName]
                    if {$input_name in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Flops of one domain are cut into vertical strips of equal count, one per
# chain.
proc split_into_strips {flops chain_count} {
    set located [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
    set total [llength $located]
    set strips {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        lappend strips [lrange $located $first $last]
    }
    return $strips
}

# A chain runs away from its scan pins through the west half of its strip
# and back through the east half, in rows of alternating direction, so that
# both its ends lie near the pins.
proc order_strip {strip bterm} {
    lassign [port_location $bterm] port_x port_y
    set band [expr {round(5.4 * [[ord::get_db_block] getDefUnits])}]
    set half [expr {[llength $strip] / 2}]
    set ordered {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] \
            direction {outward inward} {
        set rows {}
        foreach entry $part {
            set distance [expr {abs([lindex $entry 2] - $port_y) / $band}]
            dict lappend rows $distance $entry
        }
        set distances [lsort -integer [dict keys $rows]]
        if {$direction eq "inward"} {
            set distances [lreverse $distances]
        }
        set index 0
        foreach distance $distances {
            set entries [lsort -integer -index 1 [dict get $rows $distance]]
            if {$index % 2 == 1} {
                set entries [lreverse $entries]
            }
            foreach entry $entries {
                lappend ordered [lindex $entry 0]
            }
            incr index
        }
    }
    return $ordered
}

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A chain must not end on a synchronizer's first stage, because its capture
# would then be judged a crossing. Such a flop trades places with the last
# flop of the chain that is not one.
proc move_sync_from_chain_end {chain} {
    set length [llength $chain]
    for {set position [expr {$length - 1}]} {$position > 0} {incr position -1} {
        if {![is_sync_first_stage [lindex $chain $position]]} {
            break
        }
    }
    if {$position == $length - 1} {
        return $chain
    }
    set tail [lrange $chain $position end]
    set chain [lreplace $chain $position end {*}[lrange $tail 1 end] [lindex $tail 0]]
    return $chain
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]

    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        dict lappend domains [clock_source_port $inst] $inst
    }

    set report {}
    foreach {clock first_bit chain_count} $::scan_chain_plan {
        if {![dict exists $domains $clock]} {
            utl::error FLW 20 "No scan flop is clocked from $clock."
        }
        set strips [split_into_strips [dict get $domains $clock] $chain_count]
        dict unset domains $clock

        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set bit [expr {$first_bit + $chain}]
            set scan_in [$block findBTerm "scan_in\[$bit\]"]
            set flops [order_strip [lindex $strips $chain] $scan_in]
            set flops [move_sync_from_chain_end $flops]

            set previous [$scan_in getNet]
            foreach flop $flops {
                [$flop findITerm SI] connect $previous
                set output [$flop findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
                }
                set previous [$output getNet]
            }

            set scan_out [$block findBTerm "scan_out\[$bit\]"]
            set old_net [$scan_out getNet]
            $scan_out connect $previous

            # Synthesis may have merged the tied port with other constant
            # outputs. The old net keeps driving those, so it loses the
            # port's name, which a netlist writer would join to the port.
            if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
                $old_net rename "[$old_net getName]_tie"
            }
            remove_dangling_net $old_net
            lappend report [list $bit $clock [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        }
    }

    if {[dict size $domains] > 0} {
        utl::error FLW 21 "Scan flops in unplanned clock domains: [dict keys $domains]"
    }
    return $report
}

# The port's old driver, a tie cell or a feedthrough, is removed once it
# drives nothing else.
proc remove_dangling_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
}

proc write_scan_report {file_name report} {
    set channel [open $file_name w]
    puts $channel [format "%-6s %-6s %6s  %s" bit clock flops "first and last flop"]
    foreach entry $report {
        lassign $entry bit clock count first last
        puts $channel [format "%-6s %-6s %6d  %s %s" $bit $clock $count $first $last]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Reordering by clock after the tree
# ----------------------------------------------------------------------------
# Chains are stitched by location before the tree exists. Once it is built,
# the flops below one clock gate or group root share a branch, and a chain
# that steps from an early branch into a later one needs hold delay on that
# step. Each chain keeps its flops and its ends, and is reordered so that
# it visits its branches from the latest to the earliest, each branch in
# the same out-and-back order as before.

# The branch of a flop: the clock gate or the group root above it.
proc clock_branch {inst} {
    set clock_pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [$clock_pin getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]
                || [string match clkbuf_register_* $name]
                || [string match clkbuf_gate_* $name]} {
            return $name
        }
        set clock_pin [$driver findITerm A]
        if {$clock_pin eq "NULL"} {
            return $name
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[string match BUF* [$master getName]] && [$inst findITerm A] ne "NULL"}]
}

# Follows a net through buffers to the scan input or the scan-out port that
# it feeds. Returns {kind object first_load}: kind is "flop" or "port",
# first_load the load on the given net that leads there.
proc scan_successor {net scan_out} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
            return [list port $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            continue
        }
        set next [scan_successor [[$inst findITerm Y] getNet] $scan_out]
        if {$next ne ""} {
            return [list {*}[lrange $next 0 1] $iterm]
        }
    }
    return ""
}

proc chain_length_um {flops} {
    set scale [[ord::get_db_block] getDefUnits]
    set total 0.0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        set total [expr {$total + (abs($x1 - $x0) + abs($y1 - $y0)) / double($scale)}]
    }
    return $total
}

proc reorder_scan_chains_by_clock {} {
    set block [ord::get_db_block]
    set report {}
    set total_before 0.0
    set total_after 0.0
    foreach {clock first_bit chain_count} $::scan_chain_plan {
        for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
            set scan_in [$block findBTerm "scan_in\[$bit\]"]
            set scan_out "scan_out\[$bit\]"

            # The chain as it stands, and the net that enters it
            set flops {}
            set net [$scan_in getNet]
            set step [scan_successor $net $scan_out]
            if {[lindex $step 0] ne "flop"} {
                utl::error FLW 56 "Scan chain $bit has no flop after its input."
            }
            set entry_net [[[lindex $step 1] findITerm SI] getNet]
            while {[lindex $step 0] eq "flop"} {
                set flop [lindex $step 1]
                lappend flops $flop
                if {[llength $flops] > 100000} {
                    utl::error FLW 57 "Scan chain $bit does not end."
                }
                set step [scan_successor [[$flop findITerm QN] getNet] $scan_out]
            }
            if {[lindex $step 0] ne "port"} {
                utl::error FLW 58 "Scan chain $bit does not reach $scan_out."
            }
            set exit_load [lindex $step 2]

            # Branches from the latest mean clock arrival to the earliest
            set branches {}
            foreach flop $flops {
                dict lappend branches [clock_branch $flop] $flop
            }
            set means {}
            dict for {branch members} $branches {
                set total 0.0
                foreach flop $members {
                    set total [expr {$total + [clock_arrival_ps "[$flop getName]/CLK"]}]
                }
                lappend means [list $branch [expr {$total / [llength $members]}]]
            }
            set ordered {}
            foreach entry [lsort -real -decreasing -index 1 $means] {
                set located [lsort -integer -index 1 [lmap flop [dict get $branches [lindex $entry 0]] \
                    {list $flop {*}[$flop getLocation]}]]
                lappend ordered {*}[order_strip $located $scan_in]
            }
            set ordered [move_sync_from_chain_end $ordered]
            set total_before [expr {$total_before + [chain_length_um $flops]}]
            set total_after [expr {$total_after + [chain_length_um $ordered]}]

            # Stitch again: the first flop takes the entry net, each other
            # flop the output of the one before it, and the exit load moves
            # to the last flop's output. Repeaters left without a load go.
            set old_drivers {}
            foreach flop $flops {
                set si [$flop findITerm SI]
                lappend old_drivers [$si getNet]
                $si disconnect
            }
            $exit_load disconnect
            set previous $entry_net
            foreach flop $ordered {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            $exit_load connect $previous
            foreach net $old_drivers {
                remove_unloaded_repeaters $net
            }
            lappend report [list $bit $clock [llength $ordered] \
                [[lindex $ordered 0] getName] [[lindex $ordered end] getName] [dict size $branches]]
        }
    }
    utl::info FLW 59 [format "Scan chains reordered by clock branch: %.0f um between flops before, %.0f um after" \
        $total_before $total_after]
    return $report
}

# A repeater whose output drives nothing is removed, and so in turn is the
# one before it.
proc remove_unloaded_repeaters {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}
