==========================
Back end, first passes
==========================

.. sectnum::

Result
======

Runs R2 and T7 took the 121 um lane of run L6 and the tracker of run T6
through the clock tree, global routing with repair, detailed routing and
the final stage (extraction, GDS and views) on eight threads. Both routed
without a marker, and both failed sign-off on the electrical check only,
apart from the lane's comparison with the RTL. Runs R3 and T8 repeated
them with the changes below. Runs E4 and E5 were trials of the engine's
clock tree on the views of R2 and T7. Their databases were not kept, so
the figures below are those of the reports of the time.

The router's marker count after each pass is given below.

.. code-block:: text

   R2 (58 minutes)  7,862  847  481  31  20  17  17  0
   T7               5,371  631  301  15  13  13   0

The figures of each run are listed in the following table. Slacks are in
ps. The final figures are timed with the flow's own extraction, and the
sign-off figures come from ``signoff run`` on the final databases.

===================================  ========  ========  ========  ========
Figure                               R2        T7        R3        T8
===================================  ========  ========  ========  ========
Setup WNS after the tree, slow       +23.4     +9.2
Hold WNS after the tree, fast        +9.4      +5.9
Hold buffers                         1,136     1,251
SLVT cells                           63        275
Overflow                             0         0
Setup WNS at global route, slow      +20.7     +0.3
Setup WNS, final, slow               +31.3     +27.9     +30.7     +24.4
Hold WNS, final, fast                +3.4      +5.5      +6.3      +6.2
Slew violations, final               55        15        0         21
Sign-off setup WNS, slow             +29.976   +29.5
Sign-off hold WNS, fast              +3.444    +4.5
Sign-off power (mW)                  43.76     52.07
Sign-off IR drop                     0.60%     0.52%
Sign-off clock skew (ps)             37        45
Sign-off verdict                     FAIL      FAIL
===================================  ========  ========  ========  ========

Causes and fixes
================

The tracker's clock gate ``u_query.u_request_gate`` takes its enable from
``sched_req_valid`` and was clocked early enough that the port's budget
missed the gating check by 4.6 ps. Its clock pin now gets a delay buffer
(``clock_delay_pins`` in the tracker's back-end settings), and the check
passed with +9.2 ps after the tree. The tracker's leakage macro had been
hung on a gated leaf. Macro clock buffers are now fed only from leaves of
the free-running tree.

R2 left 55 pins above the 320 ps slew limit, up to 354 ps, and T7 left 15,
all after routing. Repair at global route now always runs at least one
round, reroutes incrementally before it, and repairs with a slew and
capacitance margin of 15% and a hold margin of 15 ps. R3 then had no slew
violation. T8's remaining 21 pins, up to 325 ps, were all on the scan
enable tree, which repair had left alone because the function mode holds
``scan_en`` at 0 by case analysis. The route stage now frees ``scan_en``
around its repair of the design.

The lane's comparison with the RTL failed with 656 of 3,881 registers
unpaired or differing. Synthesis had widened the correlator's group queue
into two 136-bit rows, so its registers kept no name of the RTL, and the
registers that drive the lane's ports were named after the ports.
Equivalence with the synthesized netlist and the gate-level simulation
passed.

Engine clock tree
-----------------

In E4 the tree builder put the thirteen clock gates of the top on one macro
tree with the five partitions (18 macro sinks), and the top's registers
were clocked at 745 to 976 ps, far behind the partitions' registers. Hold
repair stopped at its buffer limit (RSZ-0060) with -152 ps left.
``-balance_levels`` did not help, and a second tree built with ``-clk_nets``
stopped with CTS-0065.

In E5 the partitions' clock pins were taken off the net before the tree, as
the memories' are, and given a branch of their own after it: a root buffer
beside the clock pin, one buffer beside each partition pin, and delay
buffers that bring every partition to the latest one's pin arrival plus
view insertion delay. Delay buffers at the root of the register tree then
brought the mean register arrival within 16 ps of the partitions'. The top's
registers arrived at 718 ps, the partitions' registers at 709 ps, with
eight buffers at the register root and partition pins at 371 to 432 ps.
After repair, setup was +15.0 ps, slow hold +25.9 ps and fast hold -5.5 ps,
with 649 hold buffers. The worst path before repair was from
``u_sequencer.head_slot`` to the enable of the clock gate
``u_config_scan.u_desc_gate`` (-186.7 ps), which repair closed. This scheme
is the one in the flow.

Not checked
===========

The engine was not routed in these passes, and no flat timing was run.
The sign-off runs of R3 and T8 were not made.
