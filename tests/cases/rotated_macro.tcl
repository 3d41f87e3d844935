# ============================================================================
# rotated_macro.tcl
# Placed lane with one macro turned by 90 degrees
# ============================================================================
#
# openroad -exit tests/cases/rotated_macro.tcl writes the database that
# scripts/check_floorplan.py must refuse.

set input  build/srs_lane/place.odb
set output build/srs_lane/rotated_macro.odb

read_db $input
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
write_db $output
