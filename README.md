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

![Routed engine of run E7: four lanes in two rows, the tracker in the south-east corner, metals M1 to M7](runs/srs_engine_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
formats are in [doc/interface.rst](doc/interface.rst), and the other
documents are listed in [doc/index.rst](doc/index.rst).

## Status

The design is **not signed off** as a whole. Every level has a GDS and a
complete `signoff run` in both modes. The tracker is signed off
(`SIGNOFF PASS`, run T9). The lane fails on one item, its static IR drop
(1.04% against 1%, run R4). The engine's first routed pass (run E7) fails
on setup and hold by up to 29 ps, slew, one clock pin's slew, IR drop, an
LVS short inside the tracker's abstract and the level check, which needs
the lane to pass. RTL freeze is declared (Genova-SRS specification,
section RTL freeze): the RTL is frozen as of commit 57e9bdb, and the first
full pass called for no RTL change. The figures below come from the
builds of the flow of commit 3644f0e, signed off with the configurations
of commit bac22bc, and from the runs named in
[runs/runs.rst](runs/runs.rst); the sign-off printouts are in
[runs/signoff/](runs/signoff), and every open item is a row of
[signoff/pending](signoff/pending).

Closed:

- Specification, interface, constraints and design review documents.
- Bit-exact reference model, generated vectors and a self-checking
  testbench of twelve runs, passing on the RTL and, in sign-off's gate
  simulation, on the final netlist of every level. Coverage is above 98%
  of lines and branches at every level, and runs in CI.
- Full-size RTL of every level, frozen.
- The physical flow of every level from synthesis to GDS: scan insertion
  and stitching, clock trees (the engine's partitions on a branch of their
  own, balanced to the top's registers), repair with the constraints read
  again after the tree, global and detailed routing, threshold swaps for
  the last slew violations, extraction, filler, GDS, and one timing view a
  corner for each partition.
- `signoff run` in both modes at every level: the tracker passes every
  check, the lane every check but IR drop, and the engine 22 checks.
- The project's own checks on the final databases: scan shift through
  every chain of every level, the reset-state simulation, the targets and
  flat timing (see below).
- The stale-entry restart ECO's patch, ECO stage and sign-off
  configurations, run once on the routed tracker (run EE2b).

Open:

- Engine timing (run E7, sign-off): setup -26.8 ps at the slow corner,
  through hold buffers that the tree stage added for a skew that routing
  did not keep; hold -28.6 ps (slow) and -4.2 ps (fast); 26 pins over the
  320 ps slew limit on long top wires; 269 ps of clock slew on one register
  behind a delay buffer placed at its gate. Run E8 (hold repaired on
  global-route parasitics only, a 25% slew margin, delay buffers at the
  centre of their registers) mends the clock slew and halves the slew
  misses, but ends at -50.6 ps of setup, so neither is closed.
- Engine LVS: the tracker's reserved response bits and scan outputs shared
  one tie cell, so its abstract joins four pins that the top keeps apart.
  With a tie cell for each port, the tracker passes every check again
  (run T10, setup +8.7 ps); the engine has not been rebuilt on it.
- Static IR drop: the lane's bank memories reach 1.04% against 1% (run
  R4). M5 straps at 2.7 um instead of 5.4 um pass the IR check (runs R5
  and R6), but R6 leaves six pins at 321.6 ps against the 320 ps slew
  limit, behind a buffer that is already SLVT. The engine's grid drops
  5.85% against 2% with feed points at a 40 um pitch; the top grid and the
  feed model are not reworked yet, and the sum over the levels (6.89%)
  misses the 3% budget.
- Flat timing of the engine (`make flat-timing`, run E7): setup -44.0 ps
  across partition boundaries at the slow corner, hold -28.6 ps (slow) and
  -22.3 ps (fast). Port registers on the two sides of a partition boundary
  are up to 333 ps apart; the specification states no limit, so this is
  reported and not judged.
- The tracker ECO (run EE2b) fails on slew at its new registers' scan
  enable and on two unbuffered `age_limit` bits; the engine-level ECO has
  not been run.
- The planned sizes: a lane synthesizes to 37,763 cells against 22,000
  planned, so all levels together hold 159,476 cells against 118,000; the
  locked limits allow twice the plan (rows `planned_cells_*`).

The flow at the head of `main` holds the changes of runs R6, T10 and E8
(the lane's 2.7 um straps and 25% slew margin, a tie cell for each tied
tracker port, the top's hold repair at global route only, its 25% slew
margin and delay buffers at the centre of their registers). A rebuild from
it therefore gives those runs' lane and tracker and an engine like E8 on
their views, not the hand-off set R4, T9 and E7 in `build`.

Known weaknesses:

- The sequencer resolves heads two sequence numbers apart toward the lower
  lane, because a 2-bit number cannot tell that difference from its
  reverse (design review D1, bench run `two_apart`).
- The 103 constant and duplicate flops that the lane's synthesis once kept
  for sign-off's comparison with the RTL are now out of the RTL itself.
- Lane mutants 6, 27, 94 and 103 and three tracker mutants survive; each
  was traced and has no effect at the ports (Genova-SRS verification,
  section Results).
- The tracker ECO's fast-corner hold is +1.6 ps, and its electrical misses
  are not yet mended (Genova-SRS stale-entry restart ECO, section Open
  items).

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +24.5 ps, tracker +32.7 ps, engine -26.8 ps | R4, T9, E7 |
| Hold, all corners | >= 0 | lane +6.7 ps, tracker +4.4 ps, engine -28.6 ps | R4, T9, E7 |
| Tracker stage F reserve | >= 60 ps | +94.7 ps (final, own extraction) | T9 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um | 384.91 x 257.04 um (1.4975), widest channel 11.664 um | E7 |
| Starting utilization | lane 54%, tracker 52% | 53.8%, 51.7% | R4, T9 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R4, T9, E7 |
| SLVT share | at most 25% | lane 0.1%, tracker 1.4%, engine 0.7% | R4, T9, E7 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane 1.04%, tracker 0.52%, top 5.85% | R4, T9, E7 |
| Clock skew (sign-off) | | lane 37 ps, tracker 45 ps, top 131 ps | R4, T9, E7 |
| Power (sign-off, TT) | | lane 43.4 mW, tracker 52.1 mW, engine 234.6 mW | R4, T9, E7 |
| Cells (planned) | 22,000 a lane, 20,000 tracker, 10,000 top | 37,763, 15,368, 6,895 | synthesis |
| SRAM macros | 35 | 35 | |
| Coverage | 90% of lines and branches | lane 99.7/99.5%, tracker 99.6/99.4%, engine 99.0/98.8% | sign-off |
| Mutants | 85% and 70% | lane 93% and 90%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | tracker PASS; lane FAIL (ir); engine FAIL | R4, T9, E7 |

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
| `make handoff` | GDS, netlist, SPEF, constraints and views of every level in `build/handoff` |
| `make signoff` | `signoff run` of every level |
| `make flat-timing`, `make targets` | the project's flat timing and target checks |
| `make eco-tracker`, `eco-signoff-tracker` | the stale-entry restart on the routed tracker |
| `make ci-place` | the lane through global placement, as CI runs it |

A full build, `make handoff THREADS=8`, takes about two hours on 15
cores, most of it in the engine's detailed routing. `python3 model/gen_cases.py` rewrites the vectors in
`tests/cases`. The project's own checks are described in
[doc/checks.rst](doc/checks.rst).
