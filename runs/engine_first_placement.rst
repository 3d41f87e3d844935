==========================
Engine, first placement
==========================

.. sectnum::

Result
======

The engine was floorplanned with the abstracts of the placed lane and
tracker. Its global placement stopped at the constraint check.

.. code-block:: text

   Warning: There are 9 unconstrained endpoints.
     sched_rsp_data[11]
     ...
     sched_rsp_data[15]
     sched_rsp_data[60]
     ...
     sched_rsp_data[63]
   [ERROR FLW-0002] The constraints leave timing checks open.

Cause
=====

The nine ports are the reserved bits of the scheduler response, which the
tracker drives with tie cells. The tracker's timing model has no arc to a
constant output, so at the top these ports have no path, and sign-off's own
constraint check will report them too. The top should drive the reserved
bits as constants itself. The placement below was finished with the check
left out, to judge the floorplan.

The first global placement failed by 654 ps from ``scan_in[20]`` to the first
flop of its chain, which lay at the far end of the top's region from the
north pins. Each chain now runs out through one half of its strip and back
through the other, so that both ends lie near the scan pins. That halved the
scan output paths but not the input path, because the top's flops spread
over 460 um while its scan pins sit in the north-east. Setup repair in the
place stage then buffered the long scan wire. The figures are listed in the
following table.

=====================================  =================  =================
Figure                                 E1                 E2
=====================================  =================  =================
Scan ports                             24 bits            25 bits
Worst slack, global placement (ps)     -653.5             -624.1
Worst path, global placement           ``scan_in[20]``    ``scan_in[21]``
Worst slack, placed (ps)               -149.7             +11.6
Worst path, placed                     ``scan_out[20]``   ``sample3_tvalid``
=====================================  =================  =================

Not checked
===========

The partitions are timed by their Liberty models without their internal
paths, and those models come from placed, unrouted partitions with ideal
clocks, so every engine slack is an estimate.
