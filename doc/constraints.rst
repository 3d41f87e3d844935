===============================
Genova-SRS timing constraints
===============================

.. sectnum::

The engine is timed at three levels, the sounding lane, the tracker and the
top level, each in a functional mode (``func``) and a scan shift mode
(``shift``). Every level and mode has its own SDC file in ``constraints``,
in picoseconds and femtofarads as the ASAP7 libraries give them. The sign-off
configuration of each level names these files and holds the port budgets
that they must meet.

Clocks and modes
================

The clocks are listed in the following table.

=========  ========  ==============  ==============  ========================
Clock      Port      ``func``        ``shift``       Levels
=========  ========  ==============  ==============  ========================
``clk``    ``clk``   1,176 ps        10,000 ps       lane, tracker, top
``pclk``   ``pclk``  10,000 ps       10,000 ps       top
=========  ========  ==============  ==============  ========================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. ``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in
``shift``. The two clocks are asynchronous. They are never placed in clock
groups, so every path between them keeps the bound given in the section on
exceptions.

Every input, clocks and resets included, is driven by ``BUFx2_ASAP7_75t_R``,
and every port is loaded with 5 fF. Cell and net delays are derated by 5%
early and late. The SRAM macros have only a typical Liberty view, so the
cell delays of the ``fakeram*`` and ``fakeregfile*`` library cells are
derated by 10%, and timing that depends on them is an estimate.

Port delays count from the mean clock arrival at the registers. Before the
clock tree is built they refer to the ideal clock. The flow sources each SDC
file again after clock tree synthesis with ``::clock_tree_built`` set, and
the delays then refer to the register whose clock arrival lies nearest the
mean at every corner. Every minimum input and output delay is 0, so each
clocked port keeps its hold check.

Top-level budgets
=================

The budgets of the top level in the functional mode are listed in the
following table. Outside is the port delay. Inside is what remains of the
period, after the setup uncertainty, for the path between the pin and the
first or last register.

=====================  ==========================================  ========  ========  ========
Interface              Ports                                       Clock     Outside   Inside
=====================  ==========================================  ========  ========  ========
Sample streams         ``sample0_*`` to ``sample3_*``              ``clk``   530 ps    611 ps
Report stream          ``report_*``                                ``clk``   470 ps    671 ps
Scheduler              ``sched_*``                                 ``clk``   765 ps    376 ps
Scan, core domain      ``scan_en``, bits 23 to 0 of the chains     ``clk``   588 ps    553 ps
APB                    ``apb_*``                                   ``pclk``  5,000 ps  4,965 ps
Scan, APB domain       bit 24 of ``scan_in`` and ``scan_out``      ``pclk``  5,000 ps  4,965 ps
=====================  ==========================================  ========  ========  ========

In the shift mode every port is given half the period, 5,000 ps, against
the clock of its domain as above. ``rst_n`` and ``presetn`` have no port
delay and are bounded as asynchronous inputs.

Partition budgets
=================

Every partition port is driven by a register, or drives a register, inside
its partition, through logic at most. The top level therefore joins its
partitions register to register, and each partition budget follows from
what lies outside the partition at the top. Three kinds of port occur:

* A sample port of a lane runs to a west die pin through top-level wire
  alone. Its budget is the top's 530 ps plus that wire.
* A scheduler port of the tracker runs to an east die pin across the
  5 um strip of the top. Its budget is the top's 765 ps plus 60 ps for the
  top's port buffer and the wire of the strip.
* Every other port but scan meets a register of the top. The period is
  split so that 40% of it (470 ps) lies outside the partition, for the top's wire and the
  logic next to the top's register, and the rest, less the setup
  uncertainty (671 ps), inside. The port register needs only a small part
  of the inside share, and the top, which is timed with the partition's own
  Liberty view, has the difference. The scan ports get half the period
  (588 ps) outside, as at the top.

The longest sample route was estimated at 350 um of M6 and M7 for the
first engine outline, with lanes 184 um wide, from a west pin near a
corner of the die, over the lane next to the edge, to the sample
pins of a lane in the east column, which stand at the west end of its pin
edge. Repeaters can stand only in the channels, because the lanes occupy
every layer up to M5 below the route. With a ``BUFx4_ASAP7_75t_R`` port
buffer driving the first 100 um over a lane and two ``BUFx12f_ASAP7_75t_R``
repeaters in the channel, the route takes about 215 ps at the slow corner
with the 5% derate, so 220 ps is allowed. In the placed engine (run E3),
with lanes 137 um wide, the worst sample path took 296 ps from the pin to
the lane's port, 136 ps of it in the pin's own driver into the first wire,
so the split is short by about 76 ps there. The engine met the path but
for 5.1 ps, because the lane's inside share had room to spare. A ``BUFx4_ASAP7_75t_R`` port
buffer on the scheduler strip takes about 50 ps on the same terms, and
60 ps is allowed there.

The budgets of the lane in the functional mode are listed in the following
table.

==============  =====  ========  ========  ===========================================================
Group           Dir    Outside   Inside    Ports
==============  =====  ========  ========  ===========================================================
Sample stream   in     750 ps    391 ps    ``sample_tdata``, ``sample_tvalid``, ``sample_tlast``,
                                           ``sample_tuser``
Sample ready    out    750 ps    391 ps    ``sample_tready``
Top inputs      in     470 ps    671 ps    ``rst_n``, ``sof_credit``, ``command_*``, ``desc_*``,
                                           ``report_ready``
Top outputs     out    470 ps    671 ps    ``sof_*``, ``head_*``, ``search_done``, ``frame_error``,
                                           ``report_valid``, ``report_data``, ``report_last``
Scan inputs     in     588 ps    553 ps    ``scan_en``, ``scan_in``
Scan outputs    out    588 ps    553 ps    ``scan_out``
==============  =====  ========  ========  ===========================================================

The budgets of the tracker in the functional mode are listed in the
following table.

==============  =====  ========  ========  ===========================================================
Group           Dir    Outside   Inside    Ports
==============  =====  ========  ========  ===========================================================
Scheduler       in     825 ps    316 ps    ``sched_req_data``, ``sched_req_valid``, ``sched_rsp_ready``
Scheduler       out    825 ps    316 ps    ``sched_req_ready``, ``sched_rsp_data``, ``sched_rsp_valid``
Top inputs      in     470 ps    671 ps    ``rst_n``, ``report_valid``, ``report_data``,
                                           ``report_last``, ``symbol_pulse``, the settings,
                                           ``table_request``, ``table_write``, ``table_address``,
                                           ``table_wdata``
Top outputs     out    470 ps    671 ps    ``report_ready``, ``table_ack``, ``table_rdata``,
                                           ``init_done``
Scan inputs     in     588 ps    553 ps    ``scan_en``, ``scan_in``
Scan outputs    out    588 ps    553 ps    ``scan_out``
==============  =====  ========  ========  ===========================================================

The settings are ``filter_shift``, ``power_shift``, ``age_tick``,
``power_floor``, ``leak_threshold`` and ``age_limit``. They are static
between APB writes but are timed as ordinary paths, so no exception covers
them. In the shift mode every partition port is given 5,000 ps. The
partition sign-off configurations hold the same figures as port limits, so
an SDC file cannot fall below them unnoticed.

Exceptions
==========

The design has no multicycle path. The exceptions are listed in the
following table, and each stands in its SDC file with its reason above it.

=================================================  =========  ================================  ================
Exception                                          Levels     Paths                             Modes
=================================================  =========  ================================  ================
``set_case_analysis 0`` on ``scan_en``             all        every scan flop and clock gate    ``func``
``set_case_analysis 1`` on ``scan_en``             all        every scan flop and clock gate    ``shift``
``set_max_delay -ignore_clock_latency 1176``       top        from ``pclk`` to ``clk``          both
                                                              and from ``clk`` to ``pclk``
``set_false_path -hold``                           top        between ``pclk`` and ``clk``      both
``set_max_delay -ignore_clock_latency 1176``       top        from ``rst_n`` and ``presetn``    both
``set_false_path -hold``                           top        from ``rst_n`` and ``presetn``    both
=================================================  =========  ================================  ================

Every path between the two clocks belongs to the four-phase handshake of
the APB bridge. The request, the acknowledge and the busy level of the
bridge core each pass a two-stage synchronizer, and every other path
carries a held word. The APB slave holds the address, the write data and the
direction in ``pclk`` registers while its request is high, and the bridge
core in the ``clk`` domain takes them only after the request has passed its
two-stage synchronizer. The first stage captures the request at some
``clk`` edge after its launch, and a register that the synchronizer output
enables takes the held words two edges later. A held word that arrives
within one ``clk`` period of its launch is therefore stable at least one
period before it is sampled, whatever the phase between the clocks. The
response words (read data and the abort and error bits) are held by the
bridge core while its acknowledge is high, and the slave takes them behind
a two-stage synchronizer on ``pclk``, so the same bound serves the other
direction with a wider margin. The bound ignores clock latency because the
two trees are not balanced against each other, and the margin of one period
covers their difference. Hold between the clocks is cut, because each
receiving register is a synchronizer first stage or is enabled by one.

``rst_n`` and ``presetn`` clear their reset synchronizers asynchronously,
and the release is synchronized there. Their paths reach the clear pins
of those synchronizers, and ``rst_n`` reaches the APB slave's registers
through the clear of its synchronizer on ``pclk``. One ``clk`` period
bounds the assertion, so that both stages of each synchronizer clear, and
the slave's registers see the reset, within one cycle of the pin.
Removal is cut, because the release is sampled by the synchronizer itself.

The shift mode keeps the functional bounds of 1,176 ps, although both
clocks then run at 10 ns, so that one figure covers both modes. The
partitions have no exception beyond the case analysis, because their reset
input is the synchronized core reset from the top and is timed as an
ordinary input.
