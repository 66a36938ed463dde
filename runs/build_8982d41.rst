Build of commit 8982d41
=======================

This build lays out the level stage whose SRAM address is the configuration
address alone during a write (commit cc810de), and signs off both levels in
both modes. It ran in the build folder of the build of commit d371db7
(``runs/build_d371db7.rst``), whose stages are redone when the content of
their inputs changes. Every run was ``make -j3 -k signoff
SIGNOFF_FLAGS=--record`` in a clone fast-forwarded to the commit named.

* Commit cc810de, from 15:17 UTC. The partition ran from synthesis and was
  routed. Its sign-off read SIGNOFF FAIL on goals alone: the die came to
  18,723 um2 against the frozen outline's 18,700 um2 (setup +29.8 ps at SS,
  hold +7.6 ps at FF). The run was stopped at 15:58.
* Commit db56adb, which sets the partition's outline at 52.2% utilization,
  from 15:59. The partition ran from its floorplan and the top from
  synthesis. The partition read SIGNOFF PASS. The top read SIGNOFF FAIL at
  18:49 on lvs (``coati_matcher is not drawn as in its library``) and drc
  (48 markers of M6.AUX.3, M6 may not bend), and passed every other
  check. Both came from the GDS merge, which joins cells of one name: the
  partition's copies of the library cells drew their shapes twice, and the
  partition's via ``VIA56_3_2_66_58``, whose M6 is 0.188 um tall, took the
  shapes of the top's via of that name, 0.202 um tall, which stood 6 nm
  beyond the partition's M6 strap. A copy of the layout was merged again by
  hand with the copy that ``scripts/merge_copy.py`` writes, and sign-off's
  lvs passed on it.
* Commit 8982d41, which makes that copy part of the top's final stage, from
  19:28. Only the top's final stage and what follows it ran again; the
  partition's sign-off ran again with the same result.

Commit 2ecc426, between them, gave the ingress inputs 25 ps of extra hold
margin in the top's repair after global routing. Commit 257c935 takes it
back, since sign-off read the ingress paths above the worst hold path
without it. Its run was stopped during detailed routing and left nothing
in this build.

The partition
-------------

.. code-block:: text

   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================  ================================  ===============================
Figure                    Build of commit 8982d41           Build of commit d371db7
========================  ================================  ===============================
Setup (SS / TT / FF)      +43.0 / +193.4 / +274.3 ps        +25.6 / +177.8 / +245.4 ps
Hold (FF / TT / SS)       +4.4 / +8.6 / +10.7 ps            +6.1 / +14.5 / +20.9 ps
Die                       96.768 x 192.510 um, 18,629 um2   96.930 x 192.780 um, 18,686 um2
Cells at synthesis        10,095                            10,033
Drop at full load         0.141% (0.99 mV) at 36.2 mW       0.140% at 36.1 mW
Port skew and skew        38.6 and 79.5 ps (slew 48.8 ps)   27.3 and 52.2 ps
Mutants, coverage         30 of 30, 20 of 20; 100% and      30 of 30, 20 of 20; 100% and
                          100%                              100%
========================  ================================  ===============================

Global routing read +2.3 ps of setup and +9.4 ps of hold. The Vt step made
no swap: the check pass read +40.3 ps of setup at SS, and the hold pass
+4.4 ps at FF, above its 3 ps margin. Both modes give the same hold, on
``g_lane[1].u_lane.g_level[1].u_stage.ended`` to
``u_handoff.g_entry[5].walk[4]`` (a scan path).

The top
-------

The tree step put the registers' mean arrival at 506.9 ps at SS after the
gate balance. Hold repair inserted 950 buffers after the tree and 780 at
global routing. Global routing read +1.2 ps of setup and +10.0 ps of hold,
and detailed routing ended with no violations after 57 minutes.

In the top's Vt step:

* The setup pass took setup at SS from +6.8 to +12.9 ps with 2 swaps.
* The slew pass found no pin over its limit.
* The hold pass at FF went from -6.5 to -4.6 ps with 101 swaps, and the
  clock-branch step took 25 clock buffers one flavour faster, which left
  -2.9 ps by the flow's timing on ``s_axis_tdata[5]`` to
  ``u_ingress.captured[5]``. 84 more cells were slowed on paths from the
  partitions.
* The check pass read setup +12.9 ps and hold +21.7 ps at SS, with 212
  swaps in all.

.. code-block:: text

   SIGNOFF PASS coati_sme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

========================  ================================  ===============================
Figure                    Build of commit 8982d41           Build of commit d371db7
========================  ================================  ===============================
Setup, func               +12.9 / +260.7 / +331.2 ps        +10.1 / +253.0 / +331.3 ps
(SS / TT / FF)
Hold, func                +8.2 / +15.0 / +21.7 ps           +0.3 / +16.2 / +19.4 ps
(FF / TT / SS)
Shift mode                setup +3,856.5 ps (SS), hold      setup +3,878.9 ps (SS), hold
                          +8.2 ps (FF)                      +0.3 ps (FF)
Die                       423.900 x 378.810 um              424.548 x 379.080 um
Drop at full load         1.078% (7.55 mV) at 173.0 mW      1.078% (7.55 mV) at 172.3 mW
Port skew, skew, slew     41.4, 96.2 and 41.2 ps            17.5, 71.0 and 46.1 ps
Cells                     29,414 at synthesis, 34,045       29,414 at synthesis, 33,576
                          placed                            placed
Mutants                   27 of 30, 19 of 20                27 of 30, 19 of 20
Coverage                  99.42% lines, 98.80% branches     99.42% lines, 98.80% branches
========================  ================================  ===============================

Setup at SS is set by the pattern table's address in the report merge
(``u_report_merge.grant_mask[1]`` to
``u_report_merge.u_pattern_table.u_ram/addr_in[4]``). Hold at FF is
+8.2 ps, on ``u_reset_bridge.u_core_sync.sync_out[0]`` to
``u_reset_bridge.core_state[0]``. Sign-off read the ingress paths that the
flow's Vt step left at -2.9 ps above that worst path: the two timings
differ on them by more than 11 ps, in the other direction from the build of
commit d371db7, and the cause was not traced.

The mutant survivors are draws 3, 9 and 12 and control draw 106, as in the
build of commit d371db7. The coverage figures include the three runs of the
timed core reset bench.

Project checks
--------------

* Flat timing fails hold at FF in both modes by 0.7 ps, on
  ``u_core_reset.partition_rst_n[3]`` to
  ``g_column[3].u_matcher/u_handoff.tail[3]``, a path into a partition that
  the top's sign-off reads from the partition's view at +8.2 ps or more.
  Setup passes (+12.3 ps at SS), and so does hold at SS (+18.4 ps). Inside
  a partition the worst hold is +4.4 ps, as alone.
* Power ratios: random payload 39.5% (9.346 of 23.666 mW) and idle 11.3%
  (2.669 mW). The ratio is within 40% but short of the 38% aim, as in the
  earlier builds (``runs/coati_sme_power.rst``).
* Scan shift (ten chains, 8,616 cycles) and four-state reset pass at the
  top; ``s_axis_tready`` is 0 from reset cycle 4 and rises 4 cycles after
  the release.
* IR at 1.25 x full load: the top's worst node 1.33% (VSS, 9.31 mV) and the
  partition's own 0.18%, at most 1.51% together.
* SLVT share 7.88% of the top's logic cells, 7.57% of the partition's,
  7.70% of the engine's.
* Bump feed points and the final floorplan pass. The hand-off views were
  written again (``runs/handoff_views.rst``, ``runs/arrival_gaps.rst``).
* These checks, the IR maps, the pictures and the hand-off record ran by
  hand in the build folder after the top's sign-off, with the make targets
  that the sign-off run calls, and the make run was stopped there. Its
  flat timing target had failed.

Not run: ``signoff run --release`` (this build is not a release), and
``signoff lock``, which reads N/A in the build folder and passes in the
project (3 of 3 items).
