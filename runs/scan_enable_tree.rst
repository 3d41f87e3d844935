=====================
Scan enable tree
=====================

.. sectnum::

Result
======

Freeing ``scan_en`` from its case analysis for the whole placement made
timing-driven global placement keep a chain of 45 slew buffers on it. The
tracker then failed on every scan enable pin.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_query.candidate_entry[1][93]_reg
      588.0  588.0 v input external delay
       66.8  673.3 v input4528/Y (BUFx4_ASAP7_75t_R)
       45.0  718.4 v load_slew1007/Y (BUFx12f_ASAP7_75t_R)
       ...
       38.9 2447.1 v load_slew770/Y (BUFx12f_ASAP7_75t_R)
   wns_ps -1374.5

A fanout limit of 32 for the whole design then gave the tree, but repair also
split data nets with BUFx2 fanout buffers of 30 loads and 170 ps slew, which
put two of them on the lane's worst path from ``u_peak_search.other`` to
``report_word``.

Cause and fix
=============

Slew repair on a net of 4,000 loads strings buffers along the wire, and the
global placer keeps what its timing-driven repair inserts. Global placement
now reads the SDC as it is, with ``scan_en`` held at 0. Before the port
buffers, the place stage frees ``scan_en`` for one ``repair_design`` with
``set_max_fanout 32`` on that port alone, and holds it again. Repair then
builds a tree for the enable only. The figures on one lane global placement
are listed in the following table.

=========================================  =============  ===========
Figure                                     Design limit   Port limit
=========================================  =============  ===========
Worst setup slack after repair (ps)        -131.9         +47.3
Buffers inserted by fanout repair          351            150
=========================================  =============  ===========

Not checked
===========

The enable tree reaches its last pin 723 ps after the port. No mode times
it against the 10 ns shift period, because the functional and the shift
mode both hold ``scan_en`` by case analysis.
