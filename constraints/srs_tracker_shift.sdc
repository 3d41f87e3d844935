# ============================================================================
# srs_tracker_shift.sdc
# Tracker constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# Every port, half the shift period
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 5000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
