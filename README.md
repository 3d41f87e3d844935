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

The design is **not signed off** as a whole. The lane and the tracker are
signed off (`SIGNOFF PASS`, runs R10 and T12, from the flow of commit
17e1604). The engine is being rebuilt on them with a redesigned clock
distribution, top grid and pin plan (runs E9 to E13 in
[runs/backend_closure.rst](runs/backend_closure.rst)); its last complete
sign-off is still that of the first pass (run E7, `SIGNOFF FAIL`). The RTL
changed twice since the freeze, each change called for by a report and
named in the Genova-SRS specification, section RTL freeze: the lane lost
154 registers that synthesis had to keep for sign-off's comparison with the
RTL, and the top's register read select is registered once more. Every
open item is a row of [signoff/pending](signoff/pending); the sign-off
printouts are in [runs/signoff/](runs/signoff).

Closed:

- Specification, interface, constraints and design review documents,
  including the reviews of the engine's clock distribution and top grid.
- Bit-exact reference model, generated vectors and a self-checking
  testbench, passing on the RTL and, in sign-off's gate simulation, on the
  final netlists of the lane and the tracker. Coverage is above 98% of
  lines and branches at every level, and runs in CI.
- Full-size RTL of every level. The lane synthesizes with the stock
  register optimizations and passes sign-off's comparison with its RTL.
- The physical flow of every level from synthesis to GDS, and one timing
  view a corner for each partition, written with the clock and input edges
  that the top delivers.
- The lane (run R10): `SIGNOFF PASS`, setup +2.2 ps, hold +0.9 ps, static
  IR drop within 1% with its M5 straps aligned to the bank memories, its
  pins off their tracks, and no pin over the slew limit (R8 passed with
  +29.9 ps before the pins moved).
- The tracker (run T12): `SIGNOFF PASS`, setup +7.3 ps, hold +7.9 ps, with
  a tie cell for each tied port and M6 supply pins sized for the engine's
  grid.
- The engine's clock distribution: a repeated trunk to the partitions'
  pins, register groups rooted at their centres on the same trunk, and
  each branch delayed as a whole to the partitions' latency (Genova-SRS
  specification, section Clock distribution). Hold buffers at global route
  fell from 3,641 (E7) to 628 (E10).
- The engine's top grid, sized by computation (Genova-SRS specification,
  section Power grid), and feed points at every position of the 40 um
  grid for both nets.
- The project's own checks: flat timing judged in both modes at both
  corners with the 60 ps limit on skew across a boundary, the targets
  check with the same limit, the scan shift and four-state reset
  simulations.

Open:

- The engine's closure. Runs E11 and E13 (every change above) closed
  global route without overflow, E13 at +4.6 ps of setup and +13.8 ps of
  fast hold after repair with only 66 hold buffers, but their detailed
  routing could not clear about 90 markers in the row channel beside the
  east lanes' pins and at the lower lanes' pin edge (Back-end closure
  runs). No engine of this pass has completed sign-off, so its slack,
  slew, clock slew, IR drop, LVS and level checks stay open as rows of the
  pending list, with the figures of E7, and the hand-off set is not yet
  that of one commit's clean run.
- Flat timing and the targets check on a routed engine of this pass; on
  E7 flat timing fails (setup -44.0 ps, port registers up to 116 ps apart).
- The stale-entry restart ECO on the final tracker, its electrical misses,
  and the engine-level ECO.

Known weaknesses:

- The sequencer resolves heads two sequence numbers apart toward the lower
  lane, because a 2-bit number cannot tell that difference from its
  reverse (design review D1, bench run `two_apart`).
- Lane mutants 5, 7 and 95 and three tracker mutants survive. The lane's
  three make the changes of the earlier survivors 6, 27 and 94, which were
  traced and have no effect at the ports, and were not traced again
  (Genova-SRS verification, section Results).
- The partitions' timing views give one clock-to-output arc for early and
  late, so a boundary hold can read up to 18 ps better at the top than in
  the partition (design review K3); flat timing is the judge.
- The flow balances the engine's clock at the slow corner only (design
  review K4).
- Current density in the cuts next to a feed point is not judged, since
  the kit has no rule (design review P3).

## Targets and results

The targets of the specification against the measured results are listed
below. Sign-off figures are from `signoff run`; the others are named by run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1.176 ns), setup slack >= 0 | lane +2.2 ps, tracker +7.3 ps, engine -26.8 ps | R10, T12, E7 |
| Hold, all corners | >= 0 | lane +0.9 ps, tracker +7.9 ps, engine -28.6 ps | R10, T12, E7 |
| Tracker stage F reserve | >= 60 ps | +107.9 ps (final, own extraction) | T12 |
| Lane throughput | at most 8.0 cycles per RE | 8.000 | bench `workload` |
| Outline | 3:2, channels at most 12 um, at most 99,000 um2 | 384.91 x 257.04 um (98,938 um2), widest channel 11.664 um | E7 |
| Starting utilization | lane 54%, tracker 52% | 53.8%, 51.7% | R4, T9 |
| Routing layers | lane M5, tracker M6, top M7 | M5, M6, M7 | R10, T12, E7 |
| Static IR drop | 1% a partition, 2% top, 3% in all | lane within 1%, tracker within 1%, top 5.85% | R10, T12, E7 |
| Power (sign-off, TT) | | lane 44.0 mW, tracker 52.1 mW, engine 234.6 mW | R10, T12, E7 |
| Cells (synthesis) | about 118,000 in all | lane 37,500, tracker 15,368, top 6,895 | R8, T12, E7 |
| SRAM macros | 35 | 35 | |
| Coverage | 90% of lines and branches | lane 99.7/99.5%, tracker 99.6/99.4%, engine 99.0/98.8% | sign-off |
| Mutants | 85% and 70% | lane 93% and 95%, tracker 90% and 100%, engine 100% and 100% | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | lane PASS, tracker PASS, engine FAIL | R10, T12, E7 |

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
