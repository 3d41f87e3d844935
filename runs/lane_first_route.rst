====================
Lane first route
====================

.. sectnum::

Result
======

Run R1 took a lane placed in the 184 by 91 um outline, between runs L4 and
L5, with +12.9 ps of setup slack at placement, through the clock tree, global routing with repair and detailed routing on eight threads.
Detailed routing was stopped in its sixth pass after about 55 minutes,
because its markers had stopped falling. No routed database, GDS or
sign-off run came of it.

.. code-block:: text

   markers after each pass: 10,361  2,112  1,457  513  441  394

The figures at each stage are listed in the following table. Slacks are in
ps, with placement estimates after the tree and global-route estimates
after the repair rounds.

==============================  ================  =======================
Figure                          After the tree    Global route, round 3
==============================  ================  =======================
Setup WNS, slow                 +15.4             +10.7
Setup WNS, fast                 +205.7            +196.8
Hold WNS, slow                  +26.7             +26.8
Hold WNS, fast                  +9.6              +10.0
Register clock arrival, slow    371 to 398        388 to 452 (1% to 99%)
Overflow                        --                0
Hold buffers                    876               933
SLVT cells                      35 of 37,470      --
==============================  ================  =======================

Causes and fixes
================

The first global route, with a resource adjustment of 0.25 on M2 to M5, had
not converged after 19 extra iterations. Every overflow lay at x = 88.9 to
95.0 um, where the four 32x46 banks stand in one column from y = 8.5 to
82.2 um. Their LEF blocks M1 to M4, so horizontal nets can cross the column
only in its 2.16 um gaps, and only on M2 and M4, since the lane's top layer
M5 runs vertically. With no adjustment on M4 and 0.10 on M2, global routing
ended without overflow in 43 s (M2 34.1%, M4 13.4%).

The first tree hung each macro's clock pins, 25 fF each, on the nearest
leaf, whose registers were then clocked 74 ps late. Each macro now has a
buffer of its own beside its clock pins, and the tree's hold buffers fell
from 1,021 to 876.

With global-route parasitics the tree's east branch arrived about 35 ps
after the west one, because its root stood just west of the bank column and
its nets detoured through the gaps. Each repair round's rerouting moved the
detours again, so repair at global route runs in up to three rounds. The
lane needed all three, and fast-corner hold went from -44.6 ps to +10.0 ps.

Of the 394 markers left, 381 lay in the bank column, mostly above and below
its ends, where every net that crosses the lane and all the banks' pins
meet. The cause is in the floorplan: the column leaves too little room at
its ends. The 121 um lane of run L6 leaves about 21 um above and below the
column instead of 8 um, and its first route is the next run.

Not checked
===========

The final stage (extraction, timing with the extracted parasitics, GDS and
views), the antenna check, shift-mode hold and the fast-corner arcs that
OpenSTA reported unmatched (STA-1111 on XOR2, XNOR2 and HAxp5) were not run
or not checked.
