# ============================================================================
# srs_tracker_eco.toml
# Tracker sign-off configuration, stale-entry restart revision
# ============================================================================

include = "signoff/srs_tracker.limits.toml"
design  = "eco/srs_tracker_eco.json"

# A trial build in another folder is signed off with -D revision=FOLDER.
[vars]
revision = "build/eco/srs_tracker"

# The resynthesized patched netlist, so that equiv is the ECO's proof
[files]
synth = "$revision/synth.v"
odb   = "$revision/final.odb"
gds   = "$revision/final.gds"

# ============================================================================
# Frozen base
# ============================================================================

# The ECO adds the restart select and compare in stage F, the measurement
# register beside it and the held limit. Each new register is a new sink of
# an existing clock leaf. The check passes over fillers, so those that give
# way to the new cells need no entry.
[frozen]
start  = "build/srs_tracker/final.odb"
keep   = ["clock_tree", "pins", "outline", "placement"]
except = ["age_limit_held*", "u_pipeline.f_power_inverted*"]
reason = "age_limit_held and u_pipeline.f_power_inverted are the patch's registers, each added to an existing clock leaf"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/srs_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_tracker_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports, half the period in either mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scheduler, the top's 765 ps and 60 ps for the top's port buffer and wire
[[timing.port]]
name      = "sched_*"
modes     = ["func"]
input_ns  = [0.0, 0.825]
output_ns = [0.0, 0.825]

# Ports to and from top registers, 40% of the cycle outside the tracker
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

# The kit's fakeregfile model has other port names than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The kit's fakeram model ORs the written word into the old one.
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Memories of the rest of the engine, simulated by the top's testbench
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ============================================================================
# Structure and scan
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["report_data[32]", "report_data[33]", "report_data[34]", "report_data[35]", "report_data[36]", "report_data[37]", "report_data[38]",
          "report_data[52]", "report_data[53]", "report_data[54]", "report_data[55]", "report_data[56]", "report_data[57]", "report_data[58]",
          "report_data[63]"]
reason = "the tracker needs neither the delay, subband nor occasion of a report, and bit 63 is reserved"

[[allow]]
what   = "unread_input"
names  = ["sched_req_data[75]", "sched_req_data[76]", "sched_req_data[77]", "sched_req_data[78]", "sched_req_data[79]"]
reason = "reserved bits of the scheduler request, ignored as the interface states"

[[allow]]
what   = "constant_output"
names  = ["sched_rsp_data[11]", "sched_rsp_data[12]", "sched_rsp_data[13]", "sched_rsp_data[14]", "sched_rsp_data[15]",
          "sched_rsp_data[60]", "sched_rsp_data[61]", "sched_rsp_data[62]", "sched_rsp_data[63]"]
reason = "reserved bits of the scheduler response, always 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan, and the RTL ties the chain outputs low"

# ============================================================================
# Power
# ============================================================================

# The grid is fed over the tracker's own M6 supply pins, where the top joins it.
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeram7_256x32    = 0.8

# ============================================================================
# Limits of the change
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300
