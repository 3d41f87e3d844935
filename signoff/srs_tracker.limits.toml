# Tracker partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Release 1.1, power recovery: standard-cell power at TT over the workload
# run of release 1.0 (4.83 mW of 52.08 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.5
