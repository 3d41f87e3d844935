==============================
Genova-SRS integration notes
==============================

.. sectnum::

Genova-SRS is delivered to the chip as one hard block, ``srs_engine``, on
ASAP7 at 850 MHz. The engine contains four ``srs_lane`` partitions and one
``srs_tracker`` partition, and its own top-level logic with two memories.
The chip instantiates ``srs_engine`` alone. The partitions are delivered as
well, so that the engine can be timed flat and its layout checked through
its partitions. Two revisions are delivered, the base revision and the
stale-entry restart, which changes the tracker only.

The lane and the tracker pass every check of sign-off but the deferred
release 1.1 standard-cell power goal (release run 13, runs R13 and T13),
and so does the revised tracker (EE9). The engine of the present RTL (E53)
and the revised engine pass every check but ``levels``, which is open only
because the partitions' verdicts are, and both pass the project's flat
timing. The pin tables below were read from the abstracts of R13 and T13.
Ports, registers and formats are given in the Genova-SRS interface, and
the port budgets are derived in the Genova-SRS timing constraints.

Outline and placement
=====================

The outlines of the three levels are listed in the following table. The
engine's outline follows from those of its partitions and the channel
widths of the Genova-SRS specification, section Die.

===========  ===================  ============  ==============  ======
Level        Die (um)             Core margin   Routing layers  Run
===========  ===================  ============  ==============  ======
Engine       382.32 x 254.88      2.16 um       M1 to M7        E53
Lane         137.376 x 120.96     2.16 um       M1 to M5        R13
Tracker      76.464 x 142.56      2.16 um       M1 to M6        T13
===========  ===================  ============  ==============  ======

The engine leaves M8 and M9 to the chip. The chip must place no wire, via
or cell of its own over the engine on M7 or below. The engine's abstract
blocks every layer that it occupies over the whole outline.

The partitions and memories are placed in the engine as listed in the
following table (run E53). Coordinates are those of the lower
left corner of each instance in the engine, in um.

===================================  ===================  =======  ===================
Instance                             Master               Orient   Origin (um)
===================================  ===================  =======  ===================
``u_lane0``                          ``srs_lane``         R0       2.16, 2.16
``u_lane1``                          ``srs_lane``         R0       151.2, 2.16
``u_lane2``                          ``srs_lane``         MX       2.16, 131.76
``u_lane3``                          ``srs_lane``         MX       151.2, 131.76
``u_tracker``                        ``srs_tracker``      R0       300.24, 2.304
``u_report_queue.u_ram.u_macro``     ``fakeram_256x64``   R0       363.42, 186.96
``u_config_ram.u_macro``             ``fakeram7_128x64``  R0       363.42, 231.12
===================================  ===================  =======  ===================

The channel between the lane rows is 8.64 um wide, the channels between the
lane columns and between the lanes and the tracker 11.664 um, and the
scheduler strip east of the tracker 5.616 um.

Pins
====

Every signal pin is a rectangle 0.216 um long, perpendicular to its edge,
centred on a routing track of its layer. The pin widths are 0.018 um on M3,
0.024 um on M4 and M5, and 0.032 um on M6 and M7. The engine's pins, and
the lane's M5 pins, stand at least 0.1 um clear of the tracks under the
level's supply straps, which run out to the die's edge. Within a group,
pins alternate between the group's layers in bit order.

Engine
------

The pin groups of the engine are listed in the following table, as the
abstract of E53 gives them. Positions run from the south-west corner
of the die along the edge named. The delivered engine keeps these groups,
edges and layers, and the exact place of each pin is given by its LEF.

=========================================  =====  ========  ======  ======================
Group                                      Edge   Layers    Pins    Position (um)
=========================================  =====  ========  ======  ======================
``sample0_*``                              west   M6        81      y 95.4 to 109.9
``sample1_*``                              west   M6        81      y 112.7 to 125.6
``sample3_*``                              west   M6        81      y 128.5 to 142.9
``sample2_*``                              west   M6        81      y 145.1 to 158.0
Scan bits 0 to 3 and 8 to 11 (lanes 0, 2)  north  M7        16      x 142.1 to 150.0
Scan bits 4 to 7 and 12 to 15 (lanes 1,    north  M7        16      x 289.8 to 298.8
3)
``report_*``                               north  M5, M7    67      x 301.5 to 325.7
``clk``, ``rst_n``, ``scan_en``, scan      north  M5, M7    21      x 328.3 to 347.3
bits 16 to 24
``pclk``, ``presetn``, ``apb_*``           north  M5, M7    83      x 349.9 to 379.9
``sched_rsp_*``                            east   M4, M6    66      y 2.9 to 64.1
``sched_req_*``                            east   M4, M6    82      y 67.6 to 143.9
=========================================  =====  ========  ======  ======================

The sample pins face the row channel, through which the buses reach the
lanes' pins. The scan pins of each lane column stand on the north edge
above the channel east of that column (between the lane columns, and
between the east lanes and the tracker), so that their wires run down a
channel with rows for repeaters to the row channel, where the lanes' scan
pins face; above the lanes they crossed an upper lane (run E35). The
scheduler pins lie in the strip east of the tracker, where every scheduler
input and output has its register inside the tracker next to its pin.

Lane
----

Every signal pin of the lane lies on its north edge, on M3 and M5, as listed
in the following table (run R13). Positions are x in the lane's own
coordinates. In the engine the upper lanes are mirrored about the x axis,
so their pin edge faces the row channel as the lower lanes' does.

===============================================  ======  ==================
Group                                            Pins    x (um)
===============================================  ======  ==================
``sample_*``                                     81      20.3 to 48.9
``sof_*``                                        11      50.5 to 53.8
``clk``, ``rst_n``, ``scan_en``, ``scan_in``,    11      55.5 to 58.8
``scan_out``
``head_*``, ``command_*``, ``desc_*``            87      60.5 to 91.2
``search_done``, ``frame_error``, ``report_*``   69      92.9 to 117.1
===============================================  ======  ==================

Tracker
-------

The tracker's pins lie on its north and east edges, as listed in the
following table (run T13). Positions are in the tracker's own coordinates,
x on the north edge and y on the east edge.

===========================================  =====  ========  ======  ==================
Group                                        Edge   Layers    Pins    Position (um)
===========================================  =====  ========  ======  ==================
``report_*``, ``symbol_pulse``               north  M3, M5    68      x 11.7 to 30.4
``clk``, ``rst_n``, ``scan_en``,             north  M3, M5    13      x 31.7 to 35.1
``scan_in``, ``scan_out``
Settings (``filter_shift`` to                north  M3, M5    57      x 36.3 to 52.0
``age_limit``)
``table_*``, ``init_done``                   north  M3, M5    76      x 53.3 to 74.2
``sched_rsp_*``                              east   M4, M6    66      y 45.6 to 86.9
``sched_req_*``                              east   M4, M6    82      y 88.6 to 140.1
===========================================  =====  ========  ======  ==================

Clocks and resets
=================

Clocks
------

The engine has two clocks, listed in the following table. They are
asynchronous to each other and need no phase or frequency relation.

==========  ==========  ==========  =======================================
Clock       ``func``    ``shift``   Domain
==========  ==========  ==========  =======================================
``clk``     1.176 ns    10 ns       lanes, tracker, top datapath, registers
``pclk``    10 ns       10 ns       APB slave front end
==========  ==========  ==========  =======================================

Every constraint file applies 35 ps of setup and 8 ps of hold uncertainty
to both clocks. The chip must hold ``scan_en`` at 0 in functional
operation.

The port budgets of the engine in the functional mode are listed in the
following table. Outside is the part of the clock period that the chip may
use for its side of each path, counted from the mean clock arrival at the
engine's registers. In the shift mode every port has half the 10 ns
period outside.

=====================  ==========================================  ========  ========
Interface              Ports                                       Clock     Outside
=====================  ==========================================  ========  ========
Sample streams         ``sample0_*`` to ``sample3_*``              ``clk``   530 ps
Report stream          ``report_*``                                ``clk``   470 ps
Scheduler              ``sched_*``                                 ``clk``   765 ps
Scan, core domain      ``scan_en``, scan bits 23 to 0              ``clk``   588 ps
APB                    ``apb_*``                                   ``pclk``  5,000 ps
Scan, APB domain       scan bit 24                                 ``pclk``  5,000 ps
=====================  ==========================================  ========  ========

Because the budgets count from the engine's mean register arrival, the
chip must balance its own registers at the far end of each port path to
that arrival. The mean clock arrival at the top's registers, measured from
the engine's clock pins by the sign-off of E53, is listed in the following
table. Flat timing of E53 puts the partitions' port registers at 698.9 to
717.8 ps at the slow corner.

========  ========  ========  ========  ======
Clock     SS (ps)   TT (ps)   FF (ps)   Run
========  ========  ========  ========  ======
``clk``   688.3     496.3     383.4     E53
``pclk``  214.5     144.8     105.7     E53
========  ========  ========  ========  ======

The mean clock arrival at each partition's registers, measured from its
``clk`` pin by its sign-off run, is listed in the following table.

===============  ========  ========  ========  ======
Level            SS (ps)   TT (ps)   FF (ps)   Run
===============  ========  ========  ========  ======
Lane             370.2     257.1     192.8     R13
Tracker          380.6     262.2     194.4     T13
Revised tracker  381.5     262.7     194.7     EE9
===============  ========  ========  ========  ======

Resets
------

The resets are listed in the following table. Each is asserted low and
asynchronously, and clears a two-stage reset synchronizer in its own
domain. The synchronizer releases on the clock, and two further registers
carry the reset to the logic. ``rst_n`` also clears a synchronizer on
``pclk``, which tells the APB slave of a core reset.

=============  ========  ======================================================
Reset          Clock     Requirement on the chip
=============  ========  ======================================================
``rst_n``      ``clk``   a low pulse at least as wide as the minimum pulse of
                         the synchronizer's clear, with ``clk`` running
``presetn``    ``pclk``  the same, with ``pclk`` running
=============  ========  ======================================================

Either reset may be asserted and released at any time with respect to its
clock, and a pulse of any such width resets the whole domain, because the
cleared synchronizer holds the reset for two further edges. After ``rst_n``
falls, every ready output of the core domain is low from the third rising
edge of ``clk`` and every valid output from the fourth. The path from each
reset pin to its synchronizer is bounded to one ``clk`` period (1,176 ps)
and has no removal check. A reset of one domain alone leaves the other
running, with the outcome at each port given in the Genova-SRS interface,
section Resets at the ports.

Supply and IR drop
==================

Supply pins
-----------

The supply pins of each level are straps of ``VDD`` and ``VSS`` that run
across the whole level, as listed in the following table. A strap pair is
one ``VDD`` and one ``VSS`` strap side by side.

=========  =====  ===========  ======================  ==================================
Level      Layer  Direction    Width and pair spacing  Pitch of the pairs
=========  =====  ===========  ======================  ==================================
Engine     M7     vertical     0.544 um, 0.128 um      3.6 um, first pair 2.0 um into
                                                       the core
Lane       M5     vertical     0.12 um, 0.072 um       5.4 um aligned to the bank column,
                                                       one more pair over its middle
Tracker    M6     horizontal   0.544 um, 0.096 um      2.16 um
=========  =====  ===========  ======================  ==================================

The engine's supply pins are its M7 straps. Its abstract also gives the
ends of the top's M5 and M6 straps at the die edge as ``VDD`` and ``VSS``
shapes, as the tracker's does for its M5 straps, and these are not meant
for the chip's grid. Inside the engine, the top's M6 straps join the
lanes' M5 pins and its M7 straps join the tracker's M6 pins.

Feed
----

The engine's IR analysis stands in for the chip's grid with sources on the
M7 straps at the 40 um feed pitch of the Genova-SRS specification, section
Power grid. A grid of 10 by 7 positions at that pitch is centred on the
die, in columns from x = 11.16 to 371.16 um and rows from y = 7.44 to
247.44 um, and at every position each net gets one source on the nearest
M7 strap of that net, 70 sources a net. The chip's grid must feed each net
from M8 at least as densely. Its drop down to the M7 straps is the chip's to
budget and is not part of the engine's figures.

IR results
----------

The specification holds the static drop from the engine's M7 straps to any
cell to 3% of the supply, 21 mV at the typical 0.70 V, shared out as 1%
inside each partition and 2% in the top's grid. The results are listed in
the following table.

==================  ================  =============================  =====
Level               Budget            Static drop                    Run
==================  ================  =============================  =====
Lane                1% (7 mV)         0.65% (4.54 mV)                R13
Tracker             1% (7 mV)         0.55% (3.83 mV)                T13
Top grid            2% (14 mV)        1.83% (12.8 mV, VSS)           E53
Engine, pin to      3% (21 mV)        2.48% (top and lane)           E53
cell
==================  ================  =============================  =====

The partitions' figures are taken with each partition fed over its own
supply pins. The top grid's drop was measured by the engine's sign-off
with the 70 feed points of each net on the 40 um grid, and is worst at the
upper east lane (1.75% on ``VDD``, 1.83% on ``VSS``).

Timing views
============

Corners
-------

Every level has a Liberty view for each corner in the following table.

=========  =======  =======  ============
Corner     Process  Supply   Temperature
=========  =======  =======  ============
slow       SS       0.63 V   100 C
typical    TT       0.70 V   25 C
fast       FF       0.77 V   0 C
=========  =======  =======  ============

The SRAM macros have a typical Liberty view only. Every timing run derates
them by 10% and the standard cells and wires by 5%, and any figure of a
path through a memory is an estimate.

Liberty views
-------------

Each Liberty view is written by ``write_timing_model`` from the level's
final database, its own SPEF and its functional SDC, in a session that
reads the cell libraries of one corner alone. A session with several
corners gives every model the slow clock-to-output delays. The SDC is read
without its ``set_driving_cell``, which the model would otherwise count
into every arc, and the clock and input ports get the edges listed in the
following table in its place.

=========  ===================  ===================
Corner     Clock edge (ps)      Input edge (ps)
=========  ===================  ===================
slow       40                   80
typical    30                   60
fast       25                   40
=========  ===================  ===================

For a partition, the clock edge is that of the engine's trunk at the
partition's pin, and the input edge that of a repeated top wire. The
engine's views take the same edges on ``clk``, ``pclk`` and its inputs,
because the chip's edges are not known yet. The engine's views are written
by ``flow/engine_views.tcl`` with the lane's views and the tracker views of
their revision, and the partitions' by ``flow/finish.tcl``.

The views have the following properties, which the chip's timing must allow
for.

- ``write_timing_model`` ignores timing derates, so every arc holds nominal
  delays. The chip must apply its own derates to the engine's arcs.
- A view has one clock-to-output arc for early and late paths, so a hold
  check at a boundary read 17.6 ps better through the view than flat
  (design review K3).
- Setup and hold arcs are scalars, taken at the input edge of the table
  above. Every data input of a view therefore carries that edge as its
  ``max_transition`` (``limit_view_input_transitions`` in
  ``flow/common.tcl``): a parent's repair and timing keep each edge into
  the block within what its view was written for, and the chip must hold
  the engine's inputs to 80 ps at the slow corner and 40 ps at the fast
  corner. The clocks keep the kit's limit. A faster edge than the table's
  reads the block's first stage a little faster than the view, which flat
  timing with the netlists and SPEF judges.
- The views are written in the functional mode, where ``scan_en`` is held
  at 0, so ``scan_en`` has no arc. The shift mode is timed with the
  netlists, SPEF and shift SDC.

Parasitics and constraints
--------------------------

ASAP7 gives one set of extraction rules. Each SPEF file of the hand-off
therefore comes from an extraction of its own with those rules, under the
name of its corner. The three files of a level agree in every value, and
differ from the flow's own SPEF in their date line only (compared on runs
R13, T13 and EE9). Wire resistance and capacitance do not change with the
corner, and the chip's margins must cover that.

The SDC files of every level and mode are those of the Genova-SRS timing
constraints. They read the procedure ``at_mean_arrival`` from the sign-off
command's SDC library, which measures the mean clock arrival at the level's
registers once clocks are propagated. A tool that reads them must provide
that procedure.

Hand-off set
============

``make handoff`` builds the set of both revisions in ``build/handoff``
from the committed sources, and ``make handoff-base`` or ``make
handoff-eco`` one revision. The base revision holds a folder for each
level, and the ECO revision a folder for each level that it changes. Each
revision's folder holds ``SHA256SUMS``, the checksums of its files. The
files of a level folder (``build/handoff/REVISION/LEVEL/``) are listed in
the following table.

============================  ===================================================
File                          Contents
============================  ===================================================
``LEVEL.gds``                 routed layout, the engine's with its partitions
``LEVEL.v``                   netlist of the routed level with its scan chains,
                              without fillers, decaps and taps
``LEVEL.lef``                 abstract with signal and supply pins, every
                              occupied layer blocked
``LEVEL_slow.lib``,           timing model for each corner
``_typical.lib``,
``_fast.lib``
``LEVEL_slow.spef``,          parasitics of the level's own wires for each
``_typical.spef``,            corner
``_fast.spef``
``LEVEL_func.sdc``,           constraints of each mode
``_shift.sdc``
============================  ===================================================

The GDS of every level is the file that its sign-off run judges, or a copy
of it, so its checksum can be compared with the sign-off report. The
engine's netlist names the partitions and memories as cells, and its SPEF
holds the top's wires alone. Flat timing of the engine reads the
partitions' netlists and SPEF files with the engine's. Each net that
crosses a partition pin must then be joined at the pin into one network,
because the timer reads its two halves apart and leaves them partially
annotated (``scripts/flat_timing.py`` writes these nets into a boundary
SPEF of its own).

The SRAM macros are the kit's abstract memories and have no layout, so
their cells in every GDS are empty.

Revisions
=========

The two revisions are listed in the following table.

=====================  =============================================  ===============================
Revision               Function                                       Folders
=====================  =============================================  ===============================
Base                   filtered update of every entry                 ``base/srs_lane``,
                                                                      ``base/srs_tracker``,
                                                                      ``base/srs_engine``
Stale-entry restart    an entry whose age has reached ``AGE_LIMIT``   ``eco/srs_tracker``,
                       takes the new measurement unfiltered           ``eco/srs_engine``
=====================  =============================================  ===============================

The ECO revision keeps the base revision's outline, pins, supply straps,
clock tree and lanes, so the chip can take either without a change to its
floorplan or grid. The ECO revision's engine is the base top database with
the revised tracker. Its netlist and SPEF are those of the base top. Its
layout is streamed again from the base top with the revised tracker's GDS,
and its views are written with the revised tracker's views. The lanes of
both revisions are those of ``base/srs_lane``.

Scan chains
===========

The engine has 25 scan chains behind ``scan_in`` and ``scan_out``, shifted
with one ``scan_en``. They are listed in the following table with their
lengths as the flow's scan insertion reported them.

========  ===========================  ========  ================  ======
Bits      Chains                       Clock     Flops each        Run
========  ===========================  ========  ================  ======
3:0       lane 0, chains 0 to 3        ``clk``   955               R13
7:4       lane 1                       ``clk``   955               R13
11:8      lane 2                       ``clk``   955               R13
15:12     lane 3                       ``clk``   955               R13
20:16     tracker, chains 0 to 4       ``clk``   890, 891 in 20    T13
23:21     top, core domain             ``clk``   531, 532 in 22    E53
                                                 and 23
24        top, APB domain              ``pclk``  88                E53
========  ===========================  ========  ================  ======

The two stages of each reset synchronizer are the only flops outside the
chains. In the ECO revision, the tracker's 32 new registers lengthen its
chain 0 to 922 flops (run EE9).

Limitations
===========

The following items are open or known weaknesses at this hand-off.

- The hand-off set is that of release run 13. The lane, the tracker and
  the revised tracker pass every check of sign-off but the deferred
  release 1.1 standard-cell power goal (R13, T13 and EE9). The engine of
  the present RTL (E53) and the revised engine pass every check but
  ``levels``, which follows the partitions' verdicts. The engine of
  release 1.0 (E46, release run 12) passed every check, but its RTL lacks
  the APB crossing repair.
- Flat timing passes both modes at both corners in both revisions (E53),
  with +2.5 ps of setup at SS (revision +3.3 ps) and +1.5 ps of hold at
  FF. It counts the input budgets from a register whose clock arrives
  about 28 ps later than the one that the views leave to sign-off, so an
  input into a partition reads that much later there than in the views;
  ``sched_req_valid`` into the tracker's request clock gate keeps +5.1 ps
  (revision +6.4 ps).
- The ECO revision's top is the base top cell for cell; the revised
  tracker adds 143 cells and moves none (EE9; release run 13).
- The views hold nominal delays, one clock-to-output arc and scalar checks,
  and the engine's views take assumed edges at its pins. Flat timing is the
  judge of every boundary.
- The views are written in the functional mode only.
- The engine's clock is balanced at the slow corner only (design review
  K4).
- The SPEF files of the three corners come from the same extraction rules
  and agree in every value.
- The SDC files need the sign-off command's ``at_mean_arrival``.
- The SRAM macros have a typical timing view only and no layout.
- Current density in the cuts next to a feed point is not judged, because
  the kit gives no rule for it (design review P3).
- The sequencer resolves heads two sequence numbers apart toward the lower
  lane (design review D1).
- Three lane mutants and three tracker mutants survive sign-off's mutation
  run (Genova-SRS verification, section Mutants).
