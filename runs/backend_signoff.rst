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
current runs along the strap to the memory's ends. A lane with straps at
2.7 um is being built as run R5.

Not checked
===========

Antennas are not judged, because the kit has no antenna rules. The
memories' power is only what their Liberty views and the configuration's
``macro_mw`` give.
