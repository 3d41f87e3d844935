# ============================================================================
# route_partitions.tcl
# Partition clock balance on global-route parasitics
# ============================================================================

# The balance of the clock tree stage is reported again with global-route
# parasitics. Delay buffers added or taken out here, in incremental rounds
# of the global router, moved the partitions by 170 ps instead of one
# buffer's delay, so the stage only reports.
source flow/partition_clock.tcl

set partition_pins [partition_pins]
set register_pins [register_clock_pins]
puts [format "Routed clock balance: registers %.1f ps, partitions %.1f ps" \
    [mean_register_arrival] [mean_partition_latency]]
write_partition_report $build_dir/route_partitions.rpt
