# ============================================================================
# partition_clock.tcl
# Procedures for the partition clock branch
# ============================================================================

# The mean insertion delay that a partition's slow view gives, taken midway
# between its earliest and latest register (min_ and max_clock_tree_path) on
# the rising edge, since port budgets count from the mean.
proc partition_insertion_ps {master} {
    foreach lib $::partition_slow_libs {
        if {[file rootname [file tail $lib]] ne "${master}_slow"} {
            continue
        }
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set unit n
        regexp {time_unit\s*:\s*"?1(p|n)s} $text -> unit
        set scale [expr {$unit eq "n" ? 1000.0 : 1.0}]
        set total 0.0
        foreach arc {min_clock_tree_path max_clock_tree_path} {
            set start [string first "timing_type : $arc" $text]
            if {$start < 0} {
                error "$lib has no $arc arc"
            }
            if {![regexp -start $start {cell_rise[^\{]*\{\s*values\s*\(\s*"([^"]*)"} $text -> value]} {
                error "$lib has no rising $arc value"
            }
            set total [expr {$total + $scale * $value}]
        }
        return [expr {$total / 2}]
    }
    error "no slow view of $master"
}

proc clock_arrival_ps {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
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

# Takes a buffer out and gives its loads to its input net.
proc remove_clock_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [input_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# A delay buffer stands at the centre of its loads, because a gate's
# registers can lie far from the gate (269 ps of clock slew on a register
# 176 um from its buffer).
proc load_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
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

# Partition clock pins and the insertion delays of their views.
proc partition_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $::macro_masters} {
            dict set pins [$inst getName]/clk [partition_insertion_ps [$master getName]]
        }
    }
    return $pins
}

proc partition_latencies {} {
    set latencies {}
    dict for {pin insertion} $::partition_pins {
        dict set latencies $pin [expr {[clock_arrival_ps $pin] + $insertion}]
    }
    return $latencies
}

# Clock pins of the top's registers and memories on the core clock.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] || [$master getName] in $::macro_masters} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

set leaf_delay_index 0

# Register clock pins by the instance that drives their clock net. The
# memories' clock pins are left out: a leaf delay buffer set at a memory's
# pin is legalized outside the macro's halo, and at the engine one such
# buffer drove 44 ps of wire at the fast corner, clocking the report
# queue's memory 124 ps after the registers that write it, against its
# 50 ps hold time (run E26).
proc clock_leaves {} {
    set leaves {}
    foreach pin $::register_pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] $pin
            }
        }
    }
    return $leaves
}

# The registers of an early leaf get a delay buffer of their own between
# them and the leaf, one a round, until every leaf's mean arrival is within
# the tolerance of the latest leaf's at the start. The target stays fixed,
# because a buffer that drives many registers can overshoot it. Other loads of the leaf net, such as
# the clock gates and buffers of deeper leaves, keep their arrival.
proc balance_clock_leaves {prefix estimate} {
    set block [ord::get_db_block]
    set added_total 0
    for {set round 0} {$round < 8} {incr round} {
        set means {}
        set leaves [clock_leaves]
        dict for {leaf pins} $leaves {
            set total 0.0
            foreach pin $pins {
                set total [expr {$total + [clock_arrival_ps $pin]}]
            }
            dict set means $leaf [expr {$total / [llength $pins]}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        if {$round == 0} {
            set target $latest
        }
        puts [format "Clock leaf round %d: %d leaves, mean arrivals %.1f to %.1f ps" \
            $round [dict size $means] $earliest $latest]
        set added 0
        dict for {leaf mean} $means {
            if {$target - $mean < $::partition_tolerance_ps} {
                continue
            }
            set loads [lmap pin [dict get $leaves $leaf] {sta::sta_to_db_pin [get_pins $pin]}]
            set net [[lindex $loads 0] getNet]
            lassign [load_centre $loads] x y
            buffer_loads $net $loads $::partition_delay_buffer \
                ${prefix}_[incr ::leaf_delay_index] $x $y
            incr added
        }
        if {$added == 0} {
            break
        }
        incr added_total $added
        if {$estimate eq "clock"} {
            estimate_clock_parasitics
        } else {
            estimate_parasitics $estimate
        }
    }
    return $added_total
}

# Placement estimates give every clock wire the capacitance of M5 at
# standard spacing, but the trunk's nets, at double spacing on M4 and M5,
# extracted lighter: 108.9 fF against 149.0 fF estimated over its 19 nets,
# about 0.146 fF/um along horizontal runs and 0.070 fF/um along vertical
# ones, where the column channels hold few neighbours (run E37). The
# corner's groups, behind the longest vertical runs, were thus clocked
# 56 to 70 ps earlier in the routed engine than the tree stage estimated,
# the lanes' pins 24 to 29 ps, and the tracker 38 ps, so the balance put
# the corner and arbiter groups 40 to 60 ps ahead of the lanes' port
# registers. The trunk nets therefore get the capacitance of their
# horizontal and vertical extent at those figures (trunk_wire_capacitance),
# written into the estimate's parasitics and read back.
proc trunk_wire_capacitances {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set h_cap [dict get $::trunk_wire_capacitance horizontal]
    set v_cap [dict get $::trunk_wire_capacitance vertical]
    set caps {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        set h [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $scale}]
        set v [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $scale}]
        dict set caps [$net getName] [expr {$h * $h_cap + $v * $v_cap}]
    }
    if {[dict size $caps] == 0} {
        utl::error FLW 70 "No net carries the clock_trunk rule."
    }
    return $caps
}

# With several corners the estimate is written one file per corner
# (cts_estimate_<corner>.spef), each read back for its corner.
proc estimate_clock_parasitics {} {
    set root $::build_dir/cts_estimate
    foreach old [glob -nocomplain ${root}*.spef] {
        file delete $old
    }
    estimate_parasitics -placement -spef_file $root.spef
    set caps [trunk_wire_capacitances]
    set files {}
    if {[file exists $root.spef]} {
        lappend files $root.spef ""
    } else {
        foreach estimate [lsort [glob -nocomplain ${root}_*.spef]] {
            lappend files $estimate [string range [file rootname $estimate] \
                [string length ${root}_] end]
        }
        if {[llength $files] == 0} {
            utl::error FLW 72 "The estimate wrote no parasitics under $root."
        }
    }
    foreach {estimate corner} $files {
        set trunk [file rootname $estimate]_trunk.spef
        scale_trunk_capacitance $estimate $trunk $caps
        if {$corner eq ""} {
            read_spef $trunk
        } else {
            read_spef -corner $corner $trunk
        }
    }
}

proc scale_trunk_capacitance {estimate trunk caps} {
    set in [open $estimate]
    set out [open $trunk w]
    set factor ""
    set section ""
    set written 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
            set factor ""
            set section ""
            if {[dict exists $caps $name] && $total > 0} {
                set factor [expr {[dict get $caps $name] / $total}]
                set line "*D_NET $name [dict get $caps $name]"
                incr written
            }
        } elseif {$factor ne ""} {
            if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
            } elseif {[string match "\*END*" $line]} {
                set factor ""
            } elseif {$section eq "CAP" && [regexp {^(\S+) (\S+) (\S+)$} $line -> index node value]} {
                set line "$index $node [expr {$value * $factor}]"
            }
        }
        puts $out $line
    }
    close $in
    close $out
    if {$written != [dict size $caps]} {
        utl::error FLW 71 "$estimate holds $written of [dict size $caps] trunk nets."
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

proc write_partition_report {file_name} {
    set channel [open $file_name w]
    puts $channel [format "%-32s %10s %10s %10s" pin arrival_ps insertion_ps latency_ps]
    dict for {pin insertion} $::partition_pins {
        set arrival [clock_arrival_ps $pin]
        puts $channel [format "%-32s %10.1f %10.1f %10.1f" $pin $arrival $insertion \
            [expr {$arrival + $insertion}]]
    }
    puts $channel [format "%-32s %10.1f" "mean register arrival" [mean_register_arrival]]
    set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
    foreach prefix {clkbuf_group_delay clkbuf_register_delay clkbuf_branch_delay clkbuf_partition_delay clkbuf_leaf_delay} {
        puts $channel [format "%-32s %10d" "$prefix buffers" \
            [llength [lsearch -all -glob $names ${prefix}_*]]]
    }
    close $channel
}
