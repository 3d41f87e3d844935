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

# Register clock pins by the instance that drives their clock net.
proc clock_leaves {} {
    set leaves {}
    foreach pin $::register_pins {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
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
proc balance_clock_leaves {prefix estimate {exempt {}}} {
    set block [ord::get_db_block]
    set added_total 0
    for {set round 0} {$round < 8} {incr round} {
        set means {}
        set leaves {}
        dict for {leaf pins} [clock_leaves] {
            set kept {}
            foreach pin $pins {
                if {![dict exists $exempt $pin]} {
                    lappend kept $pin
                }
            }
            if {[llength $kept] > 0} {
                dict set leaves $leaf $kept
            }
        }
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
        estimate_parasitics $estimate
    }
    return $added_total
}

# The port clock figure of a partition (flow/common.tcl, write_port_clock),
# written beside its views.
proc partition_port_clock_ps {master} {
    set file_name $::partition_dir/$master/${master}_port_clock.txt
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    if {![regexp -line {^port_clock_mean_ps\s+([-0-9.]+)$} $text -> value]} {
        error "$file_name has no port_clock_mean_ps line"
    }
    return $value
}

# The top's registers next to each partition, with the clock arrival that
# the partition's port registers have: the partition's pin arrival plus its
# port clock figure. A register next to several partitions gets the mean.
proc port_register_targets {} {
    set block [ord::get_db_block]
    set register_set {}
    foreach pin $::register_pins {
        dict set register_set $pin 1
    }
    set targets {}
    dict for {clock_pin insertion} $::partition_pins {
        set inst_name [file dirname $clock_pin]
        set inst [$block findInst $inst_name]
        set target [expr {[clock_arrival_ps $clock_pin] \
            + [partition_port_clock_ps [[$inst getMaster] getName]]}]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
                continue
            }
            set pin [get_pins -quiet $inst_name/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $pin
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $pin
            }
        }
        set found {}
        if {[llength $inputs] > 0} {
            lappend found {*}[get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]
        }
        if {[llength $outputs] > 0} {
            lappend found {*}[get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]
        }
        set registers {}
        foreach pin $found {
            if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
                continue
            }
            foreach register_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                set name [get_full_name $register_pin]
                if {[dict exists $register_set $name]} {
                    dict set registers $name 1
                }
            }
        }
        foreach name [dict keys $registers] {
            dict lappend targets $name $target
        }
    }
    set means {}
    dict for {name values} $targets {
        dict set means $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

# Early port registers are split off their leaf onto a delay buffer of their
# own, one a round, until each leaf's port registers are on average within
# the tolerance of their target. A late leaf is reported and left.
proc balance_port_registers {prefix estimate targets} {
    set added_total 0
    for {set round 0} {$round < 8} {incr round} {
        set leaves {}
        dict for {leaf pins} [clock_leaves] {
            foreach pin $pins {
                if {[dict exists $targets $pin]} {
                    dict lappend leaves $leaf $pin
                }
            }
        }
        set added 0
        set worst_early 0.0
        set worst_late 0.0
        dict for {leaf pins} $leaves {
            set arrival 0.0
            set target 0.0
            foreach pin $pins {
                set arrival [expr {$arrival + [clock_arrival_ps $pin]}]
                set target [expr {$target + [dict get $targets $pin]}]
            }
            set difference [expr {($target - $arrival) / [llength $pins]}]
            set worst_early [expr {max($worst_early, $difference)}]
            set worst_late [expr {min($worst_late, $difference)}]
            if {$difference < $::port_tolerance_ps} {
                continue
            }
            set loads [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
            set net [[lindex $loads 0] getNet]
            lassign [load_centre $loads] x y
            buffer_loads $net $loads $::partition_delay_buffer ${prefix}_[incr ::leaf_delay_index] $x $y
            incr added
        }
        puts [format "Port register round %d: %d leaves, up to %.1f ps early and %.1f ps late, %d delayed" \
            $round [dict size $leaves] $worst_early [expr {-$worst_late}] $added]
        if {$added == 0} {
            break
        }
        incr added_total $added
        estimate_parasitics $estimate
    }
    return $added_total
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
    foreach prefix {clkbuf_group_delay clkbuf_register_delay clkbuf_branch_delay clkbuf_partition_delay clkbuf_leaf_delay clkbuf_port_delay} {
        puts $channel [format "%-32s %10d" "$prefix buffers" \
            [llength [lsearch -all -glob $names ${prefix}_*]]]
    }
    close $channel
}
