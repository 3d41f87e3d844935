# ============================================================================
# srs_engine.tcl
# Engine grid from rails to the M7 supply pins
# ============================================================================

# Rails and M5 straps serve the top's own rows. M6 straps cross the lanes,
# M7 straps cross the tracker, and the M7 straps are the engine's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
    -offset 1.5 -extend_to_boundary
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
