=================================================
Stale-entry restart ECO on the routed tracker
=================================================

.. sectnum::

Result
======

Run EE2 took the stale-entry restart through the ECO stage on the routed
base tracker of run T9 (``build/srs_tracker/route.odb``), then through the
final stage and the views, and signed it off with
``signoff/srs_tracker_eco.toml`` on four cores. The patch came to 69 gates
and 32 registers, repair added 13 buffers, and no existing cell moved.
Sign-off failed on two checks: electrical, and record, which found no row
for the revision in ``runs/signoff.csv``. Every other check that ran passed,
equivalence with the resynthesized netlist and the frozen base included.

Run EE2a was the first pass and stopped on router markers. Run EE2b repeated
it with the routing fix below, and its database was signed off. Synthesis,
patch, placement and repair were the same in both.

.. code-block:: text

   SIGNOFF FAIL srs_tracker_eco (not signed off): 28 passed; failed: electrical, record
   patch: 52 changed and 32 new registers, 69 gates
   cells_added               114  limit 150
   cells_moved                 0  limit 300
   largest_move_um         0.000  limit 2.000
   cells_resized              59
   fillers: 28496 kept, 199 dropped, 360 added
   wires destroyed on 868 nets, 637 of them crossing new or resized cells

Cause and fix
=============

Routing
-------

EE2a destroyed the wires of the 231 nets that the patch touched and routed
them in the base. The router stopped twice with DRT-1231 on base pins
(``query_low_power[0]_reg/D`` and ``u_merge.sum[23][9]_reg/SE``), and the
third attempt ended after 64 iterations with 392 markers. Most of them lay
within 1 um of an added cell, and were shorts between base wires and the
new cells' pins on M2.

.. code-block:: text

   violation type: Short
       srcs: net:bank_wdata\[47\] inst:u_pipeline.f_power_inverted\[20\]_reg
       bbox = (33.8220, 87.6240) - (34.1690, 87.6420) on Layer M2

The base wires had been drawn over fillers whose sites the new cells now
hold. The ECO stage now also destroys the wires of every net with a shape
on M1 to M3 within 0.1 um of a new, moved or resized cell (637 nets), takes
every pin that a DRT-1231 stop names in one retry, and routes the nets of
any markers that remain once more. EE2b then stopped once on the same two
pins and ended with 115 markers, spread over the block and no longer at the
new cells (51 metal spacing, 27 end-of-line keep-out, 10 recheck, 10 cut
spacing, 9 shorts, 8 end-of-line spacing). The marker pass routed their 67
nets again and ended with the same 115. The base route had none. Sign-off's
routing check passed on EE2b's layout, and its DRC deck found no marker
outside the rules that stock blocks break, in the 36 of 120 windows that it
ran on. The router's markers are therefore not confirmed as rule breaks, and
the windows that the deck left out were not checked.

The global route of the ECO stage reports no routed net, because the routed
database keeps the base route's guides and ``global_route`` reads them back.
The timing at that point equals the base route stage's last repair round
(setup +0.5 ps at the slow corner).

Electrical check
----------------

The electrical check failed on 61 pins over the slew limit of 320 ps, up to
357 ps, in both modes. Fifty-one of them are scan enable pins (``SE``) on the
leaves that the new registers joined, because each new register takes the
scan enable net of its chain neighbour, and the ECO stage repairs the design
with ``scan_en`` held at 0 by case analysis, which hides that tree. The other
ten lie on the restart selects, which have 26 loads each
(``eco_cell_110/A1`` and ``eco_cell_115/A1``), and on nearby nets, among them
the outputs of two ``f_power_inverted`` registers. Repair at global route had found only four slew violations,
because it ran without the 15% slew margin of the base route stage.

.. code-block:: text

   eco_cell_110/A1                       320.00  357.18  -37.18 (VIOLATED)
   u_pipeline.w_word[46]_reg/SE          320.00  355.23  -35.23 (VIOLATED)

The check also failed on ``age_limit[2]`` and ``age_limit[4]``, which reach
the new ``age_limit_held`` registers with no input buffer. The base left the
six ``age_limit`` ports unread, so the flow gave them no buffer, and the
patch connects each register's D to its port net. Repair buffered the wires
of the other four bits and left these two.

Neither failure was fixed in EE2. The ECO stage must give each port that
the patch newly loads an input buffer, and must run ``repair_design`` in
every round with ``scan_en`` freed and the base route stage's slew and
capacitance margin.

Record check
------------

The record check failed because ``runs/signoff.csv`` has no row for
``srs_tracker_eco``. The figures were not recorded, since the revision does
not pass.

Figures
=======

The figures of the base tracker (run T9) and of the ECO (run EE2b) are
listed in the following table. The flow's figures come from the final
stage, with the flow's own extraction, and the sign-off figures from
``signoff run``. Slacks are in ps.

===================================  ==========  ==========
Figure                               T9          EE2b
===================================  ==========  ==========
Registers on the scan chains         4,451       4,483
Setup WNS at global route, slow      +0.5        +0.5
Router markers                       0           115
Total wire length (um)               145,033     150,443
Setup WNS, final, slow               +22.8       +21.6
Hold WNS, final, fast                +5.0        +4.2
Slew violations, final               0           61
Sign-off setup WNS, slow             +32.7       +29.7
Sign-off hold WNS, fast              +4.4        +1.6
Sign-off power (mW)                  52.08       52.13
Sign-off cell area (um2)             2,930.9     2,952.3
Sign-off nets rerouted                           1,029
Sign-off verdict                     PASS        FAIL
===================================  ==========  ==========

Not checked
===========

The make target ``eco-signoff-tracker`` was not used for the sign-off of
EE2b. A later commit ran a new slew stage on the base tracker, which swapped
no cell and left its final timing unchanged, but rewrote
``build/srs_tracker/route.odb`` and ``final.odb``. The newer timestamps would
have made ``make`` build the whole ECO again, so the target's own command
(``signoff run signoff/srs_tracker_eco.toml -j 4 --out
build/eco/signoff_tracker``) was run on the EE2b build. Sign-off's frozen
check compared it with the rewritten ``final.odb``.

Hold at the fast corner fell from +4.4 to +1.6 ps in sign-off. It passes,
but the flat timing at the top reads a block's hold 4 to 6 ps worse than
alone, so it must be judged again in the engine.

The engine-level ECO sign-off was not run, because the routed base engine
does not exist yet. The two fixes above have not been run.
