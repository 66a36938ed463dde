Matcher scan and clock tree
===========================

These runs took the placed partition (``3_place.odb``) through scan
stitching and the clock tree, with timing repair after the tree on
placement parasitics. Four runs decided the scan enable, the chain order
and the SRAM clocks. Figures are from the repair that follows the tree, at
the slow corner for setup and the fast corner for hold.

Scan enable
-----------

The first run ended far off:

.. code-block:: text

   [INFO RSZ-0094] Found 2499 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2479 hold buffers.
   worst slack max -6955.3

The 2,499 endpoints are the 2,439 flops' SE pins and the 60 clock gates'
SE pins, all on the ``scan_en`` port's net with no buffer. The functional
constraints hold ``scan_en`` at 0, so neither ``buffer_ports`` nor
``repair_design`` touched the net at placement. The flow leaves
``scan_en`` free after the tree so that hold repair sees the shift paths,
and the unbuffered net then timed at several nanoseconds.

The stitching stage now puts a port buffer on ``scan_en`` and runs
``repair_design`` with the case analysis lifted, which built a tree of 47
buffers. Setup from ``scan_en`` is not repaired at the functional period
in the flow, since the enable only changes between shift and capture.

Chain order
-----------

With the enable buffered, the second run still inserted 2,004 hold
buffers, 1,515 of them in front of SI pins. The chains had been stitched
in a plain serpentine by location, so neighbours on a chain often sat
behind different clock gates, whose branches differ by up to about 200 ps.

The stitcher now keeps the flops of each clock gate together: the 60 gate
groups are split between the two chains by centroid, visited down the
half away from the ports and back up the near half, and each group is
crossed in a serpentine that starts next to the previous flop. The chains
grew from about 2,500 to about 5,000 um of wire each, and the SI hold
buffers fell from 1,515 to 38.

SRAM clocks
-----------

The SRAM clock pins are taken off ``core_clk`` before the tree and put
back on the register tree after it. Every register is behind a clock
gate, so the register tree's leaf nets clock gates. In the third run each
SRAM pin went straight onto the nearest leaf net, up to 97 um of wire from
its driver, which made the lower SRAMs late, and 1,746 hold buffers went
in, most of them on the SRAMs' data and address pins. The fourth run
gives each SRAM pin a BUFx4 beside it, driven from that leaf net.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - 1
     - stock order, unbuffered ``scan_en``
     - -6955.3
     - 10.0
     - 2,479
   * - 2
     - ``scan_en`` tree
     - -57.8 (gate SE)
     - 10.0
     - 2,004
   * - 3
     - chains by clock gate, setup from ``scan_en`` left out
     - 9.4
     - 10.1
     - 1,746
   * - 4
     - a buffer at each SRAM clock pin
     - 87.3
     - 10.0
     - 398

After run 4 the mean register latency is 267 ps at the slow corner and
161 ps at the fast one. The SRAMs of the top row (root tables and level 1)
are clocked at 222 to 234 ps and the lower ones at 292 to 324 ps, because
their pins lie 30 to 98 um from the nearest leaf driver. Not tried: a tap
one level higher in the tree, which might bring the lower SRAMs closer to
the others.
