Matcher scan and clock tree
===========================

The partition's scan stage stitches two chains with the flops of each clock
gate kept together and builds a buffer tree for ``scan_en``. Its clock
enters through one gate at the port, and every sink of the tree below it is
a clock gate, each SRAM's gate hung beside its SRAM. The tree builder runs
with ``-no_insertion_delay`` (``CTS_ARGS`` in
``flow/coati_matcher/backend_config.mk``). In the release build the port
registers lie within 27.0 ps of their mean at SS, the skew is 59.9 ps and
the tree is 285.4 ps deep in the routed SS view. The records below run from
the newest change to the first. The earlier logbook is in the git history
of this file.

Tree without insertion-delay weighting
--------------------------------------

Once the partition, SRAM and credit gates were in (commit 5fe6f9f), every
sink of the tree was a gate. The tree builder weighs each sink that drives a
tree of its own by that tree's depth and adds delay buffers above the
shallow ones, so the weighing only moved the gates' registers apart, and
sign-off read a port skew of 55.6 ps against 50 ps (record Matcher sign-off
runs). A
trial of the tree stage on the same placement, on estimated wires at SS:

.. code-block:: text

   tree builder                 delay buffers  registers' arrival, mean (min to max)  over 50 ps from the mean  tree above the gates
   gates weighed by depth             9              309.5 ps (266.3 to 367.8)                 15                 0.265 mW a copy
   -no_insertion_delay                0              313.8 ps (278.5 to 358.5)                  0                 0.224 mW a copy

Its global route met timing after repair (worst slack 2.2 ps in the route's
report, at the credit gate's enable from ``report_ready``). The setting is
kept (commit 6244488), and the routed port registers came within 27.0 ps of
their mean in the build of commit 08a8470.

SRAM clock tap
--------------

After the first routed partition, whose worst hold endpoint was an SRAM
data input with 1.4 ps to spare, the repair after the tree holds every SRAM
input to about 50 ps of hold slack through a hold uncertainty of 58 ps on
the SRAM clock pins, since the SRAM views are typical only. To make that
margin cheap, each SRAM clock buffer took its input one level above the leaf
net, which clocked the top-row SRAMs about 80 ps before the registers' mean
and the lower ones up to 50 ps after it. The tree step then inserted 691
hold buffers instead of 398. Since commit 07a1785 each SRAM's own clock gate
stands where its clock buffer stood.

SRAM clocks, chain order and scan enable
----------------------------------------

Four runs from the placed partition (``3_place.odb``) through scan
stitching, the tree and repair on placement parasitics decided the scan
enable, the chain order and the SRAM clocks. Setup is at the slow corner and
hold at the fast corner.

=====  =====================================================  =============  ========  ============
Run    Change                                                 Setup WNS      Hold WNS  Hold buffers
=====  =====================================================  =============  ========  ============
1      stock order, unbuffered ``scan_en``                    -6,955.3 ps    10.0 ps   2,479
2      ``scan_en`` tree                                       -57.8 ps (SE)  10.0 ps   2,004
3      chains by clock gate, setup from ``scan_en`` left out  +9.4 ps        10.1 ps   1,746
4      a buffer at each SRAM clock pin                        +87.3 ps       10.0 ps   398
=====  =====================================================  =============  ========  ============

In the first run the 2,499 failing endpoints were the flops' and gates' SE
pins, all on the ``scan_en`` port's net with no buffer. The functional
constraints hold ``scan_en`` at 0, so placement never buffered the net, and
the flow leaves it free after the tree so that hold repair sees the shift
paths:

.. code-block:: text

   [INFO RSZ-0094] Found 2499 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 2479 hold buffers.
   worst slack max -6955.3

The stitching stage now puts a port buffer on ``scan_en`` and runs
``repair_design`` with the case analysis lifted (47 buffers). Setup from
``scan_en`` is not repaired at the functional period, since the enable only
changes between shift and capture.

With the enable buffered, 1,515 of the second run's hold buffers stood in
front of SI pins, because a plain serpentine by location put neighbours
behind different gates, whose branches differ by up to about 200 ps. The
stitcher now keeps each gate's flops together, splits the 60 gate groups
between the two chains by centroid, and crosses each group in a serpentine.
The chains grew from about 2,500 to about 5,000 um of wire each, and the SI
hold buffers fell from 1,515 to 38.

In the third run each SRAM pin went straight onto the nearest leaf net, up to
97 um from its driver, and 1,746 hold buffers went in, most on the SRAMs'
data and address pins. The fourth run gave each SRAM pin a BUFx4 beside it.
The SRAMs of the top row were then clocked at 222 to 234 ps at SS and the
lower ones at 292 to 324 ps, against a mean register latency of 267 ps.
