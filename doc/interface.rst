=======================
Genova-SRS interface
=======================

.. sectnum::

The engine is seen through five interfaces at the die edge: four sample
streams, one report stream, an APB slave, the scheduler port and the scan
ports. This document gives every port of the engine and of its two
partitions, the register map, the record formats and the outcome wherever two
requests can meet on one address or resource. Behaviour inside the
datapath is given in the specification.

Top-level ports
===============

The ports of ``srs_engine`` are listed in the following table. Every port is
synchronous to the clock named, scan ports, clocks and resets aside. Every
output comes from a register, apart from the reserved bits, which are tied
to 0 (the AND with a boundary reset register in the ready outputs is the
only gate).

=============================  =====  ======  ======  =====================================
Port                           Dir    Width   Clock   Function
=============================  =====  ======  ======  =====================================
``clk``                        in     1               core clock, 850 MHz
``pclk``                       in     1               APB clock, 100 MHz, asynchronous
``rst_n``                      in     1               core reset, asserted low, asynchronous
``presetn``                    in     1               APB reset, asserted low, asynchronous
``sampleP_tdata``              in     64      clk     two REs, earlier RE in bits 31:0
``sampleP_tvalid``             in     1       clk     beat valid
``sampleP_tready``             out    1       clk     beat accepted when high with valid
``sampleP_tlast``              in     1       clk     last beat of the symbol
``sampleP_tuser``              in     14      clk     beam, occasion, sequence number
``report_tdata``               out    64      clk     measurement report
``report_tvalid``              out    1       clk     report valid
``report_tready``              in     1       clk     report accepted when high with valid
``report_tlast``               out    1       clk     last report of one lane's symbol
``apb_paddr``                  in     12      pclk    byte address
``apb_psel``                   in     1       pclk    select
``apb_penable``                in     1       pclk    access phase
``apb_pwrite``                 in     1       pclk    write
``apb_pwdata``                 in     32      pclk    write data
``apb_prdata``                 out    32      pclk    read data
``apb_pready``                 out    1       pclk    transfer ends
``apb_pslverr``                out    1       pclk    transfer ends with an error
``sched_req_data``             in     80      clk     scheduler request
``sched_req_valid``            in     1       clk     request valid
``sched_req_ready``            out    1       clk     request accepted when high with valid
``sched_rsp_data``             out    64      clk     scheduler response
``sched_rsp_valid``            out    1       clk     response valid
``sched_rsp_ready``            in     1       clk     response accepted when high with valid
``scan_en``                    in     1       either  shift enable, 1 in shift mode
``scan_in``                    in     25      either  chain inputs
``scan_out``                   out    25      either  chain outputs
=============================  =====  ======  ======  =====================================

``P`` is the receive port, 0 to 3. Each stream, request and response follows
the AXI4-Stream rule: a transfer takes place on a rising edge of ``clk`` at
which valid and ready are both high. Valid, once high, stays high with
stable data until the transfer. No ready output of the engine is a
combinational function of the matching valid.

Scan chains are numbered as in the following table.

==================  ===================================  =====
``scan_in`` bits    Chains                               Clock
==================  ===================================  =====
3:0                 lane 0, chains 0 to 3                clk
7:4                 lane 1                               clk
11:8                lane 2                               clk
15:12               lane 3                               clk
20:16               tracker, chains 0 to 4               clk
23:21               top level, core domain               clk
24                  top level, APB domain                pclk
==================  ===================================  =====

Sample stream
=============

A symbol is 792 REs in 396 beats. Bits 15:0 of each 32-bit half are I and
bits 31:16 are Q, both two's complement. The fields of ``tuser`` are listed
in the following table. The front end must hold ``tuser`` at its first-beat
value on every beat of a symbol, because the lane reads it on the first
beat of whatever it frames as a symbol.

=======  ===============  ===========================================================================
Bits     Field            Meaning
=======  ===============  ===========================================================================
4:0      ``beam``         analog beam of the port during the symbol
11:5     ``occasion``     sounding occasion, equal at the four ports (port 0's selects the configuration)
13:12    ``sequence``     symbol sequence number, equal at the four ports, steps by one per symbol
=======  ===============  ===========================================================================

A symbol ends at the beat that carries ``tlast`` or at beat 395, whichever
comes first. A symbol with ``tlast`` before beat 395 is processed with its
missing REs as zero. Beats after beat 395 up to and including the one with
``tlast`` are accepted and discarded. Either case is a framing error: the
symbol's reports carry the error flag, and ``STATUS.FRAME_ERR`` and
``FRAME_ERR_COUNT`` of the port are set and incremented once per symbol.

``tready`` is low while the core domain or the lane is in reset and while
neither symbol buffer has room for the next word. A lane takes no first
beat in the eight cycles after the edge that accepts one, and port 0 also
holds a first beat while no descriptor slot is free. A buffer is freed only
when its symbol is started or dropped, and a start needs a complete symbol
of one sequence number at all four ports, so a port that stops sending
stalls the other three once their buffers are full.

Report stream
=============

Every report is one 64-bit word, with the fields in the following table.

=======  ==================  ==================================================
Bits     Field               Meaning
=======  ==================  ==================================================
31:0     ``power``           I squared plus Q squared of the peak bin, scaled
36:32    ``delay``           delay bin of the peak, 0 to 31
38:37    ``subband``         subband, 0 to 3
44:39    ``user``            user, 0 to 63
46:45    ``port``            receive port, 0 to 3
51:47    ``beam``            beam from the symbol's first beat
58:52    ``occasion``        occasion of the descriptor used
59       ``error``           framing error or occasion mismatch in this symbol
62:60    ``shift``           lowest cyclic shift of the user in this occasion
63       reserved            0
=======  ==================  ==================================================

Each lane sends, for each subband of a processed symbol in ascending
order, one report for each user of the occasion, in ascending order of
``shift``. A symbol whose occasion has no users gives no report and no
``report_tlast``, and still counts in ``SYMBOL_COUNT``. The last report
of subband 3 has ``report_tlast`` high. A user with two cyclic shifts in one
occasion gets a single report for the stronger peak of its two windows,
with ties to the lower bin. The arbiter takes the four lanes in turn, one
report per cycle. The queue holds 256 reports in all, counting those in
its output stage. When the report queue is full, the report is not queued
for the stream, ``STATUS.QUEUE_DROP`` is set and ``QUEUE_DROP_COUNT`` is
incremented. The tracker receives every report whether or not the stream
drops it. The stream may stall indefinitely without stalling the lanes.

Scheduler port
==============

A request carries the fields in the following table.

=======  ==================  ===================================================
Bits     Field               Meaning
=======  ==================  ===================================================
63:0     ``candidates``      bit u set: user u is a candidate
71:64    ``tag``             returned in the response
74:72    ``max_users``       most users to choose; 5 to 7 are taken as 4
79:75    reserved            ignored
=======  ==================  ===================================================

A response carries the fields in the following table. Pair i is held in
bits 16 + 11i + 10 to 16 + 11i.

=======  ==================  ===================================================
Bits     Field               Meaning
=======  ==================  ===================================================
7:0      ``tag``             tag of the request
10:8     ``count``           users chosen, 0 to 4
15:11    reserved            0
21:16    ``user0``           first user chosen
26:22    ``beam0``           its best beam
37:27    pair 1              ``user1`` in 32:27, ``beam1`` in 37:33
48:38    pair 2              ``user2`` in 43:38, ``beam2`` in 48:44
59:49    pair 3              ``user3`` in 54:49, ``beam3`` in 59:55
63:60    reserved            0
=======  ==================  ===================================================

Pairs beyond ``count`` are zero. The table holds the updates of a symbol
no later than 64 cycles after the last report of that symbol has entered
the tracker. One query is in flight at a time:
``sched_req_ready`` is low from the accepted request until the second edge
after the one that accepts its response, and during the post-reset clear. The response is valid no
later than 4,200 cycles after the request was accepted.

APB
===

The slave implements APB without ``pprot`` and ``pstrb``. Every access
takes at least three ``pclk`` cycles, and one that is not cut by a core
reset at least four, because it crosses to the core domain and back. The
access takes effect in one core cycle between the arrival of its request
in the core domain and ``apb_pready``, so an event that falls in that
window may be seen before or after it. Bits 1:0 of ``apb_paddr`` are
ignored. An access to an unmapped address ends with ``apb_pslverr`` and no
effect. A write to a read-only register is ignored without error. A read
of a write-only register returns 0.

The registers are listed in the following table. Offsets are byte offsets.

======  ====================  ======  ===========  =================================================
Offset  Register              Access  Reset        Fields
======  ====================  ======  ===========  =================================================
0x000   ``ID``                RO      0x53525301   identification
0x004   ``STATUS``            RO/W1C  0            sticky status, see below
0x008   ``FILTER``            RW      0x003F0403   3:0 ``FILTER_SHIFT``, 12:8 ``POWER_SHIFT``, 21:16 ``AGE_LIMIT``
0x00C   ``AGE_TICK``          RW      0            7:0 symbols per age pass, 0 stops ageing
0x010   ``POWER_FLOOR``       RW      0            25:0 least best-beam power of a candidate
0x014   ``LEAK_THRESHOLD``    RW      0xFF         7:0 most leakage between chosen users
0x020   ``CFG_WDATA_LO``      RW      0            holding register, bits 31:0
0x024   ``CFG_WDATA_HI``      RW      0            holding register, bits 63:32
0x028   ``CFG_CMD``           WO                   6:0 word, 31 set writes, clear reads
0x02C   ``CFG_RDATA_LO``      RO      0            word last read, bits 31:0
0x030   ``CFG_RDATA_HI``      RO      0            word last read, bits 63:32
0x040   ``LEAK_WDATA``        RW      0            leakage word to write
0x044   ``LEAK_CMD``          WO                   7:0 word, 31 set writes, clear reads
0x048   ``LEAK_RDATA``        RO      0            leakage word last read
0x080   ``FRAME_ERR_COUNT0``  RO/WC   0            15:0 framing errors at port 0, to 0x08C for port 3
0x090   ``DROP_COUNT0``       RO/WC   0            15:0 symbols dropped at port 0, to 0x09C for port 3
0x0A0   ``CFG_ERR_COUNT``     RO/WC   0            15:0 configuration errors
0x0A4   ``OCC_ERR_COUNT``     RO/WC   0            15:0 occasion mismatches
0x0A8   ``QUEUE_DROP_COUNT``  RO/WC   0            15:0 reports dropped for the stream
0x0AC   ``SYMBOL_COUNT``      RO/WC   0            15:0 symbols started, once for all four ports
======  ====================  ======  ===========  =================================================

Bits outside the fields read as 0 and ignore writes.

The bits of ``STATUS`` are listed in the following table. Writing 1 to a
sticky bit clears it. When an event and the clearing write fall in one
core cycle, the bit stays set.

=====  ==================  ===========================================================
Bit    Name                Set by
=====  ==================  ===========================================================
3:0    ``FRAME_ERR``       a framing error at port 0 to 3
4      ``CFG_ERR``         two resources on one shift, or two roots, in one occasion
5      ``OCC_ERR``         a lane's symbol names another occasion than lane 0's
6      ``QUEUE_DROP``      a report dropped for the stream
7      ``DROP``            a symbol released unprocessed
8      ``INIT_DONE``       read-only, 1 once the tracker's post-reset clear has ended
=====  ==================  ===========================================================

An event is in ``STATUS`` and its counter at the rising edge of ``clk``
given in the following table.

==============================  =====================================================
Event                           In ``STATUS`` and its counter at
==============================  =====================================================
framing error                   the first edge after the one that accepts the beat
                                that shows it
start, drop, occasion mismatch  the edge at which the lanes take the command
configuration error             the third edge after the scan's read of word 127,
                                whichever word conflicts
queue drop                      the first edge after the one at which the arbiter
                                takes the refused report
==============================  =====================================================

Counters are 16 bits wide and stop at 0xFFFF. A write of any value sets a
counter to 0. When an event and the clearing write fall in one core cycle,
the counter reads 1 afterwards. ``OCC_ERR_COUNT`` counts once for each
start at which any lane mismatches, and ``CFG_ERR_COUNT`` once for each
scan that finds any conflict.

In the base revision ``AGE_LIMIT`` is held and read back but used by
nothing. The stale-entry restart uses it (Genova-SRS stale-entry restart
ECO). The tracker receives it on ``age_limit``.

Configuration memory
--------------------

The configuration memory holds two words for each user. Word 2u + r is
resource r of user u. The fields of a word are listed in the following
table; reserved bits are stored and read back.

=======  ==================  ==================================================
Bits     Field               Meaning
=======  ==================  ==================================================
0        ``enable``          the resource sounds
7:1      ``occasion``        occasion of the resource
17:8     ``root``            Zadoff-Chu root q
20:18    ``shift``           cyclic shift, 0 to 7
63:21    reserved
=======  ==================  ==================================================

The memory is not cleared by any reset and powers up with unknown
contents, so software must write all 128 words before the first symbol
arrives. A write of ``CFG_CMD`` with bit 31 set copies the holding register into the
word. A write with bit 31 clear copies the word into ``CFG_RDATA_LO`` and
``CFG_RDATA_HI``. The access ends when the memory operation is done.

The occasion sequencer and APB share the memory. A scan that has begun
runs to its end. When an APB command and a queued scan both wait, the APB
command goes first. A scan therefore sees every write whose access ended
before the scan began, and no write whose access began after it. A write
in progress when the scan begins may or may not be seen.

Leakage table
-------------

The table powers up with unknown contents, and software must write all
256 words before the first query. Leakage word {i, j[4:2]} holds L(i, j) for beam i against beams j in its four
bytes, byte j[1:0] in bits 8 j[1:0] + 7 to 8 j[1:0]. ``LEAK_CMD`` writes
``LEAK_WDATA`` to a word or reads a word into ``LEAK_RDATA``. The query
engine has priority on the table, and a command waits until the query
engine leaves the table free for a cycle. A query that is running while a
leakage word is written may use either value of that word, and uses one
value for each read.

Crossing and resets at the APB port
-----------------------------------

The APB side passes each access to the core domain with a four-phase
request and acknowledge. The core side also returns a busy level, high from
the cycle in which it takes a request until its acknowledge has fallen
again, and the APB side raises a new request only when it sees both the
acknowledge and busy low. An acknowledge that belongs to an access cut by
an APB reset is therefore never taken for the next access.

The APB side sees a core reset through a synchronizer of its own on
``pclk``, which ``rst_n`` clears at once, so that a pulse of any width is
seen at the next rising edge of ``pclk`` and until the second rising edge
after ``rst_n`` rises. An access in progress at that edge that has not yet
raised ``apb_pready``, and every access begun before the synchronizer
releases, is cut. Its request is dropped and it ends with ``apb_pslverr``
in its access phase. The core side answers with abort a request that is
still high when it leaves reset, so a cut access is never served with the
cleared ``CFG_WDATA_LO/HI`` or ``LEAK_WDATA``. The outcomes of a reset of
one domain are listed in the following table.

======================================  ==========================================================
Case                                    Outcome
======================================  ==========================================================
``presetn`` low                         ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the
                                        third rising edge of ``pclk`` after ``presetn`` falls
access begins while ``rst_n`` is low    the access ends with ``apb_pslverr`` and no effect
``rst_n`` falls during an access        the access ends with ``apb_pslverr``, unless ``apb_pready`` had
                                        already risen, in which case it ends normally; a register
                                        write has no lasting effect, and a memory command may have
                                        been applied
access begins after ``rst_n`` rises     served when its setup phase begins at the third rising edge
                                        of ``pclk`` and after the seventh rising edge of ``clk`` after
                                        ``rst_n`` rises, whichever is later, or later; an earlier one
                                        is served or ends with ``apb_pslverr`` and no effect
``presetn`` low during an access        the access may or may not be applied, and no response is
                                        given; the next access waits until the core is idle
======================================  ==========================================================

Partition ports
===============

Sounding lane
-------------

The ports of ``srs_lane`` are listed in the following table. Every input
goes to a register within the lane, through logic at most, and every output
comes from a register.

=========================  =====  =====  ===========================================================
Port                       Dir    Width  Function
=========================  =====  =====  ===========================================================
``clk``                    in     1      core clock
``rst_n``                  in     1      synchronous core reset from the top, registered at the edge
``scan_en``                in     1      shift enable
``scan_in``                in     4      chain inputs
``scan_out``               out    4      chain outputs
``sample_tdata``           in     64     sample stream of the port
``sample_tvalid``          in     1
``sample_tready``          out    1
``sample_tlast``           in     1
``sample_tuser``           in     14
``sof_credit``             in     1      a first beat may be accepted (lane 0: a slot is free)
``sof_valid``              out    1      one-cycle pulse: a first beat was accepted
``sof_occasion``           out    7      its occasion, held until the next first beat
``sof_sequence``           out    2      its sequence number, held likewise
``head_valid``             out    1      a complete symbol waits for a command
``head_buffer``            out    1      buffer that holds it
``head_sequence``          out    2      its sequence number
``head_occasion``          out    7      its occasion
``command_start``          in     1      one-cycle pulse: process the head symbol
``command_drop``           in     1      one-cycle pulse: release the head symbol unprocessed
``command_buffer``         in     1      buffer that the command is meant for
``desc_root``              in     10     Zadoff-Chu root
``desc_occasion``          in     7      occasion of the descriptor
``desc_user_valid``        in     8      bit c: shift c has a user
``desc_user``              in     48     user of shift c in bits 6c + 5 to 6c, a user at two shifts
                                         at most
``search_done``            out    1      one-cycle pulse: the last peak search of a symbol ended
``frame_error``            out    1      one-cycle pulse: a framing error was found
``report_valid``           out    1      report to the arbiter
``report_data``            out    64     report, ``port`` field 0
``report_last``            out    1      last report of the symbol
``report_ready``           in     1      the arbiter takes the report
=========================  =====  =====  ===========================================================

A command whose ``command_buffer`` differs from ``head_buffer``, or that
arrives while ``head_valid`` is low, is ignored. After a command the top
issues no further command until it has seen ``head_valid`` low or
``head_buffer`` changed. ``desc_root``, ``desc_occasion``,
``desc_user_valid`` and ``desc_user`` are taken in the cycle of
``command_start`` and are free otherwise.

``sof_valid`` is high in the first cycle after the edge that accepts a
first beat, and ``frame_error`` in the first cycle after the edge that
accepts the beat that shows the error. ``head_valid`` rises in the third
cycle after the edge that accepts a symbol's last beat, whether the
processor is idle or still reads the other buffer. When the writer has
followed the reader through one buffer, the new symbol is shown only once
the reader has read the last word of the older symbol in that buffer, and
``head_valid`` rises within three cycles of that read. In both cases
``head_valid`` stays low while a started symbol waits for the processor,
and a complete symbol is shown in the first cycle after the edge at which
the processor takes the started one. The processor takes it in the cycle
after the edge at which the reader fetches the last word of the symbol
before, a short symbol padded with zeros to its full length. After
accepting a first beat the lane accepts no other first beat for eight
cycles, so ``sof_credit`` has time to follow the slot it used.
``search_done`` follows the last report of the symbol, or the end of the
last peak search when the symbol has no users.

``report_valid``, ``report_data`` and ``report_last`` follow the rule of
the engine's streams. The peak search keeps one subband waiting and
nothing holds the correlator. The search of a subband must therefore have
put its last report in the output register before the correlation of the
subband two later ends, at least 32 x floor(396 / ``MACS``) cycles after
that of its own (3,168 at four MACs), or the subband waiting behind it
gives no reports. A symbol that loses its last subband gives no
``report_last`` and no ``search_done``. The top takes each report within a
few tens of cycles.

Tracker
-------

The ports of ``srs_tracker`` are listed in the following table. Every input
goes to a register within the tracker, through logic at most, and every
output comes from a register. The scheduler ports run straight to the die
edge, apart from the reserved response bits, which the top ties to 0.

=========================  =====  =====  ===========================================================
Port                       Dir    Width  Function
=========================  =====  =====  ===========================================================
``clk``                    in     1      core clock
``rst_n``                  in     1      synchronous core reset from the top, registered at the edge
``scan_en``                in     1      shift enable
``scan_in``                in     5      chain inputs
``scan_out``               out    5      chain outputs
``report_valid``           in     1      report from the arbiter
``report_data``            in     64     report, ``port`` field filled in
``report_last``            in     1      last report of one lane's symbol
``report_ready``           out    1      the tracker takes the report
``symbol_pulse``           in     1      one-cycle pulse for each symbol started
``filter_shift``           in     4      k of the filter
``power_shift``            in     5      shift from the subband sum to the table format
``age_tick``               in     8      symbols per age pass, 0 stops ageing
``power_floor``            in     26     least best-beam power of a candidate
``leak_threshold``         in     8      most leakage between chosen users
``age_limit``              in     6      stale-entry limit, unread in the base revision
``table_request``          in     1      one-cycle pulse: a leakage table command
``table_write``            in     1      the command writes
``table_address``          in     8      leakage word
``table_wdata``            in     32     data to write
``table_ack``              out    1      one-cycle pulse: the command is done
``table_rdata``            out    32     word read, valid with ``table_ack``
``init_done``              out    1      the post-reset clear has ended
``sched_req_data``         in     80     scheduler request
``sched_req_valid``        in     1
``sched_req_ready``        out    1
``sched_rsp_data``         out    64     scheduler response
``sched_rsp_valid``        out    1
``sched_rsp_ready``        in     1
=========================  =====  =====  ===========================================================

The top issues no ``table_request`` while an earlier one has no
``table_ack``. The configuration inputs are static between APB writes, and
the tracker reads them every cycle.

Shared resources
================

The outcome wherever two requests meet on one resource is listed in the
following table.

==================================  ===========================================================
Resource and requests               Outcome
==================================  ===========================================================
symbol buffer, writer and reader    the reader goes first; the writer holds its word and
                                    ``tready`` until the reader has passed that address
filter banks, update, age pass,     one operation enters the pipeline per cycle, in the order
query read                          update, age, query read; each sees the results of all
                                    operations that entered before it
filter banks, post-reset clear      the clear runs alone; no update or query is taken until it ends
filter entry, update and query      a query sees each entry before or after an update, never a mix
configuration memory, APB and scan  as in the configuration memory section
leakage table, APB and query        as in the leakage table section
report arbiter, four lanes          round robin, one report per cycle, starting after the lane
                                    served last
report queue, write and read        a report written and the stream's read fall in separate
                                    cycles; a write goes first
tracker report input, stream        the tracker path is never dropped and can stall the lanes;
                                    the stream path is dropped when the queue is full
STATUS or counter, event and write  the event wins, as in the APB section
==================================  ===========================================================

Resets at the ports
===================

Both resets are asserted asynchronously and their assertion and release
both reach the logic through synchronizers in their own domain. The
outcome at each port while one domain alone is in reset is listed in the
following table.

=========================  ===========================================  ===========================================
Port                       Core domain in reset                         APB domain in reset
=========================  ===========================================  ===========================================
``sampleP_tready``         0                                            unchanged
``report_tvalid``          0, the queue is emptied                      unchanged
``sched_req_ready``        0, and until the post-reset clear ends       unchanged
``sched_rsp_valid``        0, a pending response is lost                unchanged
``apb_pready``             accesses end with ``apb_pslverr``            0
registers                  set to their reset values                    unchanged
configuration memory       contents kept                                contents kept
leakage table              contents kept                                contents kept
filter table               cleared to power 0 and age 63                unchanged
=========================  ===========================================  ===========================================

The core reset reaches the logic through the reset synchronizer and two
further ``clk`` registers, and each partition registers it once more at
its boundary. After ``rst_n`` falls, every ready output of the core domain
is low from the third rising edge of ``clk`` on, and every valid output
from the fourth, until ``rst_n`` has risen again. A beat or request
accepted at one of the first three edges is lost with the reset, and such
a request gets no response. After ``rst_n`` rises, the lanes raise
``sampleP_tready`` no earlier than the sixth rising edge. After
``presetn`` falls, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
0 from the third rising edge of ``pclk`` on. The tracker raises
``sched_req_ready`` only after its post-reset clear of 128 cycles.

No beat or request is accepted while the logic behind its port is in
reset, because every ready output of a partition is the AND of its ready
register and the partition's boundary reset register. A report or response
that is already valid can still be taken up to the edge at which its valid
register is cleared.
The first access after a reset ends follows the rules of the sections
above.
