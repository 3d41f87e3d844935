# ============================================================================
# common.tcl
# Views, constraints and reports shared by the stages
# ============================================================================

source flow/libraries.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::partition_lefs] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    if {$corner eq "slow"} {
        set libs [concat $::slow_libs $::partition_slow_libs]
    } else {
        set libs [concat $::fast_libs $::partition_fast_libs]
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    # The platform's clock wire resistance is 2.7 times that of M5, where
    # the tree runs, and would overstate clock latency.
    set_wire_rc -clock -layer M5
    if {[info exists ::signal_wire_layer]} {
        set_wire_rc -signal -layer $::signal_wire_layer
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reading stops on any SDC command whose object list matches nothing, so
# that a renamed port or register fails the run instead of losing its
# constraint.
proc read_level_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.$} $messages]
    if {$unmatched > 0} {
        utl::error FLW 1 "$unmatched SDC object lists in $sdc_file match nothing."
    }

    # Derates and uncertainty as signed off, so that placement and its
    # reports see the same margins.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    foreach master $::macro_masters {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells] > 0} {
            set_timing_derate -early 0.90 -cell_delay $cells
            set_timing_derate -late  1.10 -cell_delay $cells
        }
    }
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold  8  [all_clocks]
}

# A partition may hold a setup reserve on chosen endpoints, as extra
# uncertainty on their clock pins. It is applied after every reading of the
# SDC by the stages that repair timing.
proc apply_setup_reserve {} {
    if {[info exists ::reserve_setup_pins]} {
        set_clock_uncertainty -setup [expr {35 + $::reserve_setup_ps}] \
            [get_pins $::reserve_setup_pins]
    }
}

# Port budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival), and that register is chosen when the SDC is read. Read
# before parasitics were estimated, the engine's choice made its final
# report put the scheduler input 42.3 ps later than sign-off did (-25.7 ps
# against +16.6 ps); at global route repair chased that input 127.5 ps
# short, and the sample inputs' hold looked met in the flow and missed by
# 6.4 ps at sign-off (run E18). Every stage
# that times on estimated or extracted parasitics reads the SDC again once
# they are in place; the loads that it sets stay on the ports.
# The stages that repair timing apply the setup reserve again; the final
# reports and the slew swaps time without it, as before.
proc read_constraints_on_parasitics {{reserve 1}} {
    read_level_constraints $::env(SDC_FILE)
    if {$reserve} {
        apply_setup_reserve
    }
    set_propagated_clock [all_clocks]
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        utl::error FLW 2 "The constraints leave timing checks open."
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc write_timing_reports {stage} {
    set prefix $::build_dir/$stage
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $prefix.setup_paths.rpt
    set channel [open $prefix.timing.rpt w]
    puts $channel "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $channel "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $channel "setup_violations [sta::endpoint_violation_count max]"
    close $channel
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# write_timing_model gives each input one set of checks and delays, taken at
# the one transition that the session sets. A slower edge at the parent
# makes the block's first stage slower than its view says (run E21: 343 ps
# behind a top wire at 320 ps, against the 80 ps that the lane's view was
# written with; flat timing -70.6 ps). Each data input of the written model
# therefore gets that transition as its max_transition, in the library's
# time unit, so that the parent's repair and sign-off hold every edge into
# the block to what its view was made for. The clocks keep the kit's limit.
proc limit_view_input_transitions {lib_file transition_ps clock_ports} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"\s*;} $text]} {
        utl::error FLW 50 "$lib_file: time unit other than 1ps."
    }
    set output {}
    set pin {}
    set limited 0
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? $name : {}}]
        }
        lappend output $line
        if {$pin ne {} && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]
            && [lsearch -exact $clock_ports $pin] < 0} {
            lappend output "${indent}max_transition : [format %.1f $transition_ps];"
            incr limited
        }
    }
    if {$limited == 0} {
        utl::error FLW 51 "$lib_file: no data input to limit."
    }
    set channel [open $lib_file w]
    puts $channel [join $output \n]
    close $channel
    utl::info FLW 52 "$lib_file: max_transition $transition_ps ps on $limited inputs."
}
