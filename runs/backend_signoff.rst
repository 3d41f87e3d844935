============================
Back end and sign-off runs
============================

.. sectnum::

Partitions
==========

Runs R4 and T9 took the lane and the tracker from synthesis to GDS and
views on the flow of commit 3644f0e, on four to seven threads. R4 is the
first lane with the register-keeping synthesis (37,763 cells against
37,590), which the comparison with the RTL needed. The tracker's
synthesis is unchanged. ``signoff run`` was then made on both final
databases in both modes. The tracker passes. The lane fails on its static
IR drop alone.

The figures of each stage are listed in the following table. Slacks are in
ps, at the slow corner for setup and the fast corner for hold, with
placement estimates after the tree, global-route estimates in the repair
rounds, the flow's own extraction at the final stage and sign-off's
extraction in the last rows.

=====================================  ==============  ==============
Figure                                 R4, lane        T9, tracker
=====================================  ==============  ==============
Setup after the tree                   +12.0           +9.2
Hold after the tree                    +9.7            +5.9
SLVT cells                             41 of 38,208    275 of 18,258
Setup at global route                  -34.0           -12.4
Hold at global route                   -30.5           +6.0
Setup, last repair round               +12.8           +0.5
Hold, last repair round                +5.0            +10.9
Repair rounds                          2               1
Router markers by pass                 7,827 886 517   5,257 580 266
                                       19 15 15 0      14 13 0
Threshold swaps (route_eco)            1               0
Setup, final                           +32.1           +22.8
Hold, final                            +6.7            +5.0
Sign-off setup, slow, func             +24.5           +32.7
Sign-off hold, fast, func              +6.7            +4.4
Sign-off setup, slow, shift            +4,337          +4,524
Clock skew, sign-off                   37.3            45.0
Clock latency, sign-off                338.6           369.1
Port register skew, sign-off           10.6            22.6
Power (mW)                             43.37           52.07
Static IR drop                         1.04%           0.52%
Placed cells                           39,133          18,729
Utilization, sign-off                  55.8%           56.1%
Wire length (um)                       204,558         145,033
Verdict                                FAIL (ir)       PASS
=====================================  ==============  ==============

Global routing ended without overflow in both, with M2 at 33% and M3 at
31% of their capacity in the lane and M3 at 48% in the tracker. The
tracker's stage F, held to 60 ps of extra setup margin through placement,
the tree and routing, has +94.7 ps at the final stage.

.. code-block:: text

   srs_lane     FAIL  ir  1 of 2 items passed
                fail drop/VSS: 1.0397 % (at most 1), 7.28 mV at u_block_bank0.u_macro
   SIGNOFF FAIL srs_lane (not signed off): 26 passed; failed: ir
   SIGNOFF PASS srs_tracker: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults

The full printouts are in ``runs/signoff/``.

Causes and fixes
================

The first lane of this pass, built with the old synthesis, routed as R3
did, and its comparison with the RTL failed as R2's had. Synthesis widened
the correlator's group queue into rows of 136 bits, merged registers with
equal next states (``u_writer.head_pointer`` and ``head_buffer``, the sign
bits of the adder tree) and removed registers that hold a constant behind
an enable (``u_reader.fetch_last_re``). The comparison pairs registers by
name and next state, so every register that reads a lost one lost its
pair too. The lane's synthesis now maps register arrays to flops before
the generic passes, keeps flops from ``opt_merge`` and runs ``opt_dff``
with ``-keepdc``. The comparison then passes (7 of 7 items).

R4 left four pins at 320.6 ps against the 320 ps slew limit, on the net of
``u_correlator.v_i[1][0]_reg``. The new ``route_eco`` stage finds slew
violations on extracted parasitics and swaps each driver to the next lower
threshold of the same footprint on the routed database, in a second
session because extraction drops the router's patches from the database in
memory. One swap (SDFHx1 to LVT) cleared the four pins, and sign-off's
electrical check passes.

The lane's IR drop is 7.28 mV at the four bank memories of its middle
column and under 3.5 mV everywhere else. Each 6.08 um wide memory is
crossed by one pair of the lane's M5 straps, at a pitch of 5.4 um, and its
current runs along the strap to the memory's ends. Run R5 built the lane
again from its grid with straps at 2.7 um, two pairs over each memory, and
its IR check passes. Its routing differed, though, and left 47 pins at up
to 483 ps of slew on one net of 27 loads behind ``place1427`` (BUFx5),
which a threshold swap could not mend. Run R6 routed R5 again with a slew
margin of 25% at global route. Its IR check passes too, and its sign-off
fails on six pins at up to 321.6 ps, 1.6 ps over the limit, behind
``place1795``, a BUFx5 that the ``route_eco`` stage had already swapped to
SLVT. Mending them needs a larger driver and a local reroute, which the
stage does not do yet.

Engine
======

Runs E6 and E7 took the engine through the clock tree and routing on the
views of R4 and T9. E6, on the views of the first lane of this pass,
stopped in its first repair round at global route, where setup was
-308 ps on wires that the placement estimate had put on M6 and the router
put on M2 to M4. E7 is the engine of the sign-off run below.

After the tree, the top's own registers arrived 190 ps apart. The tree
builder repairs long leaf nets after it has balanced the tree, and three
such nets, each behind a buffer on a 250 um wire, arrived late. Eight trial
trees were built on E7's placement: the builder's obstruction awareness,
level balancing, buffer distance, no wire repair and a wire length limit of
80 or 120 um changed the spread by less than 40 ps or made it worse.
Delay buffers between each early leaf and its registers, up to the latest
leaf's arrival fixed at the start, brought the spread of the clock's
registers at the slow corner to 41 ps (5% to 95%), with 422 buffers. The
partitions were then balanced to the registers' mean within 4 ps.

The figures of E7 by stage are listed in the following table, in ps.

=====================================  =========  =========
Stage                                  Setup      Hold
=====================================  =========  =========
After the tree and repair              -28.5      +7.7
Global route                           -214.3     -2.8
Repair round 1                         -65.6      -37.0
Repair round 2                         -39.2      +9.6
Repair round 3                         -2.0       +15.1
Final, own extraction                  -26.8      -7.9
Sign-off, slow (func)                  -26.8      -28.6
Sign-off, fast (func)                  +143.8     -4.2
=====================================  =========  =========

Detailed routing needed 14 passes (5,353, 1,199, 1,074, 127, 95, 70, 48
... 27, 0 markers), because one tile of each later pass ran alone for up
to eight minutes. The tree took 2,723 hold buffers and the repair rounds
918 more. The ``route_eco`` stage swapped 19 drivers and left 26 slew
violations on long wires driven by ports, partitions and wire buffers.

The sign-off run fails on these checks.

.. code-block:: text

   FAIL  slack       setup/func/SS -26.8 ps, access_address[1]_reg to access_rdata[30]_reg;
                     hold/func/SS -28.6 ps, access_rdata[7]_reg to apb_response_rdata[7]_reg (31 endpoints);
                     hold/func/FF -4.2 ps, sched_req_data[70] to u_tracker (53 endpoints)
   FAIL  electrical  slew/func/SS: 26 pins over, worst _06972_/A2 384 ps (at most 320)
   FAIL  clocks      slew/func/TT: 269 ps at sof_credit_reg/CLK (at most 60)
   FAIL  ir          drop/VDD 5.85% at u_config_ram.u_macro, drop/VSS 4.39% at u_tracker (at most 2%)
   FAIL  lvs         shorts: tracker_rsp_data[11] to [12] to [13] to [14]
   FAIL  crossings   8 crossings from u_lane*.report_data[63] with no entry (first run only)

The setup miss runs through ten hold buffers that the tree stage added for
a skew that global routing did not keep. The clock slew miss is a delay
buffer placed at its gate, 176 um from the one register it drives. The
LVS short is inside the tracker: synthesis tied its nine reserved response
bits and its scan outputs to one cell, so its abstract joins the pins.
The IR drop comes from feed points on the M7 straps at a 40 um pitch over
about 2.5 W/mm2, with one point on the last strap column, and the tracker's
52 mW entering at its pins. Bit 63 of each lane's report is tied in the
lane, so the lane's view gives it no arc, and it is now listed as a static
crossing; crossings then passes.

Follow-up runs
--------------

Run E8 repeats E7 on the same placement with three changes: each delay
buffer stands at the centre of its registers, hold is repaired on
global-route parasitics only, and the repair margin for slew at global
route is 25%. Run T10 gives the tracker's tied ports a tie cell each
(``split_tied_ports``), and run R6 routes R5 again with the 25% margin.
They were built in folders of their own and checked by ``signoff run``
there, so the hand-off set in ``build`` is still R4, T9 and E7. Their
figures are listed in the following table, in ps.

=====================================  ==========  ==========  ==========
Figure                                 E8          T10         R6
=====================================  ==========  ==========  ==========
Setup after the tree                   +7.5        +13.0       +12.0
Hold after the tree (fast)             -113.3      +8.3        +9.7
Setup, last repair round               -50.7       -4.9        +2.6
Hold, last repair round (fast)         +15.1       +15.0       +12.5
Hold buffers, tree and route           0 and 343
Setup, final                           -50.6       +11.0       +21.0
Hold, final (fast)                     -22.0       +8.4        +3.8
Slew violations, final                 13          0           6
Sign-off setup (slow)                  -50.6       +8.7        +18.2
Sign-off hold                          -24.7 (FF)  +8.4        +3.8
Sign-off verdict                       3 checks:   FAIL:       FAIL:
                                       clocks      record      electrical
                                       pass
=====================================  ==========  ==========  ==========

E8's clock pins are all within the slew limit, so placing each delay
buffer at the centre of its registers mends the clocks check. Its slew
misses fell from 26 to 13, but setup got worse (-50.6 ps on the same
``access_address`` to ``access_rdata`` paths and the lane sample inputs):
the repair rounds at global route stopped improving after the second, and
the sample wires into ``u_lane3`` stayed unbuffered at 766 ps of slew at
global route. E8 is not the better engine, and the tree's hold repair is
therefore not yet dropped for good. T10 passes every check of the
tracker's configuration but ``record``, whose figures are T9's (setup
+8.7 ps against +32.7 ps recorded). R6 is described under the lane above.

Own checks on the final databases
=================================

The project's own checks (Genova-SRS design checks) were run on the final
databases of R4, T9 and E7. Their verdict lines are listed below.

.. code-block:: text

   CHECK PASS scan_shift srs_lane (4 chains, 3943 flops, longest 986)
   CHECK PASS scan_shift srs_tracker (5 chains, 4451 flops, longest 891)
   CHECK PASS scan_shift srs_engine (25 chains, 21880 flops, longest 986)
   CHECK PASS xstate srs_engine (47 control outputs known over 200 core cycles after reset)
   CHECK PASS targets srs_lane (5 items)
   CHECK PASS targets srs_tracker (5 items)
   ir           FAIL  top 5.85% and srs_lane 1.04%, 6.89% (at most 3%)
   CHECK FAIL targets srs_engine (ir failed)
   CHECK FAIL flat_timing slow (setup clk WNS -44.0 ps, TNS -877.9 ps, 54 endpoints;
              hold clk WNS -28.6 ps, TNS -315.2 ps, 37 endpoints)
   CHECK FAIL flat_timing fast (hold clk WNS -22.3 ps, TNS -1303.3 ps, 83 endpoints)

Flat timing puts the worst setup paths across the partition boundaries
(-44.0 ps, 49 of the 54 misses) and agrees with sign-off on the top's own
paths (-26.8 ps). Inside the partitions it gives +52.5 ps (lanes) and
+32.7 ps (tracker) of setup at the slow corner, and +10.1 and +8.3 ps of
hold at the fast one, against +6.7 and +4.4 ps in their own sign-off
runs. The port registers on the two sides of a partition pin
are up to 333 ps apart at the slow corner. The targets check prints that
skew and does not judge it, because no limit is stated for it.

Not checked
===========

Antennas are not judged, because the kit has no antenna rules. The
memories' power is only what their Liberty views and the configuration's
``macro_mw`` give.
