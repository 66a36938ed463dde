Placement of both levels
========================

``make coati_matcher-timing`` and then ``make coati_sme-timing`` take both
levels from the RTL through global and detailed placement with timing
repair, and build the partition's placed views on the way. Timing is on
placement parasitics with ideal clocks, scan flops swapped in and the
sign-off derates and uncertainty, setup at SS and hold at FF. The top is
timed against the partition's placed views and typical-only SRAM views, so
its figures are estimates.

=====================================  ====================  ====================
First placement (after 139c27f)        ``coati_matcher``     ``coati_sme``
=====================================  ====================  ====================
Cells at first synthesis               9,810                 28,859 (own logic)
Flops, clock gates                     2,439, 60             8,304, 100
Die (um)                               96.822 x 192.780      424.386 x 379.080
Utilization, aspect                    51.9%, 1.99           not a target
Placed standard cells, SLVT share      15,648, 4.8%          45,735, 5.3%
``core_clk`` setup WNS, hold WNS       +180.5 ps, -5.5 ps    +1.5 ps, +10.9 ps
``egress_clk`` setup WNS               no such clock         +417.7 ps
=====================================  ====================  ====================

The placed counts hold a tie cell for the scan input of every flop, removed
when the chains are stitched, and the tap cells. ``make check-floorplan``
passed on both placed databases (utilization, aspect, pin sides and layers,
macro orientation, scan flops, partition channels of 12.00 um, the keep-out
free of cells and of wiring below M8), and so did the checks after global
placement. The records below run from the newest run to the first, and the
earlier logbook is in the git history of this file.

Placement on the tracks
-----------------------

The top was placed again with the partitions on the M5 tracks, the SRAMs on
the M4 tracks and the mesh drawn from the bump lattice (commit 2a857c6), on
the partition's views of the 2.7 um strap floorplan. It gave ``core_clk``
+3.9 ps and ``egress_clk`` +419.3 ps at SS, with 54% of the band's rows
used.

Band regions
------------

The placement leaves the feeders of partitions 2 and 3 west of their
partitions (their cells average x = 152 and 160 um, where the partitions
start at 218 and 327 um), pulled towards the distributor's shared beat bus,
and the merge west of the deep levels. Placement regions for the band's
units were tried to follow the plan:

====================================  ===============  ======================================
Figure                                Without regions  With regions
====================================  ===============  ======================================
Failing endpoints before repair       192              1,479
``core_clk`` setup WNS after repair   +0.6 ps          -92.4 ps
Detailed placement                    legal            failed (DPL-0017 in column 0's region)
====================================  ===============  ======================================

Inclusive regions take effect in global placement only through a group of
their cells, and global placement with groups diverged in routability mode
(GPL-0307). The strips above the partitions then held 1,444 cells each,
which detailed placement could not legalize. The regions were taken out, the
rerun gave the first figures again, and the band's unit placement stays a
departure from the plan.

First placement
---------------

The partition's outline comes from its synthesized area at 52% and 1:2, and
its logic channels came out 14.43 um wide. Its worst endpoints are the
configuration fence's paths from the port's 450 ps budget. A level stage,
from one SRAM's clock to the next SRAM's address, has 384 ps of slack:

.. code-block:: text

   239.8  239.8 v g_lane[0].u_lane.g_level[2].u_stage.u_sram.u_ram/rd_out[2] (fakeram_256x64)
    10.8  536.3 ^ g_lane[0].u_lane.g_level[3].u_stage.u_sram.u_ram/addr_in[3] (fakeram_256x64)
          383.7   slack (MET)

The speed mapping left the top's own logic at 30,721 cells, above the
ceiling of 30,000 then, so the top is mapped for area (``ABC_AREA = 1``),
which gave 28,859. The worst paths run into the pattern table's address,
one from the merge's head select and one from the read pointer's
synchronized copy, with 1.5 and 1.7 ps of slack. Hold after the clock tree,
routing and the scan chains were not checked on these databases.

.. image:: coati_matcher_placed.png
   :width: 30%

.. image:: coati_sme_placed.png
   :width: 60%
