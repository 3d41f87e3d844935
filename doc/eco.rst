=========================================
Genova-SRS stale-entry restart ECO
=========================================

.. sectnum::

The stale-entry restart is the one functional change that Genova-SRS takes
after netlist freeze. It changes the tracker partition alone. An update of
an entry whose age has reached ``AGE_LIMIT`` writes the new measurement X
instead of P + floor((X - P) / 2^FILTER_SHIFT), so that a beam that
returns after a blockage is not averaged with stale power. The age is 0
after every update, as in the base revision. Both revisions are delivered:
the base is built by the main targets of the Makefile, and the restart
revision is a script on the routed base database, built by the targets of
``eco/eco.mk`` into ``build/eco``.

Change
======

Function
--------

Stage F of the update pipeline compares the age that its forward select
delivers with the limit, so an entry that was updated or aged in the three
cycles before is judged by its new age. The power written by an update in
each revision is listed in the following table.

=====================  ====================  =========================================
Revision               Condition             New power P'
=====================  ====================  =========================================
Base                   every update          P + floor((X - P) / 2^FILTER_SHIFT)
Stale-entry restart    A < ``AGE_LIMIT``     P + floor((X - P) / 2^FILTER_SHIFT)
Stale-entry restart    A >= ``AGE_LIMIT``    X
=====================  ====================  =========================================

Ages saturate at 63, and the post-reset clear writes age 63 with power 0.
The revision keeps the rule of the table for every limit, 63 included, so at
the reset value of ``AGE_LIMIT`` the first update of every entry after a
reset writes X, and so does an update of an entry that has gone 63 age
ticks or more without one. In the base revision such an update wrote
X / 2^FILTER_SHIFT, which a beam then needed many symbols to outgrow. A
limit of 0 restarts every update. No value of the field turns the restart
off, because the field has no code to spare and a limit of 63 is the one
that restarts only entries that were never updated or have saturated.

Registers and ports
-------------------

The registers and ports that the revision adds or changes are listed in
the following table. Every other register of the tracker keeps its next
state.

=================================  =====  =====  ==============================================
Name                               Bits   Stage  Function
=================================  =====  =====  ==============================================
``age_limit``                      6      port   ``AGE_LIMIT`` from the top's register, now read
``age_limit_held``                 6      edge   the limit, held beside the other settings
``u_pipeline.f_power_inverted``    26     F      the measurement X, held inverted
``u_pipeline.w_word``              52     W      power bits 25:0 and 57:32 take X on a restart
=================================  =====  =====  ==============================================

The measurement is held inverted so that each new flop takes the QN of its
``m_power`` flop with no gate between and gives X on its own QN. The limit
is held at the tracker's edge because the port's budget of 470 ps outside
the tracker left too little time for the compare and the 26-way select
(run EE1 in the ECO run records).

Patches
=======

The frozen design's RTL, model, bench and scripts are not edited. The
revision is defined by two patches, which ``make`` applies to a copy of
``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. They are listed in the
following table.

=========================================  =================================================
Patch                                      Changes
=========================================  =================================================
``eco/stale_entry_restart.patch``          ``srs_tracker.sv``: ``age_limit_held`` and its
                                           connection; ``srs_update_pipeline.sv``: the
                                           register, the compare and the select, and the
                                           keep attribute on the filtered words
``eco/stale_entry_restart_model.patch``    ``srs_model.py``: the age of every entry and the
                                           ager's passes; ``gen_cases.py``: vectors written
                                           as ``eco_*`` and the restart checks
=========================================  =================================================

The keep attribute holds the base revision's next words (``next_low``,
``next_high``) as nets, so that the resynthesized netlist contains the D
functions of the frozen ``w_word`` and the patch is a select in front of
them. Without it and the inverted measurement, synthesis folded the select
into the end of the filter adders, and the patch grew to 403 gates and
more (run record of the register choice).

Vectors
-------

Because the first update of every entry changes, the expected reports and
queries of every run that updates the table differ between the revisions.
The patched ``gen_cases.py`` therefore writes a vector set for each of the
twelve runs, named ``eco_*`` in ``tests/cases``, and the revision's bench
runs ``+test=eco_*``. The waveforms are shared, and the patched generator
adds none. Two runs of the base generator assume base filtering and are
adapted in the patch.

- ``overflow`` expects the query order 28, 43, 6. A restart writes user 6's
  saturated measurement whole, so the revision expects 6, 28, 43, and the
  tie between users 28 and 43 is still judged.
- ``tracker`` needs users whose best beams are 6 and 7. A single update of
  beam 11 now lifts it above beam 6, so its third symbol sends beam 20
  twice instead of beams 20 and 11.

The tracker run ends with the restart checks, after a core reset. Each
check pins the best-beam power of each of eight users with two queries
against ``POWER_FLOOR``. The checks are listed in the following table.
``AGE_TICK`` is 0 while updates are in flight, and every age pass comes
from a symbol without users, so that the model knows every age exactly.

=====  ==============  ===============  ==============================================
Step   ``AGE_LIMIT``   Ages before      Expected
=====  ==============  ===============  ==============================================
1      63              63 (cleared)     beam 6 restarts, then filters within the symbol
2      63              0                beam 6 filters
3      2               2 and 63         beams 6 and 7 restart, both halves of a word
4      2               1                beams 6 and 7 filter
5      0               0                every update restarts, back-to-back ones too
=====  ==============  ===============  ==============================================

``make eco-check-cases`` fails unless the committed ``eco_*`` files and
``tests/cases/waves.hex`` equal those that the patched generator writes, and
``make eco-cases`` renews them.

ECO flow
========

Targets
-------

The targets of ``eco/eco.mk`` are listed in the following table.

=========================  ==============================================================
Target                     Result
=========================  ==============================================================
``eco-synth``              ``build/eco/srs_tracker/synth.v``, the patched tracker
                           synthesized by ``flow/synth.tcl``
``eco-patch``              ``patch.tcl`` and ``patch.rpt``, the patch on the routed base
``eco-route``              ``route.odb`` of the revision and its displacement report
``eco-tracker``            final database, netlist, SPEF, GDS and the four views, after
                           ``eco-source`` and ``eco-check-cases``
``eco-engine``             ``build/eco/srs_engine/final.odb`` and ``final.def``, the base
                           top's database read with the revised tracker's abstract
``eco-source``             the patched copies of the RTL, bench and model
``eco-cases``              the revision's vectors, copied into ``tests/cases``
``eco-check-cases``        the committed vectors against the patched generator
``eco-flat-timing``        flat timing of the base lanes and top around the revised
                           tracker, into ``build/checks/flat_timing_eco``
``eco-scan``               scan shift of the revised tracker and engine
``eco-displacement``       the displacement report of the revision
``eco-displacement-test``  the displacement report on its good and bad cases
``eco-signoff-tracker``    ``signoff run signoff/srs_tracker_eco.toml``
``eco-signoff-engine``     ``signoff run signoff/srs_engine_eco.toml``
``eco-clean``              ``build/eco`` removed
=========================  ==============================================================

Synthesis runs inside ``build/eco/src``, which reaches the flow through a
link, so ``flow/synth.tcl`` reads the patched RTL under its usual folder
names and needs no change. The base tracker is named by its absolute path
in ``eco/eco.mk``, so that no ECO target can remake it. The revised engine
is built from the base engine's final database by that database's own
rule, so ``make eco-engine`` and ``make eco-signoff-engine`` remake the
base engine first when its inputs have changed.

Patch
-----

No tool computes the patch. ``flow/eco/patch.py`` reads the routed base
database and the resynthesized netlist and gives every net of both a value
over 4,096 random patterns, drawn from the names of the registers, ports and
macro pins that start it. A register whose D value differs, or that the
base lacks, is changed. From the D input of each changed register the
script walks back through the new netlist. A net whose value some base net
has is taken from the base, and any other net brings its gate into the
patch. Values that look constant are never matched, because wide compares
read as constants over the patterns. The script then merges each single-load
AND2 or AND3 into the AO21 that it feeds (one AO22 or AO32) and leaves out
ABC's fanout buffers, and checks every register of the patched database
against the new netlist with a second, independent draw.

ECO stage
---------

``flow/eco/eco.tcl`` runs on the routed base database after its threshold
swaps (``build/srs_tracker/route_eco.odb``), the database that the base
tracker is finished from, in these steps.

1. Record every cell's place and master. Take out the fillers and decaps
   and keep them by name, place and orientation.
2. Read back the base route's guides, which the routed database keeps, as
   the global routes, and open an incremental round.
3. Apply the patch: new nets, gates and registers, and the D inputs of the
   changed registers. New registers take the scan twin of their
   synthesized master and the register's own name, so that equivalence
   pairs them.
4. Sweep the cells of the old next-state cones that drive nothing.
5. Give every input port that a patch cell now reads the place stage's
   port buffer (``BUFx4``, named ``eco_input_PORT``) in front of those
   loads. The base read no ``age_limit`` bit, so these six ports had none.
   The buffer starts at its port, inside the core, as the place stage's
   port buffers stand, so that the wire from the pin to the buffer stays
   short and the revised view's pin loads the top little (run record of
   the back-end closure, section The revised tracker's input buffers at
   their ports (EE8)).
6. Give the driver of every patch net with more than eight loads the
   strongest drive of its function. These are the restart selects, with 26
   or 27 loads each (``AO21x2`` and ``NAND2x2``).
7. Start each other new cell at the mean place of the placed cells and port pins
   on its nets, leaving out nets of more than eight pins while a smaller
   net remains. Lock every other placed cell, run ``detailed_placement``
   and set the locked cells ``PLACED`` again, so that only new cells move.
8. Splice each new register into the chain of the nearest base register
   whose output feeds a scan input, right after it, and give it that
   register's scan enable net. Give it the clock leaf net of the nearest
   register whose leaf is free-running and has taken fewer than two new
   registers, because each new sink delays the clock of every register on
   its leaf. Trace the chains again and write ``scan_chains.rpt``.
9. Close the round and repair on global-route parasitics in two rounds.
   Each round runs ``repair_design`` with ``scan_en`` freed and the base
   route stage's slew and capacitance margin (15%), because the new
   registers load the scan enable leaves of their neighbours. Setup is then
   repaired without a margin. An endpoint that missed setup on this
   estimate before any patch cell existed, and that the patch has not made
   worse by more than 1 ps, is the base's (signed off on extracted
   parasitics): it is set false for setup during the repair and restored
   after it, so that repair does not swap base cells that other paths
   share (run record of the back-end closure, section Flat timing of the
   revision (EE9)). Only nets that the patch touched may take
   hold buffers at the hold margin, because the base leaves endpoints inside
   the margins that would draw buffers of their own. A hold pass without a
   margin then mends any path that the new clock sinks delayed. No repair
   removes a buffer, since a removed base cell is a change of the frozen
   placement. Repair cells take the prefix ``eco_``, and they and the
   resized cells are legalized in a new round with everything else locked.
10. Write the displacement report and stop if a limit is exceeded.
11. Put back every kept filler that no new cell covers, fill the gaps beside
    the new cells, and connect the supplies.
12. Destroy the wires of every net whose pins changed or moved, and of
    every net with a wire on M1 to M3 within 0.1 um of a new, moved or
    resized cell. Take the fillers out once more, compute the access of
    every pin with ``pin_access``, as the base route did before its
    fillers went in, and put the fillers back under their names and
    places. Write the list of rerouted nets (``eco_rerouted.rpt``), route,
    and write ``route.odb``. ``flow/finish.tcl`` then writes the final
    database, netlist, SPEF, GDS and views as for the base.

The placement follows the minimum-disturbance practice of Placing &
Legalizing ECO Cells (sections Step Two: Incremental ECO Placement, Step
Three: Legalization, and Cautions and Pitfalls): existing cells are fixed
obstacles, new cells take the nearest free sites, and a clean failure is
preferred to a ripple. It is the free-site-first legalization described in
When would you use legalize_eco_cells instead of hand-tuning
place_eco_cells? (section Technical Explanation), with no existing cell
allowed to move. The loop of patch, local repair, placement, legalization,
incremental routing and timing follows The Unconstrained (Pre-Tapeout) ECO
Flow (sections The End-to-End Loop and Practical Cautions).

The base wires were drawn over fillers, and the sites of some of those
fillers now hold new or resized cells. Routed without the crossing nets of
step 12, run EE2a left 392 markers, most of them shorts between base wires
and the new cells' pins (run record of the routed tracker ECO).

Pin access computed with the fillers in place left 476 markers in run
EE4, which no further routing changed. With the access computed before the
fillers return, run EE5 routed to no marker (run record of the ECO on the
signed-off tracker, section Pin access before the fillers (EE5)).

A detailed route that stops on pins without an access point (DRT-1231)
destroys the wires of every net that the stop names, computes pin access
again and routes again. After five such retries the stage fails. Nets
rerouted on a retry are not in ``eco_rerouted.rpt``. Markers
that remain are counted in ``route.rpt`` (``router_drc_markers``) and are
not routed again, because a pass over their neighbours and a route of the
whole block both gave EE4's markers back unchanged. A route of the whole
block from its guides, with the placement unchanged, is a last resort that
runs only on request (``make eco-tracker ECO_WHOLE_BLOCK=1``). It is no
incremental change of the base, so ``route.rpt`` records it
(``whole_block_routed``) and the run record must name it.

Displacement report
-------------------

``scripts/eco_displacement.py`` compares the final DEF of each level of the
revision with that of its base and sums the tracker and the top against the
limits of the change. It counts added, removed, moved and resized cells,
names the cell with the largest move, and counts the fillers removed, put
back and added. A cell counts as moved when its origin changed, and its move
is the Manhattan distance. The top's part is printed as not measured until
the engine-level revision has been built, and the verdict is then
``CHECK PARTIAL`` with the tracker's figures alone. The script exits with 1
when a limit is exceeded or an input cannot be read.

``make eco-displacement`` runs it on ``build/srs_tracker/final.def`` and
``build/eco/srs_tracker/final.def``, and on the engine's pair once it
exists. ``make eco-displacement-test`` writes pairs of small DEF files with
``tests/cases/checks/make_eco_displacement.py`` and requires the report to
exit 0 on the good pair, which is read as the tracker alone and gives
``CHECK PARTIAL``, and to fail on each bad one, which are listed in the
following table.

======================  =====================================================
Case                    Input
======================  =====================================================
``far_move``            one gate moved eight rows (2.16 um)
``too_many_added``      151 cells added
``too_many_moved``      300 cells moved by one site, 301 with the pair's own move
``missing_section``     a revision DEF without its components
``half_added``          77 cells added in each level, 154 together, read as
                        both the tracker and the top
======================  =====================================================

Limits and figures
==================

The limits of the change and the figures measured are listed in the
following table. They come from release run 13, whose revised tracker
reproduced run EE9 (the ECO stage of 150b3e6 on the base tracker T13, run
record of the back-end closure) figure for figure, as release runs 10 and
12 did, and whose revised engine is the base engine E53 around it. The
figures are sign-off's unless the item names the ECO stage, the
displacement report or flat timing.

=======================================  ======================  ===========================  =====
Item                                     Limit                   Measured                     Run
=======================================  ======================  ===========================  =====
Cells added in the tracker               at most 150 with the    143                          EE9
                                         top
Cells added in the top                   0                       0                            E53
Existing cells moved                     at most 300 with the    0                            EE9
                                         top
Largest move (displacement report)       2 um                    0 um                         EE9
Cells resized in place                                           2                            EE9
Fillers removed, kept, added                                     249, 28,630, 381 in the      EE9
                                                                 displacement report
New flops                                existing clock leaves   32, on existing leaves, all  EE9
                                         and scan chains         on chain 0 (922)
Tracker pins, outline, placement,        frozen                  unchanged                    EE9
clock tree
Nets rerouted (ECO stage)                                        896                          EE9
Setup WNS, slow (ps)                     0 or more               +5.3                         EE9
Hold WNS, fast (ps)                      0 or more               +7.3                         EE9
Router markers (ECO stage)               0                       0                            EE9
Sign-off verdict, tracker                SIGNOFF PASS            SIGNOFF OPEN, the release    EE9
                                                                 1.1 power goal alone
Sign-off verdict, engine                 SIGNOFF PASS            SIGNOFF OPEN, ``levels``     E53
                                                                 alone, as the engine;
                                                                 setup +7.4 ps
Flat timing of the revised engine        0 or more, both modes   setup +3.3 ps in ``func``    E53
                                         and corners             at SS, hold +1.5 ps, port
                                                                 register skew 56.7 ps
=======================================  ======================  ===========================  =====

The proofs and simulations that the revision passed are listed in the
following table with the runs that gave them. No point of either proof rests
on random runs.

=====================================  ==============================================  ==============
Check                                  Result                                          Run
=====================================  ==============================================  ==============
``equiv``, final netlist against the   101 of 101 outputs, 4,483 of 4,483 registers'   release runs
resynthesized patched RTL              next states, clocks and resets, 1,211 of 1,211  10, 12 and 13
                                       macro inputs proved, with ``scan_en`` at 0      (EE9)
``rtl``, final netlist against the     the same points proved                          release runs
patched RTL                                                                            10, 12 and 13
``frozen``                             clock tree, pins, outline and placement         release runs
                                       unchanged but for the 32 listed registers       10, 12 and 13
Bench, patched RTL                     the twelve ``eco_*`` runs pass                  commit 0ac7f94,
                                                                                       release run 13
Gate simulation                        the twelve ``eco_*`` runs of the run's commit   release runs
                                       pass on the resynthesized and the final         10, 12 and 13
                                       netlist, from three random starts and from
                                       all ones
Scan shift, final netlist              five chains and 4,483 flops shifted through,    release run 13
                                       the longest 922, and in the engine (``make
                                       eco-scan``) 25 chains and 21,446 flops
=====================================  ==============================================  ==============

The bench of the patched RTL was run at commit 0ac7f94 by ``signoff run
signoff/srs_engine_eco.toml --only bench -j 3`` into
``build/verif/bench_engine_eco``, after ``make eco-source eco-cases`` had
written vectors equal to the committed ones. Its twelve runs also pass from
an all-ones start and from random starts with seeds 1 and 7 of the same
build (``build/verif/starts_engine_eco``).

The gate simulations of release runs 10 and 12 (commits 58e105d and
c1e8a53) ran the ``eco_*`` runs of those commits, which include no
``eco_reset_cut``, with a top that lacks the APB slave's synchronizer of the
core reset (commit 3e9e4b0). Release run 13 ran the twelve runs of commit
0ac7f94, ``eco_reset_cut`` among them, on the revised tracker's netlists in
its sign-off and on the revised engine's (E48's top, then E52's and
E53's) in its own, and every run passed.

Sign-off
========

``signoff/srs_tracker_eco.toml`` includes the locked
``signoff/srs_tracker.limits.toml`` and follows the base tracker's
configuration. It differs in the following points.

- ``design`` is ``eco/srs_tracker_eco.json``, which names the patched
  copies of the RTL, bench and model and the ``eco_*`` runs.
- ``files.synth`` is the resynthesized patched netlist, so that ``equiv``
  is the ECO's equivalence proof.
- ``[frozen]`` starts from the base ``build/srs_tracker/final.odb`` and keeps
  the clock tree, pins, outline and placement. The new registers are listed
  under ``except`` for the clock tree, whose leaves they join. New cells are
  no change to either kind, the check passes over fillers, and an
  ``except`` name that matches no change fails, so neither is listed.
- Goals hold ``cells_added`` to 150 and ``cells_moved`` to 300.
- ``[vars]`` sets ``revision``, and the base's waiver of ``age_limit`` is
  dropped, as given below.

The folders of the revision are given by the variable ``revision``
(``build/eco/srs_tracker``), so that a trial build elsewhere under
``build/eco`` is signed off with ``-D revision=FOLDER``. The base
configuration's waiver of ``age_limit`` as an unread input is dropped, since
the revision reads it. ``signoff/srs_engine_eco.toml`` signs
off the base top with the revision's tracker views and RTL, with every kind
of ``[frozen]`` kept and goals of 0 added and moved cells in the top.

Open items
==========

The following items are open.

- The ECO route of the tracker stops once on DRT-1231 on some bases
  before it routes to no marker on its retry. The cause of the lost access
  point has not been traced.
- Sign-off's DRC deck ran on 36 of the revised tracker's 120 windows and
  on 203 of the engine's 1,014.
