# ============================================================================
# cts_partitions.tcl
# Register tree balanced to the partitions' clock
# ============================================================================

# Each partition counts with its pin arrival plus the insertion delay that
# its slow view gives. Partitions clocked early get delay buffers at their
# pins, and the tree's early leaves get delay buffers at their registers.
# The register tree and the trunk are then delayed against each other until
# the mean register arrival meets the partitions' mean.
set partition_pins [partition_pins]
set register_pins [register_clock_pins]
set_propagated_clock [all_clocks]
estimate_clock_parasitics

# ----------------------------------------------------------------------------
# Partitions against each other
# ----------------------------------------------------------------------------
# The target is the latest partition at the start and stays fixed, so that
# a buffer that overshoots it does not pull the others after it. A delay
# buffer at a partition pin adds 30 to 34 ps at the slow corner (run E37),
# so a partition ends between the tolerance below the target and about
# 20 ps above it. The partitions are balanced again once the whole tree is,
# since the last delay buffers, one at every partition pin, left the
# tracker 18 ps behind the lanes (run E41). With the lanes' line along the
# row channel, which the router takes through M2 and M6 around the lanes'
# pins, 20 ps slower than estimated, the tracker's registers then run
# about 40 ps ahead of the lanes' and of the mean arrival from which the
# scheduler inputs' budgets count: -20.5 ps into the request clock gate in
# flat timing (release run 4).
set delay_index 0
proc balance_partitions {} {
    set target [tcl::mathfunc::max {*}[dict values [partition_latencies]]]
    for {set round 0} {$round < 12} {incr round} {
        set latencies [partition_latencies]
        set added 0
        dict for {pin latency} $latencies {
            puts [format "Partition round %d: %s %.1f ps, target %.1f ps" \
                $round $pin $latency $target]
            if {$target - $latency <= $::partition_pin_tolerance_ps} {
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$iterm getAvgXY] found x y
            buffer_loads [$iterm getNet] [list $iterm] $::partition_delay_buffer \
                clkbuf_partition_delay_$::delay_index [expr {int($x)}] [expr {int($y)}]
            incr ::delay_index
            incr added
        }
        if {$added == 0} {
            break
        }
        estimate_clock_parasitics
    }
}
balance_partitions

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The group of a register is that of the root or clock gate above it.
proc register_group {pin} {
    set clock_pin [sta::sta_to_db_pin [get_pins $pin]]
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $::group_of [$driver getName]]} {
            return [dict get $::group_of [$driver getName]]
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$driver findITerm A]
        }
    }
    return ""
}

set group_pins {}
foreach pin $register_pins {
    dict lappend group_pins [register_group $pin] $pin
}

# Each branch is delayed as a whole at its root until its mean arrival is
# within the tolerance of the partitions' mean.
proc delay_group {group name} {
    set root [dict get $::register_roots $group]
    set input [$root findITerm A]
    set box [$root getBBox]
    buffer_loads [$input getNet] [list $input] $::partition_delay_buffer $name \
        [$box xMin] [$box yMin]
}

for {set round 0} {$round < 24} {incr round} {
    set target [mean_partition_latency]
    set added 0
    dict for {group pins} $group_pins {
        if {$group eq ""} {
            continue
        }
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_arrival_ps $pin]}]
        }
        set mean [expr {$total / [llength $pins]}]
        if {$round == 0} {
            puts [format "Register group %s: %d registers, mean arrival %.1f ps, partitions %.1f ps" \
                $group [llength $pins] $mean $target]
        }
        if {$target - $mean > $partition_tolerance_ps} {
            delay_group $group clkbuf_group_delay_${group}_$round
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    estimate_clock_parasitics
}

# ----------------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------------
balance_clock_leaves clkbuf_leaf_delay clock

# ----------------------------------------------------------------------------
# Register tree against the partitions
# ----------------------------------------------------------------------------
# Registers clocked early are delayed ahead of each group, and partitions
# clocked early at their pins.
for {set round 0} {$round < 24} {incr round} {
    set registers [mean_register_arrival]
    set partitions [mean_partition_latency]
    puts [format "Clock balance round %d: registers %.1f ps, partitions %.1f ps" \
        $round $registers $partitions]
    set difference [expr {$partitions - $registers}]
    if {abs($difference) < $partition_tolerance_ps} {
        break
    }
    if {$difference > 0} {
        dict for {group root} $register_roots {
            delay_group $group clkbuf_register_delay_${group}_$round
        }
    } else {
        dict for {pin insertion} $partition_pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$iterm getAvgXY] found x y
            buffer_loads [$iterm getNet] [list $iterm] $partition_delay_buffer \
                clkbuf_partition_delay_$delay_index $x $y
            incr delay_index
        }
    }
    estimate_clock_parasitics
}

# The same buffer adds more delay at a lane's pin (12.4 fF) than at the
# tracker's, so the partitions are balanced against each other again.
balance_partitions
write_partition_report $build_dir/cts_partitions.rpt
