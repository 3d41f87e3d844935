======
Runs
======

.. sectnum::

Each level is taken from synthesis through detailed placement by the
make targets ``place-lane``, ``place-tracker`` and ``place-engine`` on four
threads. Runs L5, T5 and E2 and later include the setup repair of the place stage,
which may swap cells to LVT, and in the tracker from run T6 on to SLVT.
Runs T6a and T6 hold stage F to 60 ps more setup slack, and their worst
slack counts that reserve. Slacks are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
placement parasitics, 5% OCV derates and 35 ps of setup uncertainty. Every
SRAM view is typical-only and derated by 10%, so a slack that involves a
memory pin is an estimate. The engine is placed with the abstract and the
Liberty model of the placed partitions, so its slacks are estimates as well.

Cell counts
===========

The cell counts of the first synthesis of each level are listed in the
following table. Counts include the macros and exclude the scan replacement,
taps and repair buffers.

==========  ======  ======  =============  ======  ======
Level       MACS    Cells   Planned cells  Flops   Macros
==========  ======  ======  =============  ======  ======
Lane        4       43,938  22,000         4,080   6
Lane        5       49,812                 4,444   6
Lane        6       55,725                 4,767   6
Tracker             15,524  20,000         4,361   9
Top                 6,865   10,000         1,661   2
==========  ======  ======  =============  ======  ======

Four MACs come nearest the plan. The later RTL revisions placed below gave
37,590 cells for the lane and 15,377 for the tracker.

Outlines
========

The outlines derived by the floorplan scripts are listed in the following
table. The lane and the tracker take their height from their memories and
their width from the starting utilization of standard cells and macros over
the core. The engine is the 3:2 rectangle around two rows of two lanes, the
tracker and the scheduler strip.

==========  ==================  ==================  ===========
Level       Die (um)            Core (um)           Utilization
==========  ==================  ==================  ===========
Lane        184.032 x 90.720    179.712 x 86.400    53.9%
Tracker     76.464 x 142.560    72.144 x 138.240    51.9%
Engine      467.856 x 313.200   463.536 x 308.880
==========  ==================  ==================  ===========

The lanes fill 375 by 192 um of the engine. The 3:2 outline leaves a strip
about 117 um tall above them, which only the top's own logic uses.

Runs
====

The runs are listed in the following table. Hold is judged once the clock
tree is built and DRC after routing, so neither has a figure at placement.
Run R1 stopped in detailed routing, and its DRC figure is the router's
marker count when it was stopped.
Overflow is that of a global route of the placed database, and the area is
that of cells and macros after repair.

===  =======  ===================  =======  ========  ========  =========  ========  ===  ==========  ======================
Run  Level    Netlist              Stage    WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  =======  ===================  =======  ========  ========  =========  ========  ===  ==========  ======================
L1   Lane     first RTL, 43,938    placed   -425.4    -92.9     --         0         --   9,914       lane_first_placement
L2   Lane     second RTL, 37,918   placed   -38.6     -1.1      --         0         --   8,383       lane_first_placement
L3   Lane     second RTL, 37,897   placed   -131.9    -5.4      --         0         --   8,410       scan_enable_tree
L4   Lane     third RTL, 37,754    placed   +50.7     0.0       --         0         --   8,367
L5   Lane     fourth RTL, 37,590   placed   +30.2     0.0       --         0         --   8,352
T1   Tracker  first RTL, 15,524    global   -387.5    -132.7    --         --        --   --          tracker_update_region
T2   Tracker  second RTL, 15,905   placed   -1374.5   -2283.2   --         0         --   --          scan_enable_tree
T3   Tracker  second RTL, 15,905   placed   -405.3    -125.9    --         0         --   5,414       tracker_update_region
T4   Tracker  third RTL, 15,377    placed   -299.8    -39.5     --         0         --   5,314       tracker_update_region
T5   Tracker  fourth RTL, 15,377   placed   +14.6     0.0       --         0         --   5,322
E1   Engine   first RTL, 6,865     global   -653.5    -2.1      --         --        --   --          engine_first_placement
E2   Engine   second RTL, 6,865    placed   +11.6     0.0       --         0         --   80,252      engine_first_placement
T6a  Tracker  fourth RTL, 15,377   placed   -39.2     -0.1      --         --        --   --          tracker_update_reserve
T6   Tracker  fourth RTL, 15,377   placed   +21.7     0.0       --         0         --   5,318       tracker_update_reserve
L6   Lane     fourth RTL, 37,590   placed   +16.9     0.0       --         0         --   8,348       engine_outline
E3   Engine   third RTL, 6,902     placed   -5.1      -0.0      --         0         --   79,861      engine_outline
R1   Lane     184 x 91 um outline  routing  +10.7     0.0       +10.0      0         394  --          lane_first_route
===  =======  ===================  =======  ========  ========  =========  ========  ===  ==========  ======================

Worst paths
===========

The worst paths of the last run of each level, and the earlier ones that
the RTL was changed for, are listed in the following table by the modules
they cross.

=======  =====================================================  ========  ======================================
Run      Path                                                   Slack     Cause
=======  =====================================================  ========  ======================================
L1       ``u_block_power.q_slice`` to ``block_power``           -425.4    squares and 46-bit accumulation in
                                                                          one cycle, 30 cells deep
L1       ``u_correlator.twiddle_cos`` to ``q_cos_low``          -391.7    twiddle multiply in one cycle
L5       ``sample_tvalid`` to ``u_writer``                      +30.2     meets
T3       ``u_merge.read_select`` to ``u_merge.sum``             -405.3    select and 34-bit sum in one cycle
T4       ``u_pipeline.f_near`` to ``u_pipeline.w_word``         -299.8    stage F forward select and filter,
                                                                          31 cells deep
T5       ``u_merge.read_valid_held`` to ``u_merge.sum``         +14.6     meets
T5       ``u_pipeline.f_near`` to ``u_pipeline.w_word``         +16.4     meets with LVT, below the 60 ps
                                                                          reserve of F
E2       ``sample3_tvalid`` to ``u_lane3``                      +11.6     190 um of top wire to the far lane
E2       ``u_sequencer.head_slot`` to ``u_config_scan``         +11.9     meets
=======  =====================================================  ========  ======================================

Threshold use
=============

The cells of each last run by threshold are listed in the following table.
The tracker's stage F failed by 326 ps at global placement in RVT, and setup
repair closed it with LVT cells.

=======  ======  ======  =====  =====
Run      Cells   RVT     LVT    SLVT
=======  ======  ======  =====  =====
L5       37,850  96.8%   3.2%   0%
T5       18,506  90.7%   9.3%   0%
E2       17,126  93.7%   6.3%   0%
=======  ======  ======  =====  =====

The engine's count includes 8,320 taps and end caps, most of them in the
empty strip above the lanes.

Not run
=======

Hold, clock tree synthesis, routing and the sign-off checks were not run on
these databases. The engine's global placement stops at the constraint
check, because nine reserved bits of ``sched_rsp_data`` have no timing arc in
the tracker's model, and runs E1 and E2 were finished without the check. In
E2 the chain of ``scan_in[21]`` missed by 624 ps at global placement,
because its strip lies 300 um from the north pins, until setup repair
buffered the wire. Pictures of the placed
levels are ``srs_lane_place.png``, ``srs_tracker_place.png`` and
``srs_engine_place.png``, with macros in blue, cells in grey, taps in green,
supply straps in yellow and signal pins in red.

Own checks on the placed levels
===============================

The project's target check (Genova-SRS design checks) was run on the
databases of runs L6, T6 and E3. Its verdict lines are listed below.

.. code-block:: text

   slvt         PASS  0 of 38062 cells, 0.0% (at most 25%)
   utilization  PASS  53.96% of the core (target 54% +/- 1)
   CHECK PASS targets srs_lane (4 items, not checked: wire layers before routing)
   slvt         PASS  241 of 18473 cells, 1.3% (at most 25%)
   utilization  PASS  51.73% of the core (target 52% +/- 1)
   CHECK PASS targets srs_tracker (4 items, not checked: wire layers before routing)
   channels     PASS  6 channels, widest 11.664 um (at most 12 um)
   outline      PASS  die 382.320 x 254.880 um, ratio 1.5000 (3:2 within 1%)
   CHECK PASS targets srs_engine (5 items, not checked: wire layers before routing)

The scan shift simulation failed on chain 0 of run T6, whose last bits came
out unknown, because the written netlist joined the chain's output port to
the tie net that synthesis had named after it and that still drove reserved
scheduler bits. The stitching now renames such a net. After the fix every
chain of every level shifts a pattern through from ``scan_in`` to
``scan_out`` in the netlist written from the placed database, the engine's
with the placed partitions inside it.

.. code-block:: text

   CHECK PASS scan_shift srs_lane (4 chains, 3840 flops, longest 960)
   CHECK PASS scan_shift srs_tracker (5 chains, 4451 flops, longest 891)
   CHECK PASS scan_shift srs_engine (25 chains, 21468 flops, longest 960)

Back-end runs
=============

The runs through the clock tree, routing and sign-off are listed in the
following table. Setup is at the slow corner and hold at the fast corner,
from sign-off where the level was signed off and from the flow's own
extraction otherwise. The records give the figures of every stage.

===  =======  ============================  ==================  ======  ======  =====================  ==================
Run  Level    Netlist and flow              Stage               Setup   Hold    Verdict                Record
===  =======  ============================  ==================  ======  ======  =====================  ==================
R2   Lane     37,590 cells, first pass      sign-off            +30.0   +3.4    FAIL: rtl, electrical  backend_first_pass
T7   Tracker  15,377 cells, first pass      sign-off            +29.5   +4.5    FAIL: electrical       backend_first_pass
R3   Lane     repair margins at route       final               +30.7   +6.3    not run                backend_first_pass
T8   Tracker  repair margins at route       final               +24.4   +6.2    not run                backend_first_pass
E4   Engine   stock tree                    tree                --      -152    stopped                backend_first_pass
E5   Engine   partition branch              tree                +15.0   -5.5    stopped                backend_first_pass
R4   Lane     37,763 cells, registers kept  sign-off            +24.5   +6.7    FAIL: ir               backend_signoff
T9   Tracker  ``scan_en`` free at route     sign-off            +32.7   +4.4    PASS                   backend_signoff
E6   Engine   views of the first R4 lane    global route        -40.6   --      stopped                backend_signoff
E7   Engine   leaves balanced, R4 and T9    sign-off            -26.8   -28.6   FAIL: 7 checks         backend_signoff
R5   Lane     M5 straps at 2.7 um           sign-off, 3 checks  +20.5   +5.8    FAIL: electrical       backend_signoff
E8   Engine   no hold repair at the tree    sign-off, 3 checks  -50.6   -24.7   FAIL: slack, slew      backend_signoff
T10  Tracker  a tie cell for each port      sign-off            +8.7    +8.4    FAIL: record           backend_signoff
R6   Lane     R5 with a 25% slew margin     sign-off            +18.2   +3.8    FAIL: electrical       backend_signoff
===  =======  ============================  ==================  ======  ======  =====================  ==================
