# ============================================================================
# srs_lane.tcl
# Lane grid, M1 and M2 rails with vertical M5 straps
# ============================================================================

# Bank column alignment
# The bank memories' M4 supply bars are 6.08 um long, and their drop is set
# by the M4 bars and the M4 to M5 cuts of the straps that cross them (1.04%
# with one pair, run R4, and 1.003% with one at each end, run R7). The
# strap pattern is therefore shifted so that its first pair enters each
# bank just inside the west end of the bars and the next pair, one pitch on,
# just inside the east end, and one more pair runs over the middle of the
# column. Three pairs then cross every bank without denser straps over the
# rest of the lane.
set block   [ord::get_db_block]
set scale   [$block getDbUnitsPerMicron]
set core_x  [expr {[[$block getCoreArea] xMin] / double($scale)}]
set bank_x  inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set bank_x [expr {min($bank_x, [[$inst getBBox] xMin] / double($scale))}]
    }
}
set strap_offset [expr {fmod($bank_x + $bank_strap_inset - $core_x, $strap_pitch_m5)}]
puts [format "M5 strap offset %.3f um for the bank column at %.3f um" $strap_offset $bank_x]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
    -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
    -offset [expr {$bank_x + $bank_middle_inset - $core_x}] -number_of_straps 1 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro supply pins are M4 bars across the macro, joined by the M5 straps
# that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
