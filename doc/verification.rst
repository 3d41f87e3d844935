===========================
Genova-SRS verification
===========================

.. sectnum::

The engine is verified at its ports by one self-checking testbench,
``srs_engine_tb``, against a bit-exact reference model written from the
specification. The model turns each run's stimulus into expected reports,
scheduler responses and register values, and writes them with the stimulus
into ``tests/cases``. The bench plays these vectors into ``srs_engine``,
checks every report, response and APB access, and ends each run with
``BENCH PASS`` or ``BENCH FAIL`` and the reason.

Reference model
===============

``model/srs_model.py`` holds the datapath and control rules of the
specification in integer arithmetic: the Zadoff-Chu phase recursion and its
table, derotation, twiddles, 33-RE blocks, block and subband powers, the
windows of the cyclic shifts, the peak search with its tie and two-shift
rules, framing, the descriptor scan, the sequencer's pairing and drops, the
tracker merge and filter, the query and the register map.
``model/gen_cases.py`` builds every run from these rules and asserts that
each stimulus shows what its run is meant to show, for example that a user
on every shift peaks in its own window. ``model/test_srs_model.py`` tests
the model on its own. The age field of the filter table cannot be seen at
any port in this revision, so the model keeps powers only. An age pass can
still be seen in the latency of a query, as section Query latency shows.

Test signals
------------

Each port of a symbol carries the sum of its users' sequences plus noise of
24 LSB rms, rounded to 16 bits. A user on cyclic shift c with a path delay
of tau bins sends the Zadoff-Chu sequence of the occasion's root times
exp(+j 2 pi c k / 8), multiplied by the phase ramp exp(-j 2 pi k tau / 32)
across its REs. After derotation and the correlation of the specification,
such a path peaks at bin (tau - 4c) mod 32, which is bin
4((8 - c) mod 8) + tau for tau from 0 to 3. The generator asserts this bin
for every user with a whole-bin delay. The two panels (ports 0 and 1, ports
2 and 3) are on different beams in most symbols, and user gains fall off
with the distance between the port's beam and the user's direction.

Full-scale samples hold I and Q at +32767 or -32767, with the signs of one
or two users' sequences. With one user, the block sums reach 1,404,333,
which is 92% of the largest sum that 33 REs can give and two thirds of the
22-bit range. The subband power then reaches two thirds of 2^44, the
reported power sets bit 31 and the table measurement saturates at
2^26 - 1.

Testbench
=========

The bench reads four files for each run, selected with ``+test=NAME``.
They are listed in the following table.

===========================  =========================================================
File                         Contents
===========================  =========================================================
``NAME_program.hex``         operations in order: APB accesses, waits, queries, resets
``NAME_sources.hex``         symbol records of each port, with pauses and reset markers
``NAME_reports.hex``         expected reports of each port in the lane's order
``waves.hex``                symbol waveforms shared by every run, 396 beats each
===========================  =========================================================

Every input of the engine changes on a falling clock edge and every output
is sampled there, so no bench process races the engine's registers. ``clk``
runs at ``+period_ns`` and ``pclk`` at 10 ns from an offset of 3.3 ns, so
that the edges of the two clocks drift against each other. Both resets are
asserted just after time 0 and released 0.1 ns after a falling clock edge,
except the pulses of ``reset_cut``, which rise at any phase at least 20 ps
from a ``clk`` edge.

Checks in every run
-------------------

The following checks run throughout every run.

============================  ===============================================================
Check                         Rule
============================  ===============================================================
reports                       each port's reports equal the model's in order, with ``tlast``
first beats                   at least nine cycles apart on a port, as a lane takes no other
                              first beat for eight cycles after one
first symbol after a reset    ``sampleP_tready`` high for every beat after the first, up to
                              the end of the symbol, as both buffers of the lane are empty
report order between lanes    free, so reports are matched per port
stream stability              valid and data hold until the transfer, except across a reset
responses                     exact 64-bit match, within 4,200 cycles, one in flight
``sched_req_ready``           low after an accepted request until its response is taken
readies in reset              low from the third edge after ``rst_n`` falls until it rises
valids in reset               low from the fourth edge after ``rst_n`` falls until it rises
post-reset clear              ``sched_req_ready`` low for 128 edges after ``rst_n`` rises
``INIT_DONE``                 reads 1 in any access begun after ``sched_req_ready`` was high
APB reset                     ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` at 0 from the
                              third ``pclk`` edge of ``presetn`` low
watchdog                      every run and every wait has a cycle limit
============================  ===============================================================

Outcomes that depend on timing
------------------------------

A reset that cuts an access at an unknown phase can end it either way, so
the bench accepts both outcomes and checks that they agree. A write that
ends without ``apb_pslverr`` must have taken effect. A write that ends with
``apb_pslverr`` must leave the old or the new word, never the cleared holding
register, because the core may have written the memory before the reset
cleared its acknowledge. An access that begins while ``rst_n`` is low must
end with ``apb_pslverr`` and no effect, and so must one that is pending when
``rst_n`` falls before its request can reach the core. An access pending
when ``presetn`` falls
gets no response and may or may not have been applied. While the report
stream is stalled, reports may be missing from the stream but never
reordered. Exactly 256 of them must reach the stream, and the number missing
must equal ``QUEUE_DROP_COUNT``.

Every run writes all 128 configuration words before its first symbol. Only
the ``tracker`` run writes the leakage table for its queries. Before its
first query it writes every word that a query can read, those between beam
0 and the beams that it sends, and before its leakage queries it writes
all 256 words. The ``registers`` run writes words 0, 0x5A and 0xFF and
reads them back, and its one query asks for a single user, which no
leakage affects. The other runs query with ``LEAK_THRESHOLD`` at 0xFF,
which every leakage byte passes.

Short core reset pulses
-----------------------

A pulse on ``rst_n`` that spans no rising edge of ``clk`` still clears the
core synchronizer, and it gives the shortest reset inside the engine, two
cycles long. Each lane registers the reset once more at its boundary, so
the lanes enter and leave reset one cycle after the sequencer. The bench
drives such a pulse for a quarter of the clock period, between a falling
edge and the next rising edge, and opens its reset windows at the next
falling edge because the pulse is never seen there. After the pulse every
symbol that a lane held is lost, so nothing held before it may be
processed, dropped or counted.

Sequence numbers two apart
--------------------------

When the valid heads of the lanes hold sequence numbers two apart, the
sequencer keeps the number of the lowest lane whose head no other head
follows by one. The model applies the same rule to the heads that it holds
and asserts, for every subset of them, that a head released by the subset
is also released by the whole set. An outcome of a run therefore does not
depend on which heads are valid when the sequencer compares them.

Query latency
-------------

Updates enter the tracker's pipeline first, age operations in the cycles
that no update uses, and query reads in the cycles that neither uses. An
age pass issues 1,024 operations, and a query reads 16 words for each of its
n candidates. The ``tracker`` run times queries on all 64 users with
``max_users`` at 1, with the rules in the following table.

===============================  ===================================================
Query                            Rule
===============================  ===================================================
idle tracker                     latency kept as the reference
after a start without a pass     latency at most the reference plus 32 cycles
after a start that begins a      response at least 1,024 + 16 n cycles after the
pass                             last beat of the symbol
===============================  ===================================================

A query without a pass follows the first symbol of the leakage queries,
with ``AGE_TICK`` at 0. ``AGE_TICK`` is then set to 2 and two symbols of an
occasion without users follow, which leave the table unchanged. The first
of them must not begin a pass and the second must. The bench issues each
timed query once a read of ``SYMBOL_COUNT`` has counted the start, so the
query is accepted after the start, and the start comes after the last beat
of the symbol at every port.

When a pass runs, its operations and the query's reads all enter in
separate cycles after the start. Reads that enter before the pass has
begun only delay the pass, so the last read enters no earlier than
1,024 + 16 n cycles after the start, which is 2,048 cycles for 64
candidates. Without a pass, only the updates of one symbol, at most 32, can
take cycles from the reads. The query at the first symbol ends long before
that symbol's updates, which follow its last report.

Leakage queries
---------------

The second part of the ``tracker`` run sends eight symbols, and symbol s
carries beams s, s XOR 10, s XOR 21 and s XOR 31 on ports 0 to 3. Every beam
is sent once, and the beams of a symbol differ in two, three or all five
bits. Each port carries a strong and a weak user, so every beam is the best
beam of two users and every strong user outranks every weak one. The
leakage L(i, j) is over the threshold of 0x80 only for j = i + 13 modulo 32,
so the opposite entry of every over entry is under it. Some other entries
equal the threshold. The queries are listed in the following table.

=================  =====================================================================
Queries            Check
=================  =====================================================================
one for each beam  strong user on beam b chosen first, weak users on b + 13 and b - 13
                   passed over, one by each direction, weak users on b + 1 and b + 2
                   chosen
four               four users chosen, one candidate passed over by the second chosen
                   user alone and one by the third alone, for each pair of directions
=================  =====================================================================

Because every beam is chosen first once, every address bit of the leakage
words and every byte lane decides the answer of some query, in both
directions. The generator asserts which chosen user excludes each
candidate, and by which direction.

Runs
====

The runs are listed in the following table, with the design-review cases
(Genova-SRS design review) that each covers.

================  ===============================================================  ==========
Run               Checks                                                           Review
================  ===============================================================  ==========
``workload``      five back-to-back symbols on greedy sources, eight users,        R5
                  sweeps of both panels' beams, queries, ``FIGURE re_cycles``
``reset_core``    core reset during traffic with an APB write pending, sample      R6, R8
                  beats, a request and an APB access in the first cycle after,
                  a pending response lost, empty table after the clear, an
                  access begun in reset, reset pulses of one to five cycles
                  during APB writes and reads, three pulses shorter than a
                  cycle as lane 3 frames a symbol one ahead of the others,
                  with no drop and no start counted after them
``reset_apb``     APB reset during traffic with a write pending, an access, a      R6
                  request and a symbol in the first cycle after, registers kept
``reset_cut``     core reset pulses of 0.2 to 115 ns against APB writes at         R6
                  ``pclk`` of 10 and 23 ns, in the setup or access phase of
                  memory commands and ``POWER_FLOOR`` writes, across the start
                  of a command, and after the ``apb_pready`` of a write
                  followed back to back by a second, ``apb_pslverr`` where the
                  request cannot have reached the core first, registers at
                  reset and the old or new memory word afterwards
``backpressure``  random ``tvalid`` gaps, random ``report_tready`` and             R5
                  ``sched_rsp_ready``, queries
``shifts``        users on all eight shifts, each mirrored pair at different       R1
                  delays, a user with two shifts, a path midway between two
                  bins beside a weaker path on a bin, a silent port for the tie
                  rules
``framing``       early ``tlast``, long symbol, spurious ``tlast`` on port 2       R7
                  with one symbol dropped, two-beat symbols on ports 1 and 3,
                  counters, W1C and counter clearing
``sequencer``     a two-beat symbol and four drops in a row on lane 0, one port    R2, R7, D1
                  stalled for a symbol, back-to-back symbols of three occasions
                  and roots, then after a core reset heads 0, 0, 0 and 2, two
                  pairs of lanes two apart and lane 0 two ahead of the others,
                  each resolved toward the lower lane, processed symbols told
                  apart by their beams, ``DROP_COUNT`` of every port
``config``        shift and root conflicts (lower word kept), disabled words and
                  words of other occasions, occasion mismatch on one lane, an
                  occasion without users
``overflow``      report stream held low over three symbols, drops counted,        R4
                  tracker still updated, full-scale symbols, ties in a query
``tracker``       all ports on one beam (updates to one word one and three         --
                  operations apart), alternating entries of a word,
                  ``AGE_TICK`` of 1, best powers pinned with ``POWER_FLOOR``,
                  leakage both ways at the threshold, ``max_users`` 0 to 7,
                  ties to the lower user, leakage queries on all 32 beams,
                  query latency with and without an age pass
``registers``     reset values, every bit of every RW register, RO and WO
                  accesses, unmapped addresses, ignored address bits, memory
                  words with reserved bits, counters and sticky bits
================  ===============================================================  ==========

Results
=======

The bench was run at commit 0ac7f94 by ``signoff run signoff/srs_engine.toml
--only bench,coverage -j 3 --out build/verif/bench_engine``, with
Verilator 5.046 (``--timing``) on the RTL with the simulation models of the
macros and a behavioural clock gate. It ran three runs at a time on a shared
machine of 15 CPUs, whose one-minute load average rose from 10 to 15 during
the run. The results are listed in the following table.

================  ======  ==============  ===========
Run               Result  Simulated time  Wall time
================  ======  ==============  ===========
``workload``      pass    49 us           1.6 s
``reset_core``    pass    35 us           1.2 s
``reset_apb``     pass    32 us           1.1 s
``reset_cut``     pass    34 us           1.2 s
``backpressure``  pass    35 us           1.2 s
``shifts``        pass    33 us           1.0 s
``framing``       pass    41 us           1.4 s
``sequencer``     pass    91 us           2.7 s
``config``        pass    41 us           1.4 s
``overflow``      pass    43 us           1.4 s
``tracker``       pass    159 us          2.8 s
``registers``     pass    26 us           0.5 s
Total             pass    619 us          17.5 s
================  ======  ==============  ===========

Together the twelve runs took 17.5 s, well inside the 40 s that sign-off
allows for all runs. The same run covered 98.98% of the RTL's lines (2,028 of
2,049) and 98.66% of its branches (1,034 of 1,048).

In that run the workload measured 8.000 cycles per RE per lane between the
first beats of symbols 3 and 4 at port 0, against a goal of at most 8.0.
The first three symbols fill both buffers and the first slot, so their
beats arrive early. While the stream was held low, the queue kept 256
reports and dropped 128. The timed queries of the ``tracker`` run met the
rules of section Query latency, which the bench checks without printing
the latencies.

The bench counts the accesses whose outcome depends on the phase of a core
reset. Of the 27 in this run, 4 were served and 23 refused, as listed in
the following table.

================  ======  =======
Run               Served  Refused
================  ======  =======
``reset_core``    1       10
``reset_cut``     3       13
Total             4       23
================  ======  =======

Every run also passes from an all-ones start (``+verilator+rand+reset+1``)
and from random starts (``+verilator+rand+reset+2`` with seeds 1 and 7) of
the same Verilator build, run three at a time into
``build/verif/starts_engine``, with the counts given above. In release
run 13, sign-off's gate simulation ran the twelve runs on the engine's
synthesized and final netlists (E48, E52 and E53), from three random starts and from
all ones, and every run passed.

Lane
----

Sign-off tests the lane through the engine's bench. In release run 13 its
function checks gave the results in the following table.

========  ======  ============================================================
Check     Result  Figures
========  ======  ============================================================
lock      pass    3 of 3 items
design    pass    14 of 14 items
bench     pass    12 of 12 runs, 8.0 cycles per RE in the workload
coverage  pass    99.72% of lines (1,084 of 1,087), 99.54% of branches
                  (652 of 655)
mutants   pass    28 of 30 in the general draw, 19 of 20 in control logic
========  ======  ============================================================

The lines not reached are the default arm of the peak search's state machine
(``srs_peak_search.sv:264`` and 265) and the default entry of the Zadoff-Chu
table (``srs_zc_table.svh:403``). The branch not reached is the wrapped arm
of the root step at ``srs_lane_descriptor.sv:74``, which only a root of 787
or more takes, and no run's descriptor holds one. The comparison of the
lane's synthesized netlist with its RTL passes all 7 items, and 19 of its
12,315 points rest on random cycles rather than a proof.

Engine
------

The engine's function checks gave the results in the following table in
release run 13.

========  ======  ============================================================
Check     Result  Figures
========  ======  ============================================================
lock      pass    3 of 3 items
design    pass    14 of 14 items
bench     pass    12 of 12 runs, 8.0 cycles per RE in the workload
coverage  pass    98.98% of lines (2,028 of 2,049), 98.66% of branches
                  (1,034 of 1,048)
mutants   pass    30 of 30 in the general draw, 20 of 20 in control logic
========  ======  ============================================================

The four-state reset check passes in the same run, with 47 control outputs
known over 200 core cycles after reset.

Mutants
-------

The mutant checks are part of each level's sign-off. Their results in
release run 13 are listed in the following table.

=======  ============  =============  =========
Level    General draw  Control logic  Survivors
=======  ============  =============  =========
Lane     28 of 30      19 of 20       3
Tracker  27 of 30      20 of 20       3
Engine   30 of 30      20 of 20       0
=======  ============  =============  =========

The first-symbol ready check catches a writer that takes its word register
as still full in the cycle it is written (``srs_lane_writer.sv:248``),
which lowers ``sample_tready`` every other beat and changes no report. A
copy of the writer with that fault failed every run at beat 4 of the first
symbol after reset.

The short pulses of ``reset_core`` were aimed at lane mutant 7 but do not
catch it, because the drawn mutant removes the reset of ``head_occasion``
alone. They catch a lane whose ``head_valid`` keeps its value through a
reset, which a copy of the writer showed as ``DROP_COUNT0`` reading 1 after
the pulse at beat 395.

The survivors and the reasons that no port of the engine shows them are
listed in the following table. Each was checked at commit f6eb548 with a
copy of the mutated module and a monitor of the change. Every copy passed
all twelve runs of the bench from the all-ones start of the mutant check
(``+verilator+rand+reset+1``) and from a start of zeros, which gave the
counts in the table. The lane survivors were traced as mutants 6, 27 and
94 of an earlier draw, whose changes are the same, and the traces were not
repeated on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - Reason
     - Evidence
   * - Lane 5
     - ``srs_correlator.sv:356``, block bank 1 also read for the first group
       of a block
     - The correlator masks the word read for a first group. The block
       power's address has the shared read port whenever it reads, and it
       uses the read data only in the cycle after its own read.
     - 384 to 5,120 extra reads for each lane and run, and no cycle in
       which the two read one bank
   * - Lane 95
     - ``srs_block_power.sv:275``, power bank also read for the first block
       of a subband
     - The block power masks the word read for a first block. The peak
       search's address has the shared read port whenever it reads, and it
       uses the read data only in the cycle after its own read.
     - 128 to 1,728 extra reads for each lane and run, and no cycle in
       which the two read one bank
   * - Lane 7
     - ``srs_lane_writer.sv:335``, ``head_occasion`` keeps its value
       through a reset
     - ``head_occasion`` is loaded in every cycle that ends with
       ``head_valid`` high, and the sequencer reads it only at a start,
       when all four heads are valid.
     - 83,243 cycles with a head shown, each with ``head_occasion`` equal
       to the buffer's record
   * - Tracker 7
     - ``srs_filter_bank.sv:17``, write clock of filter bank 5 inverted
     - A write lands half a cycle early, but every read within three cycles
       of a write to its word takes the forwarded word.
     - 10 reads of a word in the cycle that wrote it
   * - Tracker 8
     - ``srs_clock_gate.sv:13``, test pin of the leakage command's gate
       held high
     - The command registers load in every cycle, but the top holds the
       command's word, data and direction from the ``LEAK_CMD`` write until
       the access ends.
     - 576 cycles with a command in flight, each with the registers equal
       to the values taken at the request
   * - Tracker 9
     - ``srs_leakage_ram.sv:15``, leakage memory enabled in every cycle
     - The extra reads reach no output, because the query and the command
       path each use the read data only in their own slot.
     - 21,959 to 129,929 extra reads in each run

Update pipeline
===============

No bench run brings an age operation within three cycles of an update to
its word, the case of design review R3, as a rerun of the twelve runs with
a monitor of the pipeline showed. The tracker's update pipeline therefore
has a unit check of its own (``scripts/update_pipeline_tb.sv``, run by
``make update-pipeline`` for both revisions and in CI). It drives the
pipeline with the tracker's table clear and filter-bank wrappers over
three words of the table, in directed phases and seeded random ones, and
compares every bank write, every query read and the final table with a
model of the specification. It fails if any pair of operation kinds on one
word is never seen one, two or three cycles apart. Its results at commit
54e172c are listed in the following table.

========================  ===========  =========  ==============  =======
Run                       Seeds        Updates    Age operations  Queries
========================  ===========  =========  ==============  =======
Base revision             1 to 3       22,684     16,687          9,923
Stale-entry restart       1 to 3       22,684     16,687          9,923
========================  ===========  =========  ==============  =======

Both pass, and the restart revision's runs include updates whose restart
was decided by a forwarded age. Without the forward of the word two
operations older (``make update-pipeline-test``), every seed fails, the
first error being an age operation two cycles after an update that wrote
the old word back.

Lane at five and six MACs
=========================

The engine is built and simulated with four MACs. The lane therefore has a
unit check at 4, 5 and 6 MACs (``scripts/lane_macs_tb.sv``, run by ``make
lane-macs`` and in CI), which sends fourteen symbols back to back into
``srs_lane`` alone and compares every report with the reference model. At
commit 61f8ba8 each MACS gave 212 reports without a mismatch, with the
writer following the reader through a buffer in 10 of the 14 symbols, in
90,232, 72,763 and 60,668 cycles at 4, 5 and 6 MACs. With the writer
allowed to take a word one fetch early, 145 of the 212 reports differ.

Ager and query latency
======================

The bench never changes ``AGE_TICK`` during a count, and no run presents
the query's worst case. The tracker therefore has a unit check of both
(``scripts/ager_tb.sv`` and ``scripts/query_latency_tb.sv``, run by ``make
tracker-unit`` and in CI). At commit 5fe43b5 it gave the results in the
following table.

================================  ===========================================
Part                              Result
================================  ===========================================
Ager rule                         240 passes over 2,076 symbol pulses, every
                                  start and operation as the rule gives
Query answers                     70 queries, each equal to the model's
Worst query latency               2,479 cycles (request accepted 16 cycles
                                  before an age pass, 32 updates in the
                                  window, four users chosen), against 4,200
================================  ===========================================

The latency was measured over request offsets of -16 to +16 cycles from
the pass start and update offsets of -1,000 to +64 cycles, and ranges from
2,429 to 2,479 cycles. With each leakage pass lengthened by 560 cycles in
a trial copy the check still passed, and by 580 cycles it failed, so it
judges the limit and not the estimate of about 2,500 cycles in the design
review. With the count cleared on a change of ``AGE_TICK``, the ager part
fails.

Error counters, symbol pairing and access after a core reset
============================================================

The bench's cases give the same counts whether the occasion and
configuration errors are counted per start and scan or per lane and
word, and no run places an APB access at the bound after a core reset.
The bench also passes all twelve runs with a sequencer that takes lane
3's sequence number as the newest when lane 3's head is not the newest
(``srs_sequencer.sv``, the lane 3 arm of the newest-number choice
inverted), as a bench run of that copy at commit 7cbb6ce showed. The
engine therefore has a unit check of all three (``scripts/engine_unit_tb.sv``,
run by ``make engine-unit`` and in CI). At commit d9300d2 it gave the
results in the following table.

================================  ===========================================
Part                              Result
================================  ===========================================
Counters                          9 starts, ``SYMBOL_COUNT`` 9,
                                  ``OCC_ERR_COUNT`` 5, ``CFG_ERR_COUNT`` 4,
                                  each as the rule gives
Pairing                           9 events, 17 drops, each port's drops,
                                  ``STATUS.DROP``, one start and the reports
                                  of every event as the rule gives
Access after ``rst_n``, 850 MHz   240 accesses, earliest served at pclk edge 3
                                  (bound 3), 17 ``clk`` edges after release
Access after ``rst_n``, 233 MHz   280 accesses, earliest served at pclk edge 3
                                  (bound 4), 5 ``clk`` edges after release
================================  ===========================================

At 850 MHz the seventh ``clk`` edge always comes before the third pclk
edge, so the slower core clock is run to make the rule's ``clk`` term
bind. The access at pclk edge 2 is always refused and the one at edge 3
always served, so the pclk term has no margin in the design, while the
``clk`` term has two edges.

The pairing events are listed in the following table. Each port sends one
or two symbols of occasion 5, the second straight after the first, and a
delayed port starts 150 cycles after the others, once their first symbols
are complete. The specification's rule (section Occasion sequencer) keeps the last
symbol of every port, so a port with two symbols drops its first. Every
symbol carries a beam of its own, and the check counts the reports of
each beam at ``report_tdata``: eight for each kept symbol, two users in
four subbands, and none for a dropped one. ``DROP_COUNT0`` to
``DROP_COUNT3``, ``SYMBOL_COUNT`` and ``STATUS`` are read over APB after
the reports, and the framing, occasion, configuration and queue drop
counters must stay at 0. The events run in order, and each begins once the
last one's reports are out.

======================  ================  ============  =================================
Event                   Sequence numbers  Delayed port  Case
                        at ports 0 to 3
======================  ================  ============  =================================
``equal``               0, 0, 0, 0        none          no drop
``lane3_ahead``         1:2, 1:2, 1:2, 2  3             lane 3 alone newest
``lane2_ahead``         3:0, 3:0, 0, 3:0  2             lane 2 alone newest
``lane1_ahead``         1:2, 2, 1:2, 1:2  1             lane 1 alone newest
``lane0_ahead``         0, 3:0, 3:0, 3:0  0             lane 0 alone newest
``all_four_numbers``    1, 2:1, 3:1, 0:1  none          each head followed by one, lane
                                                        0's number kept
``two_apart``           0, 0, 2:0, 2:0    none          two apart, lane 0's number kept
``lane3_first``         3, 3, 3, 3        0, 1 and 2    lane 3's head shown alone, no
                                                        drop
``lane0_last``          2, 2, 2, 2        0             lanes 1 to 3 shown first, no drop
======================  ================  ============  =================================

A pair a:b is a port's two symbols, a sent first.

Each of the five bad inputs of the check fails. The lane 3 inversion
fails at ``lane3_ahead``, after which no start follows; in trial copies
of the check that ran ``all_four_numbers`` or ``lane3_first`` alone, each
of them also failed on it, as did ``lane3_ahead`` on the same inversion of
the lane 1 or the lane 2 arm.

Regenerating the vectors
========================

``python3 model/gen_cases.py`` rewrites the vectors of the twelve base
runs and ``waves.hex`` in ``tests/cases``. The ``eco_*`` vectors are
written from the patched model by ``make eco-cases``, and ``make
eco-check-cases`` compares them with the committed files. ``python3 -m
unittest test_srs_model``, run in ``model``, tests the model. The
generated files are committed, so the bench needs no Python.
