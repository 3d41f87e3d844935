==========================
Engine clock distribution
==========================

.. sectnum::

Cause
=====

The engine of run E7 took its clock tree from the stock builder over all
of the top's registers, with the partitions' pins on a branch of two
buffers and a single wire of up to 330 um. That branch reached the lane
pins at 391 ps at the slow corner, most of it in two stages of 96 and
149 ps on unrepeated wire, so the top's registers had to be delayed to
705 ps to meet the partitions' latency (pin arrival plus the 314 ps that
the lane's view gives). The stock tree over the top's registers, which
stand in an L around the tracker's corner, put its upper buffers beside
the partitions and left leaves from 546 to 739 ps, which 422 leaf delay
buffers closed to 41 ps. Routing did not keep that skew: E7 needed 2,723
hold buffers at the tree and 918 more at global route, and ten of them on
the register read select cost 26.8 ps of setup.

The following lines of E7's clock path to a sequencer register show it.

::

  57.9   84.8 ^ clkbuf_partition_root/Y (BUFx12_ASAP7_75t_R)
  96.3  181.1 ^ wire1612/Y (BUFx16f_ASAP7_75t_SL)
 149.0  330.1 ^ clkbuf_partition_2/Y (BUFx12_ASAP7_75t_R)
 ...
 159.4 1444.8 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_R)
  45.4 1666.0 ^ clkbuf_leaf_79_clk_regs/Y (BUFx12_ASAP7_75t_R)
  30.4 1696.5 ^ clkbuf_leaf_delay_15/Y (BUFx4_ASAP7_75t_R)
  ... four more delay buffers of about 30 ps

Trials
======

The design of the Genova-SRS specification, section Clock distribution,
was reached in six clock-tree trials C1 to C6 on E7's placed database
(``flow/cts.tcl`` up to the tree reports, placement parasitics, slow
corner). They are listed in the following table.

=====  ==========================================================  ===========  ============  ==========
Trial  Structure                                                   Lane pins    Leaves        Leaf
                                                                   (ps)         before        delay
                                                                                balance (ps)  buffers
=====  ==========================================================  ===========  ============  ==========
E7     stock tree from the pin, partition branch after it                391    546 to 739         422
C1     one register root at the registers' centre, trunk                513    469 to 854       1,062
       repeated every 60 um with BUFx12
C2     stock tree with balanced levels, trunk after it                  565    546 to 883       1,035
C3     three register groups, gates one stage ahead of their root       418    200 to 454         577
C4     C3 with each group delayed as a whole                            461    197 to 806         540
C5     gates on a branch of their own, each branch delayed              327    608 to 652         105
C6     C5 with the groups fed from the trunk's centre and split         357    649 to 690         180
=====  ==========================================================  ===========  ============  ==========

In C1 a BUFx12 stage took 45 to 55 ps whatever its wire, so ten stages
cost 513 ps. Longer stages of ``BUFx16f_ASAP7_75t_R`` (at most 170 um)
took the pins to 327 ps in C5. C2 showed that the builder's own level
balance does not mend the spread. In C1 to C4 the registers behind clock
gates arrived up to 330 ps before the others, because a gate's own tree
is two levels deep while a group's is four or five. C5 gives the gates a
branch of their own and delays each branch as a whole to the partitions'
latency, so that the leaves start within 44 ps of each other. C6 feeds the
groups from the centre of the trunk and from the lanes' split, so that
the registers share the trunk with the partitions and the 5% derate falls
only on what lies below the branch point.

A routed trial of C5 reached global route with no overflow and, after
repair, setup +4.1 ps, hold +41.5 ps at the slow corner and +14.6 ps at
the fast corner, with 1,071 and 38 hold buffers in two rounds against
E7's 3,641. It was stopped in detailed routing when C6 replaced it.

Not checked
===========

The trials ran on E7's placement and on the partitions' views of that
pass, so their figures show the structure and not the final build. The
fast corner's balance was not examined in the trials: the flow balances
at the slow corner only.
