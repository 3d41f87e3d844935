===================
APB crossing repair
===================

.. sectnum::

Result
======

The bench run ``reset_cut`` (Genova-SRS verification, section Runs) drives
APB writes around core reset pulses of 0.2 to 115 ns. On the top's RTL
before commit 3e9e4b0 it failed in each of its four groups: cut memory
commands ended normally and wrote zeros, cut ``POWER_FLOOR`` writes ended
normally and kept their value, and writes begun while ``rst_n`` was low
were served. The first failure stops the run.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 39 s
           fail run/test=reset_cut: BENCH FAIL access to 0x028 ended without
           pslverr in step cfg +0.3/2.03 (at 783000 ps, cycle 666)

The failing points of a copy of the bench that counts failures instead of
stopping are listed in the following table. A step is named by the fall of
``rst_n`` from the first ``pclk`` edge of the access and the pulse width, in
ns.

=========================  ====================================  ==============================================
Group                      Failing steps                         Seen
=========================  ====================================  ==============================================
Cut memory command         cfg +0.3, +0.9, +1.5, +2.2, leak      no ``apb_pslverr``, the word reads 0
                           +0.3 to +2.9
Cut register write         +0.5/0.2 at 10 ns, +1.2/15 and        no ``apb_pslverr``, ``POWER_FLOOR`` keeps the
                           +9.8/0.2 at 23 ns                     written value
Begun in reset             -2.6/3.2, -5.1/9.4, -9.9/11.7         no ``apb_pslverr``, the word reads 0
Back to back               +0.4/20 at 10 ns, +0.5/46 at 23 ns    second write ends normally and takes effect
=========================  ====================================  ==============================================

With commit 3e9e4b0 every run of the bench passes at every level, and
``reset_cut`` serves 3 of its accesses and refuses 13.

Cause and fix
=============

The APB slave learned of a core reset only through the bridge core's abort
answer, and the core gives that answer only to a request that is already
high when it leaves reset, about seven ``clk`` edges after ``rst_n`` rises.
The slave raises a request only at a ``pclk`` edge where it sees neither
acknowledge nor busy. A pulse that ended before that edge, or a reset met
while the slave waited out the acknowledge of the access before, let the
request reach an armed core, which served it as a new access. The reset
had cleared ``CFG_WDATA_LO/HI``, ``LEAK_WDATA`` and the registers by then.

``rst_n`` now also clears a reset synchronizer on ``pclk``, whose output
the slave samples without plain stages. The slave sees a pulse of any
width at its next ``pclk`` edge. It drops the request in flight and ends
with ``apb_pslverr`` the access in progress, unless that access has
already raised ``apb_pready``, and every access begun before the
synchronizer releases. A request dropped while the core is in reset is
never served, because the core answers with abort a request that is still
high when it leaves reset. The change adds three flops and 25 cells to the
top (6,921 cells after synthesis against 6,896 in sign-off's count).

Engine runs
===========

The top was laid out again from synthesis in release run 13 (section
Release run 13 below). Run E47 closed timing but failed the slew limit on
one net.

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_reset.apb_sync_rst_n_reg/SETN
        0.4275 ns (at most 0.32), u_reset.u_apb_sync.stage1_reg/SETN
        0.4272 ns (at most 0.32)

The net is the one tie-high net of the top, which drives the SETN pins and
the first-stage D pins of the three reset synchronizers. The place stage
gives every partition pin on a tie net a tie cell of its own, but it left
the first tie cell where global placement had set it for the whole net,
at (60, 128) um, about 400 um of wire from the synchronizers, which stand
together near (340, 243) um at the ``rst_n`` and ``presetn`` pins. The routed-database stage gave it a buffer, which
could not drive the wire under the limit. In E46 the net held the SETN and
D pins of two synchronizers and stayed within the limit. Commit
a2783de sets that tie cell at the centre of the cells it keeps, once the
partition pins have left its net. In E48 it stands at (342.7, 243.5) um,
among the synchronizers.

Run E48 kept the tie net within the limit, but its routed-database stage
(ten edits: three buffers at partition inputs, one beside a partition
output, four midway on long single-load nets and two sizings) moved a clock
wire. The stage's incremental route ends with search and repair over 444
markers at its first pass. The trunk net from ``clkbuf_trunk_2`` to
``clkbuf_trunk_lanes``, which no edit touched, came out of it with 1.9 fF
more wire and 16.6 ps more delay at FF. The
path into ``scan_root[0]_reg`` before and after the stage, timed at FF on
each database's own extraction, is listed in the following table.

===========================================  ==============  ==============
Point                                        Before (ps)     After (ps)
===========================================  ==============  ==============
``clkbuf_trunk_2/Y`` load (fF)               26.88           28.78
``clkbuf_trunk_lanes/Y`` arrival             184.6           201.1
``scan_root[0]_reg/CLK`` arrival             424.3           440.8
Launch, ``u_config_scan.entry_root[0]_reg``  342.9           342.9
Hold slack                                   +13.3           -3.2
===========================================  ==============  ==============

The same wire makes the lanes' clock later against the top's port
registers. The flat timing of E48 fails all four runs.

.. code-block:: text

   CHECK FAIL flat_timing func slow (setup clk WNS -17.3 ps, TNS -26.2 ps,
     4 endpoints; port register skew of u_lane2 -68.6 to 37.3 ps (at most
     60 ps); port register skew of u_lane3 -79.1 to 47.7 ps (at most 60 ps))
   CHECK FAIL flat_timing func fast (hold clk WNS -3.2 ps, TNS -3.2 ps,
     1 endpoints; port register skew of u_lane1 -65.5 to 65.2 ps ...)

The stage also sized the driver of a 126-load net (``place2440``) from
BUFx10 to BUFx16f, which moved the far loads' edge at FF only from 339.6
to 322.2 ps, because the wire sets it. Thirteen loads stay up to 2.2 ps
over the 0.32 ns limit.

The runs are compared in the following table. Sign-off figures are from
``signoff run``, the others from the flow's own timing of the final
database.

=====================  ===================  ======================  ======================
Item                   E46 (release run     E47                     E48
                       12)
=====================  ===================  ======================  ======================
Top cells, synthesis   6,896                6,921                   6,921
Sign-off               PASS                 FAIL (electrical)       OPEN (slack, electrical,
                                                                    levels)
Setup, SS              +16.3 ps             +3.4 ps (flow)          +0.5 ps
Hold, FF               +9.1 ps              +4.9 ps (flow)          -3.2 ps
Slew misses            0                    9 pins, tie net,        13 pins, up to 2.2 ps
                                            up to 107 ps
Flat timing            pass, +3.2 ps,       not run                 fail, -17.3 ps,
                       skew 54.6 ps                                 skew 79.1 ps
=====================  ===================  ======================  ======================

A second pass of the stage on its own output would mend the hold miss and
perhaps the slew, but not the clock wire that the first pass moved, so the
stage itself was changed.

Routed-database stage
=====================

The detailed route of E48's stage, run again on the database saved ahead
of it, was tried with the clock nets flagged in four ways. Each try is one
detailed route on four or six threads, and compares the clock nets'
wires before and after it.

==================================  ================================================
Clock nets during the route         Result
==================================  ================================================
none (E48's stage)                  18 clock nets moved, 16 of the 19 trunk nets
                                    among them
dont-touch flag                     22 clock nets moved, the same 16 trunk nets
                                    among them
fixed-bump flag                     the same 22
special nets                        routed, then a crash in the router's access point
                                    update; with ``-no_pin_access`` the router
                                    cleared the special nets' wires
trunk rule taken off                the 19 trunk nets kept their points, but were
                                    written back without the rule, that is at
                                    minimum width on M6 and M7
==================================  ================================================

The router routes every net with a non-default rule again, even
``clkbuf_trunk_root_net``, 170 um from the nearest edit. A route of the
stage's own edits that held the 19 trunk nets as fixed shapes (a trial on
E48's database at 0d3a889) showed why: it stayed at 36 markers, each a
spacing between a trunk net and a rail at a trunk buffer's pin on M1 or
M2. Read back with the rule, the minimum-width ends that the router draws
at the pins break the rule's double spacing, and the router mends that by
routing the net again.

Run E49 (557cb6e) took the rule off the trunk nets for the route, copied
their wires into a block of their own beforehand and wrote them back
afterwards, and stops the stage if the route moved a point or via of any
of them (FLW-66). In the session that made the edits (its first try, at
6f616e5), the route moved 18 of the 19 and FLW-66 stopped it; routed in a
session of its own from the
saved database, it moved none, and ended with no marker. The stage's
three sessions are therefore edits, apply and route. E49's sign-off found
slack and electrical passing, and one short on M6 between
``clkbuf_trunk_9_net`` and ``route_fix_split_12_net4225`` (routing and
LVS; DRC did not run): without the rule, the router had read the trunk's
M6 at minimum width.

Run E50 (f148f0e) kept the rule on the trunk nets with its width, and for
the route only set its spacing on M1 to M5, M8 and M9, twice the layer's,
to the layer's own. Its route moved no trunk net and no other clock net,
and ended with no marker, but sign-off's routing check found
``route_fix_split_12_net4225`` 0.064 um from the edge of
``clkbuf_trunk_9_net``'s 0.096 um M6 over 17.6 um, where the technology
asks 0.072 um. The router had held the rule's 0.072 um against the trunk's
wire taken at the layer's 0.032 um width: it reads a wire that it did not
draw at the layer's width. Sign-off's slack, electrical and the other
checks before its stop passed; LVS and DRC did not run.

Run E51 (807aaf6) widens the rule's M6 and M7 spacing for the route by
half the difference of the widths, to 0.104 um from that narrower wire.
Its route moved no trunk net and no other clock net, and ended with no
marker (327, 13, 7, 3 and 0 markers in its passes). The stage's report
gives ``fixed_nets 19`` and ``clock_nets_rerouted 0``.

The same stage now splits a net of more than 40 loads that is over the
slew limit into groups of at most 32 nearby loads, each behind a BUFx6f at
its centre, instead of sizing its driver: ``place2440``'s 125 loads went
into four groups.

E51's flat timing put ``u_lane3/report_valid_reg`` 69.1 ps after four
registers of the top, the report queue's memory address and enable
registers (at most 60 ps). Of the 1,637 port register pairs, those four
are the only ones over the limit. The four share one leaf of the corner
group, ``clkbuf_leaf_15_clkbuf_register_corner_net``, with
``read_valid`` and a reset synchronizer stage, and that leaf has no delay
buffer: the tree stage balances the leaves to within 20 ps of the latest
on its estimates, and on E48's extraction the leaf stands 36.6 ps before
the median of the top's 176 register leaves at SS. Run E52 (f1d8284) gives a leaf
more than 30 ps before the median a delay buffer (BUFx4) for its
registers, where hold at their inputs keeps 18 ps and setup from their
outputs 40 ps. On E48's database that leaf gets one (hold room 23.4 ps,
setup room 506.4 ps), and the two next leaves of the corner group, 34.1
and 33.3 ps before the median, keep theirs for 17.4 and 17.2 ps of hold
room.

Release run 13
==============

Release run 13 is a clone of commit 1798edb built from an empty build
folder on four threads. It ran ``make -k -j3 signoff-lane signoff-tracker
eco-signoff-tracker`` there, while the engine was synthesized once the
clone had been brought forward to 3e9e4b0. The lane, the tracker and the
revised tracker reproduced R13, T13 and EE9 figure for figure, and their
sign-off runs were repeated with ``--record`` at 0ac7f94, because the
release 1.1 power goal adds a figure to the record. Each gives ``SIGNOFF
OPEN`` on that goal alone.

The clone then built the engine from synthesis (E47). Commit a2783de
changed ``flow/place.tcl``, which every level reads, in a branch that only
the engine takes (``split_tied_partition_pins``). The partitions' stages
after placement were marked up to date with ``make -t`` instead of being
built again, and the engine was built from its floorplan (E48). The
engine's and the revised engine's sign-off ran at 6c35f80 with
``--record``, and ``make eco-flat-timing``, ``make targets``, the scan
shift simulation of every level, ``make eco-scan``, the four-state reset
simulation, ``make eco-displacement`` and ``make eco-displacement-test``
ran on the same databases. ``make flat-timing`` ran at ac9aa5b on the same
E48. E48's sign-off gave ``SIGNOFF OPEN`` on slack (hold -3.2 ps at FF),
electrical (13 slew pins) and levels, with setup +0.5 ps and 237.41 mW,
and the revised engine the same; flat timing failed all four runs of each
revision, and the targets check failed the port register skew (79.1 ps).

The routed-database stage was then changed and run again on E48's
threshold-swap database. Its commits add lines to the engine's back-end
settings that only that stage reads, so the engine's tree, route and
threshold-swap stages were marked up to date with ``make -t``. E49, E50
and E51 ran in the clone at 557cb6e, f148f0e and 807aaf6 (section
Routed-database stage). E51's sign-off, and the revised engine's around
it, gave ``SIGNOFF OPEN`` on levels alone (setup +8.3 ps, hold +1.5 ps,
237.42 mW for the engine); its flat timing failed all four runs, on the
input ``sched_req_valid`` (-8.4 ps) and on the port register skew of the
report queue's memory registers (69.1 ps). E52 (f1d8284) was built in a second
clone of f1d8284, whose build folder is a copy of the first clone's
partitions, revised tracker and engine databases, with every stage up to
the threshold swaps marked up to date with ``make -t`` after the
checkout. Its sign-off there passed the other 28 checks but judged power and
levels wrongly, since both read the partitions' sign-off reports from the
clone's own build folder, which had none when the run began (9.06 mW, the
top alone, and ``SIGNOFF FAIL`` on levels), so neither that run nor the
revised engine's beside it, which was stopped, is counted here. E52's databases and hand-off files
were then copied into the first clone's build folder, the first clone was
brought forward to f1d8284 with the engine's stages marked up to date,
and the engine's and the revised engine's sign-off ran there with
``--record``, side by side, with ``make flat-timing``, ``make
eco-flat-timing`` and, once the engine's sign-off report existed, ``make
targets``. The scan shift simulation, ``make eco-scan``, the four-state
reset simulation, ``make eco-displacement`` and ``make
eco-displacement-test`` ran on E52's databases in the second clone. The
results are listed in the following table.

=========================  =========================================================
Check                      Result
=========================  =========================================================
Sign-off, lane             ``SIGNOFF OPEN``, goals (cell power 14.19 mW, at most 11)
Sign-off, tracker          ``SIGNOFF OPEN``, goals (cell power 4.83 mW, at most 3.5)
Sign-off, revised tracker  ``SIGNOFF OPEN``, goals (cell power 4.89 mW, at most 3.5)
Sign-off, engine           ``SIGNOFF OPEN``, levels alone; setup +8.5 ps, hold
                           +1.5 ps, 237.42 mW (E52)
Sign-off, revised engine   ``SIGNOFF OPEN``, levels alone; setup +7.4 ps, hold
                           +1.5 ps, 237.47 mW
Flat timing                fail in one of four runs of each revision: ``func`` at SS,
                           ``sched_req_valid`` into the tracker's request clock gate,
                           -7.8 ps (revision -6.6 ps); hold +1.5 ps, port register skew
                           at most 56.7 ps
Targets                    pass at every level; port register skew 56.7 ps, IR drop 1.83%
                           at the top, 2.48% with the lane
Scan shift                 pass, every chain of every level, engine 21,414 flops,
                           revised engine 21,446
Four-state reset           pass, 47 control outputs known over 200 core cycles
Displacement report        pass, 143 added, 0 moved, 2 resized in the tracker, top
                           unchanged
Displacement test          pass, 7 passed, 0 failed
=========================  =========================================================

The path that flat timing fails starts at the input port with its budget
of 765 ps after the clock, counted from the register that flat timing
takes as the budgets' reference (763.9 ps at SS), and ends at the enable
of the tracker's request clock gate, whose clock arrives at 574.1 ps and
which asks 63.6 ps of setup. The top's part of it is the hold buffer
``hold4054`` and the input buffer ``input2932`` (36.9 ps); the
routed-database stage would size ``hold4054``, but its 13.6 ps of hold
room at FF is under the 20 ps that the stage asks for a resize on a
setup path.

Flat timing of the repaired engine
==================================

E52 failed flat timing in one run of each revision, ``func`` at SS, on the
input ``sched_req_valid`` into the enable of the tracker's request clock
gate: -7.8 ps, and -6.6 ps in the revision, where release 1.0's E46 had
passed the same script with +3.2 ps on its inputs. The path as
``make flat-timing`` reported it on E52:

.. code-block:: text

     Delay    Time   Description
   ---------------------------------------------------------
    763.91  763.91   clock network delay (propagated)
    765.00 1528.91 ^ input external delay
     21.74 1550.65 ^ sched_req_valid (in)
     21.90 1572.56 ^ hold4054/Y (BUFx3_ASAP7_75t_SL)
     14.98 1587.54 ^ input2932/Y (BUFx6f_ASAP7_75t_SL)
     14.75 1602.29 ^ u_tracker/input3513/Y (BUFx4f_ASAP7_75t_SL)
     29.33 1631.62 ^ u_tracker/hold5617/Y (BUFx2_ASAP7_75t_R)
     25.80 1657.43 ^ u_tracker/_16691_/Y (AND2x4_ASAP7_75t_L)
      1.92 1659.35 ^ u_tracker/u_query.u_request_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    574.13 1750.13   clock network delay (propagated)
    -35.00 1715.13   clock uncertainty
    -63.61 1651.52   library setup time
             -7.83   slack (VIOLATED)

The tracker's part of the path and the gate's setup are T13's. The top's
part is two buffers beside the port, the hold buffer ``hold4054`` and the
input buffer ``input2932``, with wires of under 0.3 ps. The same input read
in ``sta`` with the hand-off views of E52, as sign-off reads it, counts the
budget from a register at 735.4 ps, and gives +26.8 ps of setup at SS and
+15.4 ps of hold at FF at the tracker's pin; flat timing gives +30.4 ps of
hold at FF on the input (into ``u_query.request_ready_reg``). The
routed-database stage of E52 had found the path within its 35 ps input
reserve (28.7 ps on its parasitics) and left it, since the stage that it
sizes, ``hold4054``, had 13.6 ps of hold at FF, under the 20 ps that a
resize asks.

Two edits were tried in ``sta`` on E52's flat netlist, each taking one
buffer out and keeping every other parasitic: without ``input2932``,
setup +7.2 ps at SS and hold +22.0 ps at FF on the input; without
``hold4054``, +7.0 ps and +22.2 ps, since the port's driving cell then
drives the larger buffer. Commit 27131d8 gives the routed-database stage
the first as a rule: where the stage to size on a setup path has no hold
room, a buffer of the top that follows another buffer on the path, alone
on its input net, is removed, if hold through it keeps the stage's 5 ps
margin at FF once the buffer's own delay there is taken off. Run on E48's
threshold-swap database, the stage chose ``input2932`` (14.9 ps at SS,
8.0 ps at FF, 5.6 ps of hold left on its parasitics) and made E52's other
eleven edits unchanged. Its route rerouted 28 nets with no marker, kept
the 19 trunk nets and rerouted no clock net. E53 is that database through
finish and hand-off.

E53 ran in the first clone of release run 13, brought forward to 27131d8,
with every stage before the routed-database stage marked up to date with
``make -t``, since the commit changes that stage alone. The engine's SPEF
files of the hand-off were deleted by ``make`` once the revision's copies
had been made, because only the pattern rule of the checksum lists named
them; commit f6bf2f8 marks the hand-off files secondary, and the three
extractions were run again before sign-off. The engine's and the revised
engine's sign-off ran with ``--record``, side by side, with the scan shift
simulation, ``make eco-scan`` and the four-state reset simulation, after
``make flat-timing`` and ``make eco-flat-timing``; ``make targets``,
``make eco-displacement`` and ``make eco-displacement-test`` ran on the
same databases. The results are listed in the following table.

=========================  =========================================================
Check                      Result
=========================  =========================================================
Sign-off, engine           ``SIGNOFF OPEN``, levels alone; setup +8.5 ps, hold
                           +1.5 ps, 237.42 mW (E53)
Sign-off, revised engine   ``SIGNOFF OPEN``, levels alone; setup +7.4 ps, hold
                           +1.5 ps, 237.47 mW
Flat timing                pass, all four runs of each revision; setup +2.5 ps at SS
                           (revision +3.3 ps), on ``report_tready`` into the report
                           queue's read pointer as in E52; ``sched_req_valid`` +5.1 ps
                           (revision +6.4 ps); hold +1.5 ps at FF; port register skew
                           56.7 ps at FF, 49.5 ps at SS (revision 53.8 ps)
Input with the views       ``sched_req_valid`` at the tracker's pin +7.8 ps at FF;
                           setup +41.0 ps at SS
Targets                    pass at every level; port register skew 56.7 ps, IR drop 1.83%
                           at the top, 2.48% with the lane
Scan shift                 pass, every chain, engine 21,414 flops, revised engine
                           21,446
Four-state reset           pass, 47 control outputs known over 200 core cycles
Displacement report        pass, 143 added, 0 moved, 2 resized in the tracker, top
                           unchanged
Displacement test          pass, 7 passed, 0 failed
=========================  =========================================================

Not checked
===========

The two one-buffer edits on E52 were tried in ``sta`` sessions that
connected the remaining buffer to the old net's parasitics, without a new
extraction; only the edit that the stage made was routed and extracted
(E53). The input's figures with the views (E52 and E53) come from a
session of ``sta`` on the hand-off's views, SPEF and SDC with the flow's
derates and uncertainty, not from sign-off's own reports, which give the
worst paths only.

The ``reset_cut`` run requires ``apb_pslverr`` only where ``rst_n`` falls at
least 2.5 ns before the first edge of the access phase, or the access
begins in reset, since the bench cannot see when the acknowledge crosses.
Later falls accept either end and require the new memory word after a
normal end. No gate-level run places the pulse against the synchronizer's
recovery and removal window. That window is judged by the timing sign-off
of the ``rst_n`` paths only.

The routed-database stage compares the trunk nets' points and vias before
and after its route, not their widths: the widths come back from the copy
of each wire, which was compared byte for byte with the original in a
test of the copy on E48's database, and not again in each run. The
stage's other clock nets are compared by the number of data entries and
of shapes in their wires.
The trials of the router's flags ran on E48's database once each, on four
or six threads, and were not repeated. FLW-66 was seen to stop the stage
on a wire taken out in a test, and on E49's first try.
