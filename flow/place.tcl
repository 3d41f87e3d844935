# ============================================================================
# place.tcl
# Design repair, port buffers and detailed placement
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/global_place.odb

# ----------------------------------------------------------------------------
# Tied partition inputs
# ----------------------------------------------------------------------------
# Synthesis gives the engine one tie cell for every constant. Its net then
# runs to pins of several partitions, and the partitions' views limit each
# data input's transition (40 ps at the fast corner): the tie net into the
# lanes' sof_credit read 302.6 ps there, which no repair mends (run E22). In
# the levels that set split_tied_partition_pins, each partition pin on a
# tied net gets a tie cell and net of its own, set at the pin for the
# legalizer. Made in the floorplan instead, the three cells turned the
# engine's global placement divergent (run E23).
set partition_tie_index 0
if {[info exists split_tied_partition_pins] && $split_tied_partition_pins} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set driver ""
        set partition_loads {}
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] in {srs_lane srs_tracker}} {
                lappend partition_loads $iterm
            } else {
                incr other_loads
            }
        }
        if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set partition_loads [lsort -command {apply {{a b} {
            string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" \
                "[[$b getInst] getName]/[[$b getMTerm] getName]"}}} $partition_loads]
        if {$other_loads == 0 && [$net getBTerms] eq {}} {
            set partition_loads [lrange $partition_loads 1 end]
        }
        foreach load $partition_loads {
            set name tie_partition_[incr partition_tie_index]
            set tie [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
            set tie_net [odb::dbNet_create $block ${name}_net]
            $load disconnect
            $load connect $tie_net
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            set box [$load getBBox]
            $tie setLocation [$box xMin] [$box yMin]
            $tie setPlacementStatus PLACED
        }

        # Global placement set the first tie cell for the whole net, so once
        # the partition pins have left it, it is set at the centre of the
        # cells it keeps. Left where it was, it drove the SETN and D pins of
        # the three reset synchronizers from 400 um away, 0.43 ns over a
        # 0.32 ns limit (run E47).
        if {$partition_loads eq {} || $other_loads == 0} {
            continue
        }
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        [$driver getInst] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
utl::info FLW 54 "Tie cells added for tied partition pins: $partition_tie_index"

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# The tree builder moves each clock gate to the centre of the registers it
# clocks. At the engine, global placement had put the sequencer's slot
# gates beside their enable logic in the row channel, 100 um from their
# registers: the trunk grouped them by that place, and after the tree their
# branch ran 76 ps of wire at the fast corner to reach them, the worst hold
# path of run E25. In the levels that set place_clock_gates_at_registers,
# each gate is set at its registers' centre here, before repair and
# legalization, so that repair sees its enable path and the trunk groups it
# where the tree keeps it.
set moved_clock_gates 0
if {[info exists place_clock_gates_at_registers] && $place_clock_gates_at_registers} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        if {$count == 0} {
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved_clock_gates
    }
}
utl::info FLW 55 "Clock gates set at their registers' centre: $moved_clock_gates"

# ----------------------------------------------------------------------------
# Buffers at partition inputs
# ----------------------------------------------------------------------------
# A partition's view limits each data input's transition (80 ps at the
# slow corner), and the top's wire to an input may cross a whole partition,
# where no repeater stands. The tree stage's setup repair replaced the last
# repeater of the engine's scan inputs into u_lane1, 16 um from the pins,
# by one 45 um along the row channel, and the pin then read 191.6 ps and
# missed setup by 69.3 ps (run E31). In the levels that set
# partition_input_buffer, each partition data input whose signal starts
# (at a port, a partition's output or a logic cell, through any buffers)
# further than partition_input_buffer_um away gets a buffer of its own, set
# at the pin for the legalizer and kept from repair, so that the channel
# beside the pin holds the last stage and repair works on the wire before
# it.
proc signal_origin {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"
                || [$input getNet] eq "NULL"} {
            lassign [$driver getAvgXY] found x y
            return [list $x $y]
        }
        set net [$input getNet]
    }
    return ""
}

set partition_input_buffers 0
if {[info exists partition_input_buffer]} {
    set block [ord::get_db_block]
    set scale [$block getDefUnits]
    set buffer_master [[ord::get_db] findMaster $partition_input_buffer]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {srs_lane srs_tracker}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]
                    || [$net getSigType] ni {SIGNAL}
                    || [[$iterm getMTerm] getName] in {clk pclk}} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set origin [signal_origin $net]
            if {$origin eq ""} {
                continue
            }
            lassign $origin origin_x origin_y
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {(abs($pin_x - $origin_x) + abs($pin_y - $origin_y)) / double($scale)}]
            if {$distance < $partition_input_buffer_um} {
                continue
            }
            set name partition_input_[incr partition_input_buffers]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
            $buffer setPlacementStatus PLACED
            # Repair removes and moves buffers (E32 without this kept none of
            # the 40 that it had set), so the short net from the buffer to the
            # pin is not to be touched. The buffer itself may be resized; held
            # too, it stopped repair from buffering the wire before it
            # (RSZ-3006).
            $output setDoNotTouch 1
        }
    }
}
utl::info FLW 61 "Buffers at partition inputs: $partition_input_buffers"
read_level_constraints $::env(SDC_FILE)

set_parasitic_estimates
set_dont_use $dont_use_cells
apply_setup_reserve
if {[info exists update_stage_flops]} {
    set_placement_padding -instances [get_cells $update_stage_flops] \
        -left $update_padding_sites -right $update_padding_sites
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, which hides its 4,000 loads from
# repair. It is freed for one repair with a fanout limit on its port alone,
# so that repair builds a tree for it without splitting data nets, and is
# then held again.
# Levels whose routed nets detour set a slew and capacitance margin here.
set repair_margins {}
if {[info exists place_slew_margin_pct]} {
    set repair_margins [list -slew_margin $place_slew_margin_pct -cap_margin $place_slew_margin_pct]
}
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [get_ports scan_en]
repair_design {*}$repair_margins
set_case_analysis 0 [get_ports scan_en]

buffer_ports -inputs -outputs -buffer_cell $port_buffer


if {[info exists place_max_fanout]} {
    set_max_fanout $place_max_fanout [current_design]
}
repair_design {*}$repair_margins

# Setup repair swaps critical cells to LVT and upsizes them. SLVT is kept
# for the repair after the clock tree, so that the 25% limit is spent where
# the real clock needs it.
if {![info exists repair_with_slvt]} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -setup -setup_margin 20 -max_utilization $repair_max_utilization

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# The legalizer takes every placement blockage as hard, the partial one over
# the tracker's update pipeline too. Global placement has honoured it, so it
# is marked soft to let legalization use its free sites.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}
# Buffers that stand over a partition, port buffers of pins above a lane
# among them, must reach a channel at the engine.
set legalize_options {}
if {[info exists legalize_displacement_um]} {
    set legalize_options [list -max_displacement $legalize_displacement_um]
}
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_reports place
write_db $build_dir/place.odb

# DEF and view list for the layout picture
write_def $build_dir/place.def
set channel [open $build_dir/place.lefs w]
puts $channel [concat $tech_lef $cell_lefs $macro_lefs $partition_lefs]
close $channel

# Global routing after the database is written gives the congestion figures.
# Its wires are not kept.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
