Build of commit baf0ae5
=======================

This build lays out the top again on partition views whose setup and hold
arcs at the inputs are tables measured with the partition's derates and
at the top's slews (``flow/lib/view_checks.tcl``, commits 2f006a5 and
f4dc8b8), and signs off both levels in both modes. It ran in the build
folder of the build of commit 8982d41 (``runs/build_8982d41.rst``), whose
stages are redone when the content of their inputs changes, with ``make
-j3 -k signoff SIGNOFF_FLAGS=--record`` in a clone fast-forwarded to
commit 2f006a5, from 01:01 to about 03:50 UTC.

* The partition's layout did not change. Its placed views were written
  again (``flow/lib/views.tcl`` now shares its loading with the new
  session, and writes the same files), and so the top ran again from
  synthesis.
* The routed views were written with 1 ps of hold and 2 ps of setup guard
  in the tables. Commit f4dc8b8 raised the guard to 2 and 3 ps, and the
  routed views were written again by hand (``make
  coati_matcher-routed-views``) at 01:06, while the top was in global
  placement and before its tree step, which is the first stage that
  reads them (placement reads the views but repairs no hold). The top's
  tree step and every stage after it ran on the views of commit f4dc8b8.
* Commit baf0ae5 adds ``make view-bounds`` and changes no flow input.
  Commit 001e858 sets aside the inputs that a top input port reaches;
  its flat and views sessions ran by hand on the final layouts, and gave
  the figures below.

The views
---------

On the partition of this build, ``write_timing_model`` states the hold
of ``rst_n`` at FF as 81.4 ps (rise) and 89.6 ps (fall) at any slew. The
measured tables read 75.7 to 105.1 ps (rise) and 63.1 to 113.2 ps (fall)
over the grid, guard included, the margin falling as the data slew rises
and rising with the clock slew. A trial in the routed partition's FF view session, after
``write_timing_model`` with the derates unset and the driving cells kept,
read the margins the same way and matched all 416 scalar arcs of the view
within 0.001 ps, so the measurement reads what ``write_timing_model``
reads. It also gave margins for ``scan_en``, which has no arc in the view;
the check session leaves the held test inputs out.
Each corner's view has 416 check arcs (104 inputs, setup and hold, rise
and fall), and every arc that ``write_timing_model`` wrote got its table.

The partition
-------------

.. code-block:: text

   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure is that of the build of commit 8982d41: setup +43.0 ps at
SS, hold +4.4 ps at FF, die 18,629 um2, drop 0.141% at 36.2 mW.

The top
-------

The tree step put the registers' mean arrival at 518.0 ps at SS after the
gate balance; partition 3's clock pin is 69.6 ps later than wanted, since
no feed point reaches it earlier. Hold repair inserted 1,208 buffers after
the tree (950 in the build of commit 8982d41) and 425 at global routing
(780). Global routing read +0.7 ps of setup and +10.0 ps of hold, and
detailed routing ended with no violations after 63 minutes.

In the top's Vt step:

* The setup pass took setup at SS from -11.1 to +11.5 ps with 10 swaps, on
  ``u_egress_fifo.u_read_sync.sync_out[4]`` to the pattern table's address.
* The slew pass took 2 drivers over their limit at SS to SLVT.
* The hold pass at FF went from -0.2 to +1.9 ps with 77 swaps, and the
  clock-branch step took 6 clock buffers one flavour faster (+4.7 ps by
  the flow's timing, on ingress paths). 84 more cells were slowed on paths
  from the partitions, whose worst then read 15.8 ps through the views.
* The check pass read setup +11.5 ps and hold +25.8 ps at SS, with 179
  swaps in all.

.. code-block:: text

   SIGNOFF PASS coati_sme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

========================  ================================  ===============================
Figure                    Build of commit baf0ae5           Build of commit 8982d41
========================  ================================  ===============================
Setup, func               +11.5 / +269.6 / +321.5 ps        +12.9 / +260.7 / +331.2 ps
(SS / TT / FF)
Hold, func                +8.0 / +15.8 / +25.8 ps           +8.2 / +15.0 / +21.7 ps
(FF / TT / SS)
Shift mode                setup +3,886.9 ps (SS), hold      setup +3,856.5 ps (SS), hold
                          +8.0 ps (FF)                      +8.2 ps (FF)
Die                       423.900 x 378.810 um              423.900 x 378.810 um
Drop at full load         1.078% (7.54 mV) at 172.7 mW      1.078% (7.55 mV) at 173.0 mW
Port skew, skew, slew     16.7, 60.7 and 33.9 ps            41.4, 96.2 and 41.2 ps
Cells                     29,414 at synthesis, 34,337       29,414 at synthesis, 34,045
                          placed                            placed
Hold buffers              1,633                             1,730
Mutants                   27 of 30, 19 of 20                27 of 30, 19 of 20
Coverage                  99.42% lines, 98.80% branches     99.42% lines, 98.80% branches
========================  ================================  ===============================

Setup at SS is set by the pattern table's address
(``u_egress_fifo.u_read_sync.sync_out[4]`` to
``u_report_merge.u_pattern_table.u_ram``). Hold at FF is +8.0 ps, on
``u_handoff_arbiter.spare[0][21]`` to
``g_column[3].g_lane[7].u_feeder.sequence_number[0]``.

Project checks
--------------

* Flat timing passes in both modes: setup +11.5 ps at SS and hold +1.5 ps
  at FF, on ``g_column[1].u_matcher/...report_data[16]`` to
  ``g_near_report[3].u_report_data_slice.data_out[16]``, a path out of a
  partition. The top's hold pass read that group at 15.8 ps or more
  through the views, which state each output's latest arrival only
  (``doc/integration.rst``, section Earliest and latest arrival at the
  outputs). The path of the earlier miss,
  ``u_core_reset.partition_rst_n[3]`` to
  ``g_column[3].u_matcher/u_handoff.tail[3]``, reads +26.2 ps (it was
  -0.7 ps). Inside a partition the worst hold is +4.4 ps, as alone; hold
  at SS is +18.4 ps.
* ``make view-bounds`` (sessions of commit 001e858): at FF it passes over
  408 inputs, the view reading hold at most -0.7 ps (partition 3's
  ``rst_n``, 25.6 ps on the view and 26.2 ps flat) and setup at most
  -1.6 ps against flat timing. At SS it fails on partition 3's ``rst_n``
  alone: 88.9 ps on the view and 88.8 ps flat, a miss of 0.03 ps (88.87 against 88.84 ps)
  beyond the tables' 2 ps guard. The eight ``scan_in`` pins are set aside.
  Their paths start at the top's ``scan_in`` ports, whose delays count
  from the mean arrival of the registers that the session sees: the
  top's registers alone on the views (252.6 ps at FF), and every
  register flat (246.7 ps). So they read 4.5 to 4.9 ps better on the
  views.
* The same check with ``write_timing_model``'s FF view on this layout
  fails on 560 checks, with hold up to 15.0 ps (partition 3's ``rst_n``,
  41.2 ps on the view) and setup up to 43.3 ps better on the view. On the
  layout of commit 8982d41 its first version failed on 728 checks with
  the old views (hold up to 18.8 ps better) and passed with the tables
  of commit 2f006a5.
* Power ratios: random payload 38.8% (9.079 of 23.385 mW) and idle 10.9%
  (2.549 mW), within 40% and 15% but short of the 38% aim
  (``runs/coati_sme_power.rst``).
* SLVT share 7.32% of the top's logic cells, 7.57% of the partition's,
  7.46% of the engine's.
* Four-state reset passes at the top: ``s_axis_tready`` is 0 from reset
  cycle 4 and rises 4 cycles after the release. Bump feed points and the
  final floorplan pass. The hand-off views were written again
  (``runs/handoff_views.rst``, ``runs/arrival_gaps.rst``).
* Scan shift passes at the top: ten chains intact after 8,616 shift
  cycles.
* IR at 1.25 x full load: the top's worst node 1.33% (VSS, 9.31 mV) and
  the partition's own 0.18%, at most 1.51% together; at full load every
  partition copy, cell and macro is within 2.4%.
* The make run ended without an error. It read the makefiles of commit
  2f006a5, so ``make view-bounds`` was not among its own checks; it ran
  afterwards in the same folder (``make -j3 view-bounds``), together with
  the pictures and the hand-off record.

Not run: ``signoff run --release`` (this build is not a release), and
``signoff lock``, which reads N/A in the build folder and passes in the
project.
