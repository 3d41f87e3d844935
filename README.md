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

![Routed engine of run E46 (release run 12, commit c1e8a53): four lanes in two rows, the tracker in the south-east corner and the top's memories above it, metals M1 to M7](runs/srs_engine_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

**Release 1.0.** Release run 12, a clean checkout of commit c1e8a53 built
from an empty build folder with `make -k -j3 signoff` and the ECO
revision's targets beside it, is the source of the figures below.
`signoff` gives **`SIGNOFF PASS` at every level of both revisions**: the
lane, the tracker, the engine, the revised tracker and the revised engine,
whose figures that run recorded. The project's own checks pass on the same
databases: flat timing of both revisions at both corners in both modes
with the port register skew limit, the targets check at every level, the
scan shift simulation through every chain of every level of both
revisions, the four-state reset simulation and the ECO displacement
report. The closure history is in
[runs/backend_closure.rst](runs/backend_closure.rst), and the run table
in [runs/runs.rst](runs/runs.rst).

| Level | Revision | Verdict (release run 12) | Run |
|---|---|---|---|
| `srs_lane` | base | `SIGNOFF PASS`, setup +10.2 ps, hold +7.3 ps (also in release runs 2 to 4, 6, 7 and 10) | R13 |
| `srs_tracker` | base | `SIGNOFF PASS`, setup +6.7 ps, hold +7.4 ps (also in release runs 2 to 4, 6, 7 and 10) | T13 |
| `srs_tracker` | stale-entry restart | `SIGNOFF PASS`, setup +5.3 ps, hold +7.3 ps; 143 cells added, none moved (also in release run 10) | EE9 |
| `srs_engine` | base | `SIGNOFF PASS`, setup +16.3 ps, hold +9.1 ps; flat timing +3.2 ps setup, +7.3 ps hold | E46 |
| `srs_engine` | stale-entry restart | `SIGNOFF PASS`, setup +15.7 ps, hold +9.1 ps, top unchanged, figures recorded; flat timing +4.3 ps setup, +7.3 ps hold | E46 with EE9 |

[signoff/pending](signoff/pending) is empty: no check is pending. The
sign-off printouts of release run 12 are in
[runs/signoff/](runs/signoff) (`*_release12.txt`), and an excerpt of its
flat timing in [runs/flat_timing_release12.txt](runs/flat_timing_release12.txt).

Closed:

- Specification, interface, constraints, integration notes and design
  review documents, including the reviews of the engine's clock
  distribution and top grid.
- Bit-exact reference model, generated vectors and a self-checking
  testbench, passing on the RTL and, in sign-off's gate simulation, on the
  final netlists of every level. Coverage is above 98% of lines and
  branches at every level, and runs in CI.
- Full-size RTL of every level, and the stale-entry restart as a patch of
  the frozen RTL.
- `SIGNOFF PASS` from one clean checkout for the lane, the tracker and the
  engine, and for the revised tracker and revised engine (release run 12).
- The engine's clock distribution, top grid, floorplan and die-area goal:
  port register skew at most 54.6 ps against 60 ps in flat timing at both
  corners and in both modes, IR drop 1.83% at the top and 2.48% with the
  lane, outline 97,446 um2.
- Flat timing of both revisions at both corners in both modes (release run
  12): setup +3.2 ps (base) and +4.3 ps (revision), hold +7.3 ps.
- The stale-entry restart on the signed-off base: 143 cells added and none
  moved in the tracker and the top together, equivalence of every output,
  register and macro input with the patched RTL proved, the new flops on
  existing clock leaves and one existing chain, and the displacement
  report, seen to fail on five bad inputs in CI ([doc/eco.rst](doc/eco.rst)).
- `make handoff`: GDS, netlist, LEF, Liberty and SPEF per corner and SDC
  per mode of every level for both revisions
  ([doc/integration.rst](doc/integration.rst)).
- The project's own checks on release run 12's databases: flat timing,
  targets, scan shift through every chain of every level of both
  revisions, four-state reset simulation and the displacement report.

Open:

- The engine's inputs keep only a few picoseconds in flat timing (release
  run 12: +3.2 ps on `sched_req_valid` into the tracker's request gate,
  +3.7 ps on `sample3_tlast` into lane 3), since flat timing counts the
  input budgets from a register whose clock arrives 25.2 ps later than the
  one that the views leave to sign-off, and the specification does not yet
  fix the port budgets' reference.
- The lanes' line along the row channel is still 18 to 23 ps slower than
  the tree stage estimates (its route through M2 around the lanes' pins,
  where M4 is full), which the estimate does not model.
- Buffers at partition inputs (run E32) and a whole global route after the
  repair rounds (run E33) stopped on GRT-0228 (an edge usage count of
  65535) in the incremental global route; both stay in the flow, unset.

Known weaknesses:

- The sequencer resolves heads two sequence numbers apart toward the lower
  lane, because a 2-bit number cannot tell that difference from its
  reverse (design review D1, bench run `sequencer`).
- Lane mutants 5, 7 and 95 and three tracker mutants survive. The lane's
  three make the changes of the earlier survivors 6, 27 and 94, which were
  traced and have no effect at the ports, and were not traced again
  (Genova-SRS verification, section Results).
- The lane keeps +10.2 ps of setup and +7.3 ps of hold (R13), the
  tracker +6.7 ps and +7.4 ps (T13), the revised tracker +5.3 ps and
  +7.3 ps (EE9), within the 4 to 6 ps by which a block's hold can read
  worse in flat timing.
- A block's own analysis counts the SDC's driving cell (about 20 ps) into
  its input paths, which flat timing replaces by the top's buffer, so a
  block's input hold reads about 20 ps better alone than in the engine;
  the ECO stage therefore leaves the base's own setup misses on its
  estimate alone (EE9).
- The partitions' timing views give scalar input checks at one input
  transition (80 ps at SS, 40 ps at FF), now held as a limit on each data
  input; a faster edge reads the partition's first stage a little faster
  than its view, which only flat timing judges.
- The partitions' timing views give one clock-to-output arc for early and
  late, so a boundary hold can read up to 18 ps better at the top than in
  the partition (design review K3); flat timing is the judge.
- The flow balances the engine's clock at the slow corner only (design
  review K4).
- Current density in the cuts next to a feed point is not judged, since
  the kit has no rule (design review P3).
- The hand-off SDC files call a procedure of the sign-off tool, and the
  engine's views are written in the functional mode only
  ([doc/integration.rst](doc/integration.rst)).

## Release 1.0

Release 1.0 rests on release run 12: a clean checkout of commit c1e8a53,
built on four threads from an empty build folder with `make -k -j3 signoff`,
with `make eco-signoff-tracker` started once the base tracker's sign-off
had begun, then `make handoff-eco`, `make eco-signoff-engine
SIGNOFF_FLAGS=--record`, `make flat-timing`, `make eco-flat-timing`, `make
targets`, the scan shift simulation of each level, `make eco-scan`, the
four-state reset simulation, `make eco-displacement` and `make
eco-displacement-test` (04:40 to 07:52, every step with status 0). The
release commit adds to c1e8a53 only that run's records, the documents and
the emptied pending list.

| Level | Revision | Verdict | Setup (SS) | Hold (SS, FF) | Power (TT) |
|---|---|---|---|---|---|
| `srs_lane` | base | `SIGNOFF PASS` | +10.2 ps | +7.3 ps | 44.07 mW |
| `srs_tracker` | base | `SIGNOFF PASS` | +6.7 ps | +7.4 ps | 52.08 mW |
| `srs_engine` | base | `SIGNOFF PASS` | +16.3 ps | +9.1 ps | 237.37 mW |
| `srs_tracker` | stale-entry restart | `SIGNOFF PASS` | +5.3 ps | +7.3 ps | 52.14 mW |
| `srs_engine` | stale-entry restart | `SIGNOFF PASS` | +15.7 ps | +9.1 ps | 237.43 mW |

Own checks on the same databases: flat timing passes all four runs of each
revision (setup +3.2 ps and +4.3 ps, hold +7.3 ps, port register skew at
most 54.6 ps against 60 ps), the targets check passes at every level, the
scan shift simulation passes every chain (engine 25 chains, 21,413 flops;
revised engine 21,445), the reset simulation passes, and the displacement
report gives 143 added, 0 moved, 2 resized.

Open items at release, with their figures, are the Open list above: the
inputs' few picoseconds in flat timing (+3.2 ps) while the port budgets'
reference is not fixed, the lanes' row-channel line 18 to 23 ps slower than
its estimate, and the two flow options left unset after GRT-0228. The
known weaknesses above stand as listed.

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by
run. R13, T13, EE9 and E46 are the levels of release run 12 (commit
c1e8a53; each reproduces the figures of its earlier run); E19 is the
engine of release run 1.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +10.2 ps, tracker +6.7 ps, revised tracker +5.3 ps, engine +16.3 ps, revised engine +15.7 ps; flat timing +3.2 ps (base) and +4.3 ps (revision) | R13, T13, EE9, E46 |
| Hold, all corners | >= 0 | lane +7.3 ps, tracker +7.4 ps, revised tracker +7.3 ps, engine +9.1 ps, revised engine +9.1 ps (flat timing +7.3 ps on both) | R13, T13, EE9, E46 |
| Port register skew across a boundary | at most 60 ps | 54.6 ps (flat timing, FF; E37: 74.0 ps) | E46 |
| Tracker stage F reserve | >= 60 ps | +107.9 ps (final, own extraction) | T12 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um, at most 99,000 um2 | 382.32 x 254.88 um (97,446 um2), widest channel 11.664 um | E19 |
| Starting utilization | lane 54%, tracker 52% | 54.0%, 51.7% | R13, T13 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R13, T13, E19 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane 0.65%, top 1.83%, top and lane together 2.48% | E46 (targets) |
| Power (sign-off, TT) | | lane 44.1 mW, tracker 52.1 mW, engine 237.4 mW | R13, T13, E46 |
| Cells (synthesis) | about 118,000 in all | lane 37,500, tracker 15,368, top 6,896 | R13, T13, E19 |
| SRAM macros | 35 | 35 | |
| ECO change | at most 150 cells added, 300 moved, 2 um a move | 143 added, 0 moved, 2 resized (tracker); top unchanged | EE9 |
| Coverage | 90% of lines and branches | above 98% at every level | sign-off |
| Mutants | 85% and 70% | lane 93% and 95%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | lane, tracker, engine, revised tracker and revised engine: `SIGNOFF PASS` | release run 12 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
read in place. The reference model needs only Python 3.

## Building and testing

The test command is `.ci/run`. It runs the function checks of every level
(lock, design, bench, coverage and mutants), the lane's flow through global
placement and its floorplan and scan check, and the early constraint checks
of every level. It took 8.8 minutes on this machine (commit c1e8a53).

The main `make` targets are listed below. `BUILD` (default `build`) and
`THREADS` (default 4) may be set on the command line, and a level's stages
are remade only when their inputs change.

| Target | Result |
|---|---|
| `make synth-lane`, `synth-tracker`, `synth-engine` | synthesized netlist of a level |
| `make place-lane`, `place-tracker`, `place-engine` | placed database, picture and floorplan check |
| `make cts-LEVEL`, `route-LEVEL`, `route-eco-LEVEL` | clock tree, routed database, threshold swaps |
| `make finish-LEVEL` | final database, netlist, SPEF and GDS |
| `make views-lane`, `views-tracker` | abstract and one timing view a corner of a routed partition |
| `make build/LEVEL/final.png` | picture of the routed layout |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and SDC per mode of every level, both revisions, in `build/handoff/base` and `build/handoff/eco` |
| `make -k -j3 signoff` | `signoff run` of every level of the base revision, each level once its own hand-off files exist |
| `make flat-timing`, `make targets` | the project's flat timing and target checks |
| `make eco-tracker`, `eco-signoff-tracker` | the stale-entry restart on the routed tracker |
| `make eco-displacement` | the change's added, moved and resized cells against its limits |
| `make eco-flat-timing`, `make eco-scan` | flat timing and scan shift of the revision, the revised tracker in the base engine |
| `make eco-signoff-engine SIGNOFF_FLAGS=--record` | sign-off of the revised engine, its figures written into `runs/signoff.csv` |
| `make ci-place` | the lane through global placement, as CI runs it |

A full build, `make handoff THREADS=8`, takes about two hours on 15
cores, most of it in the engine's detailed routing. `python3 model/gen_cases.py` rewrites the vectors in
`tests/cases`. The project's own checks are described in
[doc/checks.rst](doc/checks.rst).
