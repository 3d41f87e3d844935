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

![Routed engine of run E18: four lanes in two rows, the tracker in the south-east corner and the top's memories above it, metals M1 to M7](runs/srs_engine_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

The design is **not signed off** as a whole. The figures below come from
the runs named with them. Run E18 is the engine of the flow at commit
897e3bb on the lane of R10 and the tracker of T12. The lane of the head is
that of run R12 (a tie cell for each tied port, nets split above 16
loads), signed off under its own configuration; the run records give the
flow of every other run.

| Level | Revision | Verdict | Run |
|---|---|---|---|
| `srs_lane` | base | `SIGNOFF PASS` | R12 |
| `srs_tracker` | base | `SIGNOFF PASS` | T12 |
| `srs_tracker` | stale-entry restart | `SIGNOFF PASS` | EE5 |
| `srs_engine` | base | `SIGNOFF FAIL`: routing, drc, lvs, slack (hold), electrical | E18 |
| `srs_engine` | stale-entry restart | open: needs the base engine | |

A build from a clean checkout of commit 307ce8e reproduced the lane and
the tracker of R10 and T12 exactly (same netlists, abstracts and final
timing); its engine stages were stopped to free memory for the engine's
closure runs, so no `make signoff` of one commit has yet run to its end.
Every open item is a row of [signoff/pending](signoff/pending); the
sign-off printouts are in [runs/signoff/](runs/signoff), and the run
records in [runs/](runs/runs.rst).

Closed:

- Specification, interface, constraints, integration notes and design
  review documents, including the reviews of the engine's clock
  distribution and top grid.
- Bit-exact reference model, generated vectors and a self-checking
  testbench, passing on the RTL and, in sign-off's gate simulation, on the
  final netlists of the lane, the tracker and the revised tracker.
  Coverage is above 98% of lines and branches at every level, and runs in
  CI.
- Full-size RTL of every level, and the stale-entry restart as a patch of
  the frozen RTL.
- The lane (run R12): `SIGNOFF PASS`, setup +15.4 ps, hold +6.9 ps, IR
  drop within 1%, no pin over the slew limit, 44.1 mW.
- The tracker (run T12): `SIGNOFF PASS`, setup +7.3 ps, hold +7.9 ps.
- The revised tracker (run EE5) on the T12 base: `SIGNOFF PASS`, setup
  +17.6 ps, hold +6.6 ps, 133 cells added, none moved, an incremental
  route of 929 nets with no router marker, every output and register of
  the revision proved equal to the patched RTL by sign-off's `equiv`, and
  the new registers on existing clock leaves and scan chains.
- The displacement report of the change (`make eco-displacement`), seen to
  fail on five bad inputs in CI.
- `make handoff`: GDS, netlist, LEF, Liberty and SPEF per corner and SDC
  per mode of every level for both revisions
  ([doc/integration.rst](doc/integration.rst)).
- The engine's clock distribution, top grid and pin plan (Genova-SRS
  specification, sections Clock distribution and Power grid), and the
  project's own checks (flat timing in both modes at both corners with the
  60 ps limit on skew across a boundary, targets, scan shift and
  four-state reset simulations).

Open:

- The engine's sign-off (run E18, `SIGNOFF FAIL`). Setup (+16.6 ps), IR
  drop (1.83%), clocks, power and the level check pass. It fails on four
  router markers in the row channel (the same places fail the DRC deck),
  on shorts inside each lane between its tied reserved report bits (the
  lane needs a tie cell for each tied port, as the tracker got in T10:
  run R12 builds it so and signs off, and is not yet built into an
  engine), on
  hold at the sample inputs of the lanes (-6.4 ps at FF, 29 endpoints) and
  on six pins at up to 360 ps of slew. Flat timing fails by 34.5 ps of
  setup and 3.0 ps of hold, with 64.0 ps of port register skew against
  60 ps, and the targets check fails on that skew. The causes and the next
  runs are in the Back-end closure runs: E14 traced E13's markers to the
  top grid's channel straps over the lanes' pins and to misplaced pin
  keepouts, E18 took the clock trunk's double width off M4 and M5, and
  E18's repair at global route chased a scheduler input whose reference
  register is chosen before parasitics are estimated.
- The revised engine, its flat timing and the top's part of the
  displacement report were not run: they wait for a base engine that
  signs off.
- Release 1.0 and its `make signoff` run from a clean checkout. It waits
  for the engine's five failing checks above.

Known weaknesses:

- The sequencer resolves heads two sequence numbers apart toward the lower
  lane, because a 2-bit number cannot tell that difference from its
  reverse (design review D1, bench run `two_apart`).
- Lane mutants 5, 7 and 95 and three tracker mutants survive. The lane's
  three make the changes of the earlier survivors 6, 27 and 94, which were
  traced and have no effect at the ports, and were not traced again
  (Genova-SRS verification, section Results).
- The lane keeps +15.4 ps of setup and +6.9 ps of hold (R12), within the
  4 to 6 ps by which a block's hold can read worse in flat timing.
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

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by run.
The revised tracker's figures are those of EE5.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +2.2 ps, tracker +7.3 ps, revised tracker +17.6 ps, engine +16.6 ps (flat timing -34.5 ps) | R10, T12, EE5, E18 |
| Hold, all corners | >= 0 | lane +0.9 ps, tracker +7.9 ps, revised tracker +6.6 ps, engine -6.4 ps (flat timing -3.0 ps) | R10, T12, EE5, E18 |
| Tracker stage F reserve | >= 60 ps | +107.9 ps (final, own extraction) | T12 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um, at most 99,000 um2 | 382.32 x 254.88 um (97,446 um2), widest channel 11.664 um | E18 |
| Starting utilization | lane 54%, tracker 52% | 53.8%, 51.7% | R4, T9 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R10, T12, E18 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane 0.65%, tracker 0.55%, top 1.83%, top and lane together 2.48% | R10, T12, E18 |
| Power (sign-off, TT) | | lane 44.0 mW, tracker 52.1 mW, engine 237.1 mW | R10, T12, E18 |
| Cells (synthesis) | about 118,000 in all | lane 37,500, tracker 15,368, top 6,895 | R8, T12, E7 |
| SRAM macros | 35 | 35 | |
| ECO change | at most 150 cells added, 300 moved, 2 um a move | 133 added, 0 moved, 4 resized (tracker; top not yet built) | EE5 |
| Coverage | 90% of lines and branches | lane 99.7/99.5%, tracker 99.6/99.4%, engine 99.0/98.8% | sign-off |
| Mutants | 85% and 70% | lane 93% and 95%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | lane PASS, tracker PASS, revised tracker PASS, engine FAIL, revised engine not run | R10, T12, EE5, E18 |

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
of every level. It took 10.5 minutes on this machine.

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
| `make signoff` | `signoff run` of every level of the base revision |
| `make flat-timing`, `make targets` | the project's flat timing and target checks |
| `make eco-tracker`, `eco-signoff-tracker` | the stale-entry restart on the routed tracker |
| `make eco-displacement` | the change's added, moved and resized cells against its limits |
| `make ci-place` | the lane through global placement, as CI runs it |

A full build, `make handoff THREADS=8`, takes about two hours on 15
cores, most of it in the engine's detailed routing. `python3 model/gen_cases.py` rewrites the vectors in
`tests/cases`. The project's own checks are described in
[doc/checks.rst](doc/checks.rst).
