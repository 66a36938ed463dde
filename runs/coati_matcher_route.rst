Matcher routing
===============

Global routing of the partition on M2 to M6 ended with no overflow on the
first try, at 12.7% of the routing resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              375363        101023           26.91%             0 /  0 /  0
   M6              299712         11512            3.84%             0 /  0 /  0
   Total          1590124        201998           12.70%             0 /  0 /  0

SRAM pins off their tracks
--------------------------

The first detailed route stopped in its first iteration:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term g_lane\[1\].u_lane.g_level\[5\].u_stage.u_sram.u_ram/rd_out[9]
   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[0\].u_lane.g_level\[4\].u_stage.u_sram.rdata\[9\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
   Error: detail_route.tcl, 54 DRT-0255

Every failing route box lay on the east edge of lane 0's outer SRAM column
(x 16 to 20 um, y 0 to 84 um), where the two lower SRAMs, mirrored, have
their pins. The fakeram pins are 24 nm squares on M4, drawn on the M4 track
grid of the macro's own origin. The macro rows are placed on the 0.27 um
row grid, so the lower two rows (y = 0.54 and 44.55 um) sat 12 and 6 nm off
the 48 nm M4 pitch, and only the top row (y = 88.56 um) was on track. Why
only lane 0's outer column failed, when the other lower SRAMs are just as
far off, was not settled.

A trial that moved the eight lower SRAMs onto the track grid (by -12 and
-6 nm) passed the point of failure with no DRT-0255. The clock tree step
now does the same before the tree is built (``macros_on_tracks M4``). The
SRAMs' supply pins on M4 are 96 nm tall, so the grid's vias, which were
placed before the move, stay inside them, and the grid and LVS checks
pass. The lasting fix belongs in the macro placement of the floorplan:
snap the SRAM rows to 2.16 um, the common multiple of the row height and
the M4 pitch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
     - Time
   * - 1
     - no overflow, WNS +54.6 ps
     - DRT-0255 in the first iteration
     - 5 min to the failure
   * - 2
     - no overflow, WNS +54.6 ps
     - 4,043, 561, 345, 5 and 0 violations in five iterations
     - 55 min
   * - 3, with the SRAM hold margin and slew margin
     - no overflow, WNS +49.6 ps
     - 4,043, 565, 371, 4 and 0 violations
     - 59 min

Detailed routing took most of the back end's time. Its first three
iterations took 10 to 17 minutes each on 8 threads, which is slow for
about 11,000 cells. The cause was not looked into.
