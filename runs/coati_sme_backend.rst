Engine back end
===============

The top (``coati_sme``) is built from its placed database through scan
stitching, the designed clock tree, global and detailed routing, and a final
stage that swaps threshold-voltage flavours on the routed database without
new routing (``make coati_sme-final``). It is timed on the partition's
routed views. The latest figures are those of the release 1.1 build
(commit 44e9bea, ``runs/release_1_1.rst``), a clean build whose layout
repeats that of the build of commit e5ff5b1, and of release 1.0 (commit
b6e0898).

==========================================  =============================  =============================
Figure                                      Release 1.0 (b6e0898)          Release 1.1 (44e9bea)
==========================================  =============================  =============================
Sign-off in the build                       SIGNOFF PASS, 28 checks        SIGNOFF PASS, 28 checks
``signoff run --release``                   SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
Setup WNS at SS, TT, FF (ps)                +11.6 at SS                    +11.6, +104.8, +154.7
Hold WNS at FF, TT, SS (ps)                 +8.0 at FF                     +8.0, +14.6, +22.2
Flat timing, setup SS and hold FF (ps)      +11.1, -1.0 (a miss)           +11.1, +0.8
Final-stage swaps, setup and hold           4 and 2                        4 and 2, then 208 at 28 ps
Sign-off power, static drop                 140.8 mW, 0.991% (6.94 mV)     172.7 mW, 1.075% (7.53 mV)
Placed cells, die, hold buffers             34,029, 160,876 um2, 1,255     the same
Power ratios, random payload and idle       41.4% (a miss), 12.4%          35.7%, 10.7% (new full load)
==========================================  =============================  =============================

The build of commit e5ff5b1 gave release 1.1's timing on the same layout,
with 208 swaps at a margin of 23 ps; the release's hold pass takes 28 ps
from the partition's arrival list and makes the same swaps.

The release build's other corners are those of the build of commit 7974bf7,
whose layout it repeats (setup +104.8 ps at TT and +154.7 ps at FF, hold
+14.3 ps at TT and +22.2 ps at SS). Whole sign-off runs are listed in the
record Engine top sign-off. The records below run from the newest build to
the first, and the earlier logbook is in the git history of this file.

Build of commit e5ff5b1
-----------------------

In the release build, flat timing missed hold at FF by 1.0 ps in both modes
on one path from partition 2's ``report_data[16]`` into
``u_report_merge.spare_bundle[1][16]``, which sign-off read at +13.3 ps
through the partition's view. With the clock expanded in both sessions, the
two reports bring the clock to the partition alike (96.4 ps at its pin,
100.0 ps at its first gate flat), so the 14.7 ps between them lies in the
view. ``write_timing_model`` writes one table for each arc, at the latest
arrival, and the top times hold against it:

.. code-block:: text

   report_data[16], rising: earliest 188.7 ps (clock tree 133.3 ps), latest 200.9 ps (clock tree 143.3 ps)
   coati_matcher_FF.lib, report_data[16] from core_clk: cell_rise 204.6 ps, cell_fall 205.0 ps at 2.88 fF

The view's arc reads 194.5 ps at the top (0.95 of 204.6 ps), where flat
timing reaches the output buffer 176.2 ps after the gate. At nominal delay
the view states the output 15.9 ps after the earliest arrival, 15.1 ps under
the top's early derate of 0.95, so hold on any path that a partition launches
reads about 15 ps better through the view than flat, and setup no better.
Two earlier readings were wrong, a double derate in the views and the top's
lumped load at the partition's clock pin (section Release build of commit
b6e0898).

Commit e5ff5b1 runs the top's hold pass from ``flow/coati_sme/vt_hold.tcl``.
After the ordinary hold pass it sets every startpoint other than a
partition's output false for hold, in that session alone, and swaps cells on
the paths under the top's hold margin plus 15 ps (23 ps), in two rounds.
Cells on paths under 30 ps at SS stay protected for setup.

.. code-block:: text

   coati: round 1 on paths from the partitions: 93 swaps
   coati: round 2 on paths from the partitions: 115 swaps
   coati: after the swaps at SS: setup 11.6 ps (the setup pass reached 11.6), hold 22.2 ps
   flat func FF: worst hold slack: 0.8 ps, g_column[2].u_matcher/u_handoff.handoff_data[19]$_DFF_P_/QN to u_handoff_arbiter.spare[2][19]$_DFFE_PP_/D

A clean clone of commit 44795a8 (the release's design with comments and
records after it) ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` (17:52
to 20:29 UTC) and repeated the release's figures. The same folder then took
commit e5ff5b1, and the same make (20:47 to 21:44) redid the top's final
stage and everything after it. The first final stage had written its swaps
over ``5_route.odb``, so that file was restored from a copy taken when
routing ended, and commit 5ced0f5 makes the final stages do so themselves.
The table at the head of this file is the before and after of this change.

Scan shift, four-state reset, SLVT share, the final floorplan and the IR
maps pass, and ``make`` ended with exit code 2 on the two power-ratio
targets alone. ``signoff run --release`` (22:17 UTC) read SIGNOFF PASS with
29 checks and record 19 of 19. Lock was not applicable in the build folder,
which has no lock beside it, and ``signoff lock`` in the project reads LOCK
PASS.

Of the 205 endpoints under 23 ps, 100 had no cell left to swap (the worst
reads 14.5 ps through the view), and the 0.8 ps left flat is on a path with
no cell to swap. A delay cell, which is a routing change, and views that
state the earliest clock-to-output were not tried. No clean build of
commit e5ff5b1 or later has been run, and the unchanged partition was not
run with ``--release`` again.

Release build of commit b6e0898
-------------------------------

Commit b6e0898 writes the partition's views with the derates unset and
gives the top's threshold-voltage repair its own margins, hold swaps to 8 ps
at FF with every cell on a path under 30 ps at SS kept from them. It was
built from a ``git clone`` in a fresh folder (``make -j3 -k signoff``,
11:38 to 14:00 UTC). Every stage up to the top's routed database repeated
the build of commit 7974bf7, the views' tables included, and the hold pass
then swapped two cells, from +4.2 to +8.0 ps at FF. The release record is
``runs/release_1_0.rst``.

.. code-block:: text

   coati: 2 cells to swap: setup 166.1 ps, hold 8.0 ps at FF with them

Flat timing kept its 1.0 ps miss, which the hold pass did not see since the
view reads the path at +13.3 ps. This build's record put the gap down to the
view's lumped clock pin, where the top drives 8.8 fF with 51.7 ps of slew
and flat timing sees 20.3 fF with 13.1 ps. That reading was wrong (section
Build of commit e5ff5b1).

A trial on commit 7974bf7 was not kept (``runs.csv``,
``coati_sme_signoff_trial_802ba60``). It set early derates of 0.95/1.05 and
a late one of 1.0 on the views' cells in ``constraints/coati_sme/clocks.sdc``
and an 8 ps hold margin. Flat hold passed, but sign-off's sdc check failed
(``derate/func: coati_matcher -late: under 5%``), and flat setup missed by
7.5 ps at SS on a path that the hold swaps had slowed.

Build of commit 7974bf7 from a clean checkout
---------------------------------------------

This was the first build of one commit from a clean checkout (``git
clone`` and ``make -j2 -k signoff SIGNOFF_FLAGS=--record``). It is the
build of commit af6155e with the 20% capacitance margin of commit 44abd32
and the views code of commit 4beff24. The partition signed off with its
earlier figures. Repair after the top's tree went from -504.9 to -86.1 ps
at SS (``scan_out``, estimates) with 1,046 hold buffers. Global routing
added 209 more, 439 fewer than the build before, and left 86,732 um2 of
cells. Detailed routing at 14 threads took 57 min (11,677, 1,084, 577, 6, 1
and 0 markers after its passes), and the final stage took setup from -40.1
to +11.6 ps with four swaps.

.. code-block:: text

   fail pending/capacitance/*: nothing fails under the pending row coati_sme:electrical:capacitance/*: remove the row

The capacitance margin worked and the pending row went (commit 036be55).
Sign-off read 54.2% utilization and ``scan_out[7]`` at +16.6 ps at SS with
its 500 ps of external delay. Flat timing passed at SS and missed hold at FF
by 1.0 ps on partition 2's ``report_data[16]``, the miss that the two builds
above took on.

==========================================  =====================  =====================
Figure                                      Commit af6155e         Commit 7974bf7
==========================================  =====================  =====================
Largest pin load (limit 23.04 fF)           27.14 fF, a miss       10.5 fF
Hold buffers, placed cells                  1,694, 34,250          1,255, 34,029
Setup at SS, hold at FF                     +14.8 ps, +2.3 ps      +11.6 ps, +4.2 ps
Flat timing, setup SS and hold FF           +12.2 ps, +1.2 ps      +11.1 ps, -1.0 ps
==========================================  =====================  =====================

Build of commit af6155e from the top's tree step
------------------------------------------------

The folder of the build of commit 08a8470 was copied, and ``make -j2 -k
coati_sme-signoff handoff own-checks`` ran on a clone of commit af6155e.
The partition's routed views were written again with their wires (section
Partition views on extracted wires), and the top was rebuilt from its tree
step, with partition 3's clock pin 58.6 ps late (record Engine top clock
tree, section Late partition pins).

Global routing left setup at -83.4 ps on ``scan_out[6]`` and
``scan_out[7]``, the ends of partition 3's chains, which run from its late
pin through the partition (444 to 464 ps) and about 510 um of wire, against
500 ps of external delay. Commit e4af3af cut that delay to 50 ps, but
routing had started on the old constraints, and sign-off met both ports with
500 ps (+20.8 and +71.7 ps at SS). The misses were global-route estimates,
and commit 245b112 restores the 500 ps.

.. code-block:: text

   fail capacitance/func/SS: 1 pins over; worst _42725_/Y 27.14 fF (at most 23.04)

Sign-off failed on that pin alone, an AOI21x1 (no larger AOI21 exists)
driving a buffer 103 um away, 21.7 fF at global routing, so the repair left
it, and 27.1 fF routed. Commit 44abd32 gives ``repair_design`` a 20%
capacitance margin (``CAP_MARGIN``) from the tree step on. Flat timing
passed in both modes, where the build before had missed by 148 ps. The
partition alone, which the flat script shows for comparison, reads hold
-214.6 ps at SS in shift mode because the script holds the flops' scan
enables at 1, and it was left as it is. The own checks passed except the
power ratio (41.3%), with SLVT at 10.29% of the top's logic cells, 5.86% of
the partition's and 7.76% of the engine's.

Partition views on extracted wires
----------------------------------

On the build of commit 08a8470, the top's whole sign-off passed and the
project's flat timing failed on the same layouts:

.. code-block:: text

   SIGNOFF PASS coati_sme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat func SS: worst setup slack: -148.0 ps,
     g_column[3].u_matcher/g_lane[1].u_lane.u_reports.report_valid$_SDFF_PN0_/QN to u_report_merge.u_gate.u_icg_copy_140/ENA

``flow/lib/views.tcl`` extracted the routed partition's wires in its
session and wrote the views, but the timer does not use parasitics that
``extract_parasitics`` leaves in the session, so every net was timed as a
bare pin load. The top's tree hung the partition pins 83 ps too late, the
views stated the outputs 120 to 140 ps too early, and flat hold missed by
6.4 ps at FF. That SIGNOFF PASS is not a sign-off of the design. Commit
1a6a3f8 writes the wires to a SPEF, reads them back, and stops if a loaded
driver has none (with the read-back taken out it stopped on 11,710 such
drivers). Commit 4beff24 moved this into ``flow/lib/views.tcl`` and shares
the check with flat timing in ``flow/lib/parasitics.tcl``. The top's scan
shift (all ten chains) and four-state reset passed on these layouts.

==========================================  =====================  ===========================
Partition SS view, same database            Partition tree (max)   ``report_valid[1]``, 1.44 fF
==========================================  =====================  ===========================
Wires left in the session                   201.9 ps               328.6 ps
Wires written to a SPEF and read back       285.4 ps               465.9 ps
The same with sign-off's own SPEF           285.4 ps               449.9 ps
==========================================  =====================  ===========================

Build of commit 08a8470
-----------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` ran on a clone of commit
08a8470 in a fresh folder, and the partition signed off (record Matcher
sign-off runs). The make was stopped three times to take in the tree-step
changes of commits 9a77a9e, 24f66e1 and 44d437f, each new make pulling the
next commit into the same folder. A router process of a stopped make ran for
an hour beside the next tree step until it was found and stopped before it
wrote anything. The top's detailed routing at 14 threads ended after
2 h 15 min with no marker. The final stage took setup from -36.6 to +2.3 ps
at SS and could not reach its 10 ps target:

.. code-block:: text

   coati: u_report_merge.u_pattern_table.u_ram/addr_in[10]: no cell left to swap on its worst path

A partial sign-off (``--only parasitics,slack,clocks,electrical``) passed,
the pending rows of slack and clocks were removed, and the whole sign-off
and flat timing followed (section Partition views on extracted wires).

Interrupted builds
------------------

``make -j2 -k signoff`` on a clean clone in a fresh folder first stopped on
two faults that only a parallel run from an empty folder shows.
``check-bumps`` read the final layout before it existed (commit 616caa0),
and ORFS's steps within one stage ran side by side (commit 6c807bf runs ORFS
with ``-j1``). The top's tree step later stopped the build on commit 7528c43
(record Engine top clock tree, section The tree step on the rebuilt
partition). From commit 45fee53 the folder went on from the tree steps, and
the top reached global routing at commit c93ace8 (setup +1.2 ps, hold
+9.6 ps). Stages whose inputs had not changed were not run again, so this is
not one uninterrupted ``make signoff``. The build of commit 9ef0271 signed
the partition off and met timing at the top's global routing, and its
detailed routing was stopped after 4 min because the partition's clock gates
replaced that partition.

Threshold-voltage swaps in the final stage
------------------------------------------

Trial 7's routed top missed setup at SS by 19.8 ps on five address inputs of
the pattern table SRAM. On routed wires the SRAM's repeated clock branch is
faster than the tree step's estimate, by more than the registers' branches,
so the SRAM was clocked 88 ps ahead of the registers' mean where 40 ps was
planned:

.. code-block:: text

   clock pins (SS, routed)            arrival ps   tree step's wish (estimated wires)
   8,303 top registers                mean 435.9   mean 483.7
   pattern table SRAM                 348.0        443.7 (mean - 40)

Commit ad2ac25 runs ``flow/lib/vt_eco.tcl`` in the top's final stage. Its
setup pass at SS swaps the largest delay on the worst path to a faster
flavour of the same footprint, one cell a round, until every path reaches
the setup target (10 ps in the make flow), and its hold pass at FF slows
cells that no path under the setup margin uses. A check pass stops the
stage if hold misses at SS or setup falls under the lower of the setup
margin and what the setup pass reached, less 1 ps, and it failed, as it
should, with the setup pass's result replaced by 50 ps and a margin of
100 ps. On trial 7's ``5_route.odb`` with a 5 ps target, eight swaps took
setup to +6.4 ps:

.. code-block:: text

   coati: 8 cells to swap: setup 6.4 ps, hold 3.8 ps at SS with them; 51 cells protected from the hold swaps
   coati: u_ingress.spare[62]$_DFF_P_/SI: no cell left to swap on its worst path

The hold pass ran out of cells on ``scan_in[8]``'s path, which needs delay.
The repair after global routing had left it +9.6 ps on estimated wires, and
the routed layout read -11.5 ps at FF. Commit ad2ac25 therefore lowers the
chain inputs' minimum input delay by 25 ps in the global-route session
alone, so that the repair gives those paths that margin. On trial 7's tree
database the path moved from -13.1 to -39.0 ps on placement estimates, as
meant.

Detailed routing time and the M2 tracks
---------------------------------------

The router spends its time all over the top, not on a few congested spots.
The first pass of the stopped route of the build on commit 03927a1 left
13,491 markers, 8,349 of them on M2 and 3,213 on M3, while M2 carried 26% of
the wire and the global router used under 5% of the resources with the
platform's adjustment of 0.25 on every layer. ``flow/coati_sme/pre_grt.tcl``
gives the global router 0.6 on M2 and 0.45 on M3. Trial 7 routed the top of
commit 45fee53 with them in a scratch folder and finished with no marker
after 2 h 12 min 55 s on 12 threads (18 h 44 min of CPU, about 16 GB).

===========================  ===============================  ===============================
First pass                   Adjustment 0.25 (03927a1)        0.6 on M2, 0.45 on M3 (trial 7)
===========================  ===============================  ===============================
Markers in all, on M2        13,491, 8,349                    10,909, 6,255
Time                         43 min 5 s on 14 threads         41 min 38 s on 12 threads
===========================  ===============================  ===============================

A repair after routing makes the router go over the whole top again. On the
routed top of commit 1c90472, a repair run as the density-fill step's hook
(``flow/lib/eco_final.tcl``, 323 new cells) left 157,178 violations at 20%
of the router's first pass after 8 minutes and was stopped. On a small block
a setup repair that removed a buffer in the routing step's own session
crashed pin access (signal 11 in ``FlexPA::genInstRowPattern``). A repair in
the router's session was used and then dropped by commit c93ace8, because
its extraction took the wires' patches out of the routed database. The final
stage now only swaps cells of the same footprint, so no wire moves.

Flat timing in shift mode
-------------------------

The flat timing check's worst shift-mode setup path on the build of commit
1c90472, -258.4 ps at SS, ran from the ``scan_en`` port to the test enable
of a clock gate in partition 3. The path exists only in the check, which
holds ``scan_en`` at 1 on the flops' SE pins but leaves the gates' SE pins
free (OpenSTA passes no edge through a gate whose SE is held at 1), so the
port's path is timed from the shift mode's 5,000 ps input delay. Sign-off
holds ``scan_en`` by case analysis, and a tester changes it between capture
and shift with cycles to spare.

The path did show a poor net. Repair had drawn the top's ``scan_en`` as a
chain of 35 BUFx24 buffers, 3.7 ns long, reaching partition 3 last. Commit
a0b86bc builds the tree by patches of 24 pins instead (546 buffers in three
levels in the build of commit 45fee53), and flat shift timing later passed
with setup +3,002.7 ps from ``scan_en`` (build of commit 08a8470).

Rebuild on the frozen RTL
-------------------------

The top was built from synthesis on the frozen RTL (commit 58c3ccc) with the
tree hook of commit 652d5ed through global routing (28,941 cells of its own,
no overflow). The one real miss was the ingress clock gate's enable, fed
straight from the ``s_axis_tvalid`` port through two OR gates:

.. code-block:: text

   657.0   register clock, the mean arrival that the port budget counts from
   500.0 1157.0 v input external delay
    69.6 1259.2 v _40316_/Y (OR4x2_ASAP7_75t_SL)
    79.0 1338.2 v _40318_/Y (OR5x2_ASAP7_75t_SL)
         -67.2   slack (VIOLATED)

The gate's clock pin stands 284 ps ahead of the registers' mean, while the
port's 500 ps budget counts from that mean, so an input that enables a gate
in the same cycle has about 280 ps less than the budget suggests. Commit
1c90472 keeps the gate's other enable terms as one net, so that synthesis
joins ``s_axis_tvalid`` in an OR2x2 next to the gate.

==========================================  =====================  ==================================
Figure                                      Commit 58c3ccc         Commit 1c90472
==========================================  =====================  ==================================
Ingress gate enable, global routing, SS     -67.2 ps (the port)    +32.7 ps (the reset register)
Setup WNS and TNS, global routing           -67.2 ps, -67.3 ps     +2.5 ps, 0
Detailed routing                            not started            0 violations, 2 h 32 min, 8 threads
Final layout                                not reached            34,596 logic cells, GDS
==========================================  =====================  ==================================

The first whole sign-off run of the top was made on the layout of commit
1c90472 (record Engine top sign-off).

First build
-----------

The first build took the RTL of commit ea9a1f7 with the flow of commit
2a857c6. The partitions are placed on the top's M5 tracks, since their pins
were drawn on the tracks of the partition's own origin, and the SRAMs on the
M4 tracks. The M8 and M9 mesh is drawn from the bump lattice (72 bumps,
9 x 8), and the feed points are written from it into
``signoff/coati_sme_bumps.toml``:

.. code-block:: text

   bump_sources: 72 pads in 9 columns and 8 rows
   bump_sources: pass: one array at the pitch over the whole die, VDD and VSS in a checkerboard

The bump check failed, as it should, on a copy with one pad's points moved
to the other rail and on a copy with one pad left out. The chains need no
lockup latch, since every flop is clocked on the rising edge of its clock.
Global routing's worst setup slack, -187.1 ps, was on the paths from
``scan_in`` on the west edge to partitions 2 and 3, against an input budget
of 500 ps. ``scan_in`` is held still in functional operation, so commit
e25d7cf sets its functional budget to 50 ps. Repair inserted 4,159 hold
buffers after the tree and 691 after global routing. Detailed routing was
stopped in its second pass, because the reset bridge change and the tree
hook had superseded the netlist and tree, and fill, GDS, sign-off and the
own checks were not run on this build.
