# ============================================================================
# srs_lane_func.sdc
# Sounding lane constraints, functional mode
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

# The symbol buffers and bin banks have only a typical Liberty view, so they
# get twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# ============================================================================
# Port budgets, from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream from the west pins
set sample_inputs [get_ports {sample_tdata* sample_tvalid sample_tlast sample_tuser*}]
set_input_delay  {*}$outside -max 750 $sample_inputs
set_input_delay  {*}$outside -min 0   $sample_inputs
set_output_delay {*}$outside -max 750 [get_ports sample_tready]
set_output_delay {*}$outside -min 0   [get_ports sample_tready]

# Reset, sequencer and arbiter at the top
set top_inputs [get_ports {rst_n sof_credit command_* desc_* report_ready}]
set top_outputs [get_ports {sof_valid sof_occasion* sof_sequence* head_* search_done frame_error report_valid report_data* report_last}]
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
