==============================
Genova-SRS integration notes
==============================

.. sectnum::

Genova-SRS is handed to the chip as one hard block, ``srs_engine``, which
contains four ``srs_lane`` partitions and one ``srs_tracker`` partition. The
baseband places four engines, one for each 200 MHz carrier. Every engine
has its own clocks, resets, APB slave, scheduler port and scan ports, and no
signal passes between engines. The engine's ports, registers and formats
are given in the Genova-SRS interface, its arithmetic, floorplan and grid
in the Genova-SRS specification, and its port budgets in the Genova-SRS
timing constraints.

Hand-off views
==============

Every level is handed over with the views in the following table. The
Makefile builds them into the level's folder under ``build`` (``srs_lane``,
``srs_tracker`` and ``srs_engine``). The chip instantiates ``srs_engine``
alone. The partition views are part of the hand-off so that the engine can
be timed flat and rebuilt.

=========  ==============================================  ==========================
View       Contents                                        Corners or modes
=========  ==============================================  ==========================
GDS        routed layout of the level                      one
LEF        abstract with pins, supply pins and blockages   one
Liberty    timing model of the routed level                slow, typical, fast
Netlist    Verilog of the routed level, scan included      one
SPEF       parasitics extracted from the routed level      one
SDC        constraints of the level                        ``func``, ``shift``
=========  ==============================================  ==========================

The corners of the Liberty views are listed in the following table.

=========  =======  =======  ============
Corner     Process  Supply   Temperature
=========  =======  =======  ============
slow       SS       0.63 V   100 C
typical    TT       0.70 V   25 C
fast       FF       0.77 V   0 C
=========  =======  =======  ============

The SRAM macros have a typical Liberty view only and are derated by 10% in
every timing run. Every Liberty figure of a path through a macro is
therefore an estimate. The RTL declares the scan ports of every level but
holds no chains, and ties ``scan_out`` to 0. The chains are stitched after
the floorplan, and a chip simulation of scan needs the handed-over netlist.

Placement and supply
====================

The engine is a 3:2 rectangle of 382.32 by 254.88 um (placed run E3). The
Genova-SRS specification, section Floorplan, derives its shape from the
partitions' sizes. The engine routes
on M1 to M7 and leaves M8 and M9 to the chip. The chip must not place its
own wires or vias on M7 or below over the engine.

The supply pins of the engine are its vertical M7 straps of ``VDD`` and
``VSS``. The chip's grid must connect to every strap from M8, with vias no
further apart along a strap than 40 um, because the engine's IR analysis
feeds the straps at that pitch. The engine's own static drop, from its M7
straps to its cells, is held to 3% of the supply (21 mV at the typical
0.70 V). The drop of the chip's grid down to the M7 straps comes on top of
it and is the chip's to budget. The engine's memories alone draw 33.6 mW in
the IR analysis.

Pins
====

The pins of the engine lie on the edges and layers in the following table.
The outside column is the part of the ``clk`` period, or of the ``pclk``
period for APB, that the chip may use for its side of each path.

=================  =====  ===================================  ===========  ==================
Interface          Edge   Layers                               Outside      Neighbour
=================  =====  ===================================  ===========  ==================
Sample streams     west   M6                                   530 ps       receive front end
Report stream      north  M5 and M7 above the top's own         470 ps       report consumer
                          region, M7 elsewhere
APB                north  as the report stream                 5 ns         APB interconnect
Scan               north  as the report stream                 half period  test access
Clocks and resets  north  as the report stream
Scheduler port     east   M4 and M6                            765 ps       MAC scheduler
=================  =====  ===================================  ===========  ==================

The sample pins face the front end, which sits next to the west edge. The
scheduler pins lie in a 5 um strip of the top east of the tracker, and
every scheduler input and output has its register inside the tracker next
to its pin. The MAC scheduler sits across the die and spends most of its
cycle on its own arbitration, which is why the engine keeps only 411 ps of
it.

Clock insertion delays
======================

The port budgets of the engine count from the mean clock arrival at its
registers. The chip must balance the engine's insertion delay against the
clock of its own registers at the other end of each port path, so that its
registers see the clock at the engine's mean arrival. The insertion delays
are listed in the following table. The figures come from the routed runs,
and none of them has been measured yet.

=========  ==========  ============  ============  ============  ==========
Clock      Corner      Minimum (ps)  Mean (ps)     Maximum (ps)  Sinks
=========  ==========  ============  ============  ============  ==========
``clk``    slow        not yet       not yet       not yet       not yet
``clk``    fast        not yet       not yet       not yet       not yet
``pclk``   slow        not yet       not yet       not yet       not yet
``pclk``   fast        not yet       not yet       not yet       not yet
=========  ==========  ============  ============  ============  ==========

The tree of ``clk`` at the top balances its own sinks to the insertion
delays that the partitions' Liberty views give. The table therefore holds
one set of figures for the whole engine. The tree of ``pclk`` drives the APB slave
front end alone.

Asynchronous inputs
===================

Every input is synchronous to ``clk`` or ``pclk`` as the interface document
states, apart from the inputs in the following table.

=============  ==============================================  ==============================================
Input          Synchronizer                                    Requirement on the chip
=============  ==============================================  ==============================================
``rst_n``      two-stage reset synchronizer on ``clk``,        a low pulse at least as wide as the minimum
               cleared asynchronously, followed by two plain   pulse of the synchronizer's clear, with ``clk``
               registers                                       running
``presetn``    the same on ``pclk``                            the same with ``pclk``
``scan_en``    none                                            0 in functional operation, driven by the
                                                               tester in test
=============  ==============================================  ==============================================

Either reset may be asserted and released at any time with respect to its
clock, and a pulse of any such width resets the whole domain, because the
cleared synchronizer holds the reset for two further edges. A reset of one domain alone leaves the other running, with the
outcomes given in the interface document. The APB port is synchronous to
``pclk``, and its crossing into the core domain is made inside the engine.
The two clocks need no relation to each other.

Scan chains
===========

The engine has 24 scan chains behind ``scan_in`` and ``scan_out``, all
shifted with one ``scan_en``. In the shift mode both clocks run at 10 ns and
every scan port is timed with half the period outside the engine. The
chains are listed in the following table, with their lengths as the scan
insertion of the placed runs L6, T6 and E3 counted them. Every chain holds
at most about 1,000 flops.

==============  ===========================  ========  ================
Bits            Chains                       Clock     Flops each
==============  ===========================  ========  ================
3:0             lane 0, chains 0 to 3        ``clk``   960
7:4             lane 1                       ``clk``   960
11:8            lane 2                       ``clk``   960
15:12           lane 3                       ``clk``   960
20:16           tracker, chains 0 to 4       ``clk``   890, 891 in 4
23:21           top level, core domain       ``clk``   523, 524 in 23
24              top level, APB domain        ``pclk``  87
==============  ===========================  ========  ================

The two stages of each reset synchronizer are the only flops outside the
chains.

Revisions
=========

Two revisions of the engine are handed over, listed in the following table.
The choice between them waits for field trials.

=====================  ================================================  ==========================
Revision               Function                                          Changed views
=====================  ================================================  ==========================
Base                   filtered update of every entry                    none
Stale-entry restart    an entry whose age has reached ``AGE_LIMIT``      tracker and top
                       takes the new measurement unfiltered
=====================  ================================================  ==========================

The two revisions have the same outline, pins, supply straps, clock tree
and lanes. The chip can therefore take either without a change of its own
floorplan or grid. Every port budget is the same, and the port timing is
expected to differ little, because the change lies inside the tracker away
from its ports. The stale-entry restart
is handed over with its equivalence proof and its displacement report.
