# ============================================================================
# srs_engine.tcl
# Engine grid from rails to the M7 supply pins
# ============================================================================

# Rails and M5 straps serve the top's own rows. M6 straps cross the lanes,
# M7 straps cross the tracker, and the M7 straps are the engine's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every strap_pitch_m5, each stepped along its tracks, by the
# least number of them, until it keeps clear of the lanes' M5 pins: between
# the rows a pair runs from one lane's pin edge to the other's, and where it
# stood over a pin, the router could leave the pin only by a cut to M4 at
# the lane's edge (run E13: 14 pairs, about 56 router markers along the
# lower lanes' pin edge). The lane columns stand 149.04 um apart, not a
# multiple of the pitch, so no single offset keeps off both columns' pins.
set block  [ord::get_db_block]
set scale  [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($scale)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($scale)}]
set m5_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "srs_lane"} continue
    foreach iterm [$inst getITerms] {
        set mpins [[$iterm getMTerm] getMPins]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [llength $mpins] == 0} continue
        set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
        if {$layer ne "M5"} continue
        set box [$iterm getBBox]
        lappend m5_pins [list [expr {[$box xMin] / double($scale)}] \
            [expr {[$box xMax] / double($scale)}]]
    }
}
proc m5_pair_clear {centre} {
    # The pair spans from half a strap west of its centre line to its
    # second strap's east edge, and keeps 0.1 um from a pin on either side.
    set west [expr {$centre - 0.06 - 0.1}]
    set east [expr {$centre + 0.252 + 0.1}]
    foreach pin $::m5_pins {
        lassign $pin pin_x0 pin_x1
        if {$pin_x1 > $west && $pin_x0 < $east} {
            return 0
        }
    }
    return 1
}
set m5_track 0.048
set moved 0
for {set centre [expr {$core_x0 + 1.5}]} {$centre < $core_x1 - 0.3} \
        {set centre [expr {$centre + $strap_pitch_m5}]} {
    set placed $centre
    for {set step 1} {![m5_pair_clear $placed] && $step <= 30} {incr step} {
        foreach sign {-1 1} {
            set placed [expr {$centre + $sign * $step * $m5_track}]
            if {[m5_pair_clear $placed]} break
        }
    }
    if {![m5_pair_clear $placed]} {
        utl::error FLW 41 [format "No free M5 tracks for the strap pair near %.3f um." $centre]
    }
    if {$placed != $centre} {
        incr moved
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
        -offset [expr {$placed - $core_x0}] -number_of_straps 1 -extend_to_boundary
}
utl::info FLW 42 "$moved M5 strap pairs stepped off the lanes' M5 pins."
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $strap_pitch_m6 \
    -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 \
    -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the M6 to M7 cuts closer than the spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Lanes join on their M5 pins, the tracker on its M6 pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells srs_lane \
    -orient {R0 MX}
add_pdn_connect -grid lanes -layers {M5 M6}

define_pdn_grid -name tracker -voltage_domains CORE -macro -cells srs_tracker
add_pdn_connect -grid tracker -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram7_128x64 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
