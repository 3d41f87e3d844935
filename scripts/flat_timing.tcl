# ============================================================================
# flat_timing.tcl
# Flat engine timing in one mode at one corner
# ============================================================================

# One corner a session, because a session with several corners mixes their
# clock latencies. The lines that begin with "flat:" are judged by
# scripts/flat_timing.py.
fconfigure stdout -buffering line
source flow/libraries.tcl

# The platform's own Liberty suppression
suppress_msg 1212

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set inputs      $::env(FLAT_INPUTS)
set parasitics  $::env(FLAT_PARASITICS)
set report_file $::env(FLAT_REPORT)
set sdc_file    $::env(FLAT_SDC)

set levels     {srs_lane srs_tracker srs_engine}
set partitions {u_lane0 srs_lane u_lane1 srs_lane u_lane2 srs_lane u_lane3 srs_lane
                u_tracker srs_tracker}

# ============================================================================
# Inputs
# ============================================================================
switch $corner {
    slow    {set libs $slow_libs}
    fast    {set libs $fast_libs}
    default {puts "flat: error corner $corner"; exit 1}
}

set files [concat $libs [list $sdc_file]]
foreach level $levels {
    lappend files $inputs/$level/final.v
    if {$parasitics ne "none"} {
        lappend files $inputs/$level/final.spef
    }
}
if {$parasitics eq "joined"} {
    set spef_dir $::env(FLAT_SPEF_DIR)
    foreach level [concat $levels boundary] {
        lappend files $spef_dir/$level.spef
    }
}
set missing 0
foreach file $files {
    if {![file readable $file]} {
        puts "flat: missing $file"
        incr missing
    } else {
        puts "flat: input $file [file size $file] [file mtime $file]"
    }
}
if {$missing > 0} {
    exit 1
}

# ============================================================================
# Views and netlists
# ============================================================================
foreach lib $libs {
    read_liberty $lib
}

# The engine's netlist instantiates the partitions as modules, so it links
# flat against their own netlists and never against their Liberty views.
read_verilog $inputs/srs_lane/final.v
read_verilog $inputs/srs_tracker/final.v
read_verilog $inputs/srs_engine/final.v
if {![link_design srs_engine]} {
    puts "flat: error link_design srs_engine"
    exit 1
}

# A module that is not found is linked as a black box with a warning only.
foreach {instance level} $partitions {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        puts "flat: error $instance is not linked to a $level netlist"
        exit 1
    }
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# ============================================================================
# Constraints
# ============================================================================
# The flow's derates and uncertainty from read_level_constraints in
# flow/common.tcl, applied after the SDC as there.
proc read_flat_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    foreach master $::macro_masters {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells] > 0} {
            set_timing_derate -early 0.90 -cell_delay $cells
            set_timing_derate -late  1.10 -cell_delay $cells
        }
    }
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold  8  [all_clocks]
    set_propagated_clock [all_clocks]
}
read_flat_constraints

# ============================================================================
# Parasitics
# ============================================================================
# Read after the SDC, because a load set later would be timed without them.
# The joined files are the level SPEFs less the nets that cross a partition
# pin, which boundary.spef holds whole.
switch $parasitics {
    plain {
        foreach {instance level} $partitions {
            read_spef -path $instance $inputs/$level/final.spef
        }
        read_spef $inputs/srs_engine/final.spef
    }
    joined {
        foreach {instance level} $partitions {
            read_spef -path $instance $spef_dir/$level.spef
        }
        read_spef $spef_dir/srs_engine.spef
        read_spef $spef_dir/boundary.spef
    }
}

# The port budgets count from the register whose clock arrives nearest the
# mean (at_mean_arrival), chosen when the SDC is read: read before the
# parasitics, it fell on a register 74 ps late, and scan and sample inputs
# read up to 34.5 ps short (run E18). The SDC is read again on them.
if {$parasitics ne "none"} {
    read_flat_constraints
}

set channel [open $report_file w]
puts $channel "Flat timing of srs_engine, mode $mode, corner $corner"
puts $channel "Inputs: $inputs, parasitics: $parasitics"
puts $channel "Constraints: $sdc_file"
if {$parasitics eq "none"} {
    puts $channel "ESTIMATE: no parasitics were read, so wires have no delay."
}
puts $channel ""

# The level that a pin or port belongs to
proc owner {name} {
    set head [lindex [split $name /] 0]
    if {[dict exists $::partitions $head]} {
        return $head
    }
    return top
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a load, such as an unread input port, has no wire to
# annotate and is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set floating {}
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set list unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set list partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$list eq "partial"} {
            lappend partial $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin ne "" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
            lappend floating $name
        } else {
            lappend unannotated $name
        }
    }
}
puts $channel "Parasitic annotation"
puts $channel [format "  %-34s %8d" "unannotated drivers" [llength $unannotated]]
puts $channel [format "  %-34s %8d" "partially annotated drivers" [llength $partial]]
puts $channel [format "  %-34s %8d" "drivers without a load" [llength $floating]]
set floating_by_level [dict create]
foreach name $floating {
    dict incr floating_by_level [owner $name]
}
dict for {level count} $floating_by_level {
    puts $channel [format "  %-34s %8d" "  of them in $level" $count]
}
foreach {label names} [list unannotated $unannotated partial $partial "without a load" $floating] {
    foreach name [lrange $names 0 19] {
        puts $channel "    $label: $name"
    }
}
puts $channel ""
puts "flat: annotation unannotated [llength $unannotated] partial [llength $partial] floating [llength $floating]"

# ============================================================================
# Path groups by level
# ============================================================================
# Paths that start and end inside one partition go to its group, and paths
# between the top's own cells and ports go to the group top. The rest cross
# a partition boundary and stay in the groups of their clocks.
set top_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni {srs_lane srs_tracker}} {
        lappend top_cells $cell
    }
}
group_path -name top -from [concat $top_cells [all_inputs]] \
    -to [concat $top_cells [all_outputs]]
foreach {instance level} $partitions {
    set cells [get_cells $instance/*]
    group_path -name $instance -from $cells -to $cells
}
set level_groups [concat top [dict keys $partitions]]


# ============================================================================
# Slack by clock and by level
# ============================================================================
# Every endpoint's worst path in every group. An endpoint counts once for
# its clock, with its worst slack over the groups. Path ends are read at
# once, because the next search deletes them.
set path_count 100000000
set pairs [dict create]
set gates [dict create]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst_by_endpoint [dict create]
    puts $channel "[string totitle $check] by level"
    puts $channel [format "  %-20s %10s %12s %10s %10s" group wns_ps tns_ps violations endpoints]
    foreach group [sta::path_group_names] {
        set label [expr {$group in $level_groups ? $group : "boundary"}]
        set ends [find_timing_paths -path_delay $side -path_group [list $group] \
            -group_path_count $path_count -endpoint_path_count 1]
        set wns ""
        set tns 0.0
        set violations 0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e12}]
            set pin [get_full_name [get_property $end endpoint]]
            set clock [$end target_clk]
            set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violations
            }
            if {![dict exists $worst_by_endpoint $pin] ||
                $slack < [lindex [dict get $worst_by_endpoint $pin] 1]} {
                dict set worst_by_endpoint $pin [list $clock $slack]
            }

            # Register to register across a boundary, within one clock. The
            # crossings between clk and pclk are bounded by set_max_delay and
            # their arrivals are not comparable.
            if {$label ne "boundary" || ![$end is_check] || $clock eq "unclocked"} {
                continue
            }
            set launch_clock [get_property $end startpoint_clock]
            if {$launch_clock in {"" NULL} || [get_name $launch_clock] ne $clock} {
                continue
            }
            set launch [get_property $end startpoint]
            set target [$end target_clk_path]
            if {$target eq "NULL" || [string first / [get_full_name $launch]] < 0} {
                continue
            }

            # The start of a register path can be the register's output, so
            # the arrival is read at its clock pin instead.
            if {![get_property $launch is_register_clock]} {
                set launch [get_pins -quiet -of_objects [get_cells -of_objects $launch] \
                    -filter "is_register_clock == 1"]
                if {[llength $launch] != 1} {
                    puts "flat: error no single clock pin at the start of the path to $pin"
                    continue
                }
            }
            # A clock gate is left out, because its clock pin sits ahead of
            # the branch that it gates and is early by design.
            set capture [$target pin]
            if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
                dict set gates [get_full_name $capture] 1
                continue
            }
            if {[string first / [get_full_name $capture]] >= 0} {
                dict set pairs [list [get_full_name $launch] [get_full_name $capture]] \
                    [list $launch $capture $clock]
            }
        }
        if {$wns eq ""} {
            continue
        }
        set name [expr {$label eq "boundary" ? "boundary:$group" : $group}]
        puts $channel [format "  %-20s %10.1f %12.1f %10d %10d" $name $wns $tns $violations \
            [llength $ends]]
        puts [format "flat: group %s %s %s wns_ps %.1f tns_ps %.1f violations %d endpoints %d" \
            $check $label [string map {" " _} $group] $wns $tns $violations [llength $ends]]
    }
    puts $channel ""

    set clocks [dict create]
    dict for {pin entry} $worst_by_endpoint {
        lassign $entry clock slack
        if {![dict exists $clocks $clock]} {
            dict set clocks $clock [list $slack 0.0 0 0]
        }
        lassign [dict get $clocks $clock] wns tns violations endpoints
        if {$slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr violations
        }
        dict set clocks $clock [list $wns $tns $violations [incr endpoints]]
    }
    puts $channel "[string totitle $check] by clock"
    puts $channel [format "  %-20s %10s %12s %10s %10s" clock wns_ps tns_ps violations endpoints]
    foreach clock [lsort [dict keys $clocks]] {
        lassign [dict get $clocks $clock] wns tns violations endpoints
        puts $channel [format "  %-20s %10.1f %12.1f %10d %10d" $clock $wns $tns $violations \
            $endpoints]
        puts [format "flat: clock %s %s wns_ps %.1f tns_ps %.1f violations %d endpoints %d" \
            $check $clock $wns $tns $violations $endpoints]
    }
    puts $channel ""
}

# ============================================================================
# Clock arrival at port registers
# ============================================================================
# A boundary path from register to register pairs a register next to a
# partition port with the register on the other side. Arrival is the mean
# of the early and late rising edge at the clock pin, since every register
# on these paths is clocked on the rising edge.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

set arrivals [dict create]
set sides [dict create]
dict for {names entry} $pairs {
    lassign $entry launch_pin capture_pin clock
    foreach name $names pin [list $launch_pin $capture_pin] {
        if {![dict exists $arrivals $name]} {
            dict set arrivals $name [clock_arrival $pin]
        }
    }
    lassign $names launch capture
    set from [owner $launch]
    set to [owner $capture]
    set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    foreach partition [lsort -unique [list $from $to]] {
        if {$partition ne "top"} {
            dict lappend sides $partition [list $from $launch $to $capture $skew $clock]
        }
    }
}

# Every pair, for the clock tree's balance: launch, capture, their levels,
# arrivals and skew in ps, in a file beside the report.
set pairs_file [open [file rootname $report_file]_port_pairs.csv w]
puts $pairs_file "launch_level,launch,launch_ps,capture_level,capture,capture_ps,skew_ps"
dict for {names entry} $pairs {
    lassign $names launch capture
    puts $pairs_file [format "%s,%s,%.1f,%s,%s,%.1f,%.1f" [owner $launch] $launch \
        [dict get $arrivals $launch] [owner $capture] $capture [dict get $arrivals $capture] \
        [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]]
}
close $pairs_file

puts $channel "Clock gates left out of the port register pairs: [dict size $gates]"
puts $channel ""
puts $channel "Clock arrival at port registers, rising edge, mean of early and late (ps)"
puts $channel [format "  %-10s %6s  %-26s  %-26s  %-16s" partition pairs \
    "partition min/mean/max" "other side min/mean/max" "skew min/max"]
foreach partition [lsort [dict keys $sides]] {
    set inside [dict create]
    set outside [dict create]
    set skews {}
    foreach entry [dict get $sides $partition] {
        lassign $entry from launch to capture skew
        foreach level [list $from $to] pin [list $launch $capture] {
            if {$level eq $partition} {
                dict set inside $pin [dict get $arrivals $pin]
            } else {
                dict set outside $pin [dict get $arrivals $pin]
            }
        }
        lappend skews $skew
    }
    set figures {}
    foreach side [list $inside $outside] {
        set values [dict values $side]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend figures [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
    }
    lappend figures [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]
    puts $channel [format "  %-10s %6d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f  %7.1f %8.1f" \
        $partition [llength $skews] {*}$figures]
    puts [format "flat: port_clock %s pairs %d inside %.1f %.1f %.1f outside %.1f %.1f %.1f skew %.1f %.1f" \
        $partition [llength $skews] {*}$figures]
}
puts $channel ""

proc by_skew {first second} {
    set first [expr {abs([lindex $first 4])}]
    set second [expr {abs([lindex $second 4])}]
    return [expr {$first < $second ? -1 : $first > $second}]
}

puts $channel "Worst port register pairs of each partition, skew is capture less launch (ps)"
puts $channel [format "  %-10s %-5s %8s  %-s" partition clock skew "launch -> capture"]
foreach partition [lsort [dict keys $sides]] {
    set entries [lsort -decreasing -command by_skew [dict get $sides $partition]]
    foreach entry [lrange $entries 0 4] {
        lassign $entry from launch to capture skew clock
        puts $channel [format "  %-10s %-5s %8.1f  %s -> %s" $partition $clock $skew $launch $capture]
    }
}
puts $channel ""

# ============================================================================
# Worst paths
# ============================================================================
close $channel

proc append_paths {title ends} {
    set channel [open $::report_file a]
    puts $channel $title
    close $channel
    sta::redirect_file_append_begin $::report_file
    sta::report_path_ends $ends
    sta::redirect_file_end
    set channel [open $::report_file a]
    puts $channel ""
    close $channel
}

foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    append_paths "Worst $check path of each level" \
        [find_timing_paths -path_delay $side -path_group $level_groups \
            -group_path_count 1 -endpoint_path_count 1]
    set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack]
    append_paths "Worst 20 $check paths" [lrange $ends 0 19]
}

puts "flat: done"
