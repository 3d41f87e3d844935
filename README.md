# Genova-SRS

Genova-SRS is the uplink sounding reference signal (SRS) beam-measurement
engine of one 200 MHz carrier of a 5G mmWave baseband, implemented on ASAP7
at 850 MHz. Four sounding lanes, one per digital receive port, correlate each
received symbol with the Zadoff-Chu sequence of its occasion and report the
delay and power of every user's strongest path in each of four subbands. A
tracker filters these reports into a 64-user by 32-beam power table and
answers scheduler queries with up to four users that can share a slot. The
top level holds the APB registers, the per-user configuration and the report
queue. The lane (`srs_lane`, placed four times) and the tracker
(`srs_tracker`) are hardened partitions under the top (`srs_engine`), with
35 SRAM macros in all.

![Placed sounding lane](runs/images/srs_lane_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

SIGNOFF_STATUS

## Targets and results

TARGETS_TABLE

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
read in place.

## Building and testing

The test command is `.ci/run`. It runs the function checks of every level
(lock, design, bench and mutants), the lane's flow through global placement,
the early constraint checks of every level and the floorplan and scan check.

The main `make` targets are listed below.

| Target | Result |
|---|---|
| `make synth-lane`, `synth-tracker`, `synth-engine` | synthesized netlist of a level |
| `make place-lane`, `place-tracker`, `place-engine` | placed database of a level |
| `make place` | every level placed |
| `make ci-place` | the lane through global placement, as CI runs it |

Reference model and vectors: `python3 model/gen_cases.py` rewrites
`tests/cases`, and `signoff run signoff/srs_engine.toml --only bench` runs the
testbench.
