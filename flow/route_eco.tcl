# ============================================================================
# route_eco.tcl
# Threshold swaps for the last slew violations
# ============================================================================

# Extraction drops the router's patches from the database in memory, so the
# swaps are found in one session and applied to the routed database in a
# second one (ECO_APPLY set). A swap to a lower threshold keeps the
# footprint, so no cell moves and no wire changes.
source flow/common.tcl

read_physical_views
set swap_file $build_dir/route_eco_swaps.tcl

if {[info exists ::env(ECO_APPLY)]} {
    read_db $build_dir/route.odb
    source $swap_file
    write_db $build_dir/route_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Slew at the slow corner on extracted parasitics
# ----------------------------------------------------------------------------
foreach lib [concat $slow_libs $partition_slow_libs] {
    read_liberty $lib
}
read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_spef $build_dir/route_eco.spef
read_spef $build_dir/route_eco.spef
read_constraints_on_parasitics 0
file delete $design_top.totCap

# Each driver of a net with a slew violation is swapped to the next lower
# threshold of its size, RVT to LVT and LVT to SLVT, until no violation is
# left or no driver can go lower.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc slew_violators {} {
    set report $::build_dir/route_eco_slew.rpt
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [read $channel]]
    close $channel
    return [lmap {line pin} $pins {set pin}]
}

set swaps {}
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
                            -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set drivers [$inst getName] $inst
        }
    }
    puts "Slew round $round: [dict size $drivers] drivers of violating nets"
    set changed 0
    dict for {name inst} $drivers {
        set master [faster_master [[$inst getMaster] getName]]
        if {$master eq ""} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set swaps $name $master
        incr changed
    }
    if {$changed == 0} {
        break
    }
}

set channel [open $swap_file w]
puts $channel "# Written by flow/route_eco.tcl: threshold swaps on the routed database"
dict for {name master} $swaps {
    puts $channel "\[\[ord::get_db_block\] findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
close $channel

set channel [open $build_dir/route_eco.rpt w]
puts $channel "swapped_cells [dict size $swaps]"
puts $channel "slew_violations_left [llength [slew_violators]]"
close $channel
