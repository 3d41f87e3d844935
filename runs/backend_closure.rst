=====================
Back-end closure runs
=====================

.. sectnum::

The runs below rebuild the three levels after the first full pass (Back
end and sign-off runs) with the lane's RTL cleared of its constant and
duplicate registers, the top's register read select registered once more,
the engine's clock distribution and top grid redesigned, and the engine's
pins placed where their data goes. Flow figures are at the slow corner on
the flow's own parasitics, sign-off figures from ``signoff run``.

Lane
====

Run R7 built the lane on the RTL without its constant and duplicate
registers (37,531 cells against 37,763) and stock register optimization,
with the M5 straps at 5.4 um aligned to the bank column, so that two pairs
cross each bank memory at its ends, and repair at placement to a 20%
margin. Its IR drop fell only to 1.003%, at the middle of a bank's M4 bars,
and 13 pins stayed over the slew limit on one net.

::

  fail drop/VSS: 1.0031 % (at most 1), 7.02 mV at u_block_bank0.u_macro (68.65, 31.392)
  fail slew/func/SS: 13 pins over; worst _33071_/B 0.3378 ns (at most 0.32)
  _33071_ net net1812 loads 39 driver place1812 BUFx5_ASAP7_75t_SL

The net of 39 loads runs from a buffer west of the bank column to cells
east of it, and repair at global route with a 25% margin did not see the
detour that detailed routing took around the column. Run R8 adds a third
strap pair over the middle of the column and lets repair at placement
split every net of more than 24 loads. Its threshold-swap stage found no
violating driver.

=======================  ==============  ==============  ==============
Figure                   R4              R7              R8
=======================  ==============  ==============  ==============
Cells (synthesis)        37,763          37,531          37,531
Setup (flow, SS)         +32.1 ps        +14.1 ps        +29.9 ps
Hold (flow, FF)          +6.7 ps         +6.0 ps         +3.7 ps
IR drop (sign-off)       1.04%           1.003%          passes
Slew (sign-off)          passes          13 pins over    passes
=======================  ==============  ==============  ==============

R8 also carries the RTL change that lets Icarus compile the correlator and
the block power unit, so that the four-state reset check runs again.

Tracker
=======

Run T11 rebuilt the tracker of T10 (a tie cell for each tied port) from the
flow of this pass and reproduced T10 exactly (sign-off setup +8.7 ps). Run
T12 widens the tracker's M6 supply pins from 0.288 um every 5.4 um to
0.544 um every 2.16 um, because they carry the engine's current sideways
from the fed M7 straps (Genova-SRS specification, section Power grid). It
routed with no marker, at +15.9 ps of setup and +7.9 ps of fast hold in the
flow's own timing.

Engine
======

Run E9 was the first engine on the new clock distribution (Engine clock
distribution) with the sample pins around the row channel. It stopped in
its first repair round at global route, where six repeaters that repair had
put over a lane found no site within the legalizer's default reach. Run E10
gave the legalizer 150 um there. Its clock tree had its leaves from 676 to
730 ps and the partitions from 680 to 702 ps, and global route needed 628
hold buffers in three rounds against E7's 3,641. It ended global route at
-94.0 ps, on lane 0's scan chains, which ran 365 um from the lane's pins to
the scan pins above the east column:

::

  409.7 ^ u_lane0/clk (srs_lane)
  917.1 v u_lane0/scan_out[0] (srs_lane)
  ... four BUFx16f wire repeaters ...
  195.7 1340.9 v output1547/Y (BUFx4_ASAP7_75t_SL)
  -94.0   slack (VIOLATED)

Its detailed routing stalled at 86 markers in its eighth pass, 26 of them
between supply straps and pins on M5, M6 and M7 at the die's edge, and it
was stopped. Run E11 places each lane's scan pins on the north edge above
its column on M7, keeps every pin off the tracks under the top's straps,
and carries the top grid of the specification (M6 and M7 straps 0.544 um
every 3.6 um) on the tracker of T12 and the lane of R8. Its first attempt
stopped at placement, where the port buffers of the scan pins above the
upper lanes found no free row in the strip above them, and legalization at
placement now reaches 150 um as well.

Hold buffers
============

The hold buffers that repair inserted at the tree and at global route are
listed in the following table, for every run of this pass that reached
global route and for E7.

=====  =======  ============  ===============  ======
Run    Level    At the tree   At global route  Total
=====  =======  ============  ===============  ======
E7     Engine          2,723              918   3,641
R8     Lane              993              268   1,261
T12    Tracker         1,240              685   1,925
E10    Engine              0              628     628
E11    Engine              0            1,153   1,153
=====  =======  ============  ===============  ======

The engine repairs hold on global-route parasitics only. E11 needed more
than E10 because its top grid takes more of M6 and M7, so that its long
wires detour on lower layers, and its scan chains now leave the lanes for
pins 130 um away instead of 365 um, which shortens their paths.

Run E11 then reached global route without overflow and repaired it to
+11.7 ps of setup and +31.0 and +15.1 ps of hold at the slow and fast
corners, with the registers' mean arrival at 715 ps against the
partitions' 718 ps. Its detailed routing fell from 5,731 markers to 100 in
six passes and then worked for an hour on the last few tens, single
threaded, in the row channel between the east lanes' pins and the
sequencer, where the lanes' pins of both rows, the sequencer's registers,
the east lanes' clock tap and the sample buses of the east lanes meet.

Run E12 gives the trunk nets double spacing at minimum width and keeps
almost a third of M2 and M3 free at global route. Its detailed routing
came down to 31 markers in eleven passes against E11's 44, but its global
route ended at -76.2 ps on ``sched_req_valid``, whose budget counts from a
reference register clocked at 827 ps, while the top's registers average
760 ps at global route and the tracker's pin is reached at 350 ps. Why the
reference register lies so far from the mean was not yet traced.

=========================  ==============  ==============
Figure                     E11             E12
=========================  ==============  ==============
Overflow at global route   0               0
Setup after repair (SS)    +11.7 ps        -76.2 ps
Hold after repair (FF)     +15.1 ps        +15.0 ps
Hold buffers               1,153           --
Markers after 11 passes    44              31
=========================  ==============  ==============

The markers that remained in E12 after twenty passes all lie on the
lower lanes' pin edge (y = 123.12 um), where the top's wires reach the
lanes' M3 and M5 pins:

::

  Short          inst:u_lane1 net:lane_report_data[116]  (262.98, 123.119) on M4
  Metal Spacing  net:lane_report_data[116] net:VDD        (262.99, 123.155) on M5
  Metal Spacing  net:desc_user[27] net:VDD                (79.39, 123.155) on M5

Each pair is a via landing that reaches 2 to 5 nm into the lane's
abstract beside a pin, and the wire on M5 that leaves it beside one of the
lane's M5 supply straps, which run to the lane's edge as its supply pins.
R8 moved those straps to the bank column's alignment, while the lane's
signal pins are still placed on tracks without regard to them, so some
pins now stand within a spacing of a strap end. The next step is to keep
the lane's pins off the strap tracks, as the engine's pins already are,
which moves the lane's pins and needs the lane built and signed off again.

Run R9 rebuilt the lane with its M5 pins kept off the tracks of its
supply straps (M5 pins within 0.1 um of a strap: 15 in R8, 1 in R9). It
routed with no marker at +21.9 ps of setup and +8.3 ps of fast hold in the
flow's own timing, and run E13 rebuilds the engine on it with E11's trunk
rule and routing adjustments.

Run E13 closed global route without overflow at +4.6 ps of setup and
+27.4 and +13.8 ps of hold at the slow and fast corners, with 66 hold
buffers, and the registers' mean arrival at 696 ps against the
partitions' 686 to 714 ps. Its detailed routing, however, still held 94
markers after twelve passes. They lie in the same places as E11's: the
row channel at x = 200 to 240 um on M2 to M5, where the east lanes' pins,
the sequencer's registers, the east lanes' clock tap and the sample buses
meet, and the lower lanes' pin edge on M5. Keeping the lane's pins off its
strap tracks therefore did not clear them, and the row channel itself is
the open cause. The ways left to try are a wider row channel (the outline
allows 12 um against 8.64 um), the sequencer's registers moved out of the
channel's east end, or the east lanes' sample buses brought in over the
upper lane on M6 and M7 instead of along the channel.

The lane of R9 failed sign-off's slew check by 0.5 ps on four pins of one
net, a BUFx2 that repair had put on 25 loads across the bank column and
that global route saw under 240 ps. Run R10 routes the lane of R9 again
with repair at global route to a 40% margin. It ended at +2.2 ps of setup
and +0.9 ps of fast hold in the flow's own timing, with no slew violation
left after one threshold swap, and its sign-off passes (``SIGNOFF PASS``,
setup +2.2 ps, hold +0.9 ps). The wider margin cost R9's 21.9 ps of setup
slack, which leaves the lane with little reserve.

The engine's sign-off of E18 found the lane's reserved report bits
(``report_data[45]``, ``[46]`` and ``[63]``) tied to one cell inside the
lane, which its abstract joins into one net and the engine's layout check
reads as a short between the top's nets, as the tracker's were before T10.
Run R11 builds the lane with a tie cell for each tied port
(``split_tied_ports``). It routed with no marker and passed the lane's
sign-off in every check but slew (a run of the lane's configuration
pointed at the run's own folder, so that its record check failed too and
nothing was recorded), with +37.0 ps of setup and +2.6 ps of
fast hold in the flow's own timing, but 13 pins read up to 322.1 ps
against 320 ps, on two nets that repair at placement had split to 24
loads each and driven with a ``BUFx2`` and a ``BUFx5`` across the bank
column:

::

  fail slew/func/SS: 13 pins over; worst _53746_/A1 0.3221 ns (at most 0.32)
  _53746_ net net3157 loads 25 driver fanout3162 BUFx2_ASAP7_75t_SL
  _54164_ net net2136 loads 25 driver place2136 BUFx5_ASAP7_75t_SL

Run R12 splits nets of more than 16 loads at placement instead of 24, on
R11's global placement. It routed with no marker and no slew violation
left, and the lane's configuration pointed at its folder passed every
check but record (+15.4 ps of setup, +6.9 ps of fast hold, 44.1 mW,
LVS passes with a tie cell for each tied port). It has not yet been run
under the lane's own configuration with ``--record``, and no engine has
been built on it.

::

  SIGNOFF FAIL srs_lane_r12 (not signed off): 27 passed; failed: record

Run E14 traced E13's markers to their places. Along the lower lanes'
pin edge, 14 of the 49 M5 strap pairs that the top's grid puts in the row
channel stood straight above a lane's M5 pin, 0.096 um beyond its end:

::

  pin sample_tdata[23]   box 30.816 122.904 30.840 123.120   (u_lane0, M5)
  sw  VDD  M5            30.792 123.216 30.912 130.572       (top grid)

A pin under a strap can only be left by a cut to M4 at the lane's edge,
which is where the spacing and short markers stood. The strap at each of
those places belongs to the top's grid, not to the lane, so the reading of
E12's markers above, and R9's move of the lane's pins, missed the cause.
The lane columns are
149.04 um apart, which is not a multiple of the 5.4 um strap pitch, so no
single offset of the pattern keeps off both columns' pins. E14 therefore
steps every pair of the pattern by whole M5 tracks, the fewest that clear
every lane M5 pin by 0.1 um (24 pairs moved). On the north edge, nine pins
stood against an M7 strap that pdngen then cut short: the pins' keepouts
took pdngen's offset as a strap's edge, while pdngen places the centre
line of the first strap there, so the M7 keepout lay 0.272 um east of the
straps. The keepouts now start half a strap width earlier.

A first version of E14 also capped the row channel's density at 35% with
a partial placement blockage. Global placement emptied the channel instead
of spreading the sequencer along it (1% of the channel's area at x = 200
to 260 um, against 46% in E13), and slack at global placement fell from
+46.3 ps to -502.0 ps, so that run was stopped and the blockage dropped.

E14 closed global route without overflow and, after two repair rounds,
at +21.8 ps of setup and +10.2 and +4.4 ps of hold at the slow and fast
corners. It needed 1,433 hold buffers against E13's 66, nearly all on the
scan shift paths from the report arbiter's scan registers into the
sequencer's slot registers, whose late clock at the fast corner is about
77 ps after the arbiter's early one (the two groups share the trunk only
to the centre buffer). Its detailed routing fell to 101 markers after ten
passes (E13: 94) and to 19 after twenty. All of E13's pin-edge and north
markers were gone. The cluster at x = 230 to 243 um in the row channel,
where the east group's two delay chains, its roots and the three slot
gates' tree roots stood within 10 um, cleared by the twentieth pass. The
19 that remained were rectangle-rule breaks (Rect Only on M4 and M5) at
places where the double-width trunk nets change layer, and the last passes
took about 20 minutes each without clearing them. The run was stopped.

=========================  ==============  ==============
Figure                     E13             E14
=========================  ==============  ==============
Overflow at global route   0               0
Setup after repair (SS)    +4.6 ps         +21.8 ps
Hold after repair (FF)     +13.8 ps        +4.4 ps
Hold buffers               66              1,433
Markers after 10 passes    94              101
Markers after 20 passes    --              19 (Rect Only)
=========================  ==============  ==============

Run E15 spreads each group's delay chain evenly along the line from the
trunk buffer that feeds it to the group's root, so that the chain's
buffers no longer gather at the root. Its first repair round at global
route ended at -227.3 ps on ``sample0_tvalid``, where hold repair had put
a buffer between the port and its input buffer and left the port to drive
55 fF. It was stopped during its second round, since E14 had shown that
the trunk's rule was what kept detailed routing from finishing.

Run E16 carried E15's chains and routed the trunk at minimum width with
double spacing. At global route the trunk's higher resistance had spread
the groups' arrivals, and hold at the fast corner read -63.5 ps (TNS
-12.8 ns) against E14's -41.9 ps (-5.4 ns). The first repair round found
938 endpoints with hold misses, and its incremental global route then
stopped:

::

  [INFO RSZ-0046] Found 938 endpoints with hold violations.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Run E17 routes E14's tree database again with the flow's route stage as it
now stands, which saves the database that detailed routing starts from and
stops detailed routing after 14 passes, where E14 had 23 markers left. Run
E18 builds the tree again on E14's placement with the trunk at double width
on M6 and M7 only and double spacing on every layer, since E14's
rectangle-rule markers lay on M4 and M5 alone, where the trunk drops to its
pins, and the chains back at their roots.

E18's repair at global route ended at -127.5 ps on ``sched_req_valid``, as
E12's had at -76.2 ps, with the input's reference register clocked at
878 ps while the top's registers average about 710 ps:

::

  878.1  878.1   clock network delay (propagated)
  765.0 1643.1 ^ input external delay
                -127.5   slack (VIOLATED)

The constraints take each interface's reference from ``at_mean_arrival``,
which picks the register nearest the mean clock arrival when the
constraints are read. Every stage reads them before it estimates any
parasitics, so the register is chosen on the clock tree without its
wires, and a register whose clock wires are long can be chosen and then
read 170 ps late once global route's parasitics are in. Repair at global
route then spends area and setup margin on it. Whether sign-off's choice
of register is made before or after its parasitics are read was not
checked. Reading the constraints again after the parasitics are
estimated is the fix to make next; it is not in the flow of E17, whose
reference register was near the mean.

Run E17 reproduced E14 exactly up to its fourteenth pass of detailed
routing (the same slacks at every repair round and the same marker count
at every pass, ending at 23), but it was lost after its last pass. The
route stage's script was edited while the run was reading it, and the
session then stopped on a fragment of the edited file (``Ambiguous command
name "s"``), so that make deleted its routed database. Flow scripts are not
to be edited while a run reads them.

Run E18 built the tree again on E14's placement with the trunk at double
width on M6 and M7 only, and reached the final database. Its detailed
routing came down faster than E14's (74 markers after eight passes
against 155) and ended after 14 passes with 9 markers and no
rectangle-rule break: spacing on the clock nets of the sequencer's slot
gates and on two signal nets beside the supply rails, all in the row
channel at x = 224 to 259 um. Its repair at global route chased the
scheduler input that the reference register made read 127.5 ps short, and
its final timing in the flow's own session, on the extracted parasitics,
kept a setup miss of 25.7 ps on ``sched_req_valid``, a fast hold miss of
3.0 ps and six pins up to 360 ps of slew.

::

  setup_slow   wns_ps   -25.7  tns_ps     -25.7
  hold_fast    wns_ps    -3.0  tns_ps      -4.7
  rebuffer2796/A    320.00  360.01  -40.01 (VIOLATED)

A round that routed the nets named by the nine markers again from their
guides, on E18's routed database, gave 260 markers after its first pass
and 201 after its second, because a new detailed route of the whole block
starts again from its own pin access, so it was stopped and not kept in
the flow.

=========================  ==============  ==============
Figure                     E14             E18
=========================  ==============  ==============
Trunk rule                 2x width, 2x    2x width on M6
                           spacing         and M7, 2x
                                           spacing
Setup after repair (SS)    +21.8 ps        -127.5 ps
Hold after repair (FF)     +4.4 ps         +14.8 ps
Hold buffers               1,433           1,147
Markers after 8 passes     155             74
Markers after 14 passes    23              9
Final setup (flow, SS)     --              -25.7 ps
Final hold (flow, FF)      --              -3.0 ps
=========================  ==============  ==============

E18's sign-off is the first of an engine of this pass (``SIGNOFF FAIL``).
Setup passes at +16.6 ps, so the scheduler input's miss in the flow's own
session was the reference register's. The static IR drop passes at 1.83%
on VSS and 1.75% on VDD against 2%, at the upper east lane, with the top
grid and feed points of this pass, and so do the clock checks and the
level check. Five checks fail:

::

  fail hold/func/FF: -0.006388 ns, sample2_tdata[8] to u_lane2/sample_tdata[8]; 29 of 4361 endpoints miss
  fail slew/func/SS: 6 pins over; worst rebuffer2796/A 0.36 ns (at most 0.32)
  fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (235.67, 125.26) in srs_engine
  fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (228.78, 128.39) in srs_engine
  fail shorts: 4 shorts: lane_report_data[45] to lane_report_data[46] to lane_report_data[63], ...

The drc and routing failures are four of the router's nine markers. The
shorts lie inside each lane, whose reserved report bits synthesis ties to
one cell, as the tracker's were until T10, so the lane must be rebuilt
with a tie cell for each tied port and signed off again. The hold misses
are on the sample inputs at the lanes' pins, and the slew misses on nets
that repair left while it chased the scheduler input. Flat timing fails
by 34.5 ps of setup at the slow corner, 3.0 ps of hold at the fast corner
and a port register skew of up to 64.0 ps against 60 ps, and the targets
check fails on that skew alone (IR 2.48% against 3% along the supply
path).

The next runs are, in order: the lane with a tie cell for each tied port;
the constraints read again once parasitics are estimated, so that repair
works on the scheduler input's true slack; and an ECO on the routed
engine for the sample inputs' hold, the six slew pins and the markers.

Constraints on parasitics, the tree's root rule and the port registers
======================================================================

The port budgets of every level count from the register whose clock
arrival lies nearest the mean (``at_mean_arrival``), and that register is
chosen when the SDC is read. Every stage of the flow read the SDC before its
parasitics were estimated or read, and so chose on unloaded wires. On E18's
final database, with the engine's SDC read before and again after the SPEF
in one session, the scheduler input's setup went from -25.7 ps (the flow's
final report) to +16.6 ps, sign-off's figure, and the chosen register
changed from ``sof_credit_reg`` to ``access_wdata[9]_reg``; the output
``scan_out[3]`` kept its 5 fF load across the second reading. The same
choice had made repair at global route chase that input at -127.5 ps and
shown the sample inputs' hold as met where sign-off found -6.4 ps. The
route stage, the threshold-swap stage, the final reports, the ECO stage and
flat timing now read the SDC again once parasitics are in place (commit
2af30b8). Flat timing of E18 so read (with the lane of R10) went from
-34.5 ps to -16.1 ps of setup at SS; its remaining misses are scan and
sample inputs into the lanes and the scheduler input, whose reference
register in flat timing (711.0 ps) is the nearest to the mean of all
46,000 registers, 12.5 ps later than the one that sign-off chooses among
the top's registers with the partitions' views.

Six of E18's nine router markers lie on ``clknet_0`` nets of the
sequencer's slot clock gates, which the tree builder gives a rule of its
own (``CTS_NDR_*``, double spacing; 21 such rules on 42 nets). They run a
few microns inside the crowded row channel. The engine's tree stage now
passes ``-apply_ndr none``, and the trunk keeps its own rule (commit
c934124). The release run builds that flow.

Run R12, signed off under the lane's own configuration with its figures
recorded, passes every check: setup +15.4 ps, hold +6.9 ps, 44.1 mW, LVS
with a tie cell for each tied port.

Run E20 tried to balance the top's port registers to the lanes' and the
tracker's port registers. The flat timing of E18 (lane of R10) shows the
cause of the port skew: the top's registers next to the lanes come in
clusters, the report queue behind its clock gates in the corner group at
614 to 622 ps (slow, mean of early and late) and 340 to 345 ps (fast), and
the descriptor and sequencer registers of the channel group at 675 to
708 ps and 402 to 419 ps, against the lanes' port registers at 652 to
669 ps and 386 to 407 ps. Each partition wrote the mean clock arrival of
its port registers beside its views (306.5 ps for R12 at SS, 10 ps after
the view's midpoint of 296.9 ps; 342.4 ps for T12), and the tree stage
split the early port registers of each leaf onto delay buffers until they
were within 16 ps of the partition's pin arrival plus that figure (128
delay buffers, 89 leaves, within 15.9 ps early and 17.5 ps late at the
tree). It failed, for a reason that lies in the budgets: delaying the top's
port registers moved the mean register arrival, and with it the reference
register of every input and output budget, from 698.5 ps to 799.7 ps, so
that the sample inputs read 356.3 ps short after the first repair round,
whose hold repair put buffers at the far end of the ports' wires. Hold at
FF before repair fell from -54.7 ps (E18) to -81.1 ps (TNS -5.7 ns to
-11.7 ns), and legalizing the second round's buffers stopped on two wire
repeaters (DPL-0036). The change was taken out again; flat timing keeps
the file of every port register pair that E20's analysis used.

::

  Port register round 0: 89 leaves, up to 66.8 ps early and -0.0 ps late, 89 delayed
  Port register round 2: 89 leaves, up to 15.9 ps early and 17.5 ps late, 0 delayed
  global_route_repair_1  setup_slow wns_ps -356.3  (sample0_tdata[30] to u_lane0)
  [ERROR DPL-0036] Detailed placement failed.   (wire3217, wire3221)

A balance of the port registers must keep the top's reference register
where the budgets assume it: either the whole register tree moves to the
partitions' port registers together, or the port budgets name a reference
that the port delays do not move.

Release run 1
=============

A clean checkout of commit c934124 (the constraints read on parasitics,
and no tree-builder rule on the engine's subtree roots) was built and
signed off with the commands of the README, four threads a stage:
``make -j3 handoff-base``, ``make signoff``, ``make eco-tracker`` and
``make eco-signoff-tracker`` once the base tracker was built, then
``make handoff-eco``, ``make eco-signoff-engine``, ``make flat-timing``,
``make targets``, the scan shift simulation of every level and the
four-state reset simulation. The checkout lay outside the project's
parent folder, so sign-off's lock check had nothing to compare there
(``N/A lock``); CI compares it on every commit. The lane rebuilt to R13,
the tracker to T13 and the engine to E19; their folders are listed in
the run table.

::

  SIGNOFF PASS srs_lane: 27 passed                      (R13: setup +10.2 ps, hold +7.3 ps)
  SIGNOFF PASS srs_tracker: 27 passed                   (T13: setup +6.7 ps, hold +7.4 ps)
  SIGNOFF FAIL srs_engine: 23 passed; failed: routing, drc, lvs, record; open: slack, electrical
  SIGNOFF FAIL srs_tracker_eco: 28 passed; failed: frozen                    (EE6)

E19 is the first engine of this pass that the router left without a
marker (14 passes), and its routing, DRC deck and LVS pass: they fail only
because their pending rows name nothing that fails any more, and record
fails because its wire length (181,560 um) differs from E18's recorded
figure by more than the tolerance. Setup passes at +8.9 ps, and IR drop,
clocks, levels and the die-area goal pass. Two checks fail for real:

::

  fail hold/func/FF: -0.002607 ns, u_config_scan.scan_data_reg/QN to command_drop[2]_reg/SI; 3 of 4361 endpoints miss
  fail hold/func/SS: -0.000202 ns, u_config_scan.data_address[5]_reg/QN to u_config_scan.word_address[5]_reg/D
  fail slew/func/SS: 1 pins over; worst _06900_/B 0.3219 ns (at most 0.32)

The hold misses lie between the top's own register groups (the capture
clocks 64 ps after the launch ones at FF), after repair at global route
with its 15 ps margin; the slew miss is on a net that ``u_lane2``'s
report output drives across the channel, where no threshold swap or size
applies. The revised tracker built on T13 by the ECO stage of that commit
(EE6) moved one base cell: repair sized ``input3513`` up from BUFx4f to
BUFx12f, which no longer fitted its place, and legalization moved it
1.944 um, which the frozen placement forbids (``fail placement: 1 changes:
input3513``). The ECO stage now takes back a resize wider than its place
and sets the base place and orientation again; EE7, that stage on the
same T13 base, signs off (``SIGNOFF PASS srs_tracker_eco``, setup
+22.5 ps, hold +7.1 ps, 135 cells added, none moved, no router marker).

Routed-database fixes (E21)
---------------------------

The engine's last misses are mended by a scripted stage on the routed
database, flow/route_fix.tcl, between the threshold swaps and the final
database. On the swap stage's extracted parasitics it lists every
endpoint whose hold slack at either corner lies under 5 ps and gives it
as many delay buffers as that takes, if its setup slack leaves room, and
gives each net over the slew limit a larger driver or, where its driver
is a partition's pin, a buffer beside that pin. A second session applies
the edits on the routed database, legalizes only the new cells, puts every
filler back under its own name unless a new cell covers it, routes the
touched nets again and runs detailed routing. On E19 it listed nine hold
endpoints (slack -2.6 to +3.7 ps at FF, setup above 900 ps each) and one
drive buffer, and kept 50,796 fillers of 50,810.

Its first two trials stopped on their own faults: the path ends of the
hold search were read after a later timing query had deleted them (a
crash), and the fillers were placed again from scratch, which met
overlaps with the kept decaps. Run E21 then rerouted 20 nets around the
ten new cells; detailed routing went from 210 violations after its first
pass, through 58, 42 and 5, to none, and the flow's final timing read
+7.2 ps of setup, +5.2 ps of hold at FF and no slew miss. A copy of the
engine's sign-off configuration pointed at E21 passed every check of the
design, the DRC deck included; it failed only on checks that the copy
cannot serve (its name has no recorded row, and the partitions' own
sign-off reports lie outside its reach, so their power and their share of
the IR drop were not counted either):

::

  PASS  slack        42 of 42 items passed          (setup +9.3 ps, hold +5.2 ps)
  PASS  electrical   13 of 13 items passed
  PASS  routing, lvs, drc, clocks, sdc, bench, gatesim, rtl, equiv, coverage, mutants
  SIGNOFF FAIL srs_engine_e21 (not signed off): 28 passed; failed: levels, record

Flat timing and the partitions' input transition
------------------------------------------------

Flat timing of E19 fails by 70.9 ps of setup at SS on sample and scan
inputs into the lanes, where the engine's sign-off with the partitions'
views passes. The lane's view gives scalar setup and hold checks at its
inputs (``sample_tdata[48]``: -100.4 ps setup, 140.8 ps hold), written at
the 80 ps input transition of the view session, while the top's repeated
wire delivered a slow edge to the lane's first buffer (``hold5892``),
which took 342.9 ps. A first attempt to hold the partitions' input pins
to 80 ps by ``set_max_transition`` in the engine's stages stopped at once
(``STA-0100 unsupported object type Pin``), so it was taken out. The
limit must come with the views instead: a ``max_transition`` on each
input pin of the written Liberty, which the engine's repair and sign-off's
slew check then both see.

Release run 2
=============

A clean checkout of commit 3c3dea8 beside the project (so that sign-off's
lock check compared the lock) was built and signed off with
``make -k -j3 signoff``, ``make eco-tracker``, ``make eco-signoff-tracker``,
``make handoff-eco``, the revised engine's sign-off (started by hand beside
the base engine's, once the base hand-off existed), ``make flat-timing``,
``make targets`` and the scan shift simulations, four threads a stage. The
lane and the tracker reproduced R13 and T13 figure for figure, the ECO
stage on T13 made the same edits as EE7, and the engine's routed-database
stage made the same ten edits as in E21, so that the engine of this run is
E21 again.

::

  SIGNOFF PASS srs_lane: 28 passed
  SIGNOFF PASS srs_tracker: 28 passed
  SIGNOFF PASS srs_tracker_eco: 30 passed                 (135 added, none moved)
  SIGNOFF FAIL srs_engine: 27 passed; failed: slack, electrical, record
    fail pending/*: nothing fails under the pending row srs_engine:slack: remove the row
    fail pending/*: nothing fails under the pending row srs_engine:electrical: remove the row
    fail wire_length_um: 1.8158e+05, recorded as 1.8569e+05 (within 3.71e+03)
  SIGNOFF FAIL srs_engine_eco: 30 passed; failed: record (no recorded row)
  CHECK FAIL flat_timing func slow (setup clk WNS -70.6 ps, TNS -284.1 ps, 14 endpoints)
  CHECK PASS flat_timing func fast (hold clk +5.2 ps, port skew 59.7 ps at u_lane3)

The project's own checks of the same run: ``make targets`` passes at every
level (IR drop 2.48% along the supply path), the scan shift simulation
passes through every chain of the lane, the tracker, the engine and the
revised tracker, the four-state reset simulation passes, and the
displacement report passes (135 added, none moved, over the tracker and
the top).

Every design check of the engine passes (setup +9.3 ps, hold +5.2 ps, the
slew limit, routing, the DRC deck, LVS, IR drop, clocks, levels); its
verdict fails on the configuration's own records: two pending rows that
the run's commit still held for E19's misses, and a wire length that
differs from E18's recorded figure. The head removes the rows; recording
the engine's and the revised engine's figures needs a sign-off run of
about an hour each, which did not fit after this run.

Release run 3: the views' input limit (E22)
============================================

The partitions' views now carry their input transition as the
``max_transition`` of every data input (80 ps in the slow view, 60 ps in
the typical one and 40 ps in the fast one; ``limit_view_input_transitions``
in flow/common.tcl), so that the engine's repair and sign-off hold every
edge into a partition to what its view was written for, rather than the
kit's 320 ps. Release run 3 started from a clean checkout of commit 2095519
beside the project, with the commands of release run 2. The view sessions
reported the limit on 166 inputs of the lane and 257 of the tracker, at
each corner.

::

  SIGNOFF PASS srs_lane: 28 passed                      (setup +10.2 ps, hold +7.3 ps: R13 again)
  SIGNOFF PASS srs_tracker: 28 passed                   (setup +6.7 ps, hold +7.4 ps: T13 again)
  SIGNOFF PASS srs_tracker_eco: 30 passed               (setup +22.5 ps, hold +7.1 ps: EE7 again)

The engine (E22) saw the limit from placement on. Repair at placement
found 509 slew violations and inserted 996 repeaters in 492 nets; after
the tree, setup read -21.5 ps at SS and hold -78.1 ps at SS and -62.0 ps
at FF, before the route stage's hold repair. At global route the first
repair round found 223 slew violations more and put 353 repeaters on 223
nets, and setup repair took the worst path from -221.1 to -36.8 ps (with
the stage's setup reserve). The round then stopped:

::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0035]  wire4137
  [INFO DPL-0035]  wire4136
  [INFO DPL-0035]  wire4134
  [ERROR DPL-0036] Detailed placement failed.

Hold repair legalizes the block after each of its passes, at the legalizer's
default reach (500 sites, about 27 um, and 100 rows), not at the 150 um
that the engine's stages give ``detailed_placement`` for repeaters over a
partition (runs E9 and E11). Three of the new repeaters lay over a lane,
further than that from a free site. Commit 572b65f legalizes at the
level's own reach between setup and hold repair, in a branch that only a
level with ``legalize_displacement_um`` takes (the engine alone): the lane
and the tracker run no new step. With it, the same round legalized 9,966
cells, the furthest by 35.4 um, and went on to hold repair: 1,097
endpoints at -102.8 ps at FF, the worst on the sequencer's slot
registers and the descriptor registers beside them, most of them scan
inputs. The worst, ``scan_user[2]_reg`` to
``u_sequencer.g_slot[1].user[36]_reg/SI``, has its launch clock at
416.9 ps and its capture clock at 556.4 ps at FF. Hold repair legalizes
the block after each of its passes; it inserted 697 hold buffers and
ended at +15.0 ps by its own count, after about two hours and a quarter,
where the whole route stage of E21 had taken about 40 minutes. The
round's global route then stopped:

::

  [INFO RSZ-0032] Inserted 697 hold buffers.
  [INFO DPL-0005] Max displacement: +/- 2777 sites horizontally, +/- 555 rows vertically.
  max displacement           13.6 u
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage wrote neither its congestion report nor a database there, so
the overflow could not be located, and at 12,036 cells (10,486 nets
routed at 10.5% of the resources before the round) it is local. The
route stage now keeps the repaired placement when that global route fails
(``route_repair_N_failed.odb``, message FLW-53), for reading the
congestion map.

The tree database (``cts.odb``) was read with both corners loaded, as the
route stage loads them. With placement parasitics, 17 pins break a limit
there: the lanes' ``sof_credit`` (up to 302.6 ps at FF against 40),
``scan_in`` of ``u_lane1`` and ``u_lane3`` (107 to 154 ps against 40) and
the enables of the sequencer's three slot clock gates (up to 462.2 ps
against 320). On global-route parasitics the first round found 223
violations and put 353 repeaters on them; how many of those lay at
partition pins was not counted.

Two trials from a copy of the project on the same databases followed,
each judged at the tree:

- Placement repair with both corners' views (the placement stage reads
  the slow views alone): 500 slew violations and 1,043 repeaters against
  E22's 509 and 996, the tree's timing the same to 0.1 ps, and the same
  17 pins over a limit. The fast limit is not first met at global route
  for want of the fast views at placement, so the change was taken out.
- The lanes' ``sof_credit`` is a constant: synthesis gives the engine one
  tie cell for every constant, and its net ran to three lanes and six
  other loads, which repair does not buffer. With a tie cell of its own
  for each partition pin on a tied net (``split_tied_partition_pins``,
  three cells), run E23 from the floorplan reached the tree with setup at
  +1.4 ps at SS and hold at -64.1 ps at SS and -43.3 ps at FF (E22:
  -21.5, -78.1 and -62.0 ps), 55 slew violations at placement, and two
  pins over a limit at the tree (``u_lane3/scan_in[2]`` and ``[3]``,
  84.9 ps against 40). Its global placement, however, diverged
  (GPL-0998) and took its snapshot at iteration 315 with an overflow of
  0.185, where E22's ended at iteration 343; the better figures may owe
  as much to that as to the tie cells, and a placement that diverged is no
  base for routing.
- The same tie cells made in the placement stage instead, after global
  placement, each set at its pin for the legalizer (run E24): global
  placement is E22's, and so are the repair at placement (509 violations,
  996 repeaters) and the tree's timing (setup -21.5 ps, hold -62.0 ps at
  FF), while the three ``sof_credit`` pins are off the list of pins over a
  limit (14 remain). The split now lives there.

Of the 14, the three slot clock gates' enables and three gates on the same
nets read up to 462.2 ps against 320, and the lanes' ``scan_in`` up to
154.4 ps against 40: ``u_lane1/scan_in[2]`` is driven by ``wire333``, a
BUFx12f that stands 150 um east and 87 um north of the pin. Both were
made by the tree stage, not left by placement: in the placed database the
slot clock gate stood 25 um from its enable's driver, and the lane pin had
a repeater (``wire2854``) 4 um away; the tree moved the gate to its
registers, 110 um off, and the stage's setup repair removed the repeater.
The tree stage ran no slew repair after that. With ``repair_design`` after
the tree's setup repair (``cts_repair_design``, the engine alone; run
E25), the stage found 30 slew violations and put 48 repeaters on them, and
no pin breaks a limit at the tree; setup stays at -21.5 ps (total
-62.4 ps against -21.5 ps) and hold at -78.1 ps at SS and -62.0 ps at FF.

On E25's tree, with placement parasitics, both corners and ``scan_en``
free, 569 endpoints miss hold: 345 scan inputs, 126 data inputs, 24 scan
enables and the rest the memories' write-data pins. The scan chains are
stitched by location at global placement, before the tree gives the top's
register groups their different delays, so a chain that runs from one
group into a later-clocked one needs hold buffers on every such step.

E25's route stage was started from the same copy; at global route,
before its repair rounds, it read setup -188.6 ps at SS (E22: -223.6 ps)
and hold -93.6 ps at FF with -14.8 ns in all (E22: -102.8 ps and
-16.5 ns), with no overflow. It was still in its first repair round when
these notes were written.

What remains open for the next engine: the route stage on E25's tree;
the 140 ps between the top's register groups at
FF that the scan chain crosses, which was most of E22's hold repair (why
the tree gives those groups such different delays was not traced); the
lanes' ``scan_in`` edges; and the congestion map of a failed round.

Because the lane's and the tracker's stages take no new step, their
databases, views and the revised tracker of the run's first part were
kept: the release checkout was moved to 572b65f and those files and the
engine's stages up to the tree were marked up to date (``make -t``), and
the engine was built again from its route stage. E22 stopped in that
stage, so the run has no engine, revised engine, flat timing or targets
result.

The top's hold misses by cause (E26 to E28)
============================================

E25's route stage was started once more from its copy and stopped by hand
in its first hold repair (1,055 endpoints, -93.6 ps at FF), once the
misses had been read by cause. On E25's tree database, global-routed in a
session of its own with the fast views alone and timed with ``scan_en``
free, 1,011 endpoints lay under the route stage's 15 ps hold margin at FF,
620 of them missing (-15.6 ns in all). None of the weight was at the
partitions' inputs (six sample pins, 0.0 ns); it was at the top's own
registers and memories:

::

  endpoint kind                         under 15 ps  missing  total (ns)
  scan inputs (SI)                              590      326     -6.74
  data inputs (D)                               236      164     -6.57
  report queue memory, write data                62       55     -1.30
  scan enables (SE)                              60       36     -0.54
  configuration memory, write data               41       29     -0.40

Each cause was read on the worst paths' clocks and fixed in the flow;
every trial below ran from a copy of the project on E25's global placement,
four threads, and was judged on the same global-route session.

- Clock gates. 163 of the 164 data-input misses ran from registers below
  ``u_config_scan.u_desc_gate`` to the sequencer's slot registers, and the
  worst scan step, ``scan_user[2]_reg`` to
  ``u_sequencer.g_slot[1].user[36]_reg``, had its launch clock at 415.2 ps
  and its capture clock at 546.1 ps. Global placement had put the three
  slot clock gates beside their enable logic in the row channel, at
  (226, 127) um, 100 um from their registers at (302, 157) um; the trunk
  grouped them by that place (``channel_east``), and the tree builder then
  moved each gate to its registers' centre, so the branch ran 76 ps of wire
  at FF from the row channel to the gates. ``u_config_scan.u_desc_gate``
  went the other way, from (369, 150) to (298, 188) um. Each gate is now set
  at its registers' centre in the placement stage, before repair and
  legalization (``place_clock_gates_at_registers``, the engine alone,
  message FLW-55; 14 gates), so that repair sees its enable path and the
  trunk groups it where the tree keeps it. Run E26: the slot gates joined
  the corner's gated branch, leaf delay buffers fell from 422 to 163,
  the partitions' latency from 810 to 777 ps, and at global route the
  misses fell to 442 (-6.05 ns), two of them on data inputs.
- Memory clocks. The report queue memory's 64 write-data pins now carried
  -3.0 ns: its clock came through a leaf delay buffer that the balance had
  set at the memory's pin and the legalizer had moved out of the macro's
  halo, 44 ps of wire at FF from the pin, so the memory was clocked 124 ps
  after the registers that write it, against its 50 ps hold time. The
  memories' clock pins are now left out of the leaf balance. Run E27: the
  memory's write data -0.11 ns, all misses 374 (-2.76 ns), 267 of them
  scan inputs (-2.32 ns).
- Scan order. Most of those steps ran from the corner's free-running
  branch into a gated one (``u_registers.u_cfg_rdata_gate``,
  ``u_report_queue.u_wdata_gate`` and others), since the chains are
  stitched by place before the tree exists. The tree stage now reorders each
  chain by clock branch (``scan_reorder_by_clock``, flow/scan.tcl, message
  FLW-59): a chain keeps its flops, its scan-in net and its scan-out load,
  and visits its branches from the latest mean arrival to the earliest,
  each in the out-and-back order of the stitching. Run E28: chains of 531,
  532, 532 and 87 flops as before, 10.8 mm between consecutive flops
  against 5.1 mm, and at global route 75 misses (-0.35 ns), the worst the
  first flop of each chain after its scan-in port (-46.0 ps), where the
  port's budget meets the latest branch.

::

  run  global route before repair, FF     under 15 ps  missing  total (ns)  worst (ps)
  E25  tie cells, slew repair after the tree     1,011      620     -15.64      -97.6
  E26  clock gates at their registers               952      442      -6.05      -85.6
  E27  E26, memories out of the leaf delays         908      374      -2.76      -45.4
  E28  E27, chains reordered by clock branch        308       75      -0.35      -46.0

The route stage's own figures at global route before repair, with both
corners and its balance report, were for E28: setup -229.8 ps at SS
(-16.3 ns in all, E22: -223.6 ps) and hold -72.4 ps at SS and -46.5 ps at
FF (-0.60 ns; E25: -93.6 ps and -14.8 ns).

Hold repair time and the repair rounds' global route (E29 to E31)
==================================================================

E28's route stage found 308 endpoints under its hold margin in its first
repair round and was still in hold repair 80 minutes later, when it was
stopped. A stack sample of the running stage showed why: every hold
buffer that repair inserts on global-route parasitics calls the global
router's incremental update (``RepairHold::makeHoldDelay`` into
``EstimateParasitics::updateParasitics`` into ``GlobalRouter::updateDirtyRoutes``
and maze routing), so each buffer routes its nets again, one at a time,
single threaded. With the clock gates at their registers and the chains
reordered, the tree's placement estimates put hold where global route
does (E28: -49.1 ps at FF at the tree, -46.5 ps at global route), which
undoes the reason that run E7 gave for leaving hold to global route.

- E29 (E28 with hold repair after the tree, ``cts_hold_repair``): the tree
  stage found 237 endpoints and inserted 57 hold buffers in seconds; at
  global route before repair, hold read +21.4 ps at SS and +2.2 ps at FF,
  with no miss. The round's hold repair, still on global-route parasitics
  and within its 15 ps margin, took about 55 minutes for 153 endpoints
  (155 buffers), and then the round's incremental global route ended in
  congestion (GRT-0116), as in E22.
- E30 (E29 with the rounds' hold repair on placement estimates,
  ``route_hold_on_placement_estimates``): the round took 15 minutes, its
  hold repair two buffers (137 endpoints within the margin, the rest left
  by repair, RSZ-0064), and the incremental global route again ended in
  GRT-0116, so hold buffers were not its cause. The stage kept the
  repaired placement (``route_repair_1_failed.odb``). Routed whole, in a
  session of its own with the stage's layer adjustments, that placement
  had no overflow on any layer (10.67% of the resources used): the
  incremental route, which keeps every route that repair left alone and
  fits the changed nets around them, fails where a whole route does not.
- E31 (E30, and a failed incremental route followed by a whole one,
  message FLW-60): the first and third rounds met GRT-0116 incrementally
  and routed whole without overflow; the second routed incrementally. After them setup read -70.4 ps at SS (-0.19 ns
  in all) and hold +20.6 ps at SS and +3.1 ps at FF. The setup misses are
  the scan inputs into ``u_lane1`` (``scan_in[5]`` -69.3 ps and
  ``scan_in[7]`` -60.2 ps after the second round) and
  ``sched_req_valid`` into the tracker (-3.8 ps).

The scan input's path shows the cause: the port on the north edge drives
130 um of wire across ``u_lane3`` to a repeater in the row channel, and
the last repeater, ``wire335``, drove 44.3 fF to ``u_lane1/scan_in[1]``,
which read 191.6 ps against the view's 80 ps and 63.7 ps of wire delay.
In the placed database the pin's last repeater stood 16 um from it; the
tree stage's setup repair replaced it by one 45 um east along the row
channel, where the channel holds only 16% of cells, so room was not the
cause.

Not run
=======

E11 to E17 and E20 did not reach a final database. E18 is the first
engine of this pass with one. E12's hold buffer count was not read.
