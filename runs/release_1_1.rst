Release 1.1
===========

Release 1.1 is commit 44e9bea, tagged ``v1.1``. This record holds the run
that gave its figures and compares them with those that the README gave
before it (release 1.0, commit b6e0898, the build of commit e5ff5b1 and the clean
build of commit 34efda0).
The commits after 44e9bea change records and documents only.

The run
-------

* ``git clone`` of commit 44e9bea into a fresh folder under /var/cache,
  build/ a fresh folder in it, and ``make -j3 -k signoff
  SIGNOFF_FLAGS=--record``: 05:23:27 to 08:08:07 UTC (2 h 45 min), exit status 0.
  Every target was made and every own check passed. Then ``make coati_sme-routed-picture handoff-record
  COMMIT=44e9bea`` and ``make power-by-unit`` in the same folder.
  ``runs/signoff.csv``, ``runs/coati_sme_routed.png``,
  ``runs/handoff_views.rst``, ``runs/arrival_gaps.rst`` and the IR maps
  ``runs/coati_sme_ir_*.png`` and ``runs/coati_matcher_ir_*.png`` are that
  run's.
* ``signoff run signoff/coati_matcher.toml --release -j 4`` and ``signoff
  run signoff/coati_sme.toml --release -j 6`` in a checkout whose build/
  is that folder, each with its own ``--out``, after the build's
  ``runs/signoff.csv`` was copied in. The first try of the partition's
  release run read the checkout's older ``runs/signoff.csv`` and failed
  its record on power (36.097 mW against 29.434 recorded); with the
  build's file it passed.

.. code-block:: text

   make -k signoff (in the build):
   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coati_sme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: flat func FF: worst hold slack: 0.8 ps, g_column[2].u_matcher/u_handoff.handoff_data[19]$_DFF_P_/QN to u_handoff_arbiter.spare[2][19]$_DFFE_PP_/D
   flat_timing: flat func SS: worst setup slack: 11.1 ps, g_column[3].u_matcher/g_lane[0].u_lane.u_reports.report_valid$_SDFF_PN0_/QN to u_report_merge.u_gate.u_icg_copy_141/ENA
   flat_timing: partition scan_shift SS: worst hold slack: 26.6 ps, cfg_table[1] to cfg_write[3]$_SDFF_PN0_/D
   idle / full load: 10.7% (limit 15%) ok
   random / full load: 35.7% (limit 40%) ok
   idle / full load: 0.9% (limit 15%) ok, for reading only          (partition bench)
   random / full load: 46.6% (limit 40%) over, for reading only    (partition bench)
   vt_share: coati_sme + 4 x coati_matcher SLVT share of logic cells: 7.58% against at most 25%: pass
   scan_shift: PASS   (top, 8,603 shift cycles)
   four_state_reset: PASS (0 cycles with an unknown control output)
   ir_map: VSS: 1.25 x full load, 207.50 mW, PDNSim's worst node 9.32 mV (1.33% of 0.7 V)
   ir_map: pass: every partition copy, cell and macro within 2.4% at full load

   signoff run --release:
   SIGNOFF PASS coati_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coati_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff lock (in the checkout): LOCK PASS

Against the README's earlier figures
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Figure
     - README before (build)
     - Release 1.1
     - Why it moved
   * - Make status of the build
     - 2: ``flat-timing`` and ``power-ratios`` failed (release 1.0);
       ``power-ratios`` and ``power-ratios-matcher`` (commit 34efda0)
     - 0
     - flat timing passes since commit e5ff5b1; the power ratios on the new
       full load; ``power-ratios-matcher`` reports without failing (commit
       6957059)
   * - Top setup SS, TT, FF (ps)
     - +11.6, +104.8, +154.7 (e5ff5b1)
     - the same
     - the same layout
   * - Top hold FF, TT, SS (ps)
     - +8.0, +14.6, +22.2 (e5ff5b1)
     - the same
     - the hold pass's margin on paths from the partitions is now 28 ps
       (8 + the largest spread, 19.8 ps) in place of 23 ps, and made the
       same 208 swaps
   * - Flat timing, setup SS and hold FF (ps)
     - +11.1, -1.0 (release 1.0); +11.1, +0.8 (e5ff5b1)
     - +11.1, +0.8
     - the 208 swaps of commit e5ff5b1, now in a clean build
   * - Partition alone, shift mode, hold SS in flat timing
     - -214.6 ps (commit 34efda0)
     - +26.6 ps, the sign-off's figure
     - ``scan_en`` held at the flops' scan enables, as the constraints
       set it (commit 6957059)
   * - Top sign-off power
     - 140.8 mW
     - 172.7 mW
     - the new full load (commit 81df07a), over the bench's active span
       (commit 44e9bea)
   * - Top static drop (sign-off)
     - 0.991% (6.94 mV)
     - 1.075% (7.53 mV)
     - the higher power
   * - Partition sign-off power and drop
     - 29.4 mW, 0.125% (0.87 mV)
     - 36.1 mW, 0.128% (0.894 mV)
     - the new full load over the stream window; the whole run gave
       24.88 mW
   * - Records per cycle, workload run
     - 0.596
     - 0.602
     - the new stream
   * - Standard-cell power, full load
     - 20.53 mW
     - 23.78 mW
     - the new full load: the byte path's bits change about half of the
       cycles, and every deep level walks in nearly every cycle
   * - Random payload, idle
     - 41.4%, 12.4% (release 1.0)
     - 35.7%, 10.7%
     - the same 8.488 and 2.540 mW over a higher full load
   * - SRAM power, full load (estimate)
     - 73.0 mW
     - 75.2 mW
     - deep levels read in nearly every cycle
   * - Top, own maps, both levels at 1.25 x full load
     - at most 1.26%
     - at most 1.49% (top 1.33% at a partition pin, partition 0.16%)
     - the higher power
   * - Each partition copy at full load, own maps
     - at most 1.001%
     - at most 1.193% (VSS, 8.35 mV)
     - the higher power
   * - Partition bench ratios (for reading)
     - 56.5%, 1.1%
     - 46.6%, 0.9%
     - the partition's new full-load run
   * - Placed cells, hold buffers, die
     - 34,029, 1,255, 160,876 um2
     - the same
     - the same layout
   * - SLVT share, top, partition, engine
     - 9.88%, 5.86%, 7.58% (e5ff5b1)
     - the same
     - the same layout
   * - Top mutants
     - 28 of 30, 19 of 20
     - the same in sign-off; draws 3 and 11 caught by ``make
       check-gate-rest`` (``runs/verification.rst``)
     - the checker of commit bfd99c2

What failed or was not checked
------------------------------

* ``make check-gate-rest`` and ``check-gate-rest-mutants`` are not part of
  ``make signoff``; the first runs in continuous integration, and both
  were run on commit 3f4a42e (``runs/verification.rst``), whose RTL the
  release keeps.
* The random-payload ratio on the full-load pattern set, 44.9%, comes
  from a scratch run on this build's netlists, outside the project's
  checks (``runs/coati_sme_power.rst``). It is the open item of
  ``signoff/pending``.
* OpenSTA finds 1,801 of the engine's 82,731 nets with drivers lacking
  parasitics in the power runs (284 of 11,997 in the partition alone),
  within the power script's bound of 5%. Which nets they are was not
  looked into.
* The partition's own workload run (2.427 mW of standard cells) is within
  1% of each copy's share in the engine's full load (2.425 to 2.448 mW)
  but lighter than three of the four copies.
* The routed picture came out byte for byte as the committed one, as
  expected from the same layout; the hand-off summary changed only in its
  commit.
* Every figure of the README's table comes from this build or its two
  ``--release`` runs (the partition bench's report latency, at most 4
  cycles, from the partition's release run).
