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

![Routed engine of run E53 (release run 13, commit 27131d8): four lanes in two rows, the tracker in the south-east corner and the top's memories above it, metals M1 to M7](runs/srs_engine_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

**Release 1.0 and the APB crossing repair: every level of both revisions
passes every sign-off check but the deferred release 1.1 power goal of the
partitions, which leaves the engines' `levels` check open, and the
project's own checks pass.**
Release 1.0 is commit 5422b63, which records release run 12, a clean
checkout of c1e8a53 on which `signoff` gave `SIGNOFF PASS` at every level
of both revisions. The commits between them change documents and records
only. The top's logic has changed once since, in commit 3e9e4b0, so that an
APB access cut by a core reset ends with `apb_pslverr` and is never served
after the reset with the cleared holding registers (bench run
`reset_cut`). Release run 13 built the lane, the tracker and the revised
tracker again, and the engine from synthesis, and is the source of the
figures below (run record
[runs/apb_crossing_repair.rst](runs/apb_crossing_repair.rst)). Its engine
E53 is the top of E48 through the routed-database stage of 27131d8. The
commits after f6bf2f8, where release run 13's hand-off and sign-off were
made, change documents, run records, comments and the project's own
checks, and make the ECO stage read the base tracker's threshold-swap
database, whose result equals EE9's (run EE10). The RTL's logic has not
changed since release run 13; one comment of `srs_engine.sv` has.

| Level | Revision | Verdict (release run 13) | Run |
|---|---|---|---|
| `srs_lane` | base | `SIGNOFF OPEN`: only the release 1.1 standard-cell power goal (14.19 mW against 11.0 mW); setup +10.2 ps, hold +7.3 ps | R13 |
| `srs_tracker` | base | `SIGNOFF OPEN`: only the power goal (4.83 mW against 3.5 mW); setup +6.7 ps, hold +7.4 ps | T13 |
| `srs_tracker` | stale-entry restart | `SIGNOFF OPEN`: only the power goal (4.89 mW against 3.5 mW); setup +5.3 ps, hold +7.3 ps; 143 cells added, none moved | EE9 |
| `srs_engine` | base | `SIGNOFF OPEN`: only `levels`, open behind the partitions' power goal; setup +8.5 ps, hold +1.5 ps, 237.42 mW | E53 |
| `srs_engine` | stale-entry restart | `SIGNOFF OPEN`: only `levels`, as the engine; setup +7.4 ps, hold +1.5 ps, 237.47 mW | E53 with EE9 |

Every other sign-off check of every level passes in that run. The power
goals are the locked limits of release 1.1, whose power work is deferred,
so they stay in [signoff/pending](signoff/pending) with their figures. The
project's flat timing passes all four runs of both revisions. The
sign-off printouts are in
[runs/signoff/](runs/signoff) (`*_release13.txt`), and an excerpt of the
flat timing in [runs/flat_timing_release13.txt](runs/flat_timing_release13.txt).

Closed:

- Specification, interface, constraints, integration notes and design
  review documents, including the reviews of the engine's clock
  distribution and top grid.
- Bit-exact reference model, generated vectors and a self-checking
  testbench of twelve runs, passing on the RTL and, in sign-off's gate
  simulation, on the final netlists of every level (release run 13).
  Coverage is above 98% of lines and branches at every level, and runs in
  CI.
- A unit check of the tracker's update pipeline (`make update-pipeline`),
  which brings updates and age operations on one word one to three cycles
  apart, as no bench run does (design review R3), passes in both
  revisions and fails without the two-older forward, in CI.
- A unit check of the lane at 4, 5 and 6 MACs against the reference model
  (`make lane-macs`), with the writer following the reader, in CI.
- A unit check of the ager's rule and the query's worst-case latency
  (`make tracker-unit`): 2,479 cycles at worst against 4,200, in CI.
- A unit check of the engine's error counters, of symbol pairing at the
  sequencer's cases that the bench does not settle (each lane alone with
  the newest head, all four sequence numbers at once, lane 3's head shown
  first), and of APB access after a core reset (`make engine-unit`), in
  CI; its five bad inputs include the lane 3 arm of the sequencer's
  newest-number choice inverted, on which the bench passes.
- Full-size RTL of every level, the stale-entry restart as a patch of the
  frozen RTL, and the APB crossing repair (3e9e4b0): the run `reset_cut`
  fails on the crossing before it and passes after it in both revisions.
- The lane, the tracker and the revised tracker: every check passes but
  the deferred power goal (release run 13, figures equal to release run
  12's, when all three gave `SIGNOFF PASS`).
- The engine of the present RTL (E53) and the revised engine: every check
  passes, and `levels` is open only because the partitions' verdicts are.
  The routed-database stage keeps the clock trunk's wires through its
  route, splits a wide-fanout net over the slew limit into groups, gives
  an early register leaf a delay buffer, and removes a buffer in series on
  a setup path where sizing has no hold room; the port register skew is
  56.7 ps.
- Flat timing of both revisions in both modes at both corners (E53): setup
  +2.5 ps at SS (revision +3.3 ps), hold +1.5 ps at FF, the input
  `sched_req_valid` +5.1 ps (revision +6.4 ps) after the stage removed its
  input buffer at the top.
- The stale-entry restart on the signed-off base tracker: 143 cells added
  and none moved, equivalence of every output, register and macro input
  with the patched RTL proved, the new flops on existing clock leaves and
  one existing chain, and the displacement report, seen to fail on five
  bad inputs in CI ([doc/eco.rst](doc/eco.rst)).
- `make handoff`: GDS, netlist, LEF, Liberty and SPEF per corner and SDC
  per mode of every level for both revisions
  ([doc/integration.rst](doc/integration.rst)).
- Scan shift through every chain of every level of both revisions and the
  four-state reset simulation (release run 13).

Open:

- The release 1.1 standard-cell power goals of the lane and the tracker
  (deferred).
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
  (Genova-SRS verification, section Mutants).
- The lane keeps +10.2 ps of setup and +7.3 ps of hold (R13), the
  tracker +6.7 ps and +7.4 ps (T13), the revised tracker +5.3 ps and
  +7.3 ps (EE9), within the 4 to 6 ps by which a block's hold can read
  worse in flat timing.
- Flat timing keeps +2.5 ps of setup at SS on the input `report_tready`
  into the report queue's read pointer, +5.1 ps on `sched_req_valid` and
  +5.4 ps on `sample1_tlast` (E53), since it counts the input budgets from
  a register whose clock arrives about 28 ps later than the one that the
  views leave to sign-off, and the specification does not fix the port
  budgets' reference. With the views, `sched_req_valid` keeps +7.8 ps of
  hold at FF at the tracker's pin.
- The engine keeps +1.5 ps of hold at FF (E53), on the scan path from
  `u_config_scan.entry_root[0]_reg` into `scan_root[0]_reg`, whose clock
  comes through the corner group and whose launch through the arbiter
  group.
- The routed-database stage's route takes the trunk rule's width and
  spacing from how the router was seen to read wires that it did not draw
  (runs E49 and E50), not from the router's documentation; sign-off's
  routing, DRC and LVS checks are what judge its result. Its new wires may
  stand at the layer's own spacing from the trunk on M1 to M5, where the
  trunk's rule asks twice that.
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

## Release run 13

Release run 13 is a clone of commit 1798edb in an empty build folder on
four threads. The lane, the tracker and the revised tracker were built and
signed off there, and the clone was brought forward as the RTL repair
(3e9e4b0), the bench (0ac7f94) and the engine's placement change (a2783de)
landed. The change of a2783de acts only in the engine, so the partitions'
stages were marked up to date (`make -t`) rather than built again. The
engine was built from synthesis (E47, then E48 at a2783de), and its
routed-database stage was changed and run again on E48's threshold-swap
database (E49 to E53; the changes act in that stage alone, so the stages
before it were marked up to date). E53, the stage of 27131d8, ran in the
clone brought forward to that commit, its hand-off files were completed
and signed off at f6bf2f8, and it is the engine of the figures below. The partitions' sign-off runs wrote their figures into
`runs/signoff.csv` with `--record`, since the power goal adds a figure,
and so did the engine's. Every ECO step of the flow, the threshold swaps
and the routed-database stage, is a scripted stage that ran in E53's
build, so no ECO script or metal patch of an earlier layout stands
outside the build. Release 1.0's own record is the section Release run 12
of [runs/backend_closure.rst](runs/backend_closure.rst).

| Level | Revision | Verdict | Setup (SS) | Hold (SS, FF) | Power (TT) |
|---|---|---|---|---|---|
| `srs_lane` | base | `SIGNOFF OPEN` | +10.2 ps | +7.3 ps | 44.07 mW |
| `srs_tracker` | base | `SIGNOFF OPEN` | +6.7 ps | +7.4 ps | 52.08 mW |
| `srs_engine` | base | `SIGNOFF OPEN` | +8.5 ps | +1.5 ps | 237.42 mW |
| `srs_tracker` | stale-entry restart | `SIGNOFF OPEN` | +5.3 ps | +7.3 ps | 52.14 mW |
| `srs_engine` | stale-entry restart | `SIGNOFF OPEN` | +7.4 ps | +1.5 ps | 237.47 mW |

Own checks on E53's databases: flat timing passes all four runs of each
revision (setup +2.5 ps at SS, revision +3.3 ps; hold +1.5 ps at FF; port
register skew at most 56.7 ps), the scan shift simulation passes every
chain (engine 25 chains, 21,414 flops; revised engine 21,446), the reset
simulation passes, and the displacement report gives 143 added, 0 moved,
2 resized in the tracker and no change in the top. The targets check passes at every level (IR drop 1.83% at the top, 2.48% with the lane).

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by
run. R13, T13 and EE9 are the partitions of release run 13, each with the
figures of its earlier runs, and E53 is its engine.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +10.2 ps, tracker +6.7 ps, revised tracker +5.3 ps, engine +8.5 ps, revised engine +7.4 ps; flat timing +2.5 ps (base) and +3.3 ps (revision) | R13, T13, EE9, E53 |
| Hold, all corners | >= 0 | lane +7.3 ps, tracker +7.4 ps, revised tracker +7.3 ps, engine +1.5 ps, revised engine +1.5 ps (flat timing +1.5 ps) | R13, T13, EE9, E53 |
| Port register skew across a boundary | at most 60 ps | 56.7 ps (flat timing, FF; 49.5 ps at SS) | E53 |
| Tracker stage F reserve | >= 60 ps | +105.1 ps (final, own extraction, SS) | T13 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um, at most 99,000 um2 | 382.32 x 254.88 um (97,446 um2), widest channel 11.664 um | E53 |
| Starting utilization | lane 54%, tracker 52% | 54.0%, 51.7% | R13, T13 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R13, T13, E53 |
| SLVT share | at most 25% of the standard cells | lane 0.27%, tracker 1.58%, top 2.15% | R13, T13, E53 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane 0.65%, top 1.83%, top and lane together 2.48% | E53 (targets) |
| Power (sign-off, TT) | | lane 44.1 mW, tracker 52.1 mW, engine 237.4 mW | R13, T13, E53 |
| Standard-cell power, TT (release 1.1 goal) | lane at most 11.0 mW, tracker at most 3.5 mW | lane 14.19 mW, tracker 4.83 mW, revised tracker 4.89 mW; deferred | R13, T13, EE9 |
| Cells (synthesis) | about 118,000 in all | lane 37,500, tracker 15,368, top 6,921 | R13, T13, E53 |
| SRAM macros | 35 | 35 | |
| ECO change | at most 150 cells added, 300 moved, 2 um a move | 143 added, 0 moved, 2 resized (tracker); top unchanged | EE9 |
| Coverage | 90% of lines and branches | above 98% at every level | sign-off |
| Mutants | 85% and 70% | lane 93% and 95%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | lane, tracker and revised tracker: `SIGNOFF OPEN` on the deferred power goal alone; engine and revised engine: `SIGNOFF OPEN` on `levels` alone, behind the partitions' verdicts | release run 13 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
read in place. The reference model needs only Python 3.

## Building and testing

The test command is `.ci/run`. It runs the function checks of every level
(lock, design, bench, coverage and mutants), the lane's flow through
global placement and its floorplan and scan check, the early constraint
checks of every level, the displacement report's cases (`make
eco-displacement-test`), and the unit checks of the update pipeline, of
the lane at four to six MACs, of the ager and query latency and of the
engine's counters, pairing and reset release with their bad inputs (`make
update-pipeline`, `make lane-macs`, `make tracker-unit`, `make
engine-unit` and their `-test` targets). It took 18.8 minutes on this
machine at commit d9300d2, in a fresh clone with an empty `HOME`, beside a
run of the engine's unit check and its bad inputs in another checkout.

The main `make` targets are listed below. `THREADS` (default 4) may be set
on the command line, and a level's stages are remade only when their
inputs change. `BUILD` (default `build`) moves the flow's stages only,
because sign-off and the project's checks read `build`.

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
| `make update-pipeline` | unit check of the tracker's update pipeline, both revisions |
| `make lane-macs` | unit check of the lane at 4, 5 and 6 MACs |
| `make tracker-unit` | unit check of the ager's rule and the query's worst-case latency |
| `make engine-unit` | unit check of the error counters, symbol pairing and APB access after a core reset |

A full build, `make handoff THREADS=8`, takes about two hours on 15
cores, most of it in the engine's detailed routing. `python3
model/gen_cases.py` rewrites the vectors of the base bench runs in
`tests/cases`, and `make eco-cases` those of the revision. The project's
own checks are described in
[doc/checks.rst](doc/checks.rst).
