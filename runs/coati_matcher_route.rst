Matcher routing
===============

The partition routes on M2 to M6. Its first global route ended with no
overflow at 12.7% of the resources, and every detailed route since the
SRAMs stand on the M4 tracks has ended with no violation. In the builds of
commits 9ef0271 and 08a8470, detailed routing took 52 min at eight
threads. The records below run from
the newest change to the first. The earlier logbook is in the git history
of this file.

Routing time
------------

The first routes took 55 to 68 minutes on 8 threads, most of it in detailed
routing, whose first three iterations took 10 to 17 minutes each. That is
slow for about 11,000 cells, and the cause was not looked into.

=================================================  ==========================  ==================================  =======
Run                                                Global route                Detailed route                      Time
=================================================  ==========================  ==================================  =======
1                                                  no overflow, WNS +54.6 ps   DRT-0255 in the first iteration     5 min
2, SRAMs on the M4 tracks                          no overflow, WNS +54.6 ps   4,043, 561, 345, 5 and 0            55 min
3, with the SRAM hold margin and slew margin       no overflow, WNS +49.6 ps   4,043, 565, 371, 4 and 0            59 min
=================================================  ==========================  ==================================  =======

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              375363        101023           26.91%             0 /  0 /  0
   Total          1590124        201998           12.70%             0 /  0 /  0

SRAM pins off their tracks
--------------------------

The first detailed route stopped in its first iteration:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term g_lane\[1\].u_lane.g_level\[5\].u_stage.u_sram.u_ram/rd_out[9]
   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[0\].u_lane.g_level\[4\].u_stage.u_sram.rdata\[9\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

Every failing route box lay on the east edge of lane 0's outer SRAM column,
where the two lower SRAMs, mirrored, have their pins. The fakeram pins are
24 nm squares on M4, drawn on the M4 track grid of the macro's own origin.
The macro rows stood on the 0.27 um row grid, so the lower two rows sat 12
and 6 nm off the 48 nm M4 pitch and only the top row was on track. A trial
that moved the eight lower SRAMs onto the track grid passed the point of
failure. The clock tree step then made that move, and since the third
sign-off run the macro placement (``macros.tcl``) puts the SRAMs on the M4
tracks. Why only lane 0's outer column failed, when the other lower SRAMs
were just as far off, was not settled.
