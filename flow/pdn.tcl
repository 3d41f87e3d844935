# ============================================================================
# pdn.tcl
# Taps, supply connections and power grid of one level
# ============================================================================

source flow/common.tcl

read_physical_views
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps every 25 um in a checkerboard keep every cell within the 30 um tap
# distance along both wells, in the short rows beside macros too.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid of the level
# ----------------------------------------------------------------------------
source flow/pdn/$level.tcl
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance must have both supplies on their nets, and each net must
# reach its pins without a floating piece.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    utl::error FLW 40 "$unconnected supply pins are not connected."
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pdn_$net.rpt
}

write_db $build_dir/pdn.odb
