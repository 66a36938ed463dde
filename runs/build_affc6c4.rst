Build of commit affc6c4
=======================

A clean clone of commit affc6c4, build/ a fresh folder under /var/cache,
ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` from 15:17 to about
17:40 UTC. It is not a release: the top's sign-off fails two checks and
the random-payload ratio misses. The commit lowered the top's band from
185.0 to 184.9 um, so that the core's height rounds to 1,399 rows and the
die meets its goal (160,925 against at most 161,000 um2); the build of
commit aac88f4 had missed it by 40 um2 (``runs/build_aac88f4.rst``).

.. code-block:: text

   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 4 items passed, 1267 s
           fail rule/V7.AUX.1: 42 of 'V7 must be inside M7 and M8' at (337.39, 193.29) in coati_sme, (337.47, 193.29) in coati_sme, (337.55, 193.29) in coati_sme and 39 more; stock blocks have none
   FAIL  slack        35 of 36 items passed, 90 s
           fail output_setup/func/SS: -0.045019 ns (at least 0), g_column[3].u_matcher/scan_out[1] to scan_out[7]; 1 of 76 endpoints miss, by 0.04502 ns in all
   SIGNOFF FAIL coati_sme (not signed off): 26 passed; failed: drc, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: flat func SS: worst setup slack: -38.3 ps, g_column[3].u_matcher/u_handoff.handoff_data[33]$_DFF_P_/QN to scan_out[7]
   flat_timing: flat func FF: worst hold slack: 7.5 ps, u_control_slice.data_out[7]$_SDFF_PP0_/QN to g_column[3].u_matcher/g_lane[1].u_lane.u_input.packet_open$_SDFFE_PN0P_/D
   full     workload                3524-4804     7.823     6.435     9.247    23.504    75.183
   random   random_payload          3524-4804     2.459     2.221     4.773     9.453    20.065
   idle     idle                    3764-6964     0.235     0.090     2.344     2.668     0.000
   idle / full load: 11.4% (limit 15%) ok
   random / full load: 40.2% (limit 40%) FAIL

The partition's final netlist is byte for byte that of the build of commit
aac88f4, as its inputs are the same. Only the top moved.

What the misses come from
-------------------------

* V7.AUX.1. The mesh's M8 straps stand on a lattice centred on the die's
  height (``flow/coati_sme/pdn.tcl``). With the die 0.27 um lower the
  lattice moved 0.135 um down, and one VSS strap of M8 now starts at
  y = 193.293 um, 0.03 um below the end of the partitions' M7 straps at
  193.323 um. The grid drew a cut ``via7_8_544_27`` 0.027 um tall there,
  which M7 does not enclose (read from ``6_final.odb``). At 185.0 um the
  strap starts 0.105 um above the strap ends, and the build of commit
  aac88f4 had no such marker. The cause is the height, not the layout.
* Setup at ``scan_out[7]``. The path runs from partition 3's chain end to
  the west edge, about 330 um. The tree step wanted the partition pins at
  209.3 ps, since the registers' mean arrival came out at 517.7 ps (541.5 ps
  in the build of commit aac88f4), and no feed point reached partition 3
  sooner than 93.8 ps after that (71.0 ps before). The partition's pin
  drove 35.8 fF to the first buffer, against 16.4 fF, and the output came
  0.488 ns after the clock. In the build of commit aac88f4 the same path
  met by a few ps. The Vt step found no cell left to swap on it
  (``5_4_vt_setup.log``: "scan_out[7]: no cell left to swap on its worst
  path").
* Power. Random payload drew 9.453 mW against 9.318 and idle 2.668 against
  2.557, nearly all of it clock (4.773 against 4.627 mW, idle 2.344
  against 2.232). The tree step inserted 1,092 hold buffers against 978
  and 69 delay buffers below gates against 64. Full load rose by 0.11 mW,
  from 23.393 to 23.504 mW. The same RTL and partition gave 39.8%
  and 40.2% on two top layouts that differ by one row of height, so the
  ratio's margin of 0.2 points is within what a layout change moves.

What followed
-------------

Commit c3111e4 puts the band back at 185.0 um and takes the die's width
from the channels, 11.9 um in place of 12.0 (the plan allows at most
12 um): 424.548 x 379.08 um, 160,938 um2. The mesh's M8 lattice is then
that of the build of commit aac88f4. ``scan_out`` gets 50 ps of external
delay in functional operation, as ``scan_in`` has: each bit follows the
last flop of its chain, carries nothing in functional operation and is
timed at the shift period in ``scan_shift``. No change was made for the
power ratio's spread from layout to layout.
