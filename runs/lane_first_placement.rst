=========================
Lane, first placement
=========================

.. sectnum::

Result
======

The first lane RTL (``MACS`` = 4) synthesized to 43,938 cells, twice the
planned 22,000, and placed with a worst setup slack of -425 ps. The placed
report gave the following lines.

.. code-block:: text

   wns_ps -425.4
   tns_ps -92902.2
   setup_violations 614
   Design area 9914 um^2 58% utilization.
   [WARNING GRT-0281] Net scan_en has a large fanout of 4084 terminals.
   [INFO GRT-0303] Global routing runtime = 00:10:24

Cause
=====

The failing paths were logic depth in the RTL, not placement. The worst path
ran 30 cells from ``u_block_power.q_slice`` to ``u_block_power.block_power``,
the squares of a block sum and the 46-bit power accumulation in one cycle,
with a rippling carry of 20 AO31 and AO32 cells. The next group ran from the
twiddle registers of ``u_correlator`` (``twiddle_cos``, ``twiddle_nsin``)
through a multiply to ``q_cos_low`` and ``i_cos_low``. At zero wire load the
synthesized netlist already missed by 377 ps, so no placement setting could
close it. A stronger ABC script (three rounds of ``&syn2``, ``&if -g`` and
``&synch2``) gained 12 ps for 16% more cell area and was dropped.

The global route took ten minutes because ``scan_en`` reached its 4,084 scan
enable pins unbuffered. The functional SDC holds it at 0 by case analysis, so
repair skipped the net.

Fix
===

The lane RTL was repipelined (Booth partial products, a carry-save tree and
prefix adders in the correlator and the block power unit). The flow now frees
``scan_en`` for one repair with a fanout limit on its port, which is recorded
in the scan enable tree record. The figures before and after are listed in
the following table.

==========================  ===========  ===========
Figure                      First RTL    Second RTL
==========================  ===========  ===========
Cells after synthesis       43,938       37,918
Worst setup slack (ps)      -425.4       -38.6
Total negative slack (ns)   -92.9        -1.1
Failing endpoints           614          32
Global route runtime        10 min 24 s  51 s
==========================  ===========  ===========

Not checked
===========

Hold, the clock tree and routing were not run. The slack of paths that end at
the symbol buffers or the bin banks rests on their typical-only views with a
10% derate, so it is an estimate.
