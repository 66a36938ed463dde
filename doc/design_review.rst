Design review
=============

The plan of Coati-SME was reviewed against the requirements before design
work, and a second review of the plan followed. Each finding below gives the
failing case, its severity, the fix taken into the design or the reason for
none, and the test or run that covers it. Partition bench runs are named
``matcher:test=NAME`` and top bench runs ``sme:test=NAME``; their inputs are
in ``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Nested patterns "a" to "aaaaa" end five matches on one byte, and a
       one-report port presents the last one 15 cycles later. A lane frozen
       by deep-level contention also holds an accepted byte's compare.
     - Serious
     - A report FIFO entry is one lane cycle's bundle and ``report_`` moves
       one bundle per cycle. A lane accepts a byte only while its report FIFO
       and hand-off share have room for all that accepted bytes can produce,
       so accepted bytes are never frozen.
     - ``matcher:test=nested``, ``matcher:test=contention``, with the
       latency assertion on every local match
   * - DR-2
     - 65-byte packets take nine beats each, so the engine runs at 7.22 bytes
       per cycle without any allowed stall.
     - Serious
     - Packets of a lane are placed back to back, a beat may end one packet
       and start the next, and ``s_axis_tuser[8:1]`` marks each packet's last
       byte.
     - ``sme:test=workload``, packet lengths not multiples of eight,
       ``FIGURE bytes_per_cycle`` at least 7.99
   * - DR-3
     - A packet ends in ".exe" and the next packet comes 2,000 cycles later,
       so the terminal node is read late or never. A lane that advances on a
       missing byte kills walks across a late beat.
     - Serious
     - After a packet's last byte the lane advances with empty slots. In
       mid-packet it holds its walks. A level reports on the first read of a
       node, held or not.
     - ``matcher:test=lastbyte``
   * - DR-4
     - Pattern "abc" and payload "abcq". A stage gated by the previous hit
       alone keeps a stale valid bit over undefined SRAM data and repeats the
       match.
     - Serious
     - A level's clock gate is enabled by the previous level's hit or its own
       valid walk, so the stage empties.
     - ``matcher:test=isolated``, ``sme:test=isolated``, duplicates checked
   * - DR-5
     - Four children at one node, or 2,048 random 8-byte patterns, can't be
       loaded.
     - Serious
     - Load rules stated: 1 to 9 bytes, at most three next bytes after any
       prefix, at most 256 prefixes of each length. The model's compiler
       refuses other sets. Capacity is 2,048 pattern IDs.
     - Model tests of a four-child node and a 257-node level,
       ``matcher:test=limits``, ``sme:test=limits``
   * - DR-6
     - A walk that needs three more bytes enters the shared queue, its lane
       stalls on reports and the other lane fills the queue: deadlock.
     - Serious
     - Each lane gathers a walk's deep bytes before the queue, and only
       complete walks enter it, so the queue always drains.
     - ``matcher:test=handoff_bp``
   * - DR-7
     - A core-only reset moves the Gray write pointer by several bits at
       once, and an egress-only reset leaves stale entries visible.
     - Serious
     - A reset bridge takes each reset into the other domain. Either reset
       clears both pointer sets and drops the FIFO's contents, and no record
       is presented until both sides are clear.
     - ``sme:test=core_reset``, ``sme:test=egress_reset``
   * - DR-8
     - Replacing a pattern writes two levels in turn, and a walk between the
       writes reports a pattern that the payload doesn't hold.
     - Serious
     - A configuration packet is a fence that waits until everything ahead
       has drained. An unfinished packet is ended at the fence. Lane enables
       change at packet boundaries.
     - ``sme:test=replace``, ``matcher:test=fence``
   * - DR-9
     - If every deep walk ended a pattern, the full-load run would need 1.0
       records per cycle against an egress of 0.8.
     - Serious
     - The full-load stream ends at most about 0.75 patterns per cycle, most
       deep walks ending at a mismatch.
     - ``sme:test=workload``, ``FIGURE records_per_cycle``
   * - DR-10
     - Bumps at a 50 um pitch for each rail give twice the feed points that a
       50 um array allows.
     - Serious
     - One 50 um array with VDD and VSS in a checkerboard. The drop budget is
       2.0% at the top and 0.4% in each partition.
     - ``scripts/bump_sources.py``, whose check runs in continuous
       integration on the top's floorplan (``make check-bumps-floorplan``,
       72 pads, 9 x 8, one 50 um checkerboard), the same check on the
       top's final layout (``make check-bumps``, pass), and the top's
       ``ir`` check on those sources in its first sign-off run, which
       misses at 4.44% at the partition nodes
       (``runs/coati_sme_signoff.rst``, ``signoff/pending``)
   * - DR-11
     - Cell ceilings of twice the estimates let oversized netlists pass.
     - Not adopted
     - The requirements' counts are estimates. Size is held by the 52%
       partition utilization and the floorplan check.
     - Cell counts at first synthesis in the plan (``make coati_matcher-synth``
       9,810, ``make coati_sme-synth`` 28,859 of the top's own), and the
       partition's 52.2% utilization in its signoff run
       (``runs/signoff.csv``) and the final floorplan check
       (``make check-final-floorplan``)
   * - DR-12
     - Six local levels need a fourth SRAM row and a band too low for the
       pattern table.
     - Minor
     - The plan's sizes are for five local levels, with the die about 440 um
       tall at six.
     - Floorplan derivation in the plan for the chosen ``LOCAL_LEVELS``, and
       the top placed and routed at five local levels on a 424.4 x 379.1 um
       die (``make coati_sme-place``, ``runs/placement.rst``)
   * - DR-13
     - With node-terminal words, level 9 only reads its node, so a walk
       compares three more bytes, not four.
     - Minor
     - The hand-off carries exactly the bytes that the deep levels compare.
     - ``matcher:test=packet_ends``, ``sme:test=limits`` with 9-byte
       patterns

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R2-1
     - The egress FIFO is empty with both pointers at 5 and only the core is
       reset. The cleared write pointer reaches the egress side before the
       reset clears the read pointer, so for one egress cycle the reader sees
       a false entry and presents it.
     - Serious
     - On a reset of either domain the read side stops and acknowledges
       first, then the write pointer is cleared, and reads resume only once
       both pointers are clear and their synchronized copies have settled.
     - ``sme:test=reset_phase``, core resets at ten or more phases of
       ``egress_clk``
   * - R2-2
     - A payload beat arrives between the header and the last beat of a
       configuration packet, and its lane reads tables that are half written.
     - Serious
     - The beats of a configuration packet must be consecutive. A payload
       beat between them is accepted and discarded whole.
     - ``sme:test=replace``, model test of the discarded beat
   * - R2-3
     - 22 bits for sequence number and offset leave 6 bits of sequence for
       long packets. A record held in the egress FIFO can't be told from one
       of a packet 64 packets later.
     - Serious
     - Maximum packet length 16,384 bytes, 14-bit offset, 8-bit sequence
       number. At each wrap to 0 the lane waits until its earlier records are
       written, and a marker record with the reserved entry is sent before
       the next packet's records.
     - ``sme:test=wrap``, model test of the marker
   * - R2-4
     - Packet A ends with a 6-byte pattern on the byte before packet B's
       first byte, and then the lane waits for B's second byte. A's walk
       stays in the gathering pipeline, so its record waits without limit.
     - Serious
     - A gathered walk whose packet has ended is complete and moves to the
       hand-off queue even while its lane holds.
     - ``matcher:test=packet_ends``

Review of the first whole sign-off
----------------------------------

These findings come from the top's first whole sign-off run and the project's
own checks on the final layout of commit 1c90472
(``runs/coati_sme_signoff.rst``). A finding whose run is still to come
stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S-1
     - The top's flops are clocked over 166 ps at SS, with 2,545 to 4,159
       hold buffers, SRAM clock buffers up to 190 um from their SRAMs and
       partition pins 35 ps late and 62 ps early.
     - Serious
     - The tree is designed (the design plan, section Clock trees): gates
       split and placed at their registers, partition, SRAM and ungated
       register pins on branches built to their wanted arrivals.
     - ``make clock-spread`` (``runs/coati_sme_clock_tree.rst``); the build
       on commit 03927a1 to global routing (``runs/coati_sme_backend.rst``):
       partition pins within 9 ps, the spread 132.5 ps and 2,758 hold
       buffers; the build of commit 08a8470 with the tree step of commit
       44d437f at global routing: partition and SRAM pins within 12.3 ps,
       the spread 95.0 ps and 1,326 hold buffers; the build of commit
       af6155e on the corrected partition views: pins within 9.2 ps but
       partition 3's 58.6 ps late, 1,694 hold buffers, top flops 418 to
       498 ps at SS in flat timing (``runs/coati_sme_backend.rst``); the
       spread and hold-buffer aims are still missed
   * - S-2
     - The level 6 SRAM's address misses setup by 68.8 ps through 12 hold
       buffers, since its clock pin is late with 289 ps of slew.
     - Serious
     - Each SRAM pin hangs on a repeated branch 40 ps before the registers'
       mean.
     - The tree step's report in the build on commit 03927a1 (39 to 51 ps
       early); sign-off's slack check passes on the final layout of the
       build of commit af6155e (setup +14.8 ps at SS)
   * - S-3
     - ``scan_in[8]`` to chain 8's first flop misses hold by 21.7 ps.
     - Minor
     - Not yet changed; the last repair on the routed top repairs hold
       misses on extracted wires.
     - Sign-off's slack check passes on the final layout of the build of
       commit af6155e (hold +2.3 ps at FF, shift hold +4.2 ps)
   * - S-4
     - The ingress registers sit on a gated branch 70 ps before the mean,
       so port skew is 70.4 ps against 50.
     - Serious
     - The port is captured on the ungated clock (commit 03927a1), and the
       tree step hangs ungated groups within 20 ps of the mean.
     - The tree step's report (525 to 546 ps against 535.6 ps); sign-off's
       clocks check passes on the final layout of the build of commit
       af6155e (port registers within 31.4 ps of their mean)
   * - S-5
     - ``test_mode`` is unbuffered, since the constraints hold it constant.
     - Serious
     - The tree step frees it for the global-route repair, with no timing.
     - Global routing of the build on commit 03927a1 (a BUFx16f at the
       port); sign-off's electrical check on the final layout of the build
       of commit af6155e has no miss on ``test_mode`` (its one miss is a
       logic pin, ``signoff/pending``)
   * - S-6
     - Flat timing misses across partition 2's edge, and a shift-mode path
       from ``scan_en`` misses by 258.4 ps.
     - Serious
     - Partition pins are built to their wanted arrival. The shift-mode path
       is explained (``runs/coati_sme_backend.rst``, Flat timing in shift
       mode) and left unchanged.
     - ``make flat-timing`` on the final layouts of the build of commit
       af6155e: passes in both modes (setup +12.2 ps at SS, hold +1.2 ps
       at FF; shift setup from ``scan_en`` +2,941.6 ps through the scan
       enable tree)
   * - S-7
     - The last repair on the routed top is not part of the make flow.
     - Serious
     - The final stage of each level swaps cells of the same footprint on
       the routed database, to a faster threshold voltage on setup misses at
       SS and then to a slower one on hold misses at FF, timed one corner a
       session as sign-off times them, with no new routing
       (``flow/lib/vt_eco.tcl``). At the top a slew pass at SS first takes
       drivers over their slew limit to faster flavours, and the hold pass
       takes a late register clock branch one flavour faster where no data
       cell is left to slow (``flow/coati_sme/vt_slew.tcl``,
       ``flow/coati_sme/vt_hold.tcl``). A repair in the router's session was
       dropped: its extraction took the wires' patches out of the written
       database.
     - ``make coati_matcher-final`` (``runs/coati_matcher_signoff.rst``,
       seventh and eighth runs); ``make coati_sme-final`` in the build of
       commit d371db7 (``runs/build_d371db7.rst``)
   * - S-8
     - The top's drop is 4.44% against 2.0%, at the partition nodes.
     - Serious
     - The analysis draws each partition at one node tied to its pins; the
       grid was resized from the drop map.
     - ``runs/coati_sme_ir.rst`` (7.6 mV estimated at 35.9 mW a
       partition), ``make ir-map-sme`` with the partition's own currents;
       sign-off's ir check passes on the final layout of the build of
       commit af6155e (0.991%, 6.94 mV, estimate)
   * - S-9
     - Random payload draws 51.3% of full load's standard-cell power
       against 40%.
     - Serious
     - Power broken down by unit; changes A to H and J (commit a15ab9a);
       a gate at each partition's clock port, a gate for each SRAM and for
       the lane credit registers (commits d051b7c, 6718662, 5fe6f9f),
       proved by ``make check-clock-enables``; the top's tree step puts
       balance delays below the gates and delays early ungated registers
       beside them (commits 9a77a9e, 24f66e1).
     - ``make power-by-unit`` and ``scripts/power_ratios.py`` on trial 7's
       final netlists (44.8% random payload, 22.6% idle), on partition
       trials after clock tree synthesis, and on the current partition's
       final netlist under tree-step variants of the top (40.9% and 12.7%,
       ``runs/coati_sme_power.rst``, section Delays below the gates);
       ``make power-ratios`` on the final netlists of both levels, build
       of commit af6155e: 41.3% and 12.4%, and release 1.0: 41.4% and
       12.4%, a miss on the earlier full load; release 1.1 on the full
       load of commit 81df07a: 35.7% and 10.7%, met, but 44.9% with the
       full-load pattern set loaded (R-2, ``signoff/pending``)
   * - S-10
     - One reset flop drives all four partitions across the band.
     - Minor
     - One kept register per region and partition (commit 03927a1).
     - Synthesis of the top, which keeps all eleven by name
   * - S-11
     - One mutant survives at the top, and one coverage path is not reached.
     - Minor
     - Bench cases for both (commit 7d0ab0c), and one for the gathering
       mutant of the later draw (commit a15ab9a).
     - ``signoff run --only mutants,coverage`` (``runs/verification.rst``)
   * - S-12
     - The top's scan script repeats six procedures of the partition's.
     - Minor
     - Seven shared procedures in ``flow/lib/scan.tcl``, and two more for
       the scan flop check and the chain linking (commit 07a1785).
     - Both levels' stitched databases byte-identical to the earlier ones;
       after commit 07a1785 the partition's chains on a trial's placement
       are the same as before it
   * - S-13
     - The partition's routed timing views were timed without their wires.
       The top's sign-off passed slack on them, while flat timing of the
       same layouts missed setup by 148 ps from partition 3's
       ``report_valid`` and hold by 6.4 ps into it.
     - Serious
     - The routed views' session writes the extracted wires to a SPEF and
       reads them back before the views are written, and stops if a loaded
       driver has no parasitics (commit 1a6a3f8, ``flow/lib/views.tcl``
       from the commit after af6155e). The top is built
       again from its tree step on the new views.
     - ``make flat-timing`` on the final layouts of the build of commit
       08a8470 (setup -148.0 ps at SS; ``runs/coati_sme_backend.rst``,
       section Partition views on extracted wires); the views' check failed
       on a run with the read-back taken out (11,710 loaded drivers
       without parasitics)
   * - S-14
     - Flat timing of the release build misses hold at FF by 1.0 ps on a
       path out of partition 2 that sign-off reads at +13.3 ps through the
       partition's view.
     - Minor
     - Three attempts: derates on the views' cells at the top (a trial, not
       kept, since sign-off's sdc check failed); views written with the
       derates unset plus the top's own hold margin of 8 ps (commit
       b6e0898), which changed no table of the views; and a hold margin of
       15 ps more on the paths that a partition launches in the top's hold
       pass (commit e5ff5b1), which closes it: flat hold +0.8 ps at FF in
       both modes. The cause, from both reports and the partition timed
       alone: the views state each output's latest clock-to-output
       (204.6 ps for report_data[16] at FF, whose earliest is 188.7 ps),
       so hold on a path leaving a partition reads about 15 ps better at
       the top than flat. The earlier readings (a double derate, then the
       clock pin's lumped load) were wrong.
     - ``make flat-timing`` on the clean builds of commits 7974bf7 and
       b6e0898 and on the build of commit e5ff5b1
       (``runs/coati_sme_backend.rst``, ``runs/release_1_0.rst``); the
       release 1.1 build passes with the same +0.8 ps
       (``runs/release_1_1.rst``)
   * - S-15
     - Flat timing of the build of commit 8982d41 misses hold at FF by
       0.7 ps on ``u_core_reset.partition_rst_n[3]`` into partition 3,
       which the top's sign-off and hold repair read at +17.8 ps through
       the partition's view. ``write_timing_model`` states each input's
       setup and hold margin as one number, found with the derates set
       aside, the driving cell's delay in the data path and no clock slew;
       the top applies no derate to a check arc. Over the 416 inputs with
       check arcs of the four copies, the view read hold up to 18.8 ps
       better than flat timing.
     - Serious
     - The routed views' check arcs are tables on the clock and data pins'
       transitions, measured in a session of their own with the
       partition's derates and no driving cell, with 2 ps of hold and 3 ps
       of setup guard (commits 2f006a5 and f4dc8b8). The top is built again
       from its synthesis on the new views. The top's own hand-off views
       keep ``write_timing_model``'s numbers (``doc/integration.rst``).
     - ``make flat-timing`` on the build of commit baf0ae5: hold +1.5 ps
       at FF, and +26.2 ps on the path of the miss
       (``runs/build_baf0ae5.rst``). ``make view-bounds`` (commits baf0ae5
       and 001e858) fails with the old views on both layouts (728 and 560
       checks better on the view); on the build of commit baf0ae5 it
       passes at FF and misses at SS by 0.03 ps at partition 3's
       ``rst_n`` (88.9 ps on the view, 88.8 ps flat), open in
       ``signoff/pending``

Review of release 1.0
---------------------

These findings come from the records of release 1.0 (commit b6e0898) and of
the clean build of commit 34efda0. Each is covered by the release 1.1 build
of commit 44e9bea unless the row says otherwise
(``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R-1
     - The workload run was lighter than the specification's full load. Its
       payload over "abc" changed 0.10 to 0.13 of the byte path's bits per
       cycle against about 0.5 on random payload, and deep levels 7 to 9
       took a walk in 74%, 49% and 24% of cycles. Both power ratios and the
       IR maps divided by too little.
     - Serious
     - New full-load stream (commit 81df07a): a cyclic order of all 256
       byte values with every payload bit changing in at least half of the
       steps, and every survivor walking to level 9, with silent level 9
       nodes holding records at 0.6 a cycle.
     - ``scripts/workload_stats.py`` on the RTL bench (bit changes 0.53,
       deep walks 0.965 to 0.978 a cycle); ``tests/model/test_workload.py``;
       both benches in the sign-off runs; ``make power-ratios``,
       ``make ir-maps`` and the sign-off's power and ir checks
   * - R-2
     - Random payload loads the letter set, on which random bytes start a
       walk on 3 byte values in 256. With the full-load set loaded, every
       byte reads level 1 and random payload draws 44.9% of full load.
     - Serious
     - All three power runs load the full-load set with all lanes enabled
       (commit ab77002), as the plan's section Power states. The lane
       input changes of commit 512e2a5 took random payload to 39.8% on the
       final netlists of the build of commit aac88f4, and 40.2% in that of
       commit affc6c4, whose top differs by one row. Open in
       ``signoff/pending`` until a release build meets it.
     - ``make power-ratios`` and ``make power-by-unit`` on the final
       netlists of those builds (``runs/coati_sme_power.rst``, section
       Builds after release 1.1); ``scripts/workload_stats.py`` for the
       walks and bit changes on this configuration
   * - R-3
     - The views state each output's latest clock-to-output, so hold on
       paths that a level launches reads optimistic through its views: up
       to 19.8 ps at the partition's outputs and 74.9 ps at
       ``s_axis_tready`` and 81.1 ps at ``scan_out`` of the engine, at FF.
     - Serious
     - Each view session lists both arrivals of every output beside the
       view, ``make arrival-gaps`` tables them, the top's hold pass takes
       its extra margin from the largest spread in the partition's list,
       and the integration guide gives the spread of every output group
       (commit 3d620fa).
     - ``make arrival-gaps`` and ``make flat-timing``, release 1.1 build
   * - R-4
     - ``make power-ratios-matcher`` failed the make on the partition's own
       bench, whose ratios are for reading only, so every release build
       ended in a failure that was read past.
     - Minor
     - The target states its ratios with ``--report-only`` and fails only
       when it can't measure them (commit 6957059).
     - Release 1.1 build (make exited 0; 46.6% and 0.9% printed for
       reading); the script still fails on a missing netlist
   * - R-5
     - ``make flat-timing`` printed the partition alone in shift mode at SS
       with hold -214.6 ps, where the partition's sign-off reads +26.6 ps.
       The constraints held ``scan_en`` at the port, which shuts every gate
       for the timer, so the port delays found no clocked register and
       counted from an ideal clock.
     - Minor
     - Flat timing holds ``scan_en`` at the flops' scan enables as the
       constraints set it (commit 6957059).
     - ``make flat-timing`` on the final netlists of the build of commit
       e5ff5b1 and of the release 1.1 build: +26.6 ps
   * - R-6
     - Two of the top's surviving mutants (draws 3 and 12, numbered 3 and
       11 before commit d997a1f) keep a clock gate open, which no
       functional check sees.
     - Minor
     - A checker on every ICG cell and each level's top module asserts that
       a gate is shut while its level is at rest. The sign-off refuses a
       bench file that binds into the design, so it runs as a project check
       (commit bfd99c2). Draw 106 keeps its written reason.
     - ``make check-gate-rest`` (in continuous integration) and ``make
       check-gate-rest-mutants`` (``runs/verification.rst``, section Clock
       gates at rest)
   * - R-7
     - The sign-off's power and drop checks averaged the whole workload run,
       configuration writes included. With the new stream's longer
       configuration, the partition's sign-off power fell to 24.88 mW,
       against 36.10 mW over its stream.
     - Minor
     - Both levels' sign-off configurations take the steady stream: the
       top the active span that its bench prints, the partition the window
       that ``make power-ratios`` finds (commit 44e9bea).
     - Both levels' sign-off power and ir checks, release 1.1 build

Review of the lane input changes
--------------------------------

The lane input changes of commit 512e2a5 (plan, section RTL freeze) were
reviewed before the release 1.2 build by reviewers who had the
requirements, the plan and the change. They proved by temporal induction
on scratch copies of the RTL that the copy of the broadcast byte equals the
old byte wherever a deeper stage compares or captures, that every bundle
keeps its offset, and that the shared gate clocks every register in every
cycle in which it was clocked before, and they ran the old and new
partitions side by side for 70 million cycles without a difference. These
proofs and runs are not part of the repository. The findings below are
covered by the release 1.2 build unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - L-1
     - In a build of commit 512e2a5 through the tree step, one gathering
       stage's registers lay 162 um apart, at the level 5 SRAM and at the
       lane input, and its port register ``walk_valid`` was clocked 118.6 ps
       after the registers' mean at SS on estimated wires. On the routed
       partition the sign-off reads 107.3 ps against 50 ps.
     - Serious
     - The partition's tree step splits a gate whose registers spread over
       more than 100 um into a copy for each patch, at the patch's middle
       (commit aac88f4).
     - The sign-off's clocks check (port skew) on the partition of the
       release 1.2 build
   * - L-2
     - The derived report offset changes with every byte, so it moved the
       report FIFO's inputs in cycles without a report: 1.93 bit changes a
       lane and cycle on partial load, against 0.065 with the register.
     - Minor
     - The offset enters the bundle only in a cycle with a report.
     - ``make power-by-unit`` (report FIFO) on the release 1.2 build
   * - L-3
     - Icarus could not elaborate the partition's RTL, since the byte of
       each level was chosen by a conditional on the generate index in a
       port connection.
     - Minor
     - Each level's byte is a vector element, assigned in a generate loop.
     - ``iverilog -g2012`` on the partition's RTL files, run by hand on
       commit 512e2a5
   * - L-4
     - The committed input register takes the port in every cycle that its
       gate is open, so with ``in_valid`` high and ``in_ready`` low it holds
       a byte that was not accepted, where it held the last accepted one.
     - Minor
     - No output changes: every reader of the register is qualified by
       ``input_valid``, which a formal comparison of old and new lane inputs
       confirmed. The plan's row states it so.
     - Both benches, mutants and coverage at both levels
   * - L-5
     - The plan's clock gating section, its scan chain counts and the RTL
       freeze table did not describe the change.
     - Minor
     - Updated with the change and the release 1.2 build's scan figures.
     - This document and the plan
