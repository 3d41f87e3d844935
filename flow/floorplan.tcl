# ============================================================================
# floorplan.tcl
# Outline, rows, macros, keep-outs and pins of one level
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/synth.v
link_design $design_top

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc microns {value} {
    return [expr {double($value) / $::units}]
}

# Rounds a length up to a multiple of the pitch, so that outlines and macro
# origins stay on the track and row grids of every layer they use.
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Instances of one master, in the dictionary order of their names.
proc find_instances {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc place_instance {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
}

# Ports of a group, buses in bit order.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# A level may keep pins off the tracks under its supply straps, which run
# to the die's edge. pin_keepouts gives, for each layer, a list of strap
# patterns: their offset from the core, their pitch and the width of a pair.
proc strap_blocked {layer along} {
    if {![info exists ::pin_keepouts] || ![dict exists $::pin_keepouts $layer]} {
        return 0
    }
    set clearance 0.1
    foreach pattern [dict get $::pin_keepouts $layer] {
        lassign $pattern offset pitch band
        set phase [expr {fmod($along - $::core_margin - $offset + 1000 * $pitch, $pitch)}]
        if {$phase > $pitch - $clearance || $phase < $band + $clearance} {
            return 1
        }
    }
    return 0
}

proc free_tracks {layer start end} {
    set pitch [dict get $::track_pitch $layer]
    set offset [dict get $::track_offset $layer]
    set tracks {}
    for {set step [expr {int(ceil(($start - $offset) / $pitch))}]} \
        {$offset + $step * $pitch <= $end} {incr step} {
        set along [expr {$offset + $step * $pitch}]
        if {![strap_blocked $layer $along]} {
            lappend tracks $along
        }
    }
    return $tracks
}

# Spreads the pins evenly over the free tracks of one stretch of an edge,
# cycling through the layers so that neighbours sit on different layers.
proc place_edge_pins {edge names start end layers} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    lassign [[$::block getDieArea] ll] die_x0 die_y0
    lassign [[$::block getDieArea] ur] die_x1 die_y1
    set by_layer {}
    set index 0
    foreach name $names {
        dict lappend by_layer [lindex $layers [expr {$index % [llength $layers]}]] $name
        incr index
    }
    set step [expr {($end - $start) / $count}]
    dict for {layer layer_names} $by_layer {
        set tracks [free_tracks $layer $start $end]
        set layer_count [llength $layer_names]
        if {[llength $tracks] < $layer_count} {
            utl::error FLW 32 "$layer_count pins need more than the [llength $tracks]\
                free $layer tracks of the $edge edge."
        }
        set index 0
        foreach name $layer_names {
            if {[info exists ::pin_keepouts]} {
                set along [lindex $tracks \
                    [expr {int(($index + 0.5) * [llength $tracks] / $layer_count)}]]
            } else {
                # Without keepouts every pin keeps its place in the whole
                # sequence, snapped to its layer's track.
                set pitch [dict get $::track_pitch $layer]
                set offset [dict get $::track_offset $layer]
                set position [lsearch -exact $names $name]
                set along [expr {$start + ($position + 0.5) * $step}]
                set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
            }
            set width [dict get $::pin_width $layer]
            set inset [expr {$::pin_length / 2}]
            switch $edge {
                north {
                    set location [list $along [expr {[microns $die_y1] - $inset}]]
                    set size [list $width $::pin_length]
                }
                south {
                    set location [list $along [expr {[microns $die_y0] + $inset}]]
                    set size [list $width $::pin_length]
                }
                west {
                    set location [list [expr {[microns $die_x0] + $inset}] $along]
                    set size [list $::pin_length $width]
                }
                east {
                    set location [list [expr {[microns $die_x1] - $inset}] $along]
                    set size [list $::pin_length $width]
                }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr index
        }
    }
}

# The interface groups of one edge share a stretch of it in proportion to
# their pin counts, in the order of the settings, with a gap between groups.
proc place_pin_groups {edge start end gap} {
    set total 0
    set groups {}
    foreach {group_edge layers patterns} $::pin_groups {
        if {$group_edge ne $edge} {
            continue
        }
        set names [ports_matching $patterns]
        lappend groups [list $names $layers]
        incr total [llength $names]
    }
    set usable [expr {$end - $start - $gap * ([llength $groups] - 1)}]
    set position $start
    foreach group $groups {
        lassign $group names layers
        set length [expr {$usable * [llength $names] / double($total)}]
        place_edge_pins $edge $names $position [expr {$position + $length}] $layers
        set position [expr {$position + $length + $gap}]
    }
}

# Macros must lie inside the core, apart from each other, on the site grid
# in x and the M4 track grid in y, and never turned by 90 degrees.
proc check_macro_legality {} {
    set core [$::block getCoreArea]
    set site_width [expr {round(0.054 * $::units)}]
    set track_step [expr {round(0.048 * $::units)}]
    set macros {}
    set faults 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            utl::warn FLW 30 "Macro $name is not placed."
            incr faults
            continue
        }
        set allowed $::macro_orientations
        foreach pattern $::mirrored_instances {
            if {[string match $pattern $name]} {
                lappend allowed MX R180
            }
        }
        if {[$inst getOrient] ni $allowed} {
            utl::warn FLW 31 "Macro $name has orientation [$inst getOrient]."
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 32 "Macro $name lies outside the core."
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
            [$box yMin] % $track_step != 0} {
            utl::warn FLW 33 "Macro $name is off the site or track grid."
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 34 "Macros $name and [$other getName] overlap."
                incr faults
            }
        }
        lappend macros $inst
    }
    if {$faults > 0} {
        utl::error FLW 35 "$faults macro placement faults."
    }
}

# Track grids of the pin layers (the platform's make_tracks values).
set track_pitch  {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set pin_width    {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length   0.216

# ----------------------------------------------------------------------------
# Tied output ports
# ----------------------------------------------------------------------------
# Synthesis ties every constant output to one cell. Ports on one net are one
# net in the level's abstract, and the top's layout check read the tracker's
# reserved response bits as a short between the top's nets (run E7). Each
# further port on a tied net therefore gets a net and a tie cell of its own,
# in the levels that set split_tied_ports.
set tie_index 0
if {[info exists split_tied_ports] && $split_tied_ports} {
    foreach net [$block getNets] {
        set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                set bterm
            }]]
        if {[llength $ports] < 2} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 22 "Output ports [lmap port $ports {$port getName}] share a net with no tie cell."
        }
        set kept [lindex $ports 0]
        foreach port $ports {
            if {[$port getName] eq [$net getName]} {
                set kept $port
            }
        }
        foreach port $ports {
            if {$port eq $kept} {
                continue
            }
            set tie [odb::dbInst_create $block [[$driver getInst] getMaster] tie_port_[incr tie_index]]
            set port_net [odb::dbNet_create $block [$port getName]]
            $port connect $port_net
            [$tie findITerm [[$driver getMTerm] getName]] connect $port_net
        }
    }
}
puts "Tie cells added for shared output ports: $tie_index"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Flops are replaced before the outline is sized, so that the starting
# utilization counts the scan flops that are placed.
set replaced [replace_scan_flops scan_en]
utl::info FLW 10 "$replaced flops replaced by their scan twins."

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area_needed [expr {($cell_area + $macro_area) / $target_utilization}]
utl::info FLW 11 [format "Cells %.1f um2, macros %.1f um2, core needed %.1f um2." \
    $cell_area $macro_area $core_area_needed]

# ----------------------------------------------------------------------------
# Outline, macros and pins of the level
# ----------------------------------------------------------------------------
source flow/floorplan/$level.tcl

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut around every macro, so no cell is placed against its pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set channel [open $build_dir/floorplan.rpt w]
puts $channel [format "die_um             %.3f %.3f" \
    [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $channel [format "core_um            %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $channel [format "cell_area_um2      %.1f" $cell_area]
puts $channel [format "macro_area_um2     %.1f" $macro_area]
puts $channel [format "utilization        %.4f" $utilization]
puts $channel [format "scan_flops         %d" $replaced]
close $channel

check_macro_legality
write_db $build_dir/floorplan.odb
