========================
Genova-SRS design checks
========================

.. sectnum::

Three short scripts judge the targets of the engine that the sign-off
command does not measure: the reset state of the control outputs in a
four-state simulation, the scan chains of each placed level, and the
floorplan and implementation targets of the specification. Each script
prints one verdict line (``CHECK PASS`` or ``CHECK FAIL``, the check and the
level) and exits with a non-zero code on failure. An input that is missing,
a tool that fails or times out, and an output line that cannot be read are
failures. Work files are written under ``build/checks``.

Checks
======

The checks are listed in the following table, with the bad input on which
each was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 22 20

   * - Check
     - Reads
     - Judges
     - Run
     - Seen to fail on
   * - Reset state
     - RTL of every level, the macro models and a behavioural model of
       ``ICGx1_ASAP7_75t_R``
     - Icarus Verilog compiles the RTL with ``-g2012``, and every one-bit
       output of ``srs_engine``, of each ``srs_lane`` instance and of
       ``srs_tracker`` (``scan_out`` aside) is 0 or 1 at every core cycle of
       the 200 after both resets are released. Inputs other than the clocks
       are held at 0, and the resets are held for six ``pclk`` cycles. An
       unknown bit in a wider output is printed and not judged. A construct
       that Icarus refuses is printed with its line.
     - ``python3 scripts/xstate_sim.py``
     - the patch ``tests/cases/checks/xstate_lost_reset.patch``, which
       removes the reset of ``report_valid`` in the lane's report stage
       (``--patch`` applies it to a copy of ``rtl/``)
   * - Scan shift
     - the latest database of the level from global placement on, written
       out with ``write_verilog`` (for the engine, with its partitions), the
       kit's cell models in place, the macro models and the flow's
       ``scan_chains.rpt``
     - Each chain traced from ``scan_in[i]`` to ``scan_out[i]`` through scan
       flops, buffers, inverters and partitions stays in one clock domain,
       holds at most 1,050 flops, and holds the number of flops that the
       flow reported. Every scan flop is on exactly one chain. With ``scan_en``
       at 1 and every clock at 10 ns, alternating bits and then a walking
       one leave each chain after exactly its length in cycles, inverted
       once for each flop and inverter on it.
     - ``python3 scripts/scan_shift_sim.py --level srs_lane``
     - copies of the placed lane netlist made by
       ``tests/cases/checks/scan_netlist_fault.py``: a moved ``SI``
       connection, a flop bypassed on its chain, and a flop with ``SE``
       tied low
   * - Targets
     - the latest database of the level, the floorplan database and
       ``flow/settings/LEVEL.tcl``, or a DEF with its LEF files
     - SLVT cells are at most 25% of the standard cells of the level
       (fillers aside). The floorplan utilization of cells and macros over
       the core is 54% in the lane and 52% in the tracker, within one
       point. No signal wire lies above M5 in the lane, M6 in the tracker
       and M7 at the top, and neither does the flow's or the database's
       routing layer setting. At the top, every channel between two facing
       partitions is at most 12 um wide, and the die is 3:2 within 1%.
     - ``openroad -no_init -exit -python scripts/targets.py --level
       srs_lane``
     - DEF files made by ``tests/cases/checks/make_partition_def.py``: the
       upper row of lanes moved to leave a 20 um channel
       (``--row-channel-um 20``), and a lane net routed on M6
       (``--wire-layer M6``)

Limitations
===========

Note that a placed database holds no signal wire, so the routing layers
of a level are judged from its settings alone until it is routed, and the
verdict says so. A routed stage without signal wires fails. The targets
check of the engine needs its placed database, and the scan shift check of
the engine needs the placed databases of the lane and the tracker as well.
``--only`` restricts the targets check to some items, and its verdict is
then ``CHECK PARTIAL`` with the items left out.

The scan shift simulation has no delays and judges shift alone. Capture,
the shift timing and the non-scan stages of the reset synchronizers are
left to the timing sign-off of the shift mode.
