================
Engine outline
================

.. sectnum::

Result
======

Run E2 placed the engine at +11.6 ps in a 3:2 outline of 467.9 by 313.2 um.
The lanes, 184 um wide and 91 um tall, filled 375 by 192 um of it, and the
3:2 outline left a strip about 117 um tall above them that only the top's
own logic used. The strip held 8,000 of the engine's 8,320 taps and end
caps.

Cause and fix
=============

The plan drew the lane 110 um wide, from an estimate of 22,000 cells. At
37,590 cells the lane at the buffers' height of 91 um grew to 184 um, and
two lanes side by side set the engine's width, and so its height, far above
what two rows of lanes need.

With a lane of area A, a width W and a height H, two rows of two lanes
beside the tracker column fill a 3:2 outline exactly when
2 A / H + 99 = 1.5 (2 H + 15), since the tracker column and its channels
take about 99 um of the width and the row channel and core margins about
15 um of the height. This gives a lane about 119 um tall. The lane is now
120.96 um tall (432 rows of 0.27 um in its core) and 137.4 um wide, with
the buffers at the south end of each side and logic above them. At the
engine the row channel is 8.64 um and the two column channels 11.664 um,
multiples of the placement grid so that snapping keeps them under 12 um,
and the outline is exactly 3:2.

A first placement of the new outline missed by 202 ps on the sample inputs
of ``u_lane3``, whose wires run about 150 um from the west pins. Setup
repair stopped at its utilization limit, which the partitions alone exceed
at the engine, and the wire estimate used the platform's average of the
lower layers, while long top nets can only cross the partitions on M6 and
M7. The engine's repair may now fill the core to 95%, and its wires are
estimated with M6. The figures are listed in the following table.

================================  ===================  ===================
Figure                            E2                   E3
================================  ===================  ===================
Lane die (um)                     184.032 x 90.720     137.376 x 120.960
Engine die (um)                   467.856 x 313.200    382.320 x 254.880
Engine area (um2)                 146,534              97,446
Channels (um)                     4.32, 10.8           8.64, 11.664
Worst slack (ps)                  +11.6                -5.1
Taps and end caps                 8,320                5,502
================================  ===================  ===================

The worst path of E3 runs from ``sample3_tvalid`` to ``u_lane3``: 136 ps
for the port's own driver into 34 fF of wire, 160 ps of buffered wire, and
320 ps of setup inside the lane, where ``sample_tvalid`` fans out to the
writer's ready and framing logic. A lane writer that registers its sample
inputs before any logic would move that 320 ps inside the lane off the
top's path.

Not checked
===========

The clock tree and routing were not run on these databases, and the -5.1 ps
has not been repaired.
