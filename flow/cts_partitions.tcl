# ============================================================================
# cts_partitions.tcl
# Partition clock branch balanced to the register tree
# ============================================================================

# The tree builder sets hardened partitions and clock gates on one macro
# tree, which clocked the top's registers 300 ps after the partitions' own.
# The partitions' clock pins are therefore taken off the net before the tree
# is built, and this script gives them a branch of their own. Each partition
# counts with its pin arrival plus the insertion delay that its slow view
# gives (max_clock_tree_path), and the branch and the register tree are
# delayed by buffers at their roots until the two agree.

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc partition_insertion_ps {master} {
    foreach lib $::partition_slow_libs {
        if {[file rootname [file tail $lib]] ne "${master}_slow"} {
            continue
        }
        set text [read [set channel [open $lib]]]
        close $channel
        set start [string first "max_clock_tree_path" $text]
        if {$start < 0} {
            error "$lib has no max_clock_tree_path arc"
        }
        regexp -start $start {values\s*\(\s*"([^"]*)"} $text -> values
        set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
        set unit n
        regexp {time_unit\s*:\s*"?1(p|n)s} $text -> unit
        set scale [expr {$unit eq "n" ? 1000.0 : 1.0}]
        return [expr {$scale * [tcl::mathfunc::max {*}$numbers]}]
    }
    error "no slow view of $master"
}

proc clock_arrival_ps {pin} {
    return [sta::time_sta_ui [get_property [get_pins $pin] arrival_max_rise]]
}

# Puts a buffer between a net and the given loads, at the given place.
proc buffer_loads {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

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

set partition_pins {}
set index 0
foreach iterm $partition_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_root_buffer] \
        clkbuf_partition_$index]
    set net [odb::dbNet_create $block clknet_partition_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set partition_pins $pin [partition_insertion_ps [[[$iterm getInst] getMaster] getName]]
    incr index
}
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partitions against each other
# ----------------------------------------------------------------------------
# A partition that is clocked early gets delay buffers at its pin, one at a
# time, until it is within half a buffer of the latest.
proc partition_latencies {} {
    set latencies {}
    dict for {pin insertion} $::partition_pins {
        dict set latencies $pin [expr {[clock_arrival_ps $pin] + $insertion}]
    }
    return $latencies
}

set delay_index 0
for {set round 0} {$round < 12} {incr round} {
    set latencies [partition_latencies]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set added 0
    dict for {pin latency} $latencies {
        if {$latest - $latency < $partition_step_ps / 2.0} {
            continue
        }
        set iterm [[ord::get_db_block] findITerm $pin]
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
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_name [get_property $pin instance]]] getMaster]
    if {![$master isBlock]} {
        lappend register_pins [get_full_name $pin]
    }
}

proc mean_register_arrival {} {
    set total 0.0
    foreach pin $::register_pins {
        set total [expr {$total + [clock_arrival_ps $pin]}]
    }
    return [expr {$total / [llength $::register_pins]}]
}

proc mean_partition_latency {} {
    set values [dict values [partition_latencies]]
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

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

set channel [open $build_dir/cts_partitions.rpt w]
puts $channel [format "%-32s %10s %10s %10s" pin arrival_ps insertion_ps latency_ps]
dict for {pin insertion} $partition_pins {
    set arrival [clock_arrival_ps $pin]
    puts $channel [format "%-32s %10.1f %10.1f %10.1f" $pin $arrival $insertion \
        [expr {$arrival + $insertion}]]
}
puts $channel [format "%-32s %10.1f" "mean register arrival" [mean_register_arrival]]
puts $channel [format "%-32s %10d" "register tree delay buffers" \
    [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_register_delay_*]]]
close $channel
