# ============================================================================
# corner_spef.tcl
# Parasitics of a finished level for one corner
# ============================================================================

source flow/common.tcl

set corner   $::env(CORNER)
set database [file normalize $build_dir/final.odb]
set output   [file normalize $::env(SPEF_FILE)]
set work_dir [file normalize $::env(WORK_DIR)]

read_physical_views
read_db $database

# ASAP7 has one set of extraction rules, so each corner is extracted with
# them under its own name and the files agree value for value.
define_process_corner -ext_model_index 0 $corner

# The extractor leaves a capacitance table in the working folder. Each
# session works in a folder of its own, so that the corners of one level can
# run side by side.
file mkdir $work_dir
cd $work_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
file delete $design_top.totCap
