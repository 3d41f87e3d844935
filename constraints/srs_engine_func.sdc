# ============================================================================
# srs_engine_func.sdc
# Engine top-level constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The configuration memory and the report queue have only a typical Liberty
# view, so they get twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Core clock interfaces, from the mean arrival of clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Sample streams, west edge
set sample_inputs [get_ports {sample*_tdata* sample*_tvalid sample*_tlast sample*_tuser*}]
set_input_delay  {*}$core_outside -max 530 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_output_delay {*}$core_outside -max 530 [get_ports sample*_tready]
set_output_delay {*}$core_outside -min 0   [get_ports sample*_tready]

# Report stream, north edge
set report_outputs [get_ports {report_tdata* report_tvalid report_tlast}]
set_input_delay  {*}$core_outside -max 470 [get_ports report_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports report_tready]
set_output_delay {*}$core_outside -max 470 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# Scheduler, east edge
set sched_inputs  [get_ports {sched_req_data* sched_req_valid sched_rsp_ready}]
set sched_outputs [get_ports {sched_req_ready sched_rsp_data* sched_rsp_valid}]
set_input_delay  {*}$core_outside -max 765 $sched_inputs
set_input_delay  {*}$core_outside -min 0   $sched_inputs
set_output_delay {*}$core_outside -max 765 $sched_outputs
set_output_delay {*}$core_outside -min 0   $sched_outputs

# Scan chains of the core domain, bits 23 to 0
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core_outside -max 588 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 588 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ============================================================================
# APB clock interfaces, from the mean arrival of pclk
# ============================================================================

set apb_outside [at_mean_arrival pclk]

# APB slave, north edge
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan chain of the APB domain, bit 24
set_input_delay  {*}$apb_outside -max 5000 [get_ports {scan_in[24]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[24]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[24]}]

# ============================================================================
# Crossings between pclk and clk
# ============================================================================

# Every path between the two clocks is part of the four-phase handshake of
# the APB bridge, whose address, data and response words are held while the
# request or acknowledge is up. One clk period bounds them all. A held word
# then lands at least one period before the register that the synchronized
# strobe enables takes it, whatever the phase of the two clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk]  -to [get_clocks pclk]

# The receiving register is a synchronizer first stage or is enabled by one,
# so hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn clear their reset synchronizers asynchronously, and the
# release is synchronized there. One clk period bounds the assertion so that
# both stages of each synchronizer clear within one cycle.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n presetn}]

# The release is sampled by the synchronizer, so removal has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]
