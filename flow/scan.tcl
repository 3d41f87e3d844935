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
    lassign [pin_location $bterm] port_x port_y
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

proc pin_location {bterm} {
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
