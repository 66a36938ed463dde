Matcher sign-off runs
=====================

The partition is signed off by ``signoff run signoff/coati_matcher.toml`` on
its routed layout (``make coati_matcher-signoff``). Its layout has not
changed since the build of commit 08a8470. The release 1.1 build (commit
44e9bea) repeats that layout and its timing, and passes ``--release`` with
29 checks. Setup is +28.5 ps at SS, and hold +7.9 ps at FF, +16.4 ps at TT
and +26.6 ps at SS. The port registers lie within 27.0 ps of their mean,
the clock skew is 59.9 ps and the insertion 265 ps at SS (285.4 ps of tree
in the routed SS view). Power and drop moved with the full-load workload
of commit 81df07a and the stream window of commit 44e9bea: 36.10 mW and a
drop of 0.128% (0.894 mV), both estimates with the SRAMs' Liberty power.
The die is 18,665 um2 against the locked goal of 17,900 to 18,700 um2.
Scan shift (chains of 1,228 and 1,185 flops) and the four-state reset
check pass.

===========================  ===================================  ========  =======  ======  =====
Run (layout's commit)        Result                               Setup SS  Hold FF  Drop    mW
===========================  ===================================  ========  =======  ======  =====
Release 1.1 (44e9bea)        PASS, 27 checks, 29 with --release   +28.5     +7.9     0.128%  36.1
Release 1.0 (b6e0898)        PASS, 27 checks, 29 with --release   +28.5     +7.9     0.125%  29.4
Build of commit 08a8470      PASS, 27 checks                      +28.5     +7.9     0.125%  29.4
Trial (5fe6f9f)              FAIL, clocks and record              +38.8     +5.9             29.5
Ninth (9ef0271)              PASS, 27 checks                      +84.5     +6.5     0.117%  35.8
Eighth (c93ace8)             PASS, 28 checks                      +84.5     +6.5     0.117%  35.8
Seventh (45fee53)            FAIL, slack                          +84.5     -0.6     0.117%  35.8
Sixth (6c807bf)              FAIL, clocks                         +85.3     +7.1     0.117%  35.8
Fifth (third's layout)       PASS, 28 checks, new limits          +81.8     +9.7     0.135%  35.9
Third and fourth             PASS, 27 and 28 checks               +81.8     +9.7     0.146%  52.9
Second (d0d1a56)             FAIL, equiv, rtl, structure, ir      +77.1     +4.4     0.765%  52.9
First                        FAIL, electrical and ir              +83.9     +1.4     0.723%
===========================  ===================================  ========  =======  ======  =====

Setup and hold are in ps. The builds of commits 7974bf7 and 44795a8 and the
run at commit 4beff24 (``--release``, 29 checks) read the release's figures.
The records below run from the newest to the first run, and the earlier
logbook is in the git history of this file.

Partition clock gates
---------------------

The partition of commit 5fe6f9f (the gate at its clock port, the SRAM gates
and the credit gate) was built in a trial folder. It routed with no marker
and needed no swap, and its whole run failed two checks:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.055644 ns (at most 0.05), g_lane[0].u_lane.g_level[1].u_stage.occupied$_SDFF_PN0_/CLK at 0.3178, mean 0.2622; 1 of 398 port registers over
   fail power_mw: 29.484, recorded as 35.801 (within 0.716)

The record check compared with the figures recorded before the gates. Power
falls from 35.8 to 29.5 mW because the SRAMs' Liberty charges energy
on every clock edge, which now reaches them only with an access. The port
skew miss is level 1's ``occupied`` register of lane 0, a port register of
``rst_n`` through its synchronous reset, whose gate the tree builder had
hung under two delay buffers (99 ps). The tree is now built without that
weighting (record Matcher scan and clock tree), and the build of commit
08a8470 passed with the port registers within 27.0 ps of their mean.

Routed hold miss (seventh and eighth runs)
------------------------------------------

The seventh run failed one shift path by 0.6 ps at FF, from ``node[6]`` to
the scan input of ``node[5]`` in lane 0's level 5. The flop ``node[5]``
stands 73 um from the other registers of its gate, and the clock buffer that
the sixth run gave it stands beside it, so the long wire lies ahead of that
buffer and the flop is clocked later than its scan neighbour. Repair had
left the path 10 ps on estimated wires.

The final stage now swaps cells on routed hold misses to a slower flavour
of the same footprint, with no new routing (``flow/lib/hold_eco.tcl`` of
commit d6561cd, since replaced by ``flow/lib/vt_eco.tcl``). Its passes load
one corner a session, as sign-off does. A first version that wrote the
database from the timing session lost the wires' patches to the extraction,
and sign-off's routing check failed with 8,673 M2 min-area markers. A trial
with both corners in one session read an 18.1 ps hold miss from ``rst_n``
that sign-off does not see. One swap serves:

.. code-block:: text

   coati: 1 cells to swap: setup 337.8 ps, hold 6.5 ps at FF with them
   SIGNOFF PASS coati_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The check pass was seen to fail with a setup margin of 100 ps. In the
eighth run the registers' skew was 97.8 ps, set by the one flop with a
clock buffer of its own, against the plan's aim of staying within the
uncertainty.

One slow clock pin (sixth run)
------------------------------

Commit a15ab9a changed the partition's RTL, so it was built from synthesis in
a fresh folder (clone of commit 6c807bf). The run failed only on the clock
pin of ``node[5]`` in lane 0's level 5, 79.3 ps at TT against 60 ps. The pin
read 65.2 ps at SS on estimated wires, where every other register pin is
under 50 ps. The tree step now gives each register clock pin over 60 ps at
SS on estimated wires a buffer of its own (commit dccfc6c), and the slew
passed in the seventh run (34.1 ps at most).

Corrected limits (fifth run)
----------------------------

The locked limits changed after the fourth run, which had put the third
run's layout into the folder that the top's ``levels`` check reads. The cell
limit became 20,000 cells, a goal holds the outline between 17,900 and
18,700 um2, and nothing is added any more to the SRAMs' power, since their
Liberty already charges 1.345 pJ on every clock edge, about 2.8 mW for each
SRAM clocked every cycle. The same layout passed again, with power down from
52.9 to 35.9 mW (33.9 mW of it the SRAMs') and the drop from 0.146% to
0.135%.

Denser M5 straps (third run)
----------------------------

The second run had failed equiv and rtl (the stitched chains were not listed
under ``[[inserted]]``), structure (``test_mode`` is unread) and ir. Its
worst drop sat at the west ends of the rows beside lane 1's level 1 SRAM,
whose halo held the nearest M5 strap back, so the rails ran 4.9 um to the
next strap. The partition was rebuilt from synthesis:

* The M5 straps run every 2.7 um instead of 5.4 um, and the logic channels
  are 13.4 um wide instead of 14.4 um, so that a strap pair stands just
  inside both ends of every row that ends at an SRAM.
* The SRAMs are placed on the M4 tracks by the macro placement.
* ``[[inserted]]`` lists the stitched chains, and ``[[allow]]`` lists
  ``test_mode``.

The drop fell from 0.765% to 0.146% (1.02 mV), setup rose from +77.1 to
+81.8 ps and hold at FF from +4.4 to +9.7 ps, with the skew at 37 ps and the
insertion 229 ps. Detailed routing took 68 minutes on 8 threads. The scan
shift and four-state checks were not rerun on this netlist.

Slew and SRAM hold margins (first run)
--------------------------------------

The first routed partition met setup and hold in both modes at every corner
and passed placement, grid, routing, DRC and LVS. It failed electrical on
two buffers that placement had added, 2% over the slew limit, and ir at
0.723% at an SRAM clock buffer. Its worst hold endpoint was an SRAM data
input with 1.4 ps to spare:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst place4467/A 0.3257 ns (at most 0.32), place4492/A 0.3253 ns (at most 0.32)
   hold/func/FF  0.001414 ns, cfg_data_q[58]$_DFF_P_/QN to g_lane[1].u_lane.g_level[3].u_stage.u_sram.u_ram/wd_in[58]

The repair at global routing keeps a 20% slew margin (``SLEW_MARGIN``), and
the repair after the tree holds every SRAM input to about 50 ps of hold
slack (record Matcher scan and clock tree, section SRAM clock tap). SRAM
input hold at FF rose from 1.4 to 46.9 ps in the second run, whose scan
shift (chains of 1,219 and 1,220 flops) and four-state checks passed.
