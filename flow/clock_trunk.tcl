# ============================================================================
# clock_trunk.tcl
# Engine clock trunk to partitions and register tree
# ============================================================================

# The trunk runs from the clk pin down the channel between the lanes and
# the tracker to the row channel, where it splits towards the lanes' clock
# pins and the tracker's. Lines of their own lead from the trunk's centre,
# or from the lanes' split, to a root at the centre of each group of the
# top's registers, and the tree builder builds only below those roots and
# below the clock gates. Registers and partitions thus share the trunk, and
# the 5% derate falls only on what lies below the branch point. A stock tree over
# all the top's registers, an L-shaped region around the tracker's corner,
# put its buffers beside the partitions and left leaves 190 ps apart (run
# E7). A line gets a repeater only where a stage would drive more than
# trunk_repeater_um of wire, and every trunk net gets double spacing, and
# double width on M6 and M7.
source flow/partition_clock.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set trunk_index 0

proc dbu {microns} {
    return [expr {round($microns * $::scale)}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::scale)}] [expr {$y / double($::scale)}]]
}

# A line of repeaters along a Manhattan path of points in microns: a buffer
# at the first point, fed by the given net, repeaters where a stage would
# drive more than trunk_repeater_um of wire, and a buffer at the last point,
# which is returned. Lines that leave one point thus never share a wire.
proc trunk_line {net points name} {
    set spacing $::trunk_repeater_um
    set last_x [lindex $points 0]
    set last_y [lindex $points 1]
    set start [buffer_loads $net {} $::trunk_buffer clkbuf_trunk_[incr ::trunk_index] \
        [dbu $last_x] [dbu $last_y]]
    set net [[$start findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set run 0.0
    foreach {x y} [lrange $points 2 end] {
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set done 0.0
        while {$length - $done > $spacing - $run + 1.0} {
            set done [expr {$done + $spacing - $run}]
            set run 0.0
            set fraction [expr {$done / $length}]
            set repeater [buffer_loads $net {} $::trunk_buffer \
                clkbuf_trunk_[incr ::trunk_index] \
                [dbu [expr {$last_x + $fraction * ($x - $last_x)}]] \
                [dbu [expr {$last_y + $fraction * ($y - $last_y)}]]]
            set net [[$repeater findITerm Y] getNet]
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
        set run [expr {$run + $length - $done}]
        set last_x $x
        set last_y $y
    }
    set end [buffer_loads $net {} $::trunk_buffer $name [dbu $last_x] [dbu $last_y]]
    assign_ndr -ndr clock_trunk -net [[output_net $end] getName]
    return $end
}

proc output_net {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# At double width on every layer, the trunk's drops to its pins left
# jogged enclosures that break the M4 and M5 rectangle rule, which ten more
# passes of detailed routing did not clear (run E14). At minimum width on
# every layer, the trunk's extra resistance spread the groups' arrivals
# until hold repair overflowed global route (run E16). The width is three
# times the minimum: at twice it (0.064 um), the trunk's short M6 pieces
# between vias broke M6.W.3, which forbids an even multiple of the minimum
# width below 641 nm of length (four markers at sign-off, release run 4).
# The spacing is twice the minimum, but on M6 and M7 the technology's
# spacing table asks 0.072 um beside a wire wider than 0.033 um: at twice
# the minimum (0.064 um) the router left a signal 0.064 um from the trunk
# on M6, which sign-off's routing check flagged (run E42,
# clkbuf_trunk_3_net at 94.5 128.8 um).
create_ndr -name clock_trunk -width {M6 0.096 M7 0.096} -spacing {
    M1 *2 M2 *2 M3 *2 M4 *2 M5 *2 M6 0.072 M7 0.072 M8 *2 M9 *2
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($scale) - 1.0}]
set pin_x [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter] / double($scale)}]

set lane_pins {}
set tracker_pin ""
set lane_east 0.0
set lane_rows {}
foreach iterm $partition_clock_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "srs_lane"} {
        lappend lane_pins $iterm
        set lane_east [expr {max($lane_east, [$box xMax] / double($scale))}]
        lappend lane_rows [expr {[$box yMin] / double($scale)}] [expr {[$box yMax] / double($scale)}]
    } else {
        set tracker_pin $iterm
        set tracker_west [expr {[$box xMin] / double($scale)}]
    }
}

# The row channel lies between the lower lanes' top edge and the upper
# lanes' bottom edge, and the trunk turns where it meets the column channel.
set lower_top inf
set upper_bottom 0.0
foreach {bottom top} $lane_rows {
    if {$bottom < 10.0} {
        set lower_top [expr {min($lower_top, $top)}]
    } else {
        set upper_bottom [expr {max($upper_bottom, $bottom)}]
    }
}
set row_y    [expr {($lower_top + $upper_bottom) / 2}]
set column_x [expr {($lane_east + $tracker_west) / 2}]

# ----------------------------------------------------------------------------
# Trunk to the row channel
# ----------------------------------------------------------------------------
set root_net [$block findNet $clock_net]
set register_loads [input_loads $root_net]
set trunk_root [buffer_loads $root_net {} $trunk_buffer clkbuf_trunk_root \
    [dbu $pin_x] [dbu $core_top]]
assign_ndr -ndr clock_trunk -net [[output_net $trunk_root] getName]
set centre [trunk_line [output_net $trunk_root] \
    [list $pin_x $core_top $column_x $core_top $column_x $row_y] clkbuf_trunk_centre]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes one above the other share a clock pin column, and one tap in the
# row channel drives both pins. The line splits midway between the columns.
set columns {}
foreach iterm $lane_pins {
    lassign [pin_location $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
}
set column_xs [lsort -real [dict keys $columns]]
set split_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
set split [trunk_line [output_net $centre] \
    [list $column_x $row_y $split_x $row_y] clkbuf_trunk_lanes]
set tap_index 0
foreach x $column_xs {
    set tap [trunk_line [output_net $split] [list $split_x $row_y $x $row_y] \
        clkbuf_lane_tap_$tap_index]
    foreach iterm [dict get $columns $x] {
        $iterm connect [output_net $tap]
    }
    incr tap_index
}

# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------
lassign [pin_location $tracker_pin] tracker_x tracker_y
set tap_y [expr {$tracker_y + 1.5}]
set tap [trunk_line [output_net $centre] \
    [list $column_x $row_y $column_x $tap_y $tracker_x $tap_y] clkbuf_tracker_tap]
$tracker_pin connect [output_net $tap]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The top's registers stand in the row channel (the sequencer, beside the
# east lanes' pins, and a few beside the west lanes' pins), in the strip
# above the tracker by the column channel (the report arbiter), and in the
# north-east corner. The row channel has a group on each side of the lanes'
# split, because one root for the whole channel left a register 143 um from
# its leaf buffer. Each group's root
# stands at the centre of its registers. Its clock gates take a
# branch of their own from the same point, because the branches below them
# are shallower than the group's tree, and each branch is delayed to the
# partitions' latency as a whole once the tree is built.
set tracker_top [expr {[[[$tracker_pin getInst] getBBox] yMax] / double($scale)}]
set groups {}
foreach iterm $register_loads {
    lassign [pin_location $iterm] x y
    if {$x < $lane_east} {
        set group channel_[expr {$x < $split_x ? "west" : "east"}]
    } elseif {$y < $tracker_top + $arbiter_strip_um} {
        set group arbiter
    } else {
        set group corner
    }
    dict lappend groups $group $iterm
}

set register_roots {}
set group_of {}
dict for {group loads} $groups {
    set flops {}
    set gates {}
    foreach iterm $loads {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend flops $iterm
        }
    }
    lassign [load_centre $flops] centre_x centre_y
    set group_x [expr {$centre_x / double($scale)}]
    set group_y [expr {$centre_y / double($scale)}]
    if {[string match channel_* $group]} {
        set source [output_net $split]
        set points [list $split_x $row_y $group_x $row_y $group_x $group_y]
    } else {
        set source [output_net $centre]
        set points [list $column_x $row_y $column_x $group_y $group_x $group_y]
    }
    set root [trunk_line $source $points clkbuf_register_$group]
    set feed [[$root findITerm A] getNet]
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect [output_net $root]
    }
    dict set group_of [$root getName] $group
    dict set register_roots $group $root
    if {[llength $gates] > 0} {
        lassign [load_centre $gates] gate_x gate_y
        set gate_root [buffer_loads $feed $gates $trunk_buffer clkbuf_gate_$group $gate_x $gate_y]
        dict set group_of [$gate_root getName] ${group}_gated
        dict set register_roots ${group}_gated $gate_root
    }
    puts [format "Register group %s: %d registers, %d clock gates, root at %.1f %.1f um" \
        $group [llength $flops] [llength $gates] $group_x $group_y]
}

# Nets the tree builder works on
set tree_nets {}
dict for {group root} $register_roots {
    lappend tree_nets [[output_net $root] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
puts "Clock trunk: $trunk_index repeaters, lane split at [format %.1f $split_x] um"
