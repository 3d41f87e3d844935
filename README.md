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

![Routed engine of run E43 (release run 7, commit b8d7c97): four lanes in two rows, the tracker in the south-east corner and the top's memories above it, metals M1 to M7](runs/srs_engine_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

The design is **not signed off** as a whole. Release run 2 (a clean
checkout of commit 3c3dea8) passed every design check of every level: the
lane, the tracker and the revised tracker gave `SIGNOFF PASS`, the engine
failed only on its configuration's records, and flat timing failed one of
its four runs (-70.6 ps of setup at SS on inputs into the lanes, whose
views were written at an 80 ps input edge while the top delivered up to
320 ps). Since commit 2095519 the partitions' views hold every data input
to their input transition (`max_transition`), and release run 3 (a clean
checkout of 2095519, its engine from the route stage on at 572b65f)
reproduced the lane, the tracker and the revised tracker figure for
figure; its engine (E22) stopped at global route (GRT-0116) after two
hours and a quarter of hold repair.

The engine's flow has since been rebuilt at the causes that E22 showed
(runs E26 to E37; Back-end closure runs): clock gates set at their
registers before repair, memories' clock pins out of the leaf delays, scan
chains reordered by clock branch after the tree, hold repaired at the
tree, an incremental global route that fails followed by a whole one, the
lanes' scan pins above the channels beside each lane column, and a
routed-database stage that also mends setup and runs its detailed route
again without the wires of a pin that has no access point (DRT-1231).
Release run 4, a clean checkout of commit 75db97a built with
`make -k -j3 signoff`, gave `SIGNOFF PASS` for the lane and the tracker
with R13's and T13's figures, and an engine (E37) that passes setup
(+11.6 ps at SS), hold (+5.4 ps at FF), clocks, IR, LVS, routing and its
record, and fails two checks: drc (four M6.W.3 markers on short pieces of
the clock trunk, whose rule gave M6 twice the minimum width) and
electrical (seven lane inputs at up to 48.95 ps against the views' 40 ps
limit at FF). Commit 7c11cff sets the trunk's rule at three times the
minimum width and has the routed-database stage mend slew at FF too; an
engine at that commit has not yet been signed off. Its revised tracker
stopped on a procedure that 29597a6 had renamed; run again at 7c11cff's
ECO stage, it gave `SIGNOFF PASS` with EE7's figures. Flat timing of E37 failed on port register skew across the lanes'
boundaries (up to 74.0 ps against 60 ps) and on one tracker input
(-20.5 ps).

The skew came from the tree stage's estimate, which gave the trunk's
nets M5's capacitance where they extract at 0.146 fF/um (horizontal)
and 0.070 fF/um (vertical): the corner's register groups were clocked
56 to 70 ps earlier in the routed engine than estimated, the lanes 24 to
29 ps. Commit 56a18f1 estimates the trunk at its extracted figures and
balances the partitions again after the last delay buffers, which had
left the tracker 18 ps behind the lanes. E42, a copy at 56a18f1 from
E37's placement, passes flat timing in all four runs (worst port skew
53.4 ps, setup +4.3 ps at SS, hold +7.3 ps at FF) and every design check
of sign-off but routing (setup +8.2 ps, hold +10.0 ps): the trunk, three
times the minimum width on M6, stood 0.064 um from a signal where the
technology asks 0.072 um beside a wide wire. Commit b8d7c97 gives the
trunk's rule that spacing on M6 and M7. Release run 6 (a clean checkout
of 56a18f1) gave `SIGNOFF PASS` for the lane, the tracker and the revised
tracker and was stopped before its engine.

Release run 7, a clean checkout of commit b8d7c97 built with
`make -k -j3 signoff`, is the source of the figures below. The lane, the
tracker and the revised tracker give `SIGNOFF PASS`. The engine (E43)
passes 29 of sign-off's checks, routing, drc, LVS, IR, levels, goals and
record among them, with setup +16.7 ps at SS and hold +11.0 ps at FF, and
fails electrical on one pin: `place2625/A` at 328.5 ps against 320 ps,
189 um along the row channel from a driver that the routed-database
stage had sized to BUFx24. Flat timing passes all four runs (worst port
register skew 53.0 ps), and the targets check, the scan shift
simulations of every chain, the four-state reset simulation and the
displacement report pass on the same databases. The routed-database
stage now puts a buffer midway on such a net; a trial of it on E43's
database (E44) passes sign-off's electrical, slack and routing checks
run alone (setup +16.2 ps, hold +8.9 ps), but has not been signed off in
full.

| Level | Revision | Verdict | Run |
|---|---|---|---|
| `srs_lane` | base | `SIGNOFF PASS` (release runs 2 to 4, 6 and 7, lock compared) | R13 |
| `srs_tracker` | base | `SIGNOFF PASS` (release runs 2 to 4, 6 and 7) | T13 |
| `srs_tracker` | stale-entry restart | `SIGNOFF PASS` (release runs 2, 3, 6 and 7, and run 4 at 7c11cff's ECO stage; 135 added, none moved) | EE7 |
| `srs_engine` | base | release run 7: `SIGNOFF FAIL` on electrical alone (`place2625/A` 328.5 ps against 320 ps); setup +16.7 ps, hold +11.0 ps, record passes; flat timing passes | E43 |
| `srs_engine` | stale-entry restart | release run 7: `SIGNOFF FAIL` on electrical (the same pin, and `u_tracker/age_limit[4]` at 40.84 ps against 40 ps at FF) | E43 |

Every open item is a row of [signoff/pending](signoff/pending); the
sign-off printouts are in [runs/signoff/](runs/signoff).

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
- The lane: `SIGNOFF PASS` from a clean checkout (R13: setup +10.2 ps,
  hold +7.3 ps, 44.1 mW), and recorded as R12 (+15.4 ps, +6.9 ps).
- The tracker: `SIGNOFF PASS` from a clean checkout (T13: setup +6.7 ps,
  hold +7.4 ps, 52.1 mW).
- The engine's routing (no router marker after 14 passes), DRC deck, LVS,
  setup (+8.9 ps), clocks, IR drop (1.83% at the top, 2.48% with the
  lane), level check and die-area goal (E19). Its port register skew is
  within the 60 ps limit in flat timing at both corners and in both modes
  (worst 58.6 ps), and the targets check passes at every level.
- The revised tracker on the release base (EE7): `SIGNOFF PASS`, setup
  +22.5 ps, hold +7.1 ps, 135 cells added, none moved, no router marker;
  the displacement report over the tracker and the top, seen to fail on
  five bad inputs in CI.
- `make handoff`: GDS, netlist, LEF, Liberty and SPEF per corner and SDC
  per mode of every level for both revisions
  ([doc/integration.rst](doc/integration.rst)).
- The project's own checks: flat timing in both modes at both corners with
  the 60 ps limit on skew across a boundary, targets, scan shift and
  four-state reset simulations. All pass on release run 7's databases
  (E43: flat timing's worst port skew 53.0 ps, setup +0.6 ps at SS, hold
  +7.3 ps at FF; the scan shift through every chain of the lane, the
  tracker, the revised tracker and the engine).

Open:

- The engine is not signed off. Release run 7's engine (E43, commit
  b8d7c97) fails electrical on one pin, `place2625/A`, at 328.5 ps
  against 320 ps. The routed-database stage now buffers such nets midway
  (E44, a trial on E43's database: electrical, slack and routing pass
  when run alone); the engine has to be built and signed off with
  `--record` at that commit.
- The revised engine fails electrical on the same pin and on
  `u_tracker/age_limit[4]` (40.84 ps against the revised tracker view's
  40 ps at FF), an input that the patch newly loads; it has no recorded
  row (signoff/pending).
- The lanes' line along the row channel is still 18 to 23 ps slower than
  the tree stage estimates (its route through M2 around the lanes' pins,
  where M4 is full), which the estimate does not model; flat timing's
  worst port skew is 53.0 ps against 60 ps.
- Buffers at partition inputs (run E32) and a whole global route after the
  repair rounds (run E33) stopped on GRT-0228 (an edge usage count of
  65535) in the incremental global route; both stay in the flow, unset.
- Release 1.0: release runs 1 to 4, 6 and 7 are recorded; the release
  waits for a signed-off engine and revised engine from one clean
  checkout.

Known weaknesses:

- The sequencer resolves heads two sequence numbers apart toward the lower
  lane, because a 2-bit number cannot tell that difference from its
  reverse (design review D1, bench run `two_apart`).
- Lane mutants 5, 7 and 95 and three tracker mutants survive. The lane's
  three make the changes of the earlier survivors 6, 27 and 94, which were
  traced and have no effect at the ports, and were not traced again
  (Genova-SRS verification, section Results).
- The lane keeps +10.2 ps of setup and +7.3 ps of hold (R13), the
  tracker +6.7 ps and +7.4 ps (T13), within the 4 to 6 ps by which a
  block's hold can read worse in flat timing.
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

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by
run. R13, T13, EE7 and E43 are the levels of release run 7 (commit
b8d7c97; R13, T13 and EE7 reproduce their earlier figures); E19 is the
engine of release run 1.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +10.2 ps, tracker +6.7 ps, revised tracker +22.5 ps, engine +16.7 ps (flat timing +0.6 ps) | R13, T13, EE7, E43 |
| Hold, all corners | >= 0 | lane +7.3 ps, tracker +7.4 ps, revised tracker +7.1 ps, engine +11.0 ps (flat timing +7.3 ps) | R13, T13, EE7, E43 |
| Port register skew across a boundary | at most 60 ps | 53.0 ps (flat timing, FF; E37: 74.0 ps) | E43 |
| Tracker stage F reserve | >= 60 ps | +107.9 ps (final, own extraction) | T12 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um, at most 99,000 um2 | 382.32 x 254.88 um (97,446 um2), widest channel 11.664 um | E19 |
| Starting utilization | lane 54%, tracker 52% | 54.0%, 51.7% | R13, T13 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R13, T13, E19 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane 0.65%, top 1.83%, top and lane together 2.48% | E43 (targets) |
| Power (sign-off, TT) | | lane 44.1 mW, tracker 52.1 mW, engine 237.4 mW | R13, T13, E43 |
| Cells (synthesis) | about 118,000 in all | lane 37,500, tracker 15,368, top 6,896 | R13, T13, E19 |
| SRAM macros | 35 | 35 | |
| ECO change | at most 150 cells added, 300 moved, 2 um a move | 135 added, 0 moved, 4 resized (tracker); top unchanged | EE7 |
| Coverage | 90% of lines and branches | above 98% at every level | sign-off |
| Mutants | 85% and 70% | lane 93% and 95%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | lane PASS, tracker PASS, revised tracker PASS; engine FAIL on electrical (one pin, 8.5 ps over), revised engine FAIL on electrical (two pins) | release run 7 |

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
| `make -k -j3 signoff` | `signoff run` of every level of the base revision, each level once its own hand-off files exist |
| `make flat-timing`, `make targets` | the project's flat timing and target checks |
| `make eco-tracker`, `eco-signoff-tracker` | the stale-entry restart on the routed tracker |
| `make eco-displacement` | the change's added, moved and resized cells against its limits |
| `make ci-place` | the lane through global placement, as CI runs it |

A full build, `make handoff THREADS=8`, takes about two hours on 15
cores, most of it in the engine's detailed routing. `python3 model/gen_cases.py` rewrites the vectors in
`tests/cases`. The project's own checks are described in
[doc/checks.rst](doc/checks.rst).
