=====================================
Stale-entry restart register choice
=====================================

.. sectnum::

Result
======

The first RTL patch of the restart added a 26-bit register for the
measurement and a 6-bit register for the limit in stage F, and its patch on
the frozen tracker came to 403 gates and 32 registers, nearly three times
the 150 cells that the change may add. The reworked patch of run ES5 needs
69 gates and 32 registers.

Cause and fix
=============

The size of a patch depends less on the new registers than on how much of
the resynthesized next-state logic of ``w_word`` can be matched to nets of
the frozen database. Without help, ABC folds the new select into the last
gates of the 26-bit filter add, so that the patch must copy the end of both
adders. Three changes brought the patch down.

- The base revision's next words (``next_low``, ``next_high``) carry the
  keep attribute, so that they survive synthesis as nets equal to the D
  inputs of ``w_word`` in the frozen database. The patch then adds only a
  select in front of each ``w_word`` bit.
- The measurement is held inverted (``f_power_inverted <= ~m_power``), so
  that each new flop takes the QN of its ``m_power`` flop directly and gives
  X on its own QN. Held in true form, every select bit needed an inverter.
- Each select bit is an AND3 into an AO21 in ABC's mapping, which the patch
  script merges into one AO32, and an AND2 into an AO21 into one AO22.

Rebuilding X from ``f_power_high`` and ``f_power_low`` (run ES3), which
would have needed no new register, costs a 26-bit left shift by
``FILTER_SHIFT`` and was the largest patch of all.

Taking the limit straight from the ``age_limit`` port saved six flops, but
the trial of the ECO stage on the tree database (run EE1) missed setup by
263 ps on that path. The port's budget leaves 537 ps from the pin to
``w_word``, and the compare and the unbuffered 26-way select took about
800 ps.

.. code-block:: text

   470.0  932.3 v input external delay
    91.0 1023.4 v age_limit[0] (in)
   ...
   163.8 1552.4 ^ eco_cell_35/Y (NOR3x1_ASAP7_75t_R)
   172.7 1725.1 ^ eco_cell_306/Y (AO22x1_ASAP7_75t_R)
         -263.2   slack (VIOLATED)

The limit is therefore held at the tracker boundary (``age_limit_held``),
beside the other settings, as the first patch had done inside the pipeline.

Runs
====

Every variant was synthesized with ``flow/synth.tcl`` and matched against
the tree database of the tracker (``build/srs_tracker/cts.odb`` of 05:44).
The cell counts of the variants are listed in the following table. The
base tracker synthesizes to 15,377 cells.

=====  ============================  ==============  ====  ===========  =====  =========  ==========
Run    Measurement                   Limit           Keep  Synthesis    Gates  Registers  Patch
=====  ============================  ==============  ====  ===========  =====  =========  ==========
ES1    ``f_power``                   F register      no    15,461       403    32         435
ES2    ``f_power``                   port            no    15,405       486    26         512
ES3    from ``f_power_high``, shift  port            no    15,615       592    0          592
ES4    ``f_power_inverted``          port            yes   15,559       80     26         106
ES5    ``f_power_inverted``          boundary flops  yes   15,537       69     32         101
=====  ============================  ==============  ====  ===========  =====  =========  ==========

Runs ES1 to ES4 were matched with the AO22 merge, ES5 with the AO32 merge
as well, which the variants without a held limit do not use. The patch of
each run was checked against its netlist by a second draw of 4,096 random
patterns.

Not checked
===========

The counts exclude the buffers and resized cells of the repair after
placement, which the routed run must add to the figure.
