========================
Genova-SRS design checks
========================

.. sectnum::

Eleven short scripts judge what the sign-off command does not measure: the
floorplan and scan plan of each placed level, in unit testbenches the
forwarding of the tracker's update pipeline, the lane at five and six
MACs, the ager's rule with the query's worst-case latency, and the
engine's error counters with APB access after a core reset, the reset
state of the control outputs in a four-state simulation, the scan chains
of each placed level, the flat timing of the whole engine from the final
netlists and parasitics of every level, the floorplan and implementation
targets of the specification, the feed points of the engine's IR analysis,
and the displacement of the ECO revision against the limits of the change.
Each script ends with a verdict line and exits with a non-zero code on
failure. The verdict is ``CHECK PASS``, ``CHECK PARTIAL`` or ``CHECK
FAIL`` with the check and the level, except that the floorplan check
prints ``check_floorplan:`` with its database and the feed points print
``PASS power_sources`` or ``FAIL power_sources``. An input that is
missing, a tool that fails or times out, and an output line that cannot be
read are failures. Work files are written under ``build/checks``, and the
displacement cases under ``build/eco/displacement_cases``.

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
   * - Floorplan
     - a placed or globally placed database of the level, its floorplan
       database and ``flow/settings/LEVEL.tcl``
     - The flow's routing and supply pin layers and its starting
       utilization are those of the specification, and the floorplan
       database's utilization is within one point of it. Every macro has an
       allowed orientation and no row enters its keep-out. In the tracker,
       the update pipeline's partial blockage holds its region, and the
       rows around the stage F flops, below the block's average density.
       Every channel between two facing partitions is at most 12 um wide.
       Every pin is placed on its interface's layer and edge, and every
       supply pin has a shape on the supply layer. Every scan flop takes
       its enable from ``scan_en`` and lies on one planned chain, which runs
       from ``scan_in`` to ``scan_out`` of its number in one clock domain,
       holds at most 1,050 flops and ends on no synchronizer stage.
     - ``make check-floorplan-lane`` (after ``make place-lane``), and
       ``make ci-place`` in CI on the globally placed lane
     - the placed lane of release run 13 with one macro turned by 90
       degrees, written by ``tests/cases/rotated_macro.tcl`` (the
       orientation and a row in the macro's keep-out)
   * - Update pipeline
     - RTL of the update pipeline and the table clear, the filter-bank
       wrappers and their memory model, and for the ECO revision the
       stale-entry restart patch
     - A testbench drives update, age and query requests over three words
       of the table, in directed phases that place each kind of operation
       one, two and three cycles after each other kind on one word, and in
       seeded random phases. Every bank write and query read, and the
       whole table at the end, equal a model of the specification, and
       each of the fifteen pairs of kind and distance is reached.
     - ``make update-pipeline`` (both revisions, three seeds each, in CI)
     - the patch ``tests/cases/checks/update_pipeline_no_middle_forward.patch``,
       which removes the forward of the word two operations older
       (``make update-pipeline-test``, in CI)
   * - Lane at four to six MACs
     - RTL of the lane, the memory models and the reference model
     - Fourteen symbols back to back into ``srs_lane`` alone at 4, 5 and 6
       MACs, with framing errors, users on two shifts and an occasion
       mismatch. Every report equals the reference model's, the lane's
       pulses are counted, and in at least eight symbols the writer
       follows the reader through a buffer (first beat of symbol n + 2
       before the last search of symbol n, and at least 1,000 beats from
       beat 8 on refused).
     - ``make lane-macs``, in CI
     - the patch ``tests/cases/checks/lane_early_word_release.patch``,
       which lets the writer take a word one fetch early
       (``make lane-macs-test`` at 5 MACs, in CI)
   * - Ager and query latency
     - RTL of the tracker, the memory models and the reference model
     - The ager alone, driven with symbol pulses, ``AGE_TICK`` changes
       during a count, ``AGE_TICK`` at 0 during a pass and with a pass due,
       ticks during a pass and a pipeline that holds off its grants,
       starts a pass exactly when the rule of the specification says, and
       each pass issues the 1,024 operations in order. The tracker, with
       64 candidates, four users chosen, and requests accepted around the
       start of an age pass while a symbol's 32 updates arrive, answers
       every query as the reference model does and within 4,200 cycles.
     - ``make tracker-unit``, in CI
     - the patch ``tests/cases/checks/ager_count_cleared_on_change.patch``,
       which clears the count when ``AGE_TICK`` changes (``make
       tracker-unit-test``, in CI)
   * - Error counters, symbol pairing and access after a core reset
     - RTL of the engine and the memory models
     - Nine starts on all four ports, with two and three lanes naming
       another occasion than lane 0's and scans with one to three
       conflicts, raise ``OCC_ERR_COUNT`` and ``CFG_ERR_COUNT`` by one each
       and ``SYMBOL_COUNT`` by one a start, with the matching ``STATUS``
       bits. Nine pairing events, each lane in turn alone with the newest
       head, all four sequence numbers at the heads at once, heads two
       apart, lane 3's head shown alone before the others and lane 0's
       after them, drop at each port the symbols that the specification's
       rule drops, read at ``DROP_COUNT0`` to ``DROP_COUNT3``, with
       ``STATUS.DROP``, one start each, and eight reports of each kept
       symbol and none of a dropped one, told apart by beam. After
       ``rst_n`` rises at 40 phases against both clocks, a
       ``POWER_FLOOR`` write starting at each of the first pclk edges is
       served from the interface's bound on, and before it is served or
       refused without effect, at 850 MHz and at 233 MHz.
     - ``make engine-unit``, in CI
     - five patches in ``tests/cases/checks``: counting per lane
       (``counter_per_lane``) or per conflicting word
       (``counter_per_word``), the APB side's view of the core reset two
       pclk stages later (``apb_reset_release_late``), the core aborting
       requests three cycles longer (``apb_core_abort_late``, caught at
       233 MHz), and lane 3's sequence number taken as the newest when
       lane 3's head is not the newest (``sequencer_newest_lane3_inverted``,
       caught by pairing), each in ``make engine-unit-test``, in CI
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
     - ``python3 scripts/scan_shift_sim.py --level srs_lane``; for the ECO
       revision, ``make eco-scan`` runs it on the revised tracker's
       database with its chain report, and on the engine's netlists with
       the revised tracker's (``--netlist``), where the base engine's chain
       report is not compared, since its tracker chains are shorter
     - copies of the placed lane netlist made by
       ``tests/cases/checks/scan_netlist_fault.py``: a moved ``SI``
       connection, a flop bypassed on its chain, and a flop with ``SE``
       tied low
   * - Flat timing
     - ``build/LEVEL/final.v`` and ``build/LEVEL/final.spef`` of the lane,
       the tracker and the engine, the kit's SS or FF cell libraries with
       the fakeram views of ``flow/libraries.tcl``, and
       ``constraints/srs_engine_func.sdc`` and ``srs_engine_shift.sdc``
     - Each mode is timed at each corner in its own ``sta`` session, four
       sessions in all. The engine's netlist is linked with the netlists of
       its partitions, the SDC of the mode is read with the flow's derates
       (5% on cells and nets, 10% on the memories) and uncertainty (35 ps
       setup, 8 ps hold), clocks are propagated, and the SPEF of each lane
       copy, of the tracker and of the top is read; the SDC is then read
       again, so that the port budgets' reference register
       (``at_mean_arrival``) is chosen on the parasitics. In every session, every
       driver with a load is annotated in full, setup and hold slack of
       ``clk`` and ``pclk`` is at least 0, and every partition instance has
       a register-to-register path of one clock across its boundary. The
       clock arrival (mean of early and late) at the two registers of each
       such path differs by at most ``--port-skew-limit-ps``. Slack is also
       reported inside each partition, inside the top and across the
       boundaries, with the worst path of each, the worst 20 setup and hold
       paths and the five worst register pairs of each partition, in
       ``build/checks/flat_timing/MODE_CORNER.rpt``.
     - ``make flat-timing``, which runs ``python3 scripts/flat_timing.py
       --port-skew-limit-ps 60``; for the ECO revision, ``make
       eco-flat-timing`` runs it with ``--inputs build/eco/flat_inputs``, a
       folder of links to the base lane and top and the revised tracker,
       into ``build/checks/flat_timing_eco``
     - copies of the inputs made by
       ``tests/cases/checks/make_flat_fault.py``: the tracker SPEF left out,
       the tracker module renamed so that the engine does not link, a tenth
       of the tracker's nets dropped from its SPEF, a net that the engine
       does not have added to the top's SPEF, the shift SDC left out
       (``missing_shift_sdc``), scan inputs that change 600 ps before the
       clock in the shift SDC (``shift_hold``), and 2 kohm in each segment of
       the wire that clocks ``u_lane2`` (``lane_clock_delay``), the last
       three read with ``--constraints``. The placed netlists without a
       clock tree (``--export-dev place``) fail on slack, and the plain
       reading of the level SPEFs (``--plain-spef``) fails on partially
       annotated drivers
   * - Targets
     - the latest database of the level, the floorplan database and
       ``flow/settings/LEVEL.tcl``, or a DEF with its LEF files
     - SLVT cells are at most 25% of the standard cells of the level
       (fillers aside). The floorplan utilization of cells and macros over
       the core is 54% in the lane and 52% in the tracker, within one
       point. No signal wire lies above M5 in the lane, M6 in the tracker
       and M7 at the top, and neither does the flow's or the database's
       routing layer setting. At the top, every channel between two facing
       partitions is at most 12 um wide, and the die is 3:2 within 1%. The
       utilization of a later database is printed beside the starting one.
     - ``openroad -no_init -exit -python scripts/targets.py --level
       srs_lane``
     - DEF files made by ``tests/cases/checks/make_partition_def.py``: the
       upper row of lanes moved to leave a 20 um channel
       (``--row-channel-um 20``), and a lane net routed on M6
       (``--wire-layer M6``)
   * - Targets, port register clocks
     - the flat timing reports ``build/checks/flat_timing/MODE_CORNER.rpt``
       of both modes and corners
     - Both modes were timed at both corners with parasitics from the final
       files in ``build``, after their last change, and every partition
       instance has at least one register-to-register path across its
       boundary. Each register that ends such a path is paired with the
       start of its worst setup and its worst hold path. For each instance
       the pair count, the clock arrival at its port registers and at the
       registers on the other side (mean of early and late) and the range of
       the pair skews are printed, and no pair differs by more than
       ``--port-skew-limit-ps``. Every pair is listed in
       ``build/checks/flat_timing/MODE_CORNER_port_pairs.csv``.
     - ``make targets``, which passes ``--port-skew-limit-ps 60``
     - reports made by ``tests/cases/checks/make_target_reports.py``: a
       report timed without parasitics (``--fault estimate``), and a lane
       whose top-side registers are clocked 40 ps early (``--fault skew``,
       with a limit of 30 ps)
   * - Targets, IR drop over the levels
     - ``build/signoff/LEVEL/report.json`` of the lane, the tracker and the
       engine (or the run that ``--signoff-run LEVEL=FOLDER`` names), and
       ``build/LEVEL/final.odb``
     - Each report holds the figure ``ir_drop_pct`` and names the current
       final database of its level by its SHA-256. The drop of the top and
       of the worst partition together is at most 3% of the supply, the
       engine's budget from its M7 straps to a cell. Each level's own drop
       is printed beside its share (1% in a partition, 2% at the top).
     - as above
     - reports made by ``tests/cases/checks/make_target_reports.py``: drops
       of 2.2% at the top and 0.9% in the lane (``--fault ir_sum``), and a
       tracker report of an earlier database (``--fault other_run``)
   * - Feed points
     - ``build/srs_engine/final.odb``, or a list of straps
     - A grid at a 40 um pitch, the chip's bump pitch, is centred on the
       die with as many rows and columns as keep every edge within 20 um
       of one. At every grid position each supply net gets one point, on
       the centre line of the nearest M7 strap of that net that runs past
       the position and lies within 20 um of it, and both nets get the same
       count. The points are printed as the ``[power]`` sources of
       ``signoff/srs_engine.toml``.
     - ``openroad -no_init -exit -python scripts/power_sources.py
       --database build/srs_engine/final.odb --output FILE``
     - ``tests/cases/checks/short_vdd_straps.txt`` (``--straps``), the M7
       straps of an earlier routed engine (die 384.912 by 257.04 um) with
       every VDD strap east of 340 um cut
       at 144.588 um, which leaves three north-east positions without a
       VDD point
   * - ECO displacement
     - ``final.def`` of the base and of the revision of the tracker, and of
       the engine once its revision is built
     - Cells of the revision are matched to the base by name, fillers and
       decaps aside. Added, removed, moved and resized cells are counted,
       with the largest move as a Manhattan distance, and the fillers
       removed, kept and added. The sums over both levels are held to
       at most 150 added cells, 300 moved cells and a largest move of 2 um
       (``ECO_MAX_ADDED``, ``ECO_MAX_MOVED`` and ``ECO_MAX_MOVE_UM`` in
       ``eco/eco.mk``). The top is printed as not measured until its
       revision exists, and the verdict is then ``CHECK PARTIAL``.
     - ``make eco-displacement``, and ``make eco-displacement-test`` in CI
     - DEF pairs made by ``tests/cases/checks/make_eco_displacement.py``: a
       gate moved eight rows (``far_move``), 151 cells added
       (``too_many_added``), 301 cells moved by one site
       (``too_many_moved``), a revision without its components
       (``missing_section``), and 77 cells added in each of two levels
       (``half_added``), which passes alone and fails read as both

Partition views against flat timing
===================================

The engine's sign-off times each partition through the Liberty view that
``flow/finish.tcl`` writes with ``write_timing_model``, one corner a
session, from a copy of the partition's SDC without ``set_driving_cell``.
On run E7 at SS in the functional mode, that sign-off gave a setup WNS of
-26.8 ps on a path inside the top, while the flat timing check gave
-44.0 ps on a path into a lane. The four worst boundary setup paths of the
lanes were timed again with the lane views in place of the lane netlists,
with the same engine netlist, SDC, derates, uncertainty and top SPEF. The
lane was then timed alone as its view session sees it, with the derates,
the clock slew and the data slew set one at a time to the values of the
flat run, which splits the difference of each path into the parts in the
following table (ps, positive where the views are optimistic).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 9 9 9 9 9

   * - Path
     - Flat
     - Views
     - Port budget reference
     - Derate, partition clock path
     - Derate, partition data path
     - Clock pin slew
     - Data pin slew
     - Pin parasitics
   * - ``sample3_tvalid`` to ``u_lane3/sof_occasion[1]_reg``
     - -44.0
     - +18.2
     - -19.5
     - +12.7
     - +11.3
     - -15.5
     - +67.7
     - +5.5
   * - ``sample3_tdata[11]`` to ``u_lane3/u_writer.in_data[11]_reg``
     - -43.4
     - +39.1
     - -19.4
     - +12.9
     - +6.4
     - -15.6
     - +92.9
     - +5.4
   * - ``u_lane2/symbol_user[33]_reg`` to ``scan_out[10]``
     - -36.3
     - -0.9
     - +19.5
     - 0
     - 0
     - +17.4
     - 0
     - -1.5
   * - ``u_lane2/report_valid_reg`` to
       ``u_report_queue.read_pointer[8]_reg``
     - -16.4
     - +1.8
     - 0
     - 0
     - 0
     - +17.2
     - 0
     - +1.0

The setup and hold arcs of a view are scalars, taken at an ideal edge on
every input port, because the view session sets no input transition. On
E7 the top delivers 251 ps and 534 ps at the two lane inputs above, which
adds 68 ps and 93 ps to the data delay inside the lane. This is the largest
part, and no timing that reads the views can see it.

``write_timing_model`` ignores ``set_timing_derate``. A lane view written
with every derate at 1.0 is identical to the one in ``build``, so a check
arc holds the nominal data delay and the nominal clock insertion. The
engine derates the delay arcs of a view, which carries the derate on paths
that start in a partition, but it does not derate check arcs, so a path
that ends in a partition loses the 5% on both the partition's clock and
data paths.

The ideal clock edge at the view's ``clk`` port makes the view's clock
insertion 15 to 17 ps shorter than with the 44 to 48 ps slew that the top
gives the lane clock pins at SS. This is pessimistic for paths that end in
a lane and optimistic for paths that start in one. The clock pin and the
data pins of a view are single capacitances (8.9 fF for ``clk``) where the
flat timing has the whole net, and this is worth at most 6 ps.

The port budgets of the engine's SDC are taken from the register nearest
the mean clock arrival. With views, only the 1,668 registers of the top are
seen, and the register chosen is clocked at 659.1 ps, while the flat timing
sees 21,919 registers and chooses one at 639.6 ps. Input paths are therefore
19.5 ps later and output paths 19.5 ps more relaxed with views. The
tracker's worst boundary path (``u_tracker/sched_rsp_data[0]_reg`` to
``sched_rsp_data[0]``, -22.1 ps flat) was not split, because the tracker's
E7 view had been overwritten by a later run before it was read.

Limitations
===========

Note that a placed database holds no signal wire, so the routing layers
of a level are judged from its settings alone until it is routed, and the
verdict says so. A routed stage without signal wires fails. The targets
check of the engine needs its placed database, and the scan shift check of
the engine needs the placed databases of the lane and the tracker as well.
``--only`` restricts the targets check to some items, and its verdict is
then ``CHECK PARTIAL`` with the items left out.

The flat timing check joins the parasitics at the partition pins before it
reads them. ``sta`` keeps the SPEF of a partition net and that of the top
net that meets it at the pin as two networks, so that the driver on one
side is timed without the wire and the loads on the other, and
``report_parasitic_annotation`` counts it as partially annotated. Every net
that crosses a partition pin is therefore taken out of the level files and
written again whole into ``boundary.spef``, in which its coupling
capacitance is grounded at its own node, as ``sta`` does by default. The
other nets are read from copies of the level SPEFs, with ``-path`` for each
partition instance. A driver without any load, such as an unread input
port or a gate that synthesis left unconnected, is listed in the report
and not counted as unannotated.

``--mode`` and ``--corner`` restrict the flat timing check to one mode or
one corner, and its verdict is then ``CHECK PARTIAL`` with the runs left
out. ``--constraints`` reads the SDC files of both modes from another
folder. ``--plain-spef`` reads the level files as they are, for comparison.
``--no-spef`` times the engine without parasitics, and ``--inputs`` takes
the netlists and SPEF files from another folder. ``--export-dev STAGE``
writes the netlist and the placement parasitics of ``build/LEVEL/STAGE.odb``
into ``build/checks/flat_timing/dev`` for such runs. A run without
parasitics is an estimate and always ends in ``CHECK FAIL``, and a run on
other inputs names its folder in the verdict.

The limit on the skew between port registers across a partition boundary
is 60 ps, from the Genova-SRS specification, section Clock distribution.
The Makefile holds it in ``PORT_SKEW_LIMIT_PS`` and passes it to both the
flat timing and the targets check. The flat timing check needs the limit,
and the targets check prints the skew unjudged when it is run without one.
A path that ends at a clock gate is not a register pair, because the clock
pin of the gate lies ahead of the branch that it gates and is early by
design. Pairs between ``clk`` and ``pclk`` are left out as well, because
their clocks are asynchronous. The drop of each level against its own share is judged by the ``ir`` check
of the sign-off run of that level, so the targets check judges only the
sum along the supply path. The port register and IR items are judged on
the final database of the engine, or when ``--only`` names them.

The scan shift simulation has no delays and judges shift alone. Capture,
the shift timing and the non-scan stages of the reset synchronizers are
left to the timing sign-off of the shift mode.
