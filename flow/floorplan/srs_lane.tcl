# ============================================================================
# srs_lane.tcl
# Lane outline, end buffers, bank column and north pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width  [snap_up [expr {$core_area_needed / $core_height}] $outline_pitch]
set die_width   [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Symbol buffers
# ----------------------------------------------------------------------------
# Only M5 crosses a buffer, so they stand at the two ends with their pins
# facing the logic between them.
lassign [find_instances fakeram_256x128] west_buffer east_buffer
set buffer_width [microns [[$west_buffer getMaster] getWidth]]
place_instance $west_buffer $core_margin $core_margin MY
set east_x [snap_down [expr {$die_width - $core_margin - $buffer_width}] 0.054]
place_instance $east_buffer $east_x $core_margin R0

# ----------------------------------------------------------------------------
# Correlation banks
# ----------------------------------------------------------------------------
set banks [find_instances fakeregfile_32x46]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set column_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $bank_gap}]
set bank_x [snap_down [expr {($die_width - $bank_width) / 2}] 0.054]
set bank_y [snap_down [expr {($die_height - $column_height) / 2}] 0.048]
foreach bank $banks {
    set orientation R0
    foreach pattern $east_facing_banks {
        if {[string match $pattern [$bank getName]]} {
            set orientation MY
        }
    }
    place_instance $bank $bank_x $bank_y $orientation
    set bank_y [snap_down [expr {$bank_y + $bank_height + $bank_gap}] 0.048]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Signal pins stand above the logic between the buffers, where M1 to M4 are
# free to take their wires down. The M5 supply straps run to the pin edge as
# the lane's supply pins, aligned to the bank column as the grid places them,
# so M5 pins keep off their tracks (in run E12 the engine's last routing
# markers stood between lane pins and strap ends).
set strap_offset [expr {fmod($bank_x + $bank_strap_inset - $core_margin, $strap_pitch_m5)}]
set pin_keepouts [dict create M5 [list \
    [list $strap_offset $strap_pitch_m5 0.312] \
    [list [expr {$bank_x + $bank_middle_inset - $core_margin}] 1000.0 0.312]]]
set pin_start [expr {$core_margin + $buffer_width + $macro_halo}]
set pin_end   [expr {$east_x - $macro_halo}]
place_pin_groups north $pin_start $pin_end 1.0
