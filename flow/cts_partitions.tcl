# ============================================================================
# cts_partitions.tcl
# Partition clock branch balanced to the register tree
# ============================================================================

# The tree builder sets hardened partitions and clock gates on one macro
# tree, which clocked the top's registers 300 ps after the partitions' own.
# The partitions' clock pins are therefore taken off the net before the tree
# is built, and this script gives them a branch of their own. Each partition
# counts with its pin arrival plus the insertion delay that its slow view
# gives, and the branch and the register tree are delayed by buffers at
# their roots until the two agree. The route stage balances them again on
# global-route parasitics.
source flow/partition_clock.tcl

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------
# Root buffers stand at the core's edge nearest the clock pin.
set root_net [$block findNet $clock_net]
set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$root_box xCenter], [$core xMin]), [$core xMax] - 2000)}]
set root_y [expr {min(max([$root_box yCenter], [$core yMin]), [$core yMax] - 2000)}]

set branch_root [buffer_loads $root_net {} $partition_root_buffer \
    clkbuf_partition_root $root_x $root_y]
set branch_net [[$branch_root findITerm Y] getNet]

set index 0
foreach iterm $partition_clock_pins {
    lassign [$iterm getAvgXY] found x y
    buffer_loads $branch_net {} $partition_root_buffer clkbuf_partition_$index \
        [expr {int($x)}] [expr {int($y)}]
    $iterm connect [[[$block findInst clkbuf_partition_$index] findITerm Y] getNet]
    incr index
}
set partition_pins [partition_pins]
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------------
# The tree builder buffers long leaf nets after it has balanced the tree,
# which left leaves 140 ps apart. Early leaves are delayed to the latest.
set register_pins [register_clock_pins]
balance_clock_leaves clkbuf_leaf_delay -placement

# ----------------------------------------------------------------------------
# Partitions against each other
# ----------------------------------------------------------------------------
# A partition that is clocked early gets delay buffers at its pin, one at a
# time, until it is within the tolerance of the latest.
set delay_index 0
for {set round 0} {$round < 12} {incr round} {
    set latencies [partition_latencies]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set added 0
    dict for {pin latency} $latencies {
        if {$latest - $latency < $partition_tolerance_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] found x y
        buffer_loads [$iterm getNet] [list $iterm] $partition_delay_buffer \
            clkbuf_partition_delay_$delay_index [expr {int($x)}] [expr {int($y)}]
        incr delay_index
        incr added
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register tree against the partitions
# ----------------------------------------------------------------------------
for {set round 0} {$round < 20} {incr round} {
    set registers [mean_register_arrival]
    set partitions [mean_partition_latency]
    puts [format "Clock balance round %d: registers %.1f ps, partitions %.1f ps" \
        $round $registers $partitions]
    set difference [expr {$partitions - $registers}]
    if {abs($difference) < $partition_tolerance_ps} {
        break
    }
    set loads [input_loads $root_net]
    if {$difference > 0} {
        set loads [lsearch -all -inline -not -exact $loads [$branch_root findITerm A]]
        set name clkbuf_register_delay_$round
    } else {
        set loads [list [$branch_root findITerm A]]
        set name clkbuf_branch_delay_$round
    }
    set buffer [buffer_loads $root_net $loads $partition_delay_buffer $name $root_x $root_y]
    if {$difference < 0} {
        set branch_root $buffer
    }
    estimate_parasitics -placement
}
write_partition_report $build_dir/cts_partitions.rpt
