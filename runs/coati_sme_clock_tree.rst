Engine top clock tree
=====================

The top's ``core_clk`` tree is built by the tree step of the design plan,
section Clock trees. The scan stage splits the large clock gates and places
each copy at its registers' middle. The tree builder takes the gates as
sinks, and the step then balances the gated branches, hangs every partition
and SRAM clock pin and every early group of ungated registers on a branch
built to its wanted arrival, and buffers slow clock pins. Both release
builds (commits b6e0898 and 44e9bea) repeat the tree of the build of
commit 7974bf7. The figures below are release 1.1's, but for the
last row, an estimate at the tree step.

===============================================  ===========================  =================
Current tree (release build unless stated)       Value                        Limit or aim
===============================================  ===========================  =================
Port registers against their mean at SS          within 30.3 ps               50 ps
Clock skew, clock pin slew                       79.9 ps, at most 43.6 ps     slew 60 ps
Hold buffers (after the tree, at global route)   1,255 (1,046, 209)           aim 10 times fewer
Top flops at SS, flat (release 1.1)              424.2 to 509.7 ps            aim 50 ps spread
Partition flops at SS, flat (same build)         399.5 to 534.4 ps
Partition 3's clock pin, estimated wires         58.6 ps late                 25 ps
===============================================  ===========================  =================

Both aims of the plan are missed. The spread is not within 50 ps, and the
hold buffers are not an order of magnitude under the stock tree's 2,545 to
4,159. ``scripts/clock_spread.py`` (``make clock-spread``) walks the tree
from the clock port and counts the hold buffers by the endpoints that they
reach. It was seen to fail on a missing database, a missing clock port,
constraints without ``core_clk``, a SPEF cut to its first third, and records
with an extra line or no flop. The records below run from the newest change
to the first. The earlier logbook, with the stock tree's tables by branch,
unit and depth, is in the git history of this file.

Late partition pins
-------------------

With the partition's views on their extracted wires (285.4 ps of partition
tree at SS), the tree step of the build of commit af6155e wanted the
partition pins at 234 ps. Partition 3's pin, about 510 um of wire from the
``core_clk`` port, could not be reached in time from any feed point, and
the step stopped. Since commit af6155e it keeps the earliest branch for a
late partition pin and reports how late it is, and an early pin still stops
the step:

.. code-block:: text

   coati: g_column\[3\].u_matcher/core_clk fed from net14148 (145.9 ps, 189 um away) through 2 buffers: 58.6 ps off
   coati: partition and SRAM clock pins within 9.2 ps of their wanted arrivals, partition pins that no feed point reaches in time at most 58.6 ps late

Partition 3's registers are clocked about 45 ps after the top's in flat
timing, and its chains reach ``scan_out`` late at global routing (record
Engine back end, section Build of commit af6155e from the top's tree step).

Slow gate clock pins
--------------------

The tree step of commit 24f66e1 moves a late gate up the tree only onto a
driver within 20 um. It still left one gate's clock pin with 115.3 ps of
slew at SS, driven from a leaf buffer 128 um away. Commit 44d437f gives such
a gate a buffer of its own before the balance, and the largest gate clock
slew at SS fell to 53.9 ps. At global routing of the build of commit
08a8470:

.. code-block:: text

   coati: partition and SRAM clock pins within 12.3 ps of their wanted arrivals
   8303 top flops from 493.2 to 588.2 ps, spread 95.0 ps, mean 528.8 ps
   Hold buffers (hold<N>) by the endpoint classes behind them: 1326 in all

The gated branches lay within 30 ps of the mean. The ungated registers and
one copy of the arbiter's gate set the ends (61.3 ps without them). Of the
hold buffers, 984 reach top flops' data inputs, most of them on paths
between branches at the two ends.

The tree step on the rebuilt partition
--------------------------------------

The partition rebuilt on commit a15ab9a has a deeper tree (223.9 ps at SS
in its view against 197.4 ps), and the fresh build's placement clocks the
top's registers earlier, so the far partitions' pins were wanted at
259.8 ps, with the earliest feed points near them about 187 um away at
147.9 ps. With a buffer beside the pin, partition 3's branch landed 43.6 ps
late against its 25 ps bound. Commit 45fee53 gives partition branches no
buffer beside the pin, and buffers slow clock pins before the ungated
groups move, because three capture registers buffered afterwards had landed
70 ps late. On trial 7 the partition pins then landed from 11.2 ps early to
23.1 ps late.

Trial 7's tree step gave top flops from 469.7 to 549.7 ps (80.0 ps) and
2,191 hold buffers, 757 of them on the partitions' ``report_data`` outputs,
across two unshared branches of about 280 ps at FF. Trial 8, which measured
every gate's error before any move in a round, did not converge (103.8 ps,
2,274 hold buffers) and was not kept.

Gates split before the chains
-----------------------------

Two trials started from the placement of the build on commit 03927a1.
Trial 4 used the finer late move of commit 80ce34f, in which a gate moved up
a level takes small buffers back at once for what the move gave beyond its
lateness. Trial 5 also split the large clock gates before stitching the
chains (commit a0b86bc).

==========================================  ===================  ===========  ===========
Figure                                      Trial 3 (previous)   Trial 4      Trial 5
==========================================  ===================  ===========  ===========
Spread of the top flops, tree step          124.9 ps             82.8 ps      96.4 ps
Hold buffers at the tree step               1,889                2,321        1,517
Of them reaching scan inputs only           939                  794          272
Hold buffers after global routing           2,270                2,443        1,799
==========================================  ===================  ===========  ===========

Each large gate had been split after its registers were stitched as one
group, so the serpentine crossed between its copies at every band. On trial
4's global-route database 840 of chain 8's steps joined registers of
different gates, and 633 of those needed hold buffers. Splitting the gates
first left 256 such steps, 164 with hold buffers. Both changes are kept. On
trial 5 the SRAM clock pin of ``g_deep[3]`` had 198.2 ps of slew from a
repeater 99.5 um away, so every branch whose pin lies over 20 um from its
feed point now ends on a buffer beside the pin.

Balancing the gated branches
----------------------------

The build on commit 03927a1 was the first with the designed tree. Its 100
gates became 241, the partition pins landed within 9.0 ps of their wanted
arrival, and 17 ungated groups moved from 477 to 592 ps into 525 to 546 ps
against a mean of 535.6 ps. Its flops still spread over 132.5 ps with 2,758
hold buffers, because the gates' own clock pins were spread over 159 ps by
the tree builder's coarse delay buffers above them.

Commit 97baa65 balances the gated branches after the tree, with small
buffers at early gates' clock pins and late gates one tree level up, in four
rounds against one mean. A branch that moves a whole level (30 to 40 ps)
overshoots the 15 ps window, so two branches still set the ends.

===============================================  =====================  =====================
Same placement, tree step                        Without the balance    With it (trial 3)
===============================================  =====================  =====================
Spread without two branches at each end          107.6 ps               65.5 ps
Hold buffers at the tree step                    2,443                  1,889
Hold buffers after global routing                2,758                  2,270
===============================================  =====================  =====================

The designed tree
-----------------

The build on commit 1c90472 used the tree builder alone, with the partition
and SRAM clock pins hung on buffers of their own beside the tree's drivers.
Its flops were clocked over 166.3 ps on the final layout (468.2 to 634.6 ps
at SS), with 3,606 hold buffers. The gated branches set the spread, not the
wires to the flops. The gates' clock pins spread over 295 ps, the gates and
the trees below them added 21 to 284 ps (the report merge's gate alone drove
1,397 flops through five levels of buffers), and the builder's latency
balancing left 166 ps. The SRAMs' clock buffers stood 73 to 184 um from
their pins, with 129 to 289 ps of slew, and 1,189 hold buffers reached an
SRAM input. Not measured: the fast corner, ``egress_clk`` and the
partitions' own skew.

The designed tree was tried on a copy of that stitched placement:

=========================================  ==================  ====================  ===================
Tree stage, estimated wires                Tree builder alone  Gates split, pins     Ungated flops
                                                               on branches           behind patch buffers
=========================================  ==================  ====================  ===================
Top flops' mean arrival                    624.0 ps            483.4 ps              627.6 ps
Spread without the 20 ungated flops                            56.9 ps               87.4 ps
Partition pins against wanted              -69.7 to +27.9 ps   -10.7 to +7.5 ps      -6.8 to +5.8 ps
Hold buffers at the tree step              2,797               1,885                 1,669
=========================================  ==================  ====================  ===================

The patch buffers, meant to make the ungated flops a branch like a gate's,
raised the whole tree by 144 ps and widened the gated flops' spread, so
they were not kept, and the ungated groups later got branches of their own.

Partition and SRAM buffers beside the tree's drivers
----------------------------------------------------

In the first build the tree builder put the partitions' clock pins and the
gates on one macro tree, and timing after repair was 481.6 ps short. The
flow then hung the partitions and SRAMs on buffers of their own after the
tree. A skew of 495 ps read off that build was the fast corner's minimum
column of ``report_clock_latency`` in a session with both corners loaded,
and is withdrawn. On the rebuild's stitched database the flops spread over
166.6 ps with the builder alone and 165.1 ps with the buffers beside the
tree's drivers (commit 652d5ed), which moved the flops' mean 16 ps instead
of 38 ps with the buffers beside the pins. In the rebuild on the frozen RTL
the partitions' registers landed within 22 ps of the top registers' mean,
with 2,545 hold buffers.
