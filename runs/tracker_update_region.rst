=========================
Tracker update region
=========================

.. sectnum::

Result
======

The first tracker placement stopped in legalization.

.. code-block:: text

   Diamond Move Failure:             96
   Rip-up and replace Failure:       95
   [ERROR DPL-0036] Detailed placement failed.

The 95 cells sat at the west side of the channel between the bank columns,
which a partial placement blockage holds below the block's average density
for the update pipeline.

Cause and fix
=============

The legalizer takes every placement blockage as hard, the partial one too,
so cells that global placement had put in the channel had to leave it, and
those next to the west column found no site within reach. The place stage
now marks partial blockages soft before detailed placement. Global placement
has already honoured their density, and legalization moves cells by at most
1.9 um.

The second placement legalized, but only 69 of the 198 stage F registers
(``u_pipeline.f_*``) lay in the channel. The others were drawn east of the
east column towards the query logic, which reads F, into the densest part of
the block. The channel was widened from 35% to 45% of the logic width, its
density cap raised from 75% to 85% of the average, and the F registers get a
placement padding of 8 sites on each side. Run 3 also used a later tracker
RTL (15,377 cells against 15,524). The figures are listed in the following
table.

==================================  ========  ========  ========
Figure                              Run 1     Run 2     Run 3
==================================  ========  ========  ========
Cells that failed legalization      95        0         0
Channel width (um)                  17.4      17.4      22.8
Channel density cap                 26%       26%       30%
F registers in the channel          n/a       69        197
Density within 2 um of F            n/a       0.429     0.177
Block average density               n/a       0.429     0.418
==================================  ========  ========  ========

Not checked
===========

The stale-entry change itself was not placed, so the free sites near F are
measured by density only.
