# ============================================================================
# srs_tracker_func.sdc
# Tracker constraints, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# The filter banks and the leakage table have only a typical Liberty view,
# so they get twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# ============================================================================
# Port budgets, from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scheduler, straight to the east pins
set sched_inputs  [get_ports {sched_req_data* sched_req_valid sched_rsp_ready}]
set sched_outputs [get_ports {sched_req_ready sched_rsp_data* sched_rsp_valid}]
set_input_delay  {*}$outside -max 825 $sched_inputs
set_input_delay  {*}$outside -min 0   $sched_inputs
set_output_delay {*}$outside -max 825 $sched_outputs
set_output_delay {*}$outside -min 0   $sched_outputs

# Reset, reports, settings and table commands from top registers
set top_inputs [get_ports {rst_n report_valid report_data* report_last symbol_pulse filter_shift* power_shift* age_tick* power_floor* leak_threshold* age_limit* table_request table_write table_address* table_wdata*}]
set top_outputs [get_ports {report_ready table_ack table_rdata* init_done}]
set_input_delay  {*}$outside -max 470 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 470 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# Scan chains
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 588 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 588 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
