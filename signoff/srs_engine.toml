# ============================================================================
# srs_engine.toml
# Engine top-level sign-off configuration
# ============================================================================

include = "signoff/srs_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/srs_engine/synth.v"
odb   = "build/srs_engine/final.odb"
gds   = "build/srs_engine/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/srs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_engine_shift.sdc"]

# ============================================================================
# Hardened partitions
# ============================================================================

[[macro]]
name = "srs_lane"
lef  = "build/srs_lane/srs_lane.lef"
gds  = "build/srs_lane/final.gds"
lib  = { slow = "build/srs_lane/srs_lane_slow.lib", typical = "build/srs_lane/srs_lane_typical.lib", fast = "build/srs_lane/srs_lane_fast.lib" }

[[macro]]
name = "srs_tracker"
lef  = "build/srs_tracker/srs_tracker.lef"
gds  = "build/srs_tracker/final.gds"
lib  = { slow = "build/srs_tracker/srs_tracker_slow.lib", typical = "build/srs_tracker/srs_tracker_typical.lib", fast = "build/srs_tracker/srs_tracker_fast.lib" }

# ============================================================================
# Memories
# ============================================================================

# The kit's fakeram models OR the written word into the old one, and
# fakeram7_128x64 ships only an empty stub.
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The kit's fakeregfile models have other port names than their LEFs.
[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ============================================================================
# Crossings and structure
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["apb_request_reg", "apb_acknowledge_reg", "apb_busy_reg"]
reason = "request, acknowledge and busy level of the four-phase APB handshake, each into a two-stage srs_sync of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["apb_request_address*", "apb_request_write_reg", "apb_request_wdata*"]
reason = "address, direction and write data, held by the APB slave while its request is up and taken by the bridge core behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["apb_response_rdata*", "apb_response_error_reg", "apb_response_abort_reg"]
reason = "read data, error and abort, held by the bridge core while its acknowledge is up and taken by the APB slave behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_lane*.report_data[63]"]
reason = "bit 63 of a lane's report is reserved and tied to 0 inside the lane, so the lane's timing view gives it no arc and it reads as asynchronous"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, each into the asynchronous clear of its srs_reset_sync and released through its two stages"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset within a word is ignored, as the interface states"

[[allow]]
what   = "constant_output"
names  = ["report_tdata[63]", "sched_rsp_data[11]", "sched_rsp_data[12]", "sched_rsp_data[13]",
          "sched_rsp_data[14]", "sched_rsp_data[15]", "sched_rsp_data[60]", "sched_rsp_data[61]",
          "sched_rsp_data[62]", "sched_rsp_data[63]"]
reason = "reserved bits of the report and of the scheduler response, always 0"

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

[power]
mode = "func"
# The M7 straps are fed at a 40 um pitch, in place of the chip's bumps.
# Written by scripts/power_sources.py: one feed point every 40 um
# on the nearest M7 strap of each supply net.
sources.VDD = [
    ["M7", 15.632, 20.0], ["M7", 15.632, 60.0], ["M7", 15.632, 100.0], ["M7", 15.632, 140.0],
    ["M7", 15.632, 180.0], ["M7", 15.632, 220.0], ["M7", 58.832, 20.0], ["M7", 58.832, 60.0],
    ["M7", 58.832, 100.0], ["M7", 58.832, 140.0], ["M7", 58.832, 180.0], ["M7", 58.832, 220.0],
    ["M7", 102.032, 20.0], ["M7", 102.032, 60.0], ["M7", 102.032, 100.0], ["M7", 102.032, 140.0],
    ["M7", 102.032, 180.0], ["M7", 102.032, 220.0], ["M7", 145.232, 20.0], ["M7", 145.232, 60.0],
    ["M7", 145.232, 100.0], ["M7", 145.232, 140.0], ["M7", 145.232, 180.0], ["M7", 145.232, 220.0],
    ["M7", 177.632, 20.0], ["M7", 177.632, 60.0], ["M7", 177.632, 100.0], ["M7", 177.632, 140.0],
    ["M7", 177.632, 180.0], ["M7", 177.632, 220.0], ["M7", 220.832, 20.0], ["M7", 220.832, 60.0],
    ["M7", 220.832, 100.0], ["M7", 220.832, 140.0], ["M7", 220.832, 180.0], ["M7", 220.832, 220.0],
    ["M7", 264.032, 20.0], ["M7", 264.032, 60.0], ["M7", 264.032, 100.0], ["M7", 264.032, 140.0],
    ["M7", 264.032, 180.0], ["M7", 264.032, 220.0], ["M7", 296.432, 20.0], ["M7", 296.432, 60.0],
    ["M7", 296.432, 100.0], ["M7", 296.432, 140.0], ["M7", 296.432, 180.0], ["M7", 296.432, 220.0],
    ["M7", 339.632, 20.0], ["M7", 339.632, 60.0], ["M7", 339.632, 100.0], ["M7", 339.632, 140.0],
    ["M7", 339.632, 180.0], ["M7", 339.632, 220.0], ["M7", 381.072, 20.0],
]
sources.VSS = [
    ["M7", 14.96, 20.0], ["M7", 14.96, 60.0], ["M7", 14.96, 100.0], ["M7", 14.96, 140.0],
    ["M7", 14.96, 180.0], ["M7", 14.96, 220.0], ["M7", 58.16, 20.0], ["M7", 58.16, 60.0],
    ["M7", 58.16, 100.0], ["M7", 58.16, 140.0], ["M7", 58.16, 180.0], ["M7", 58.16, 220.0],
    ["M7", 101.36, 20.0], ["M7", 101.36, 60.0], ["M7", 101.36, 100.0], ["M7", 101.36, 140.0],
    ["M7", 101.36, 180.0], ["M7", 101.36, 220.0], ["M7", 144.56, 20.0], ["M7", 144.56, 60.0],
    ["M7", 144.56, 100.0], ["M7", 144.56, 140.0], ["M7", 144.56, 180.0], ["M7", 144.56, 220.0],
    ["M7", 176.96, 20.0], ["M7", 176.96, 60.0], ["M7", 176.96, 100.0], ["M7", 176.96, 140.0],
    ["M7", 176.96, 180.0], ["M7", 176.96, 220.0], ["M7", 220.16, 20.0], ["M7", 220.16, 60.0],
    ["M7", 220.16, 100.0], ["M7", 220.16, 140.0], ["M7", 220.16, 180.0], ["M7", 220.16, 220.0],
    ["M7", 263.36, 20.0], ["M7", 263.36, 60.0], ["M7", 263.36, 100.0], ["M7", 263.36, 140.0],
    ["M7", 263.36, 180.0], ["M7", 263.36, 220.0], ["M7", 295.76, 20.0], ["M7", 295.76, 60.0],
    ["M7", 295.76, 100.0], ["M7", 295.76, 140.0], ["M7", 295.76, 180.0], ["M7", 295.76, 220.0],
    ["M7", 338.96, 20.0], ["M7", 338.96, 60.0], ["M7", 338.96, 100.0], ["M7", 338.96, 140.0],
    ["M7", 338.96, 180.0], ["M7", 338.96, 220.0], ["M7", 382.16, 20.0], ["M7", 382.16, 60.0],
    ["M7", 382.16, 100.0], ["M7", 382.16, 140.0], ["M7", 382.16, 180.0], ["M7", 382.16, 220.0],
]
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram_256x64  = 0.8
