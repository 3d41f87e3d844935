# Sounding lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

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
# run of release 1.0 (14.19 mW of 44.07 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.0
