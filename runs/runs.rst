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

The runs are listed in the following table. WNS and TNS are the flow's own
figures at the slow corner after the last stage that the run reached, and
hold is the worst hold slack with the corner it was found at (FF for the
fast corner). Overflow is that of a global route of the placed database, DRC
is the router's marker count after detailed routing, and the area is that
of standard cells and macros together after repair, as the flow reports it.
Hold is judged once the clock tree is built and DRC after routing, so
neither has a figure at placement. A blank cell is a figure that the run's
last stage does not produce, and a dash is one that no record or log kept.
Run R1 stopped in detailed routing, and its DRC figure is the router's
marker count when it was stopped. Runs L4 and L5 have no record of their
own.

===  =======  ===================  ================  ========  ========  =========  ======  ========  ===  ==========  =======================
Run  Level    Netlist and flow     Stage             WNS (ps)  TNS (ns)  Hold (ps)  Corner  Overflow  DRC  Area (um2)  Record
===  =======  ===================  ================  ========  ========  =========  ======  ========  ===  ==========  =======================
L1   Lane     first RTL, 43,938    placed            -425.4    -92.9                        0              9,914       Lane, first placement
L2   Lane     second RTL, 37,918   placed            -38.6     -1.1                         0              8,383       Lane, first placement
L3   Lane     second RTL, 37,897   placed            -131.9    -5.4                         0              8,410       Scan enable tree
L4   Lane     third RTL, 37,754    placed            +50.7     0.0                          0              8,367       none
L5   Lane     fourth RTL, 37,590   placed            +30.2     0.0                          0              8,352       none
T1   Tracker  first RTL, 15,524    global            -387.5    -132.7                                      --          Tracker update region
T2   Tracker  second RTL, 15,905   placed            -1374.5   -2283.2                      0              --          Scan enable tree
T3   Tracker  second RTL, 15,905   placed            -405.3    -125.9                       0              5,414       Tracker update region
T4   Tracker  third RTL, 15,377    placed            -299.8    -39.5                        0              5,314       Tracker update region
T5   Tracker  fourth RTL, 15,377   placed            +14.6     0.0                          0              5,322       Tracker update reserve
E1   Engine   first RTL, 6,865     global            -653.5    -2.1                                        --          Engine, first placement
E2   Engine   second RTL, 6,865    placed            +11.6     0.0                          0              80,252      Engine, first placement
T6a  Tracker  fourth RTL, 15,377   placed            -39.2     -0.1                         --             --          Tracker update reserve
T6   Tracker  fourth RTL, 15,377   placed            +21.7     0.0                          0              5,318       Tracker update reserve
L6   Lane     fourth RTL, 37,590   placed            +16.9     0.0                          0              8,348       Engine outline
E3   Engine   third RTL, 6,902     placed            -5.1      -0.0                         0              79,861      Engine outline
R1   Lane     184 x 91 um outline  routing, stopped  +10.7     0.0       +10.0      FF      0         394  --          Lane first route
===  =======  ===================  ================  ========  ========  =========  ======  ========  ===  ==========  =======================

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

The runs through the clock tree, routing, sign-off and the ECO stage are
listed in the following table, whose columns are those of the placement
runs. WNS and TNS are at the slow corner. They come from sign-off for every
run whose stage names a sign-off, and from the flow's own report of its
last stage otherwise. Sign-off's TNS is the sum over the register endpoints
that miss its setup check, and the output ports that E7 and E8 miss as well
(by 8.1 and 41.1 ps in all) are not counted in it. Hold is the worst hold
slack from the same source, and where a record gives hold at the fast
corner alone the slow corner was not recorded. A sign-off stage carries the
verdict and the checks that failed, and a 3-check sign-off ran three of the
checks only. Overflow is that of the global route in the route stage, DRC
is the router's marker count after its last pass, and the area is that of
standard cells and macros after the final stage, as the flow reports it.
The engine's area counts its lanes and tracker as macros. Sign-off's own
cell area leaves the macros out and is not used here. Blank cells and
dashes mean what they mean in the placement table. The records give the
figures of every stage. Hold buffers are those that hold repair inserted at
the tree and at global route together. The figures of E10, E11, E13 and E14 are
those of global route, where their last repair round ended, and their
marker counts those of the detailed routing pass in which they were
stopped. E15's are those of its first repair round, and E16's those of
global route before repair. E17's are E14's, which it reproduced pass for
pass before its database was lost. R9's setup and hold are the flow's own; its sign-off failed on
slew alone. E22's setup is that of the first repair round at global route after
setup repair, with the stage's setup reserve, and its hold that of the
same round before hold repair, which then inserted 697 buffers before
the round's global route stopped on congestion (release run 3). E23's to
E25's figures are those of the tree stage, before any hold repair, from a
copy of the project, and so are E26's to E28's (E28's route stage was
stopped in its first hold repair). E29's and E30's setup is that of the
first repair round at global route after setup repair, and their hold
that of global route before repair; E29's hold buffers are the tree's 57
and the round's 155, E30's the tree's 57 and the round's two. E31's
figures are those of its sign-off, run in the copy (runs/signoff); its hold
buffers are the tree's 57, the rounds' three and the routed-database
stage's three. E32's figures are those of its first repair round; E33 and
E34 stopped in their first round, and their hold is that of global route
before repair. E35's figures are those of its sign-off, run in the copy,
and E37's and E38's those of release run 4; the hold buffers of each are
the tree's 251, the rounds' 176 and the routed-database stage's 21. E39
(a copy at 7c11cff from E37's placement) had reached its routed database
when this table was written, and E40's figures are the flow's own timing
of its final database (a trial of the routed-database stage on E37's
threshold-swap database). E41's figures are those of global route after
its rounds (a copy at 56a18f1's tree stage without the second partition
balance, from E37's placement), and E42's those of its sign-off, run in a
copy at 56a18f1 from E37's placement; its DRC count is that of sign-off's
routing check (the router ended with none), and its hold buffers are the
tree's 305 and the rounds' 117. E43 is the engine of release run 7 (a
clean checkout of b8d7c97). E44 was first a trial of the routed-database
stage of the next commit on E43's threshold-swap database (flow's own
final timing: setup +16.5 ps, hold +7.1 ps); release run 10, a clean
checkout of 58e105d, built the same engine figure for figure, and its
figures are that run's sign-off. Release run 10's lane, tracker and
revised tracker reproduced R13, T13 and EE9. EE8 is the ECO stage of a4898c0
run in a copy on release run 7's tracker (T13), signed off in that copy;
its hold buffers are the ECO stage's own. EE9 is the ECO stage of 150b3e6
in the same copy, with the same inputs. E45's figures are the flow's own
timing of its final database (a trial of the routed-database stage of the
next commit on E43's threshold-swap database, as E44). E46 was first a
trial of the routed-database stage of 297a8a3 on the same database (flow's
own final timing: setup +16.5 ps, hold +7.3 ps); release run 12, a clean
checkout of c1e8a53, built the same engine from the start, and its figures
are that run's sign-off (the trial's sign-off checks gave the same +16.3 ps
and +9.1 ps). Release run 12's lane, tracker and revised tracker
reproduced R13, T13 and EE9 again. E47 and E48 are the engines of release
run 13, on the RTL of 3e9e4b0. E47's figures are the flow's own timing of
its final database, and its sign-off was stopped once it had failed the
slew limit on the tie-high net (electrical) with every timing check
passed. E48's figures are its sign-off's, with its misses on the pending
list. E49 to E52 are E48 from its threshold-swap database through the
routed-database stage of the commit named in the run record, E49 to E51 in
the same clone and E52 in a second clone on a copy of its build folder;
E49's and E50's sign-off runs were stopped once their routing checks had
failed, with their timing checks passed, and E51's and E52's figures are
their sign-off's. E53 is E48 through the routed-database stage of
27131d8 in the first clone, and its figures are its sign-off's. Release
run 13's lane, tracker and revised tracker reproduced R13, T13 and EE9
again. EE10 is the ECO stage reading T13's threshold-swap database, run on
release run 13's tracker, whose routed database equals EE9's.

====  =======  ==============================  ====================================  ========  ========  =========  ======  =========  ========  ===  ==========  =============================================
Run   Level    Netlist and flow                Stage                                 WNS (ps)  TNS (ns)  Hold (ps)  Corner  Hold buf.  Overflow  DRC  Area (um2)  Record
====  =======  ==============================  ====================================  ========  ========  =========  ======  =========  ========  ===  ==========  =============================================
R2    Lane     37,590 cells, first pass        sign-off, FAIL (rtl, electrical)      +30.0     0.0       +3.4       FF      --         0         0    --          Back end, first passes
T7    Tracker  15,377 cells, first pass        sign-off, FAIL (electrical)           +29.5     0.0       +4.5       FF      --         0         0    --          Back end, first passes
R3    Lane     repair margins at route         final                                 +30.7     0.0       +6.3       FF      --         --        --   --          Back end, first passes
T8    Tracker  repair margins at route         final                                 +24.4     0.0       +6.2       FF      --         --        --   --          Back end, first passes
E4    Engine   stock tree                      tree, stopped                         --        --        -152       --      --                        --          Back end, first passes
E5    Engine   partition branch                tree, stopped                         +15.0     0.0       -5.5       FF      --                        --          Back end, first passes
R4    Lane     37,763 cells, registers kept    sign-off, FAIL (ir)                   +24.5     0.0       +6.7       FF      --         0         0    8,744       Back end and sign-off runs
T9    Tracker  ``scan_en`` free at route       sign-off, PASS                        +32.7     0.0       +4.4       FF      --         0         0    5,594       Back end and sign-off runs
E6    Engine   views of the first R4 lane      global route, stopped                 -308      --        --         --      --         --             --          Back end and sign-off runs
E7    Engine   leaves balanced, R4 and T9      sign-off, FAIL (7 checks)             -26.8     -0.067    -28.6      SS      3,641      0         0    80,785      Back end and sign-off runs
R5    Lane     M5 straps at 2.7 um             3-check sign-off, FAIL (electrical)   +20.5     0.0       +5.8       FF      --         --        --   --          Back end and sign-off runs
E8    Engine   no hold repair at the tree      3-check sign-off, FAIL (slack, slew)  -50.6     -0.169    -24.7      FF      --         0         0    80,781      Back end and sign-off runs
T10   Tracker  a tie cell for each port        sign-off, FAIL (record)               +8.7      0.0       +8.4       FF      --         0         0    5,611       Back end and sign-off runs
R6    Lane     R5 with a 25% slew margin       sign-off, FAIL (electrical)           +18.2     0.0       +3.8       FF      --         0         0    8,713       Back end and sign-off runs
EE1a  Tracker  ECO, limit from the port        ECO placed                            -263.2    --        --         --      --         --             --          Stale-entry restart ECO on the tree database
EE1b  Tracker  ECO, limit in boundary flops    ECO repair, stopped                   -153.3    --        --         --      --         --             --          Stale-entry restart ECO on the tree database
EE1c  Tracker  ECO, small nets place cells     ECO repair                            -21.0     --        +10.0      FF      --         --             --          Stale-entry restart ECO on the tree database
EE1d  Tracker  ECO, hold repair confined       ECO repair                            -21.0     --        +0.3       FF      --         --             --          Stale-entry restart ECO on the tree database
EE2a  Tracker  ECO on T9, patched nets only    routing, stopped                      +0.5      0.0       --         --      --                   392  --          Stale-entry restart ECO on the routed tracker
EE2b  Tracker  ECO on T9, nets near new cells  sign-off, FAIL (electrical, record)   +29.7     0.0       +1.6       FF      --                   115  5,615       Stale-entry restart ECO on the routed tracker
EE3   Tracker  ECO on T12, stage of EE2b       detailed route, stopped               +2.3      0.0       +4.0       FF      10                   406  --          Stale-entry restart ECO on the signed-off tracker
EE4   Tracker  ECO on T12, port buffers        sign-off, PASS                        +16.5     0.0       +7.7       FF      4                    476  5,638       Stale-entry restart ECO on the signed-off tracker
EE5   Tracker  EE4, pin access before fill     sign-off, PASS                        +17.6     0.0       +6.6       FF      4                    0    5,638       Stale-entry restart ECO on the signed-off tracker
R7    Lane     RTL without 154 registers       sign-off in part, FAIL (ir, slew)     +14.1     0.0       +6.0       FF      --         0         --   --          Back-end closure runs
R8    Lane     three strap pairs a bank        sign-off, PASS                        +29.9     0.0       +3.7       FF      1,261      0         0    8,730       Back-end closure runs
T11   Tracker  T10 rebuilt                     sign-off, FAIL (record)               +8.7      0.0       +8.4       FF      --         0         0    5,611       Back-end closure runs
T12   Tracker  M6 pins 0.544 um at 2.16        sign-off, PASS                        +7.3      0.0       +7.9       FF      1,925      0         0    5,613       Back-end closure runs
E9    Engine   clock trunk, pins at channel    global route, stopped                 --        --        --         --      --         --        --   --          Back-end closure runs
E10   Engine   E9, legalizer reach             detailed route, stopped               -94.0     -0.269    +15.1      FF      628        0         86   --          Back-end closure runs
R9    Lane     pins off the strap tracks       sign-off, FAIL (electrical)           +21.9     0.0       +8.3       FF      --         0         0    --          Back-end closure runs
R10   Lane     R9, 40% slew margin at route    sign-off, PASS                        +2.2      0.0       +0.9       FF      --         0         0    8,772       Back-end closure runs
E11   Engine   new grid, pins off straps       detailed route, stopped               +11.7     0.0       +15.1      FF      1,153      0         44   --          Back-end closure runs
E13   Engine   E11 on the lane of R9           detailed route, unfinished            +4.6      0.0       +13.8      FF      66         0         94   --          Back-end closure runs
E14   Engine   channel straps off lane pins    detailed route, stopped               +21.8     0.0       +4.4       FF      1,433      0         19   --          Back-end closure runs
E15   Engine   E14, delay chains spread        global route, stopped                 -227.3    -4.441    +3.2       FF      1,048      0         --   --          Back-end closure runs
E16   Engine   E15, trunk at minimum width     global route, GRT-0232                -129.7    -1.430    -63.5      FF      --         --        --   --          Back-end closure runs
E17   Engine   E14's tree, route stage again   detailed route, lost                  +21.8     0.0       +4.4       FF      1,433      0         23   --          Back-end closure runs
E18   Engine   trunk wide on M6 and M7 only    sign-off, FAIL (5 checks)             +16.6     0.0       -6.4       FF      1,147      0         9    80,003      Back-end closure runs
R11   Lane     a tie cell per tied port        sign-off copy, FAIL (electrical)      +37.0     0.0       +2.6       FF      --         0         0    --          Back-end closure runs
R12   Lane     R11, nets split above 16 loads  SIGNOFF PASS (recorded)               +15.4     0.0       +6.9       FF      1,491      0         0    8,808       Back-end closure runs
E20   Engine   port registers balanced         global route, DPL-0036                -356.3    -9.858    +4.4       FF      164        0         --   79,998      Back-end closure runs
R13   Lane     R12 flow, release run 1         SIGNOFF PASS                          +10.2     0.0       +7.3       FF      1,595      0         0    8,815       Back-end closure runs
T13   Tracker  T12 flow, release run 1         SIGNOFF PASS                          +6.7      0.0       +7.4       FF      1,879      0         0    5,609       Back-end closure runs
E19   Engine   SDC read on wires, no root      sign-off, FAIL (slack, slew)          +8.9      0.0       -2.6       FF      735        0         0    79,978      Back-end closure runs
EE6   Tracker  ECO on T13, release run 1       sign-off, FAIL (frozen)               +23.9     0.0       +7.2       FF      --         0         0    --          Back-end closure runs
EE7   Tracker  ECO on T13, no wider resize     SIGNOFF PASS (trial)                  +22.5     0.0       +7.1       FF      --         0         0    --          Back-end closure runs
E21   Engine   E19, routed-database stage      sign-off copy, design checks pass     +9.3      0.0       +5.2       FF      9          0         0    79,979      Back-end closure runs
E22   Engine   views' input limit, E21 flow    global route, GRT-0116                -36.8     --        -102.8     FF      697        yes       --   --          Back-end closure runs
E23   Engine   E22, a tie cell per lane pin    tree (trial), placement diverged      +1.4      0.0       -64.1      SS      --         --        --   --          Back-end closure runs
E24   Engine   E22, tie cells after placement  tree (trial)                          -21.5     0.0       -78.1      SS      --         --        --   --          Back-end closure runs
E25   Engine   E24, slew repair after tree     tree (trial)                          -21.5     -0.062    -78.1      SS      --         --        --   --          Back-end closure runs
E26   Engine   E25, gates at their registers   tree (trial)                          -28.7     -0.062    -65.1      FF      --         --        --   --          Back-end closure runs
E27   Engine   E26, no leaf delay at memories  tree (trial)                          -28.7     -0.062    -53.8      SS      --         --        --   --          Back-end closure runs
E28   Engine   E27, chains ordered by branch   global route, stopped (trial)         -28.7     -0.062    -72.1      SS      --         --        --   --          Back-end closure runs
E29   Engine   E28, hold repair at the tree    global route, GRT-0116 (trial)        -92.1     --        +2.2       FF      212        yes       --   --          Back-end closure runs
E30   Engine   E29, round hold on estimates    global route, GRT-0116 (trial)        -92.1     --        +2.2       FF      59         yes       --   --          Back-end closure runs
E31   Engine   E30, whole route after failure  sign-off (copy), FAIL (3 checks)      -78.6     -0.168    +6.1       SS      63         0         0    --          Back-end closure runs
E32   Engine   E31, buffers at partition pins  global route, GRT-0228 (trial)        -110.7    -0.547    +5.9       FF      139        --        --   --          Back-end closure runs
E33   Engine   E32, whole route after rounds   global route, GRT-0228 (trial)        --        --        +1.6       FF      139        --        --   --          Back-end closure runs
E34   Engine   E33, input buffers held         global route, GRT-0228 (trial)        --        --        +1.6       FF      139        --        --   --          Back-end closure runs
E35   Engine   E31, scan pins above channels   sign-off (copy), FAIL (3 checks)      -13.0     -0.014    +5.5       FF      448        0         0    --          Back-end closure runs
E37   Engine   E35 flow, release run 4         sign-off, FAIL (drc, electrical)      +11.6     0.0       +5.4       FF      448        0         0    --          Back-end closure runs
E38   Engine   E37, stage of 7c11cff           sign-off, FAIL (drc, electrical)      +10.0     0.0       +6.0       FF      448        0         0    --          Back-end closure runs
E39   Engine   E38, trunk at 3x width          routed (trial)                        --        --        --         --      --         0         0    --          Back-end closure runs
E40   Engine   E38, lane inputs buffered       final (trial)                         +12.0     0.0       +4.7       FF      448        0         0    --          Back-end closure runs
E41   Engine   E37, trunk estimated as routed  detailed route, stopped (trial)       -44.1     -0.044    -46.1      FF      --         0         --   --          Back-end closure runs
E42   Engine   E41, partitions balanced again  sign-off (copy), FAIL (routing)       +8.2      0.0       +10.0      FF      422        0         3    --          Back-end closure runs
E43   Engine   E42, trunk M6 spacing 0.072 um  sign-off, FAIL (electrical)           +16.7     0.0       +11.0      FF      --         0         0    --          Back-end closure runs
E44   Engine   E43, buffer midway on far nets  SIGNOFF PASS (release run 10)         +16.2     0.0       +8.9       FF      --         0         0    --          Back-end closure runs
EE8   Tracker  ECO on T13, buffers at ports    SIGNOFF PASS (trial)                  +22.0     0.0       +7.3       FF      14         0         0    --          Back-end closure runs
EE9   Tracker  EE8, base misses left alone     SIGNOFF PASS (trial)                  +5.3      0.0       +7.3       FF      14         0         0    --          Back-end closure runs
EE10  Tracker  EE9 from T13's swap database    ECO route (trial), equal to EE9       --        --        --         --      14         0         0    --          Back-end closure runs
E45   Engine   E44, input reserve at route     final (trial)                         +16.5     0.0       +7.4       FF      --         0         0    --          Back-end closure runs
E46   Engine   E45, next stage sized as well   SIGNOFF PASS (release run 12)         +16.3     0.0       +9.1       FF      --         0         0    --          Back-end closure runs
E47   Engine   3e9e4b0, top from synthesis     final; sign-off in part, FAIL         +3.4      0.0       +4.9       FF      --         0         0    --          APB crossing repair
E48   Engine   E47, tie cell at its loads      sign-off, OPEN (hold, slew)           +0.5      0.0       -3.2       FF      --         0         0    --          APB crossing repair
E49   Engine   E48, trunk rule off at route    sign-off in part, FAIL (routing)      --        --        --         --      --         0         0    --          APB crossing repair
E50   Engine   E48, trunk spacing relaxed      sign-off in part, FAIL (routing)      --        --        --         --      --         0         0    --          APB crossing repair
E51   Engine   E48, trunk spacing widened M6   SIGNOFF OPEN (levels)                 +8.3      0.0       +1.5       FF      --         0         0    --          APB crossing repair
E52   Engine   E51, early leaf delayed         SIGNOFF OPEN (levels)                 +8.5      0.0       +1.5       FF      --         0         0    --          APB crossing repair
E53   Engine   E52, input buffer removed       SIGNOFF OPEN (levels)                 +8.5      0.0       +1.5       FF      --         0         0    --          APB crossing repair
====  =======  ==============================  ====================================  ========  ========  =========  ======  =========  ========  ===  ==========  =============================================

The setup of E6 is that of the first repair round at global route, where
it stopped. The slacks of EE1a to EE1d are at global route on the tracker's
tree database, and EE2a's are those of the ECO stage before detailed
routing, which EE2b shares. The global route of the ECO stage keeps the
guides of the base route and routes no net, so EE2a and EE2b have no
overflow figure. The synthesis variants ES1 to ES5 were matched against the
tree database and never placed, and their counts are given in
Stale-entry restart register choice, section Runs.
