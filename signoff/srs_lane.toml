# ============================================================================
# srs_lane.toml
# Sounding lane partition sign-off configuration
# ============================================================================

include = "signoff/srs_lane.limits.toml"
design  = "designs/srs_lane.json"

[files]
synth = "build/srs_lane/synth.v"
odb   = "build/srs_lane/final.odb"
gds   = "build/srs_lane/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/srs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_lane_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports, half the period in either mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Sample stream, the top's 530 ps and 220 ps of top wire to the west pins
[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Ports to and from top registers, 40% of the cycle outside the lane
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Macros
# ============================================================================

# The kit's fakeram model ORs the written word into the old one.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The kit's fakeregfile model has other port names than its LEF.
[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Memories of the rest of the engine, simulated by the top's testbench
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["report_data[63]"]
reason = "bit 63 is reserved as 0"

[[allow]]
what   = "constant_output"
names  = ["report_data[45]", "report_data[46]"]
reason = "the port field is 0 from every lane, and the top's report arbiter writes the granted port into it"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan, and the RTL ties the chain outputs low"

# ============================================================================
# Power
# ============================================================================

# The grid is fed over the lane's own M5 supply pins, where the top joins it.
[power]
mode = "func"
macro_mw.fakeram_256x128   = 1.5
macro_mw.fakeregfile_32x46 = 0.8
