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
reason = "asynchronous resets into the asynchronous clear of srs_reset_sync chains, released through their two stages: rst_n into the core domain's and the APB slave's on pclk, presetn into the APB domain's"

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
# Written by scripts/power_sources.py: a 10 by 7 grid at a 40 um pitch,
# centred on the die, each point on the nearest M7 strap of its net.
sources.VDD = [
    ["M7", 12.032, 7.44], ["M7", 51.632, 7.44], ["M7", 91.232, 7.44], ["M7", 130.832, 7.44],
    ["M7", 170.432, 7.44], ["M7", 210.032, 7.44], ["M7", 249.632, 7.44], ["M7", 292.832, 7.44],
    ["M7", 332.432, 7.44], ["M7", 372.032, 7.44], ["M7", 12.032, 47.44], ["M7", 51.632, 47.44],
    ["M7", 91.232, 47.44], ["M7", 130.832, 47.44], ["M7", 170.432, 47.44], ["M7", 210.032, 47.44],
    ["M7", 249.632, 47.44], ["M7", 292.832, 47.44], ["M7", 332.432, 47.44], ["M7", 372.032, 47.44],
    ["M7", 12.032, 87.44], ["M7", 51.632, 87.44], ["M7", 91.232, 87.44], ["M7", 130.832, 87.44],
    ["M7", 170.432, 87.44], ["M7", 210.032, 87.44], ["M7", 249.632, 87.44], ["M7", 292.832, 87.44],
    ["M7", 332.432, 87.44], ["M7", 372.032, 87.44], ["M7", 12.032, 127.44], ["M7", 51.632, 127.44],
    ["M7", 91.232, 127.44], ["M7", 130.832, 127.44], ["M7", 170.432, 127.44], ["M7", 210.032, 127.44],
    ["M7", 249.632, 127.44], ["M7", 292.832, 127.44], ["M7", 332.432, 127.44], ["M7", 372.032, 127.44],
    ["M7", 12.032, 167.44], ["M7", 51.632, 167.44], ["M7", 91.232, 167.44], ["M7", 130.832, 167.44],
    ["M7", 170.432, 167.44], ["M7", 210.032, 167.44], ["M7", 249.632, 167.44], ["M7", 292.832, 167.44],
    ["M7", 332.432, 167.44], ["M7", 372.032, 167.44], ["M7", 12.032, 207.44], ["M7", 51.632, 207.44],
    ["M7", 91.232, 207.44], ["M7", 130.832, 207.44], ["M7", 170.432, 207.44], ["M7", 210.032, 207.44],
    ["M7", 249.632, 207.44], ["M7", 292.832, 207.44], ["M7", 332.432, 207.44], ["M7", 372.032, 207.44],
    ["M7", 12.032, 247.44], ["M7", 51.632, 247.44], ["M7", 91.232, 247.44], ["M7", 130.832, 247.44],
    ["M7", 170.432, 247.44], ["M7", 210.032, 247.44], ["M7", 249.632, 247.44], ["M7", 292.832, 247.44],
    ["M7", 332.432, 247.44], ["M7", 372.032, 247.44],
]
sources.VSS = [
    ["M7", 11.36, 7.44], ["M7", 50.96, 7.44], ["M7", 90.56, 7.44], ["M7", 130.16, 7.44],
    ["M7", 169.76, 7.44], ["M7", 212.96, 7.44], ["M7", 252.56, 7.44], ["M7", 292.16, 7.44],
    ["M7", 331.76, 7.44], ["M7", 371.36, 7.44], ["M7", 11.36, 47.44], ["M7", 50.96, 47.44],
    ["M7", 90.56, 47.44], ["M7", 130.16, 47.44], ["M7", 169.76, 47.44], ["M7", 212.96, 47.44],
    ["M7", 252.56, 47.44], ["M7", 292.16, 47.44], ["M7", 331.76, 47.44], ["M7", 371.36, 47.44],
    ["M7", 11.36, 87.44], ["M7", 50.96, 87.44], ["M7", 90.56, 87.44], ["M7", 130.16, 87.44],
    ["M7", 169.76, 87.44], ["M7", 212.96, 87.44], ["M7", 252.56, 87.44], ["M7", 292.16, 87.44],
    ["M7", 331.76, 87.44], ["M7", 371.36, 87.44], ["M7", 11.36, 127.44], ["M7", 50.96, 127.44],
    ["M7", 90.56, 127.44], ["M7", 130.16, 127.44], ["M7", 169.76, 127.44], ["M7", 212.96, 127.44],
    ["M7", 252.56, 127.44], ["M7", 292.16, 127.44], ["M7", 331.76, 127.44], ["M7", 371.36, 127.44],
    ["M7", 11.36, 167.44], ["M7", 50.96, 167.44], ["M7", 90.56, 167.44], ["M7", 130.16, 167.44],
    ["M7", 169.76, 167.44], ["M7", 212.96, 167.44], ["M7", 252.56, 167.44], ["M7", 292.16, 167.44],
    ["M7", 331.76, 167.44], ["M7", 371.36, 167.44], ["M7", 11.36, 207.44], ["M7", 50.96, 207.44],
    ["M7", 90.56, 207.44], ["M7", 130.16, 207.44], ["M7", 169.76, 207.44], ["M7", 212.96, 207.44],
    ["M7", 252.56, 207.44], ["M7", 292.16, 207.44], ["M7", 331.76, 207.44], ["M7", 371.36, 207.44],
    ["M7", 11.36, 247.44], ["M7", 50.96, 247.44], ["M7", 90.56, 247.44], ["M7", 130.16, 247.44],
    ["M7", 169.76, 247.44], ["M7", 212.96, 247.44], ["M7", 252.56, 247.44], ["M7", 292.16, 247.44],
    ["M7", 331.76, 247.44], ["M7", 371.36, 247.44],
]

macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram_256x64  = 0.8
