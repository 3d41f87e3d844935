# ============================================================================
# srs_engine.tcl
# Engine outline, partitions, top memories and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set lanes   [find_instances srs_lane]
set tracker [lindex [find_instances srs_tracker] 0]
set lane_width     [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height    [microns [[[lindex $lanes 0] getMaster] getHeight]]
set tracker_width  [microns [[$tracker getMaster] getWidth]]
set tracker_height [microns [[$tracker getMaster] getHeight]]

set column_x  [snap_up [expr {$core_margin + 2 * $lane_width + $lane_gap + $column_channel}] 0.432]
set die_width [snap_up [expr {$column_x + $tracker_width + $scheduler_strip}] $outline_pitch]
set lanes_height [expr {2 * $lane_height + $row_channel + 2 * $core_margin}]
set die_height [snap_up [expr {max($die_width / $die_aspect, $lanes_height)}] 2.16]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Two rows of two in the west. The upper row is mirrored about the x axis so
# that every lane's pin edge faces the channel between the rows.
set east_lane_x [snap_up [expr {$core_margin + $lane_width + $lane_gap}] 0.432]
set upper_y     [snap_up [expr {$core_margin + $lane_height + $row_channel}] 2.16]
lassign $lanes lane0 lane1 lane2 lane3
place_instance $lane0 $core_margin $core_margin R0
place_instance $lane1 $east_lane_x $core_margin R0
place_instance $lane2 $core_margin $upper_y MX
place_instance $lane3 $east_lane_x $upper_y MX

# ----------------------------------------------------------------------------
# Tracker and top memories
# ----------------------------------------------------------------------------
# The tracker takes the south-east corner, with the scheduler strip east of
# it. The top's memories stand in the north-east corner under the APB and
# report pins, their pins facing the registers and the queue logic.
# Its origin sits on a multiple of the M4 and M6 pitches, so that its
# horizontal pins stay on the top's tracks.
set tracker_y [snap_up $core_margin 0.192]
place_instance $tracker $column_x $tracker_y R0

set config_ram [lindex [find_instances fakeram7_128x64] 0]
set queue_ram  [lindex [find_instances fakeram_256x64] 0]
set memory_x [snap_down [expr {$die_width - $core_margin - \
    [microns [[$config_ram getMaster] getWidth]]}] 0.054]
set config_y [snap_down [expr {$die_height - $core_margin - \
    [microns [[$config_ram getMaster] getHeight]]}] 0.048]
set queue_y  [snap_down [expr {$config_y - 2 * $macro_halo - \
    [microns [[$queue_ram getMaster] getHeight]]}] 0.048]
place_instance $config_ram $memory_x $config_y R0
place_instance $queue_ram  $memory_x $queue_y  R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The top's straps run to the die's edge, so pins keep off the tracks under
# them (run E10 ended with 26 routing markers between edge pins and straps).
# pdngen's offset places the centre line of a pair's first strap, so each
# keepout starts half a strap width before it: taken from the offset alone,
# the M7 keepout sat 0.272 um east of the straps, and in run E13 nine north
# pins stood against a strap that pdngen then cut short (router markers at
# the die's north edge).
set pin_keepouts [dict create \
    M5 [list [list [expr {1.5 - 0.12 / 2}] $strap_pitch_m5 0.312]] \
    M6 [list [list [expr {1.5 - 0.544 / 2}] $strap_pitch_m6 1.184]] \
    M7 [list [list [expr {2.0 - 0.544 / 2}] $strap_pitch_m7 1.216]]]
# Every lane's sample pins face the row channel at the west end of its pin
# edge, so the sample groups stand on the west edge around the channel, the
# west lanes' groups outermost. Spread over the whole edge, a bus first ran
# up to 120 um across its lane, where no repeater can stand (run E7).
set row_centre [expr {($core_margin + $lane_height + $upper_y) / 2}]
place_pin_groups west [expr {$row_centre - $sample_pin_span / 2}] \
    [expr {$row_centre + $sample_pin_span / 2}] 2.0
place_pin_groups north [expr {$column_x + 1.0}] [expr {$die_width - $core_margin}] 2.0

# The scan pins of each column of lanes stand on the north edge above the
# channel east of that column, so that their wires run down a channel with
# rows for repeaters to the row channel, where the lanes' scan pins face.
# Above the lanes, on M7 across the upper lane, the last repeater of a scan
# input into u_lane1 stood 45 um from its pin and the input missed setup by
# 69.3 ps (run E31). From one pin group above the east column a lane's chain
# ran up to 365 um and missed its budget by 94 ps (run E10).
set partition_boxes {}
foreach inst [concat $lanes [list $tracker]] {
    set box [$inst getBBox]
    lappend partition_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
}
foreach {lower upper} {0 2 1 3} {
    set names {}
    foreach lane [list $lower $upper] {
        for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set east [microns [[[lindex $lanes $lower] getBBox] xMax]]
    set next_west inf
    foreach box $partition_boxes {
        if {[lindex $box 0] > $east} {
            set next_west [expr {min($next_west, [lindex $box 0])}]
        }
    }
    set pin_x [expr {($east + $next_west) / 2}]
    set span [expr {min($lane_scan_span, $next_west - $east - 2.0)}]
    place_edge_pins north $names [expr {$pin_x - $span / 2}] [expr {$pin_x + $span / 2}] {M7}
}
place_pin_groups east $tracker_y [expr {$tracker_y + $tracker_height}] 2.0
