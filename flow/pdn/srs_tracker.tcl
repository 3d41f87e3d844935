# ============================================================================
# srs_tracker.tcl
# Tracker grid, rails, vertical M5 and horizontal M6 straps
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
    -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $strap_pitch_m6 \
    -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins are M4 bars across the macro, joined by the M5 straps
# that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
