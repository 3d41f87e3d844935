========================
Genova-SRS design review
========================

.. sectnum::

The architecture of the engine was reviewed before design work began, and
the plan built on it was reviewed again once its fixes were in. Each review
worked concrete cases through the design and reported only the faults that
it could demonstrate.

Findings
========

Every finding is listed in the following table, R1 to R11 from the review
of the architecture and C1 to C5 from the review of the plan, with its fix
in the design and the test or run that covers it.

+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case                                         | Severity | Fix                                      | Covered by                           |
+==============================================+==========+==========================================+======================================+
| R1. Shift windows mirrored. A cyclic shift c | serious  | The window of shift c starts at          | Bench run ``shifts``, with users on  |
| places the user's peak at bin -4c, so        |          | bin 4((8 - c) mod 8).                    | all eight shifts and each mirrored   |
| windows at bin 4c swapped the users of       |          |                                          | pair at different delays.            |
| shifts 1 and 7, 2 and 6, and 3 and 5.        |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R2. Descriptor overwritten in use. The next  | serious  | Three descriptor slots, each holding the | Bench run ``sequencer``, with one    |
| symbol's scan ends about 150 cycles after a  |          | occasion and descriptor and following    | port stalled for a symbol and        |
| symbol starts, while that symbol needs its   |          | lane 0's symbols in order, with queued   | back-to-back symbols of three        |
| root for 6,336 cycles and its users until    |          | scans. Lane 0's first beat waits while   | occasions and roots.                 |
| its last peak search. With one port stalled, |          | no slot is free.                         |                                      |
| three descriptors are live.                  |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R3. Forwarding over one cycle only. An       | serious  | M forwards the words two and three       | Unit check ``make update-pipeline``, |
| update entering R in cycle t writes at the   |          | operations older (W and a history        | with updates and age operations on   |
| end of t + 3, so an age operation on its     |          | register), F its own output register,    | one word one to three cycles apart,  |
| entry entering at t + 2 or t + 3 read the    |          | with hits registered in R and a one-hot  | in both revisions. The bench run     |
| old entry and undid the update.              |          | select formed in M.                      | ``tracker`` does not reach the case. |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R4. Accumulator overflow. A full-scale RE on | moderate | Replaced by the block sums of C1. Every  | Bench run ``overflow``, with         |
| one axis summed over 198 REs reaches         |          | sum fits its word without rounding or    | full-scale symbols checked against   |
| 6,487,866, beyond the 23-bit range of        |          | saturation.                              | the reference model.                 |
| 4,194,303.                                   |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R5. No beam in the report. The tracker could | moderate | The report carries the beam of the       | Bench runs ``workload`` and          |
| not address its table by beam.               |          | symbol's first beat.                     | ``backpressure``, with the panels on |
|                                              |          |                                          | different beams and the table read   |
|                                              |          |                                          | through queries.                     |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R6. APB access cut by a short core reset. A  | serious  | The APB side sees ``rst_n`` through a    | Bench run ``reset_cut`` (pulses of   |
| 3 ns pulse on ``rst_n`` between two ``pclk`` |          | ``pclk`` synchronizer of its own, drops  | 0.2 to 115 ns), which failed before  |
| edges cleared the core side while the        |          | the request and ends the access with     | the synchronizer, and ``reset_core`` |
| request stayed high, and the core then       |          | ``apb_pslverr``. The core answers a      | and ``reset_apb``.                   |
| executed the access late or never            |          | request still high after its reset with  |                                      |
| acknowledged it.                             |          | abort.                                   |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R7. One lane left behind by a spurious       | serious  | A 2-bit sequence number in ``tuser``.    | Bench runs ``framing`` (spurious     |
| ``tlast``. A port with ``tlast`` on beat 99  |          | The sequencer pairs symbols by it and    | ``tlast`` on port 2) and             |
| framed two symbols where the others framed   |          | drops a lagging lane's older symbol,     | ``sequencer``. Unit check ``make     |
| one, and then correlated every symbol with   |          | counted in ``DROP_COUNT``.               | engine-unit``, with each lane in     |
| the next descriptor without an error.        |          |                                          | turn alone with the newest head, all |
|                                              |          |                                          | four sequence numbers at once and    |
|                                              |          |                                          | lane 3's head shown alone first. The |
|                                              |          |                                          | bench passes with lane 3's number    |
|                                              |          |                                          | taken as the newest when lane 3's    |
|                                              |          |                                          | head is not; the unit check fails.   |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R8. Ready in reset. The boundary reset       | moderate | Every ready output of a partition is the | Bench run ``reset_core``, with the   |
| register changed one edge before the flops   |          | AND of its ready register and the        | check that every ready output is low |
| behind it, so ``tready`` or                  |          | boundary reset register.                 | in reset.                            |
| ``sched_req_ready`` could complete a         |          |                                          |                                      |
| handshake that was then lost.                |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R9. Channels too wide. A strip of top logic  | serious  | Lanes in the west, the tracker in the    | ``check_floorplan.py`` on the placed |
| left 34 to 58 um between lanes and tracker,  |          | south-east corner, the top's logic in    | top, which measures every channel    |
| beyond the 12 um channel limit.              |          | the north-east corner, arbiter and       | between partitions.                  |
|                                              |          | sequencer in the channel.                |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R10. No legal layer for the scheduler pins.  | moderate | A strip of the top about 5 um wide       | ``check_floorplan.py`` on the placed |
| An east-edge pin needs M4 or M6, which the   |          | between the tracker and the east edge    | top, which holds every pin to its    |
| tracker's abstract blocks where it meets the |          | carries the pins.                        | edge and layers.                     |
| edge.                                        |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R11. Top grid above M7. An M8 and M9 mesh    | moderate | The grid ends at M7, whose straps are    | Sign-off run of the top (routing,    |
| broke the top's routing limit and took the   |          | the supply pins, fed in the IR analysis  | grid and IR) and the routing-layer   |
| chip's own layers.                           |          | at a 40 um pitch.                        | check of ``check_floorplan.py``.     |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C1. Path between two bins lost. Bins lie     | serious  | Coherent sums over 33-RE blocks, whose   | Bench run ``shifts``, with a path    |
| 1/32 cycle per RE apart, while a coherent    |          | powers are added over the subband, in    | midway between two bins beside a     |
| sum over 198 REs responds within 1/198, so a |          | two block banks and two power banks.     | weaker whole-bin path.               |
| path between two bins lost up to 30 dB.      |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C2. Hang after three drops. The descriptor   | serious  | A slot is also freed when lane 0's       | Bench run ``sequencer``, with four   |
| slot of a dropped symbol was never freed, so |          | symbol of it is dropped.                 | drops in a row on lane 0.            |
| the engine stopped after three drops.        |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C3. Misalignment without an error. The       | moderate | The front end must hold ``tuser`` at its | Bench run ``framing``, with the      |
| remainder after a spurious ``tlast`` carried |          | first-beat value on every beat of a      | symbol dropped after a spurious      |
| no valid sequence number, so the lanes could |          | symbol.                                  | ``tlast`` and the counters checked.  |
| stay misaligned.                             |          |                                          |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C4. SRAM write escaping a reset. The         | serious  | Two plain registers after the reset      | Setup and hold of the reset tree in  |
| asynchronous assertion reached               |          | synchronizer of each domain, from which  | the timing sign-off, and bench runs  |
| synchronous-reset flops in mid-cycle, so a   |          | every synchronous reset is taken. The    | ``reset_core`` and ``reset_apb``.    |
| memory write could still take place.         |          | APB side's own view of ``rst_n`` has     |                                      |
|                                              |          | none, and writes no memory.              |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C5. User on two shifts. A user with two      | moderate | One report per port and subband for the  | Bench run ``shifts``, with a user on |
| cyclic shifts in one occasion had no defined |          | stronger peak of the two windows, under  | two shifts of one occasion.          |
| measurement.                                 |          | the lower shift.                         |                                      |
+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

Review of the changed plan
==========================

The plan with the fixes above, the 33-RE blocks among them, was reviewed
once more against the requirements alone. Its findings are listed in the
following table. Where a finding has no test yet, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix
     - Covered by
   * - D1. Heads two sequence numbers apart. With heads 0, 0, 0 and 2, a
       rule that drops every head followed by n + 1 or n + 2 dropped all
       four lanes in every round, so no symbol was ever processed.
     - serious
     - The newest number is that of the lowest lane whose head no other
       head follows by one, and only heads that differ from it are
       dropped. A difference of two is resolved toward the lower lane.
     - Bench run ``sequencer``, with heads 0, 0, 0 and 2, two pairs of
       lanes two apart and lane 0 two ahead of the others after its core
       reset, and differences of one before it.
   * - D2. Stale acknowledge after an APB reset. A ``presetn`` pulse while
       the core waited on a memory command let the next access take the
       old command's acknowledge, ending without effect and without error.
     - serious
     - The core returns a busy level, and the APB side raises a request
       only with acknowledge and busy both low.
     - Bench run ``reset_apb`` (an APB reset with a write pending).
   * - D3. Short core reset against a pending access. A pulse on ``rst_n``
       shorter than a ``pclk`` period cleared the core while the request
       stayed high.
     - moderate
     - The APB side sees ``rst_n`` through a ``pclk`` synchronizer of its
       own and ends the access with ``apb_pslverr``, and the core still
       answers a request left high with abort. The reset table states the
       outcome for accesses that begin during, across and after a core
       reset.
     - Bench run ``reset_cut`` (pulses of 0.2 to 115 ns), which failed
       before the synchronizer, and ``reset_core`` (pulses of one to five
       cycles).
   * - D4. A memory command ended by a core reset. The configuration
       memory keeps a word written just before the reset although the
       access ends with ``apb_pslverr``.
     - moderate
     - The interface states that such a command may have been applied.
     - Bench runs ``reset_core`` and ``reset_cut``, which accept only the
       old or the new word after a refused command.
   * - D5. Effect before ``apb_pready``. A four-phase crossing applies an
       access some cycles before the APB side sees the acknowledge.
     - moderate
     - The interface states the window in which the access takes effect.
     - Not tested. No run aims an event at the window, and the
       ``registers`` run accesses an idle engine.
   * - D6. Buffer record rewritten while read. The writer's first beat of
       symbol n + 2 into a buffer still being read replaced the beam, beat
       count and error of symbol n.
     - serious
     - The writer records beam, word count and error with a symbol's last
       word. The reader copies the word count and the processor the beam
       and error when it takes the symbol, and the peak search keeps its
       own copy from subband 0.
     - Bench run ``framing``, which fails when any of the copies reads the
       live record. ``sequencer`` catches the beam and the word count,
       and ``workload`` the peak search's copy.
   * - D7. Descriptor lifetime undefined. The last search of symbol n runs
       after symbol n + 1 has started.
     - moderate
     - The lane holds up to three descriptors: waiting, processor and
       peak search.
     - Bench run ``workload``.
   * - D8. Word release at five and six MACs. A word shared by two groups
       could be rewritten between its two reads.
     - moderate
     - The reader fetches each word once into a word register and hands
       out its REs from there, and the writer may rewrite a word only
       after that fetch.
     - Unit check ``make lane-macs`` at 4, 5 and 6 MACs, with the writer
       following the reader. The engine is built with four.
   * - D9. Slot freed during its scan. A dropped slot could be taken by a
       new symbol while its old scan still wrote entries into it.
     - moderate
     - A slot stays busy until its scan ends, and a queued scan of a
       dropped slot is skipped.
     - Bench run ``sequencer`` drops four symbols in a row, two of them
       during their own scans, but no first beat waits for the slot then.
   * - D10. Query latency bound not derived. A serial ranking of 64
       candidates would exceed 4,200 cycles.
     - moderate
     - Candidates are ranked by a comparator scan of 65 cycles and a
       leakage pass of about 43 cycles for each user chosen, which gives a
       worst case of about 2,500 cycles.
     - Unit check ``make tracker-unit``: 2,479 cycles at worst, with a
       request accepted 16 cycles before an age pass and a symbol's
       updates, against 4,200. Every bench run asserts the 4,200 cycles.
   * - D11. One update per bank and cycle. One shared pipeline serves all
       eight banks.
     - moderate
     - The specification states that each bank takes at most one update
       per cycle and the pipeline one operation per cycle.
     - No test needed.
   * - D12. Counter increments undefined when several lanes mismatch in
       one start.
     - moderate
     - Counted once per start and once per scan.
     - Unit check ``make engine-unit``, with starts at which two and three
       lanes mismatch and scans with two and three conflicts, each counted
       once. Bench run ``config`` checks the counters too.
   * - D13. ``AGE_TICK`` written during a count.
     - moderate
     - A change keeps the count of starts, and the next pass begins at
       the first start that brings it to the new value or beyond.
       ``AGE_TICK`` at 0 clears the count, and a pass in progress
       finishes, as does a pass already due.
     - Unit check ``make tracker-unit``, with raises and lowerings of
       ``AGE_TICK`` during a count, 0 during a pass and with a pass due.
   * - D14. Reset latencies at the ports not derived from the chain.
     - moderate
     - The interface gives the edges at which readies fall.
     - Bench run ``reset_core``.
   * - D15. Queue capacity undefined.
     - moderate
     - The queue holds 256 reports including its output stage.
     - Bench run ``overflow``.
   * - D16. The plan lacked its floorplan, clocking and budgets.
     - serious
     - Sections on clocks, test, floorplan, power grid, timing structure
       and throughput were added to the specification.
     - Placed runs of every level.
   * - D17. First access after a core reset undefined in ``pclk`` cycles.
     - moderate
     - An access is served when its setup phase begins at the third
       rising edge of ``pclk`` and after the seventh rising edge of ``clk``
       after ``rst_n`` rises, whichever is later, or later.
     - Unit check ``make engine-unit``, with accesses at each of the first
       pclk edges after 40 release phases, at 850 MHz and at 233 MHz so
       that the ``clk`` term binds. Bench run ``reset_core`` presents an
       access in the first cycle after the reset.

Review of the clock distribution
================================

The engine's clock distribution (Genova-SRS specification, section Clock
distribution) was reviewed against the requirements once its first
version had run as clock tree trial C6 (Engine clock distribution, section
Trials). The reviewer worked boundary paths, trunk stages and the balance
through that trial's database. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix
     - Covered by
   * - K1. Register far from its leaf. One root for every register of the
       row channel put ``sof_credit_reg`` 143 um from its leaf buffer, at
       78 ps of clock slew at the typical corner against sign-off's 60 ps.
     - serious
     - The row channel has a group on each side of the lanes' split.
     - Sign-off's clocks check of the engine.
   * - K2. Lines sharing a wire. The lines from the centre buffer each
       counted their own length, but all started on its one net, which
       drove 532 um of wire in a 90 ps stage.
     - moderate
     - Every line starts with a buffer of its own.
     - The trunk of E53, whose longest stage drives 167.4 um of wire, and
       sign-off's clocks check of the engine.
   * - K3. Views hide the partition's own derate. A lane's model has one
       clock-to-output arc for early and late, so a boundary hold at the
       fast corner read 17.6 ps better at the top than in the lane.
     - moderate
     - No change of the views. Flat timing times every boundary path with
       the partitions' own netlists and parasitics and is judged at both
       corners and in both modes, and the route stage repairs hold with a
       15 ps margin.
     - Flat timing of the engine.
   * - K4. Balance to the latest register. The flow counted each partition
       with its view's latest insertion, 21 ps above the lane's true mean,
       and balances only at the slow corner; at the fast corner the lanes
       and the tracker lay 25.6 ps apart.
     - moderate
     - Partitions count with the mean of the view's earliest and latest
       rising insertion. The fast corner is not balanced by the flow.
     - Flat timing at the fast corner, with the 60 ps limit on skew
       across a boundary.
   * - K5. The 60 ps limit does not follow from the flow. The flow
       balances means only, so two port registers on either side of a
       boundary could lie up to 138 ps apart.
     - moderate
     - No change of the limit. Flat timing measures every register pair
       across a boundary and fails above it.
     - Flat timing of the engine and the targets check.

Review of the top grid
======================

The top grid of the Genova-SRS specification, section Power grid, was
reviewed against the requirements once it was chosen, with the grid trials
on the routed engine E7 and the drop model. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix
     - Covered by
   * - P1. Chosen grid proven by the model alone. The only trial of the new
       top grid (G1b) ran against the tracker's old 0.288 um pins and
       measured 24.2 mV at the tracker, 3.46% against 2%.
     - serious
     - None needed in the design: the tracker's pins were widened with the
       top grid, and the engine is built on that tracker.
     - Sign-off's IR check of the engine (E53, 1.83%, 12.8 mV at a lane).
   * - P2. The top's cells east of the tracker have no feed point of their
       own and take the tracker's drop through its pins (24.2 mV in G1b).
     - moderate
     - No change: with the widened pins the tracker's drop is the
       scheduler strip's too.
     - Sign-off's IR check of the engine (E53), whose worst cell of either
       net, at a lane, bounds the strip's drop.
   * - P3. Cut current next to a feed point. The V6 arrays beside a feed
       carry about 84 uA a cut (3.6 MA/cm2 on a 0.048 um cut), and the kit
       gives no current limit.
     - moderate
     - Not judged. The kit's technology file has no current density rule,
       and the sign-off check does not judge current density.
     - Not checked.
   * - P4. Track share understated. With the spacing next to a wide wire,
       a strap pair blocks 38% of the M6 and M7 tracks at the top and 63%
       of the tracker's M6 tracks, not 34% and half.
     - moderate
     - The specification states the corrected shares.
     - Global routes of runs T12 and E11 without overflow.
