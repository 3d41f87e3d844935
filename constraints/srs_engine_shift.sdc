# ============================================================================
# srs_engine_shift.sdc
# Engine top-level constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# Core clock ports, half the shift period
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs [get_ports {sample* report_tready sched_req_data* sched_req_valid sched_rsp_ready scan_en} -filter "direction == input"]
set core_outputs [get_ports {sample* report_tdata* report_tvalid report_tlast sched_req_ready sched_rsp_data* sched_rsp_valid} -filter "direction == output"]
for {set bit 0} {$bit < 24} {incr bit} {
    lappend core_inputs  [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# APB clock ports, half the shift period
# ============================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[24]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[24]}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Crossings between pclk and clk
# ============================================================================

# Every path between the two clocks is part of the four-phase handshake of
# the APB bridge, whose held words are sampled only after the synchronized
# strobe. The functional bound of one clk period is kept in this mode too.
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
# release is synchronized there. The functional bound of one clk period is
# kept in this mode too.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n presetn}]

# The release is sampled by the synchronizer, so removal has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]
