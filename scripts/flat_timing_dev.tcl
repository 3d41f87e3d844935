# ============================================================================
# flat_timing_dev.tcl
# Netlist and estimated SPEF of an unfinished level
# ============================================================================

source flow/libraries.tcl
suppress_message STA 1212

set level  $::env(LEVEL)
set output $::env(OUTPUT_DIR)

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty $lib
}
if {$level eq "srs_engine"} {
    read_liberty build/srs_lane/srs_lane_slow.lib
    read_liberty build/srs_tracker/srs_tracker_slow.lib
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# As flow/finish.tcl writes it, without fillers, decaps and taps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $output/final.v

# ----------------------------------------------------------------------------
# Placement parasitics
# ----------------------------------------------------------------------------
# The wire settings of set_parasitic_estimates in flow/common.tcl.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$level eq "srs_engine"} {
    set_wire_rc -signal -layer M6
}
estimate_parasitics -placement -spef_file $output/final.spef
