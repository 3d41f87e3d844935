===============================================
Stale-entry restart ECO on the tree database
===============================================

.. sectnum::

Result
======

Until the routed tracker existed, the ECO stage was tried on a copy of the
tracker's tree database (``build/srs_tracker/cts.odb`` of 05:44), which has
neither routes nor fillers. The trials stopped before detailed routing. They
moved the limit into boundary flops, changed the order of repair and
incremental routing, and confined hold buffers to the nets that the patch
touched, which brought the added cells from 166 to 122.

Cause and fix
=============

Run EE1a took the limit straight from the ``age_limit`` port and missed
setup by 263 ps from that port, as the register choice record shows. The
patch now holds the limit in ``age_limit_held``.

Run EE1b stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state). The same stop was reproduced on the unchanged database
with a single inverter made inside an incremental round. Estimating the
parasitics from placement once before the global-route estimate clears it,
and repair now runs after the round is closed, as in the base route stage.

Run EE1c placed each new cell at the mean place of every placed cell on its
nets, and the restart selects have 26 loads each. Nets of more than eight
pins are now left out of the mean while a smaller net remains. The AO32
cells still stood some way from the filter output and ``w_word``, because
the free sites of stage F lie beside it, and F missed by 99.3 ps before
repair:

.. code-block:: text

     1    5.6   90.7   61.8 1525.3 ^ _16402_/Y (AO21x1_ASAP7_75t_R)
     1    6.0  103.1  101.6 1626.9 ^ eco_cell_286/Y (AO32x1_ASAP7_75t_R)
                                        ...  -99.3   slack (VIOLATED)

Its repair added 49 hold buffers across the block, most of them on base
endpoints that held between 0 and 10 ps, inside the hold margin, and the ECO
came to 166 added cells. A run that held every net the patch did not touch
as dont_touch stopped in setup repair with ODB-0372 (a pin swap on such a
net), so only hold repair is confined now, and setup is repaired without a
margin. New sinks also delayed the other registers of their leaves and
opened a 5.6 ps hold miss on a base scan path, so a leaf now takes at most
two new registers, and a second hold pass without a margin may buffer any
net that misses.

The figures of the runs are listed in the following table. Slacks are at
global route on this database, whose base already missed setup by 26.1 ps
there, since its own route-stage repair had not run. Run EE1d is EE1c with
hold repair confined, two new registers a leaf and the second hold pass.

=================================  ========  ========  ========  ========
Figure                             EE1a      EE1b      EE1c      EE1d
=================================  ========  ========  ========  ========
Limit from                         port      flops     flops     flops
Patch gates and registers          80, 26    69, 32    69, 32    69, 32
Setup after placement (ps)         -263.2    -153.3    -99.3     -99.3
Setup after repair (ps)                                -21.0     -21.0
Hold after repair, fast (ps)                           +10.0     +0.3
Cells added                                            166       122
Cells moved                                            2         1
Largest move (um)                                      1.944     1.944
=================================  ========  ========  ========  ========

The project's scan shift check passed on the database of run EE1d, with the
chain report that the ECO stage wrote. The 32 new registers all joined
chain 0, whose strip holds stage F.

.. code-block:: text

   CHECK PASS scan_shift srs_tracker (5 chains, 4483 flops, longest 922)

Not checked
===========

Detailed routing, fillers and the final database were not run on the tree
database, and its timing is not that of the routed base.
