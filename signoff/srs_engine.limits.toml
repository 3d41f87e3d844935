# Engine top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan ports, half the period outside in either mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional interfaces
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained lane throughput from the testbench workload
[[goal]]
figure = "bench_re_cycles"
max = 8.0

# Die outline at RTL freeze: the 3:2 rectangle around four lanes at 54%
# and the tracker at 52% starting utilization, with channels of at most
# 12 um (384.912 x 257.04 um = 98,938 um2)
[[goal]]
figure = "die_area_um2"
max = 99000.0
