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

====================  =======================  ===============  =====  ===========
Use                   Macro                    Wrapper          Count  Size (um)
====================  =======================  ===============  =====  ===========
Symbol buffers        ``fakeram_256x128``      ``srs_buffer_ram``   8  16.72 x 84.00
Correlation banks     ``fakeregfile_32x46``    ``srs_bin_bank``    16  6.08 x 16.80
Filter banks          ``fakeregfile_128x64``   ``srs_filter_bank``  8  8.36 x 33.60
Leakage table         ``fakeram7_256x32``      ``srs_leakage_ram``  1  8.36 x 42.00
User configuration    ``fakeram7_128x64``      ``srs_config_ram``   1  16.72 x 21.60
Report queue          ``fakeram_256x64``       ``srs_queue_ram``    1  16.72 x 42.00
====================  =======================  ===============  =====  ===========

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
occasion and sequence number of the first beat, the number of beats
written and the framing error. A word that the symbol does not fill is
written with zeros in its missing REs, and words beyond the end of a short
symbol are read as zero.

While the processor reads one buffer, the writer fills the other. When the
writer has finished a buffer and the other one is still being read, it
writes the next symbol into it behind the reader, word w only after the
reader has read word w. The reader has priority at the memory port, and a
writer that is refused holds its word and ``tready``.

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
powers, is below 2^44 and fits the 46-bit word exactly, so no rounding or
saturation takes place anywhere in the correlation. The four 32x46 banks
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
power in its window, with ties to the lower bin. A user named by two shifts
c1 < c2 gets one report, under shift c1, for the larger of the two window
peaks, with ties to the lower bin. The reports of a subband leave in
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
run, the symbol being processed and the one arriving. Each slot is tagged
with lane 0's buffer, sequence number and occasion. Lane 0's first beat
waits while no slot is free. A slot is freed when lane 0 signals
``search_done`` for its symbol or when lane 0's symbol of that slot is
dropped.

The sequencer starts a symbol when all four lanes hold a complete symbol
with equal sequence numbers and lane 0's slot has its descriptor. All four
lanes start in the same cycle with the same descriptor. A lane whose head
symbol has sequence number n while another lane's head has n + 1 or n + 2
(modulo 4) releases it unprocessed, and ``DROP_COUNT`` of that port and
``STATUS.DROP`` count it. The lanes are compared again once every command
has taken effect. A lane whose symbol names another occasion than lane 0's
sets ``STATUS.OCC_ERR`` and counts in ``OCC_ERR_COUNT``, and its reports
carry the error flag. Each start sends ``symbol_pulse`` to the tracker and
counts in ``SYMBOL_COUNT``.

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
when this has ended.

An update with new measurement X on an entry with power P and age A
writes

    P' = P + floor((X - P) / 2^FILTER_SHIFT),   A' = 0.

An age operation on a word adds one to the age of both its entries, and an
age of 63 stays 63. Every ``AGE_TICK`` symbols, counted by
``symbol_pulse``, an age pass issues one age operation for every word,
bank 0 to 7 within address 0 to 127. A tick that comes during a pass starts
one more pass after it.

Update pipeline
---------------

Updates, age operations and query reads share one pipeline of four stages
for all banks. R issues the read, M registers the selected bank's read
data, F computes the new word and W writes it. The read of an operation in
R is taken before the writes of the three operations ahead of it have
landed, so F forwards from its own output register (one cycle older) and
two history registers (two and three cycles older). R and M compare the
word address against all three and register a one-hot select, so F holds
only the forward select, the filter and the age logic. Updates enter first,
age operations in cycles that no update uses, and query reads in cycles
that neither uses. One operation enters per cycle and read to write-back
takes at most five cycles.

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
