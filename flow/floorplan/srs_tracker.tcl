# ============================================================================
# srs_tracker.tcl
# Tracker outline, bank columns, leakage table and pins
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
# Filter banks
# ----------------------------------------------------------------------------
# Two columns of four face each other across the update pipeline, which
# reads and writes every bank.
set banks [find_instances fakeregfile_128x64]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set column_count [expr {[llength $banks] / 2}]
set column_height [expr {$column_count * $bank_height}]
set column_y [snap_down [expr {($die_height - $column_height) / 2}] 0.048]

set logic_width [expr {$core_width - 2 * $bank_width}]
set west_x  $core_margin
set east_x  [snap_down [expr {$west_x + $bank_width + $pipeline_share * $logic_width}] 0.054]

foreach bank $banks index [lsearch -all $banks *] {
    set column [expr {$index / $column_count}]
    set bank_y [expr {$column_y + ($index % $column_count) * $bank_height}]
    if {$column == 0} {
        place_instance $bank $west_x $bank_y MY
    } else {
        place_instance $bank $east_x $bank_y R0
    }
}

# ----------------------------------------------------------------------------
# Leakage table
# ----------------------------------------------------------------------------
# The table stands at the east edge below the scheduler pins, its pins
# facing the query logic.
set table [lindex [find_instances fakeram7_256x32] 0]
set table_width  [microns [[$table getMaster] getWidth]]
set table_height [microns [[$table getMaster] getHeight]]
set table_x [snap_down [expr {$die_width - $core_margin - $table_width}] 0.054]
place_instance $table $table_x $core_margin R0

# ----------------------------------------------------------------------------
# Update pipeline density
# ----------------------------------------------------------------------------
set free_area [expr {$core_width * $core_height - $macro_area}]
set average_density [expr {$cell_area / $free_area}]
set pipeline_density [expr {round(100 * $update_density_ratio * $average_density)}]
set channel_x0 [expr {$west_x + $bank_width + $macro_halo}]
set channel_x1 [expr {$east_x - $macro_halo}]
create_blockage -region [list $channel_x0 $column_y $channel_x1 [expr {$column_y + $column_height}]] \
    -max_density $pipeline_density
utl::info FLW 12 [format "Update pipeline held to %d%%, block average %.0f%%." \
    $pipeline_density [expr {100 * $average_density}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North pins stand above the logic between the columns and east of them,
# and the scheduler pins take the east edge above the leakage table.
place_pin_groups north [expr {$west_x + $bank_width + $macro_halo}] \
    [expr {$die_width - $core_margin}] 1.0
place_pin_groups east [expr {$core_margin + $table_height + $macro_halo}] \
    [expr {$die_height - $core_margin}] 1.0
