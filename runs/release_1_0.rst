Release 1.0
===========

Release 1.0 is commit b6e0898. This record holds the run that gave its
figures and compares them with those the README gave before it (the build
of commit af6155e).

The run
-------

* ``git clone`` of commit b6e0898 into a fresh folder under /var/cache,
  build/ a fresh folder in it, and ``make -j3 -k signoff
  SIGNOFF_FLAGS=--record``: 11:38 to 14:00 UTC, exit status 2, since the
  own checks ``flat-timing`` and ``power-ratios`` fail (below); every
  other target was made. Then ``make coati_sme-routed-picture
  handoff-record`` in the same folder for ``runs/coati_sme_routed.png`` and
  ``runs/handoff_views.rst``. ``runs/signoff.csv`` and the IR maps
  ``runs/coati_sme_ir_vdd.png`` and ``runs/coati_sme_ir_vss.png`` are that
  run's.
* ``signoff run signoff/coati_matcher.toml --release -j 2`` and ``signoff
  run signoff/coati_sme.toml --release -j 6`` in a checkout whose build/
  is that folder, each with its own ``--out``.

.. code-block:: text

   make -k signoff (in the build):
   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coati_sme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: flat func FF: worst hold slack: -1.0 ps, g_column[2].u_matcher/g_lane[0].u_lane.u_reports.report_data[16]$_DFF_P_/QN to u_report_merge.spare_bundle[1][16]$_DFFE_PP_/D
   flat_timing: flat scan_shift FF: FAIL (negative or missing slack)
   random / full load: 41.4% (limit 40%) FAIL
   idle / full load: 12.4% (limit 15%) ok
   ir_map: pass: every partition copy, cell and macro within 2.4% at full load

   signoff run --release:
   SIGNOFF PASS coati_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coati_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The same configuration had been built from a clean clone of commit
7974bf7 before (``runs/coati_sme_backend.rst``, section Build of commit
7974bf7 from a clean checkout). Commit b6e0898 changes the partition
views' constraints (derates unset, which changed no table of the views)
and the top's threshold-voltage repair margins. Every stage gave the same
figures in both builds up to the top's hold swaps: 2 cells in the build of
commit b6e0898, none in the other, for hold +8.0 ps at FF in place of
+4.2 ps.

Against the README's earlier figures
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Build of commit af6155e
     - Release build
     - Why it moved
   * - Top sign-off
     - FAIL, electrical on one pin (27.1 fF against 23.04)
     - PASS
     - the 20% capacitance margin in the repair before routing (commit
       44abd32); largest pin load 10.5 fF in the build of commit 7974bf7
   * - Top setup at SS
     - +14.8 ps
     - +11.6 ps
     - a different routed top from the new margin; the setup pass swapped
       4 cells from -40.1 ps
   * - Top hold at FF
     - +2.3 ps
     - +8.0 ps
     - the top's own hold margin of 8 ps in commit b6e0898 (2 swaps)
   * - Flat timing, hold at FF
     - +1.2 ps
     - -1.0 ps, a miss
     - a different routed top; the launch through a partition's view is
       read 14.7 ps later than flat (``signoff/pending``)
   * - Flat timing, setup at SS
     - +12.2 ps
     - +11.1 ps
     - a different routed top
   * - Hold buffers at the top
     - 1,694
     - 1,255
     - 209 at global routing in place of 648
   * - Placed cells at the top
     - 34,250
     - 34,029
     - fewer hold buffers
   * - Random-payload power ratio
     - 41.3%
     - 41.4% (8.489 of 20.530 mW)
     - a different routed top; a miss in both
   * - Idle power ratio
     - 12.4%
     - 12.4%
     -
   * - Top static drop (sign-off)
     - 0.991%
     - 0.991% (6.94 mV)
     - the same grid and power
   * - Clock skew, port skew and clock slew at the top
     - 74.1, 31.4 and 42.5 ps
     - 79.9, 30.3 and 43.6 ps
     - a different tree after the new margin
   * - Partition
     - SIGNOFF PASS, setup +28.5 ps, hold +7.9 ps, 29.434 mW
     - the same
     - the same partition files

Each difference is explained above; none was fixed before naming the
release, and the two misses stand in ``signoff/pending``. The top's
hand-off views were written by ``make handoff`` within the build; the
figures not read again in the release build (SLVT share) keep their run in
the README.

Later reading: the flat-timing miss above comes from the views stating
each output's latest clock-to-output, not from the launch at the view's
clock pin; commit e5ff5b1 closes it in the top's hold pass, and its flat
timing passes (``runs/coati_sme_backend.rst``, section Build of commit
e5ff5b1). Release 1.0 itself is unchanged.
