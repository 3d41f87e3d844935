==========================
Tracker update reserve
==========================

.. sectnum::

Result
======

Run T5 placed the tracker with every path met, but stage F
(``u_pipeline.f_near`` to ``u_pipeline.w_word``) had only +16.4 ps. The
specification asks for 60 ps to spare there in this revision, because the
stale-entry restart of the later revision adds a comparison and a mux to F.

Cause and fix
=============

Stage F holds the forward mux of the one-cycle-old word, the shift of P by
k, a carry-save step and a 26-bit add, about 26 cells deep. In RVT it missed
by 326 ps at global placement, and setup repair closed it with LVT cells
only to +16 ps, because repair stops at zero slack.

The place stage now gives the F registers (``u_pipeline.w_word*``) a setup
uncertainty of 95 ps, the 35 ps of the specification plus the 60 ps
reserve, so that repair works until F has 60 ps to spare. LVT alone could
not reach it (run T6a, -39.2 ps against the larger uncertainty), so the
tracker's repair may use SLVT. Only failing paths take it, and these were
the paths of F. The extra uncertainty is a flow setting for repair and is
not part of the sign-off constraints.

The repair log of run T6 shows the closure.

.. code-block:: text

   0*   | ... | -385.821 | -52953.0 | -43825.2 | 354 | u_pipeline.w_word\[56\]_reg/D
   final| ... |   20.979 | -14583.0 |      0.0 |   0 | u_pipeline.w_word\[23\]_reg/D
   [INFO RSZ-0051] Resized 322 instances: 64 up, 0 up match, 0 down, 258 VT

The figures before and after are listed in the following table. Slacks are
at the slow corner with placement parasitics, ideal clocks and 5% derates.

==================================  ========  ========  ========
Figure                              T5        T6a       T6
==================================  ========  ========  ========
Repair with SLVT                    no        no        yes
Stage F slack (ps)                  +16.4     +20.8     +81.8
Worst slack, whole tracker (ps)     +14.6     -39.2     +21.7
SLVT cells                          0         0         241
LVT cells                           1,720     n/a       1,415
==================================  ========  ========  ========

In runs T6a and T6 the reported worst slack counts the 60 ps reserve on F,
so the stage F figure above adds it back. SLVT is 1.3% of the tracker's
cells, against the limit of 25%.

Not checked
===========

The reserve is measured at placement. The clock tree and routing will move
it, and it must be measured again on the routed tracker.
