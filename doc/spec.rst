==========================
Genova-SRS specification
==========================

.. sectnum::

Genova-SRS is the uplink sounding reference signal (SRS) measurement engine
of one 200 MHz carrier of a 5G mmWave baseband. Four sounding lanes, one per
digital receive port, correlate each received symbol with the Zadoff-Chu
sequence of its occasion and report, for each user and subband, the delay
and power of the strongest path. A tracker filters these reports into a
table of 64 users by 32 beams and answers scheduler queries with up to four
users that can share a slot. The top level holds the APB registers, the
per-user configuration and the report queue. Ports, registers and record
formats are given in the interface document.

Structure
=========

The engine is built at three levels, listed in the following table.

==========  ===============  =====================  ======  =============
Level       Module           Instances at the top   Macros  Routing up to
==========  ===============  =====================  ======  =============
Lane        ``srs_lane``     ``u_lane0`` to 3       6       M5
Tracker     ``srs_tracker``  ``u_tracker``          9       M6
Top         ``srs_engine``                          2       M7
==========  ===============  =====================  ======  =============

The macros are listed in the following table. Each sits behind a wrapper
module. Their Liberty views are typical-only, so timing that depends on
them is derated by 10% and is an estimate.

====================  =======================  =====================  =====  =============
Use                   Macro                    Wrapper                Count  Size (um)
====================  =======================  =====================  =====  =============
Symbol buffers        ``fakeram_256x128``      ``srs_buffer_ram``         8  16.72 x 84.00
Correlation banks     ``fakeregfile_32x46``    ``srs_bin_bank``          16  6.08 x 16.80
Filter banks          ``fakeregfile_128x64``   ``srs_filter_bank``        8  8.36 x 33.60
Leakage table         ``fakeram7_256x32``      ``srs_leakage_ram``        1  8.36 x 42.00
User configuration    ``fakeram7_128x64``      ``srs_config_ram``         1  16.72 x 21.60
Report queue          ``fakeram_256x64``       ``srs_queue_ram``          1  16.72 x 42.00
====================  =======================  =====================  =====  =============

Every memory reads synchronously. Read data is valid after the clock edge
that follows the read, and a read of the address written in the same cycle
returns the old data. The single-port memories read and write through one
port, so a write cycle is no read cycle.

Sounding lane
=============

Symbol buffers
--------------

The sample writer packs two beats into one 128-bit word, REs 4w to 4w + 3
in word w, the earliest RE in bits 31:0. A symbol fills words 0 to 197 of
one of two buffers. The writer records with each buffer the beam,
occasion and sequence number of the first beat, the number of words
written and the framing error. A word that the symbol does not fill is
written with zeros in its missing REs, and words beyond the end of a short
symbol are read as zero.

While the processor reads one buffer, the writer fills the other. When the
writer has finished a buffer and the other one is still being read, it
writes the next symbol into it behind the reader, word w only after the
last read of word w. The reader has priority at the memory port, and a
writer that is refused holds its word and ``tready``. Because the writer
then rewrites the buffer's record, the processor copies the record, with
the descriptor, when it starts a symbol, and the peak search keeps its
own copy of the descriptor until the symbol's last search has ended. A
lane therefore holds up to three descriptors: the one waiting for the
processor, the processor's and the peak search's.

Derotation
----------

RE k of a symbol is multiplied by the conjugate of the Zadoff-Chu sequence
of root q. The phase index is

    p(k) = q m (m + 1) mod 1574,   m = k mod 787,

kept exactly by the recursion p(k + 1) = p(k) + d(k) and d(k + 1) = d(k) + 2q,
both modulo 1574, from p(0) = 0 and d(0) = 2q. The recursion needs no
restart at m = 0, because 787 x 788 is a multiple of 1574. The conjugate
sequence value is taken from a table with 12-bit entries,

    Czc(p) = floor(2047 cos(2 pi p / 1574) + 1/2),
    Szc(p) = floor(2047 sin(2 pi p / 1574) + 1/2),

and the derotated RE y of the received RE x = xI + j xQ is

    yI = floor((xI Czc - xQ Szc) / 2048),
    yQ = floor((xI Szc + xQ Czc) / 2048).

Both parts of y fit in 17 bits.

Correlation
-----------

The correlator has ``MACS`` complex multiply-accumulate units. Each group of
``MACS`` consecutive REs, group g holding REs MACS g to MACS g + MACS - 1, is
held for 32 cycles, one for each delay bin d from 0 to 31. The number of
groups in a symbol is ceil(792 / MACS), and REs beyond 791 in the last group
count as zero. In each cycle every unit multiplies its RE by the twiddle of
bin d,

    Ctw(i) = floor(2047 cos(2 pi i / 32) + 1/2),
    Stw(i) = floor(2047 sin(2 pi i / 32) + 1/2),   i = (k d) mod 32,

    vI = floor((yI Ctw - yQ Stw) / 2048),
    vQ = floor((yI Stw + yQ Ctw) / 2048).

A coherent sum over a whole 198-RE subband would respond only within 1/198
of a cycle per RE, while the bins lie 1/32 apart, and a path between two
bins would lose up to 30 dB. The sum is therefore coherent over blocks of 33
REs, and block powers are added over the subband. Block b holds REs 33 b to
33 b + 32, subband s holds blocks 6 s to 6 s + 5, and a symbol has 24 blocks.
The block sum of bin d is

    B(b, d) = sum of v(k, d) over the REs k of block b,

which fits in 22 bits, and is held in block bank b mod 2. A group that
straddles two blocks adds its lower REs into one block bank and its upper
REs into the other in the same cycle. The first group of a block writes
instead of adding.

When a block is complete, its power

    W(b, d) = BI(b, d)^2 + BQ(b, d)^2

is added, bin by bin, into power bank s mod 2 of its subband s, while the
next block is summed in the other block bank. The first block of a subband
writes instead of adding. The subband power P(s, d), the sum of six block
powers, is below 2^44 and fits the 46-bit word exactly, so nothing is
rounded or saturated after the twiddle products. The four 32x46 banks
of a lane are the two block banks and the two power banks.

The processor takes 32 cycles for each group, one RE every 8 cycles at four
units, and 6,336 cycles for a symbol. It starts the next symbol in the cycle
after the last group of the current one, when the next symbol is complete
and started.

Peak search
-----------

When the last block of subband s has been added, the peak search reads
power bank s mod 2 while the correlator works on subband s + 1. The
reported power of bin d is

    power(s, d) = floor(P(s, d) / 4096),

which fits in 32 bits. A cyclic shift c multiplies the sequence by
exp(+j 2 pi c k / 8), which the correlation places at bin -4c, so the window
of shift c is bins 4((8 - c) mod 8) to 4((8 - c) mod 8) + 3. For each shift c
whose descriptor entry is valid the search finds the bin of the largest
power(s, d) in its window, with ties to the lower bin. A user named by two
shifts c1 < c2 gets one report, under shift c1, for the larger of the two
window peaks, with ties to the lower bin. The reports of a subband leave in
ascending order of their shift.

The error flag of a report is set when the symbol had a framing error or
when the occasion of the lane's symbol differs from ``desc_occasion``.

Occasion sequencer
==================

When lane 0 accepts the first beat of a symbol, the sequencer takes a free
descriptor slot for it and queues a scan of the configuration memory. A
scan reads words 0 to 127 in order and builds the descriptor of the
occasion of that first beat. Word w names user w / 2 (rounded down). An
enabled word of the occasion is entered at its shift, with its root. A word
whose shift is already taken, or whose root differs from the root already
entered, is ignored and sets a configuration error, so the lower word is
kept. A descriptor with no entry is valid and gives no reports.

There are three slots, for the symbol whose last peak search may still
run, the symbol being processed and the one arriving. A slot holds the
occasion of lane 0's first beat and, once its scan has ended, the
descriptor. Slots follow lane 0's symbols in order, through a queue of
symbols not yet started or dropped and a queue of started ones. Lane 0's
first beat waits while no slot is free. A slot is freed when lane 0
signals ``search_done`` for its symbol or when lane 0's symbol of that
slot is dropped, but never while its own scan runs. A queued scan of a
slot that has been dropped is skipped. Lanes 1 to 3 receive ``sof_credit``
at 1.

The sequencer starts a symbol when all four lanes hold a complete symbol
with equal sequence numbers and lane 0's slot has its descriptor. All four
lanes start in the same cycle with the same descriptor. Otherwise the
sequencer compares the valid heads. The newest sequence number n is that
of the lowest lane whose head no other head follows by one (n + 1 modulo
4), or lane 0's when all four numbers are present. Every lane whose valid
head differs from n releases it unprocessed, and ``DROP_COUNT`` of that
port and ``STATUS.DROP`` count it. The lanes are compared again once every
command has taken effect. A difference of one or three is thus resolved by
age, while a difference of two cannot be told apart from its reverse in a
2-bit number and is resolved toward the lower lane. A lane whose symbol
names another occasion than lane 0's sets ``STATUS.OCC_ERR``, and its
reports carry the error flag. Each start sends ``symbol_pulse`` to the
tracker and counts in ``SYMBOL_COUNT``.

Report path
===========

The arbiter serves the four lanes in turn and fills in the ``port`` field.
It passes each report to the tracker and, when there is room, to the
256-word report queue. The queue feeds the report stream through an output
register. ``report_tlast`` is a copy of the lane's ``report_last``.

Tracker
=======

Merge
-----

The tracker sums, for each cyclic shift c of the symbol and each port p,
the four subband powers of the report of that shift and port, and converts
the 34-bit sum S to the 26-bit table format,

    X = min(floor(S / 2^POWER_SHIFT), 2^26 - 1).

A shift and port with any report that carries the error flag gives no
update. When the last report of all four lanes has arrived, the tracker
issues one update for each shift with reports and each port without error,
in ascending order of shift and, within a shift, of port. The update goes
to the entry of the report's user and beam. Reports wait while the updates
of the previous symbol are issued.

Filter table
------------

The table holds 64 users by 32 beams. An entry is 32 bits, a 26-bit power in
bits 25:0 and a 6-bit age in bits 31:26. Bank ``user[2:0]`` of the eight
128x64 banks holds user u and beam b at address {u[5:3], b[4:1]}, and b[0]
selects bits 31:0 (0) or 63:32 (1) of the word. The write mask writes only
the entry changed. After a core reset every word is written with power 0
and age 63 before any update or query is taken, and ``init_done`` rises
in the cycle in which the last word is written.

An update with new measurement X on an entry with power P and age A
writes

    P' = P + floor((X - P) / 2^FILTER_SHIFT),   A' = 0.

An age operation on a word adds one to the age of both its entries, and an
age of 63 stays 63. Every ``AGE_TICK`` symbols, counted by
``symbol_pulse``, an age pass issues one age operation for every word,
bank 0 to 7 within address 0 to 127. Ticks that come during a pass start
one more pass after it, however many come, and a tick in the cycle in
which that pass starts is taken into it. A change of ``AGE_TICK`` keeps
the count of starts since the last pass, and the next pass begins at the
first start that brings the count to the new value or beyond. ``AGE_TICK``
at 0 clears the count, and a pass in progress finishes, as does a pass
already due after it.

Update pipeline
---------------

Updates, age operations and query reads share one pipeline of four stages
for all banks. R issues the read, M registers the selected bank's read
data, F computes the new word and W writes it. The read of an operation in
R is taken before the writes of the three operations ahead of it have
landed. M replaces the read data with the word in W (two operations older)
or in a history register (three older), and F with its own output register
(one older). R compares the word address with those of the three
operations ahead and registers the hits, and M forms a one-hot select from
them, so F holds only the select of its own output register, the filter
and the age logic. Updates enter first, age operations in cycles that no
update uses, and query reads in cycles that neither uses. One operation
enters per cycle and read to write-back takes at most five cycles. Each
bank therefore takes at most one update per cycle, and the pipeline as a
whole one operation per cycle, which covers the 32 updates of a symbol
many times over.

Query
-----

An accepted request reads the 16 words of each candidate user in
ascending user order through the pipeline, so it sees each entry before
or after any update, never a mix. For each candidate it finds the beam of
the largest power, with ties to the lower beam, and drops a candidate
whose best power is below ``POWER_FLOOR``. It then takes the remaining
candidates in order of best power, the larger first and ties to the
lower user. A candidate is chosen when fewer than ``max_users`` are chosen
and, for every user already chosen, both L(its beam, their beam) and
L(their beam, its beam) are at most ``LEAK_THRESHOLD``. The response
carries the chosen users and beams in the order chosen.

Clocks, resets and modes
========================

Clocks and modes
----------------

The engine has two clocks, listed in the following table with their
periods in the two modes.

==========  ==========  ==========  ==========================================
Clock       ``func``    ``shift``   Domain
==========  ==========  ==========  ==========================================
``clk``     1.176 ns    10 ns       lanes, tracker, top datapath and registers
``pclk``    10 ns       10 ns       APB slave front end
==========  ==========  ==========  ==========================================

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold
uncertainty 8 ps on both clocks in both modes. The functional mode holds
``scan_en`` at 0, and the shift mode holds it at 1. The flow times and
repairs both modes at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF, 0.77 V, 0 C), and sign-off also times them at the typical
corner (TT, 0.70 V).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each pin
clears a reset synchronizer in its own domain asynchronously, and the
synchronizer releases on the clock. Two plain registers follow each
synchronizer, and the top's logic takes its synchronous reset from the
second of them. The assertion of a reset therefore reaches the logic from
a clock edge on a timed path, as its release does. Each partition
registers the reset once more, so its flops see assertion and release one
cycle after those of the top. Apart from the synchronizers, every flop
that holds control state has a synchronous reset, because the ASAP7 scan
flops have no asynchronous one. Datapath registers have no reset, since no
output depends on them before valid data reaches them.

``rst_n`` also clears a third synchronizer, on ``pclk``, whose output the
APB slave samples without further stages. The slave thereby sees a core
reset of any width at its next ``pclk`` edge and cuts the access in
progress, as the interface describes under Crossing and resets at the APB
port.

Each partition registers the core reset once more at its boundary and
resets its own logic from that register. Every ready output of a partition
is the AND of its ready register and this boundary reset register. A port
therefore accepts no transfer in the cycle in which the reset has reached
the boundary but not yet the flops behind it.

A reset of one domain alone leaves the other domain running. Its outcome at
every port is given in the Genova-SRS interface, section Resets at the
ports, and its outcome for an APB access in section Crossing and resets at
the APB port.

Test
====

Every flop is a scan flop except the two stages of each reset
synchronizer, which are cleared asynchronously. A chain stays within one
clock domain and holds at most about 1,000 flops. No chain ends at the first
stage of a synchronizer. The scan ports are declared in the RTL of every
level, and the top connects the chains of the partitions to its own
``scan_in`` and ``scan_out`` bits. The chains are listed in the following
table, numbered as in the interface document.

==================  ======  ========  ================
Level               Chains  Clock     ``scan_in`` bits
==================  ======  ========  ================
Lane, each              4   ``clk``   4 l + 3 to 4 l
Tracker                 5   ``clk``   20:16
Top, core domain        3   ``clk``   23:21
Top, APB domain         1   ``pclk``  24
==================  ======  ========  ================

Here l is the lane, 0 to 3. Clock gates are ``ICGx1_ASAP7_75t_R`` with
``SE`` driven by ``scan_en``, so that every gated flop is clocked during
shift.

Chains are stitched by place at global placement. At the top, each chain
is then reordered once the clock tree exists: it keeps its flops and its
ends, and visits the branches of the tree below it (a clock gate or a
group root) from the latest mean clock arrival to the earliest, so that a
shift step from one branch into another never goes from an earlier clock
into a later one and needs no hold delay for the skew between branches.

The threshold voltages are used as listed in the following table.

=========  ===================================================
Threshold  Cells
=========  ===================================================
RVT        primary threshold, flops, clock tree, taps and ties
LVT        timing repair
SLVT       timing repair, at most 25% of the cells of a level
=========  ===================================================

Floorplan
=========

Macro placement
---------------

Every macro has its pins on its left edge on M4, and M1 to M4 are blocked
over it. Macros are placed R0 or MY and never rotated, so that their pins
stay on horizontal M4 tracks. The lanes of the upper row are mirrored as a
whole, and their macros appear as MX or R180 in the flat view of the
engine, with the pins still on horizontal tracks.

Areas
-----

Utilization is the area of standard cells and macros over the core area.
The macro areas follow from the macro table of section Structure and are
listed in the following table.

========================  ==========  =====  =======  =====
Macro                     Area (um2)   Lane  Tracker    Top
========================  ==========  =====  =======  =====
``fakeram_256x128``          1,404.5      2
``fakeregfile_32x46``          102.1      4
``fakeregfile_128x64``         280.9             8
``fakeram7_256x32``            351.1             1
``fakeram7_128x64``            361.2                     1
``fakeram_256x64``             702.2                     1
Macro area (um2)                      3,218    2,598  1,063
========================  ==========  =====  =======  =====

The plan estimated 0.10 um2 a cell and 22,000 cells a lane. Synthesis
gave a larger lane, whose arithmetic dominates it, at about 0.14 um2 a
cell. The areas at the starting utilization are listed in the following
table, from the placement runs L6 and T6 of the run records, with the
plan's estimates beside them.

============================  ============  ============  ============  ============
Quantity                      Lane (plan)   Lane          Tracker       Tracker
                                                          (plan)
============================  ============  ============  ============  ============
Cells                               22,000        37,590        20,000        15,377
Cell area (um2)                      2,200         5,157         2,000         2,560
Macro area (um2)                     3,218         3,218         2,598         2,598
Utilization                            54%         54.0%           52%         51.7%
Core area (um2)                     10,030        15,519         8,840         9,973
Die (um)                          110 x 90   137.4 x 121      62 x 143  76.5 x 142.6
============================  ============  ============  ============  ============

The measured dies include a core margin of 2.16 um on each side, and the
plan's are rough shapes without one.

Sounding lane
-------------

Because only M5 crosses a macro inside a lane, and M5 runs vertically, no
horizontal net can cross a symbol buffer. The two buffers therefore stand
at the west and east ends of the lane with their pins facing inward (the
west one MY, the east one R0), and all logic lies between them. The four
correlation banks stand in one column in the middle of the logic, with
their pins facing the correlator and the peak search. The lane is 121 um
tall, although the 84 um buffers alone would allow 91 um, because four
lanes of that height fill a 3:2 engine beside the tracker column, while a
91 um lane twice as wide left a third of the engine empty. The buffers
stand at the south end of each side, and logic fills the space above them.
Every signal pin of the lane is on its north edge, above the logic.

Tracker
-------

The eight filter banks stand in two columns of four that face the shared
update pipeline between them, and the columns set the tracker's height.
The leakage table lies by the query logic on the east side. The placement
around the update stage F is
held below the tracker's average density, so that the cells of the late
change find free sites within 2 um.

Die
---

The die is a 3:2 rectangle of 382.32 by 254.88 um (run E3), against a
first estimate of 309 by 206 um that assumed the planned lane size. The
four lanes stand in two rows of two in its west part, 286.4 by 250.6 um
with their channels. The upper row is mirrored (MX), so that the pin edge
of every lane faces the horizontal channel between the rows. The tracker
stands in the south-east corner. The top's own logic and its two memories
fill the north-east corner above the tracker, about 80 by 108 um, under
the APB and report pins. The occasion sequencer stands in the row channel
beside the east lanes' pins, and the report arbiter above the tracker
beside the column channel. Every channel between two partitions is at most
12 um wide: 8.64 um between the lane rows and 11.664 um between the lane
columns and between the lanes and the tracker. These widths make the
outline exactly 3:2, since the two lane rows with their channel and the
core margins are 254.88 um tall, and the west margin, the lanes, the
channels, the tracker and the scheduler strip 382.32 um wide on the 0.432
um outline pitch.

The top can route over a lane on M6 and M7 and over the tracker on M7
alone, because a lane routes up to M5 and the tracker up to M6. Every
lane's sample pins face the row channel at the west end of its pin edge,
so the four sample groups stand on 64 um of the west edge around the row
channel, those of the west lanes outermost. The buses of the west lanes
reach their pins within about 50 um, and those of the east lanes run east
along the row channel, where repeaters can stand. The reports run east
along the same channel.

The pins of the engine are placed as listed in the following table.

=================  =====  ======================================================
Interface          Edge   Layers
=================  =====  ======================================================
Sample streams     west   M6
Report stream      north  M5 and M7 above the top's own region, M7 elsewhere
APB                north  as the report stream
Scan               north  as the report stream
Clocks and resets  north  as the report stream
Scheduler port     east   M4 and M6
=================  =====  ======================================================

The tracker's abstract blocks M1 to M6, and an east-edge pin needs a
horizontal layer. A strip of the top about 5 um wide therefore separates the
tracker from the east edge and carries the scheduler pins.

Power grid
==========

The grid of each level is listed in the following table.

=========  ===========================  ======================================  ===========
Level      Rails                        Straps                                  Supply pins
=========  ===========================  ======================================  ===========
Lane       M1 and M2                    M5, vertical                            M5
Tracker    M1 and M2                    M5 vertical, M6 horizontal              M6
Top        M1 and M2 in its own region  M5 pairs in its own region, stepped     M7
                                        off the lanes' pins, M6 joining the
                                        lanes, M7 joining the tracker and the
                                        M6 straps
=========  ===========================  ======================================  ===========

The top's grid ends at M7, within its routing limit, and its M7 straps are
the supply pins of the engine, fed by the chip's grid above. The IR
analysis places sources on the M7 straps at a 40 um pitch, which stands in
for the chip's bumps: every supply net gets a point at every position of a
40 um grid centred on the die, on the nearest strap of that net.

Top grid sizing
---------------

From a feed point the current of a partition runs along the fed M7 strap,
sideways through the top's M6 straps over the lanes or through the
tracker's own M6 pin straps, which alone cross under the top's M7 there,
and down the cuts onto the partitions' pins. The drop was computed with a
resistance model of the top grid on one net, which joins each partition to
its pin straps as the sign-off IR check does (``scripts/grid_drop.py``,
with the sheet resistances 0.38 ohm on M6 and 0.401 ohm on M7 and 8.2 and
11.8 ohm a cut on V6 and V5). The model holds the floorplan of the first
routed engine E7. On E7 it gave 30.0 mV at the tracker on VSS, where the
sign-off check, with the feed points of that run, measured 30.7 mV. The
currents and the grid are listed in the following table.

=============================  ==========================  ==========================
Item                           E7                          Chosen
=============================  ==========================  ==========================
Current, each lane             62 mA                       62 mA
Current, tracker               74 mA                       74 mA
Current, top's own region      13 mA                       13 mA
Top M7 straps, each net        0.544 um every 10.8 um      0.544 um every 3.6 um
Top M6 straps, each net        0.288 um every 5.4 um       0.544 um every 3.6 um
Tracker M6 pins, each net      0.288 um every 5.4 um       0.544 um every 2.16 um
V5 cuts onto a lane pin        2                           16
Drop to the lanes (model)      21.8 mV                     12.3 mV
Drop to the tracker (model)    30.0 mV                     10.6 mV
Drop, sign-off check           40.9 mV (E7)                12.8 mV (E53)
=============================  ==========================  ==========================

With the spacing that the technology requires next to a wide wire, the
straps take 38% of the M6 and M7 tracks over the lanes and 63% of the
tracker's M6 tracks, where its own routing used under 7% at placement. In
the model, widening the top's straps alone left about 24 mV at the
tracker, because its 0.288 um pins carried the current sideways from the
fed M7 straps, so the tracker's pins were widened too. The drop figures
are the worst of VDD and VSS. E7's worst drop lay on VDD at the
configuration memory in the top's region, and E53's on VSS at a lane.

The specification's static drop of 3% is shared out as 1% within each
partition and 2% at the top, because the drop inside a partition adds to
the drop of the top's grid that feeds it. The IR analysis runs at the
typical corner, which for ASAP7 is TT at 0.70 V. The budgets in millivolts
are therefore taken at 0.70 V and are listed in the following table.

=======================  =====  ==========
Level                    Share  Drop
=======================  =====  ==========
Lane                        1%  7 mV
Tracker                     1%  7 mV
Top                         2%  14 mV
Engine, pin to cell         3%  21 mV
=======================  =====  ==========

The analysis adds 1.5 mW for each 256x128 memory and 0.8 mW for each other
macro to the Liberty power of the memories. The power added at each level
is listed in the following table.

=========  ======================  ==========
Level      Macros                  Power (mW)
=========  ======================  ==========
Lane       2 x 1.5 + 4 x 0.8              6.2
Tracker    9 x 0.8                        7.2
Top        2 x 0.8                        1.6
Engine     4 x 6.2 + 7.2 + 1.6           33.6
=========  ======================  ==========

Clock distribution
==================

Trunk and taps
--------------

The ``clk`` pin lies on the north edge above the east column. A trunk runs
from it west to the channel between the lanes and the tracker, and down
that channel to the row channel, where a centre buffer stands. From there
one line runs west along the row channel to a split midway between the two
columns of lane clock pins, and from the split one tap stands in the row
channel at each column. The upper lanes are mirrored, so a tap's two lane
pins face each other 8.6 um apart and one buffer drives both. A second
line leaves the centre buffer for a tap at the tracker's clock pin, on its
north edge 31.7 um from its west side. Every line starts with a buffer of
its own, so that lines leaving one point never share a wire, and every
stage of the trunk is a ``BUFx16f_ASAP7_75t_R`` that drives at most 170 um
of wire. Every trunk net is routed at twice the minimum spacing, and at
three times the minimum width on M6 and M7, where its spacing is 0.072 um,
the technology's spacing beside a wire wider than 0.033 um. The router
takes most of the trunk on M4 (the horizontal runs) and M5 (the vertical
ones), and the lanes' line through M2, M6 and M7 around the lanes' pins in
the row channel (run E37).

The top's registers stand in four groups: the row channel on either side
of the lanes' split (the sequencer, beside the east lanes' pins, and a few
registers beside the west lanes' pins), the report arbiter above the
tracker, and the registers, APB bridge and report queue in the north-east
corner. Each group has a root buffer at the centre of its registers, fed by
a line from the lanes' split (the row channel's groups) or from the centre
buffer (the other two), so that the
partitions and the registers share the trunk down to the row channel. The
clock gates of a group are fed from the same point by a branch of their
own, because the trees below the gates are shallower than the group's
tree. A clock gate stands at the centre of the registers it clocks, where
the tree builder would move it, and belongs to the group in which those
registers stand; it is set there in the placement stage, so that the
gate's enable path is repaired where it ends up. The clock tree builder
builds only below the group roots and the gates, and the memories' clock
pins get a buffer beside them on the group's tree, without a leaf delay
buffer of their own: such a buffer lands outside the macro's halo, away
from the pin.

Insertion delay and balance
---------------------------

A partition's latency is the arrival at its clock pin plus the mean
insertion delay that its timing view gives, taken midway between the
view's earliest and latest clock tree paths on the rising edge, because
port budgets count from the mean. At the slow corner, with the clock edge
that the trunk delivers, the views of release run 4 give 297.8 ps for the
lane (259.8 to 335.8 ps) and 325.6 ps for the tracker (284.7 to
366.5 ps). The partitions are first balanced against each other: the
latest sets a fixed target, and any partition more than 12 ps behind it
gets a delay buffer at its pin, which adds 30 to 34 ps, until none is.
Each register group and each gate branch is then delayed as a whole at its
root until its mean arrival lies within 20 ps of the partitions' mean, the
early leaves of the tree get a delay buffer of their own, the registers
and the partitions are delayed against each other until their means lie
within 20 ps, and the partitions are balanced against each other once
more. The register branches carry a chain of delay buffers at their roots,
since the top's own tree is only about 250 ps deep.

The balance is computed on placement estimates, which give every clock
wire the resistance and capacitance of M5. The trunk's nets, at double
spacing with few neighbours, extracted at 0.146 fF/um along their
horizontal runs and 0.070 fF/um along their vertical ones, against 0.172
fF/um estimated (run E37, 19 nets), and their resistance within 6% of the
estimate. Estimated so, the north-east corner's groups, behind the longest
vertical runs, and the arbiter's came out 56 to 70 ps earlier in the
routed engine than the tree stage had them, the lanes 24 to 29 ps and the
row channel's groups 14 to 20 ps, so the corner's registers ran 40 to 60
ps ahead of the lanes' port registers. The tree stage therefore writes its
estimate, gives each trunk net the capacitance of its horizontal and
vertical extent at the extracted figures, and reads it back. On E37's
routed database this estimate puts the corner's groups 2 to 16 ps late and
the tracker within 1 ps; the lanes' line, whose route through M2 adds 28%
to its resistance, stays 18 to 23 ps early, and the row channel's groups
behind it 22 to 35 ps. On the extracted routed database, the
routed-database stage gives one more delay buffer to each register leaf
whose mean arrival at the slow corner lies more than 30 ps before the
median leaf's, where hold at its registers' inputs and setup from their
outputs leave room (run E52: the report queue's memory address and enable
registers, 36.6 ps before the median on E48's extraction).

Skew across a boundary
----------------------

Port budgets count from the mean clock arrival of each level, so a path
between a partition's port register and a top register is timed at both
levels as if both were clocked at their level's mean. Sign-off holds the
port registers of every level within 5% of the period of their mean
(58.8 ps). The skew between the two port registers of a boundary path is
held to about the same figure, 60 ps at each corner, so that a path across a boundary
sees no more skew than a port path inside one level, which its level's
budget already covers. The limit is judged by flat timing of the engine,
which times every boundary path with its real clock arrivals, and by the
targets check.

Timing structure and margins
============================

Every partition port is driven by a register inside its partition or
drives one, through logic at most, the clock aside. Every path at the top
between two partitions therefore runs from one register to the next. Port
budgets count from the mean clock arrival at the registers of the level.
The budgets of every level are derived in the Genova-SRS timing
constraints. The top's clock tree balances its own sinks to the insertion
delays that the partitions' views give, and the whole engine is also timed
flat.

The scheduler port leaves little of the cycle inside the engine, as the
following table shows.

=================================  ========
Item                               Time
=================================  ========
Clock period                       1,176 ps
Port delay outside the engine        765 ps
Left inside the engine               411 ps
Setup uncertainty                     35 ps
Left for pin to register             376 ps
=================================  ========

Every scheduler input is therefore registered in the tracker next to its
pin, except ``sched_req_valid``, which enables the clock gate of the
request registers, and every scheduler output comes from a tracker
register.

The update stage F is the one-cycle loop that back-to-back updates of one
entry depend on, and it cannot be split. It must meet setup at the slow
corner with a slack of at least 60 ps in the base revision, because the
late change adds its logic there. At SS, 0.63 V and 100 C an RVT gate takes
about 20 to 30 ps, and 60 ps buys two to three gate delays. The path through
F, from the launching clock edge to the setup time of its capturing flop,
may therefore take at most 1,081 ps with balanced clocks.

The design has no multicycle path. The only paths between ``clk`` and
``pclk`` belong to the handshake of the APB bridge. They are bounded by
``set_max_delay -ignore_clock_latency``, and their hold checks are cut. The
bounds and their reasons are given in the Genova-SRS timing constraints.

A register read of the top takes two core cycles. The first registers the
decoded read select and the second the selected data, because the decode
and the read mux together missed setup in one cycle. The completion of
every register access waits for the second cycle, so a read samples its
register one core cycle after the access is presented. At the 10 ns
``pclk`` period an APB read still took five ``pclk`` cycles in simulation,
as it did with a one-cycle read.

Throughput
==========

A lane takes one RE every 32 / ``MACS`` cycles, because the correlator
holds each group of ``MACS`` REs for 32 cycles. The symbol time used here is that
of the 120 kHz numerology with normal cyclic prefix, 8.92 us, which at
850 MHz is 7,581 cycles. One symbol in every half millisecond carries a
longer prefix, which brings the average to one fourteenth of the 125 us
slot, 8.93 us (7,589 cycles). The lane's time for a symbol is compared with the
symbol time in the following table.

===============================  ========  ========  ========
Quantity                         MACS = 4  MACS = 5  MACS = 6
===============================  ========  ========  ========
Cycles per RE                         8.0       6.4      5.33
Groups per symbol                     198       159       132
Cycles per symbol                   6,336     5,088     4,224
Share of the symbol time            83.6%     67.1%     55.7%
===============================  ========  ========  ========

At four MACs a lane keeps up with the 792 REs of its port in every symbol,
with 1,245 cycles to spare. The sustained workload of the testbench
measures ``bench_re_cycles``, the cycles per RE over back-to-back symbols,
which must be at most 8.0, the specification's goal. At four MACs the lane
meets it only because the processor starts each symbol in the cycle after
the last group of the one before. The figure is taken in steady state,
between the first beats of two later symbols of one port, because the fill
of the first buffer would otherwise count against it.

RTL freeze
==========

The RTL of every level was frozen at commit 57e9bdb. A later change of the
RTL needs a reason from a report, a review or a failing test. The
stale-entry restart below is made as a patch on a copy of the frozen RTL.
The changes made since, each for the reason given, are described below.

The comparison of the synthesized lane with its RTL called for the first
change, because it left the lane's constant and duplicate registers
unpaired once synthesis was allowed to merge and remove them. Commit
c57b481 takes these registers out with every port unchanged, and synthesis
has kept no register since. Commit af4a0ee, the last commit that changed
the lane's RTL, writes its variable indices into packed arrays in a form
that Icarus compiles, for the four-state reset check, with the same
function.

The routed engine called for one change of the top's RTL. The register read
select missed setup by 26.8 ps at the slow corner in run E7, because its
address decode and read mux ran in one cycle behind hold buffers and clock
skew. Commit 929dcc3 registers the decoded select ahead of the mux and
completes every register access one core cycle later.

Commit 3e9e4b0, the last commit that changed the top's logic, brings the
core reset into the APB domain through a synchronizer of its own, because
an APB access cut by a short core reset could be served after it, so that a
cut ``CFG_CMD`` or ``LEAK_CMD`` wrote the cleared holding registers into the
memory.

Late change
===========

Stale-entry restart
-------------------

After netlist freeze the engine takes one functional change, the
stale-entry restart. When the age of an entry is at least ``AGE_LIMIT``, an
update writes the new measurement X instead of filtering it, so that a beam
that returns after a blockage is not averaged with stale power. F makes the
change by forcing the filter shift to 0 for such an entry, since
P + (X - P) is X. F compares the age that its forward select delivers, so
an entry updated or aged in the three cycles before is judged by its new
age. The base revision forwards the age with the power for this reason.
Both revisions are delivered. The update in each is listed in the
following table.

=====================  ====================  =========================================
Revision               Condition             New power P'
=====================  ====================  =========================================
Base                   every update          P + floor((X - P) / 2^FILTER_SHIFT)
Stale-entry restart    A < ``AGE_LIMIT``     P + floor((X - P) / 2^FILTER_SHIFT)
Stale-entry restart    A >= ``AGE_LIMIT``    X
=====================  ====================  =========================================

The age A' is 0 after every update in both revisions.

Limits
------

The change lands in F, beside the filter banks. It is a script on the
frozen database, and its RTL change is a patch applied to a copy, so that
the base revision still rebuilds. The change is bound by the limits in the
following table.

=======================================  ==========================================
Item                                     Limit
=======================================  ==========================================
Lanes, macros, pins, grid, clock tree    frozen
Cells added in the tracker and top       at most 150
Existing cells moved                     at most 300
Largest move of a cell                   2 um
New flops                                on existing clock leaves and scan chains
=======================================  ==========================================

The numbers of added and moved cells and the largest move are reported
with the change. Its equivalence proof and its displacement report are
handed over with the two revisions.
