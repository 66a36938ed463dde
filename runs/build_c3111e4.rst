Build of commit c3111e4
=======================

A clean clone of commit c3111e4, build/ a fresh folder under /var/cache,
ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` from 17:54 to 20:05 UTC.
Make exited 2: the top's final stage stopped at its own check, so neither
the top's sign-off nor the project's checks ran. The commit keeps the band
at 185.0 um, takes the die's width from 11.9 um channels (424.548 x
379.08 um, 160,938 um2) and gives ``scan_out`` 50 ps of external delay in
functional operation (``runs/build_affc6c4.rst``).

The partition
-------------

The partition's final netlist is byte for byte that of the builds of
commits aac88f4 and affc6c4. Its sign-off passed in the build, and
``signoff run signoff/coati_matcher.toml --release -j 4`` in a checkout of
the commit whose build/ is this build's gave:

.. code-block:: text

   SIGNOFF PASS coati_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +25.6 ps (SS), +177.8 (TT), +245.4 (FF), hold +6.1 ps (FF),
+14.5 (TT), +20.9 (SS), drop 0.140% (0.981 mV) at 36.1 mW, utilization
52.3%, port skew 27.3 ps, skew 52.2 ps, 10,033 cells at synthesis.

The top
-------

The top's tree step put the registers' mean arrival at 488.2 ps at SS
(541.5 ps in the build of commit aac88f4, 517.7 ps in that of commit
affc6c4), so it wanted the partitions' clock pins at 185.8 ps, and no feed
point reached the farthest of them sooner than 122.9 ps after that
(``4_1_cts.log``). Hold repair inserted 807 buffers after the tree and 330
at global routing. Global routing read +0.8 ps of setup and detailed
routing ended with no violations.

The Vt step's setup pass took setup from -1.6 to +18.1 ps at SS with two
swaps and kept 131 cells from the hold swaps, those of each endpoint's
worst path under 30 ps. The hold pass then made 20 swaps at FF, and the
check pass read:

.. code-block:: text

   coati: check pass at SS: setup 8.5 ps, hold 19.8 ps
   Error: vt_eco.tcl, 102 after the swaps, setup 8.5 ps (at least 17.1: the setup pass reached 18.1, margin 30.0) and hold 19.8 ps at SS

One of the hold swaps took ``u_egress_fifo.u_read_sync.sync_out[3]`` from
LVT to RVT, for its 5.3 ps hold path into the next synchronizer stage's
scan input. The same flop starts a path to the pattern table's
``addr_in[2]``, which had 35.1 ps at SS before the swap and 8.6 ps after
it: one flop's swap cost 26.5 ps, more than the 30 ps margin allows for,
and the path was not the worst of its endpoint.

What followed
-------------

Commit 8c635b1 kept up to 100 paths of each endpoint under the margin
from the hold swaps (``COATI_VT_PROTECT_PATHS``). Run again by hand on this
build's routed top, the setup pass kept 166 cells, the flop was not among
them, and the stage stopped the same way. With the margin raised from 30 to
40 ps it kept 213 and still not the flop, since its path was one of many
into the pattern table's address. Commit e57bf68 keeps every cell with an
output pin whose setup slack at SS is under the margin, at 40 ps, for the
top (``COATI_VT_PROTECT_PATHS = 0``); the partition keeps its worst path of
each endpoint under 20 ps, with which it has passed in every build.

The top's final stage run again by hand
---------------------------------------

The commands of the build's final stage, with the settings of commit
e57bf68, ran again on this build's routed top (21:00 to 21:14 UTC); the
partition was not rebuilt. This is not a clean build, and no release is
made from it.

.. code-block:: text

   coati: 2 cells to swap: setup 18.1 ps, hold 19.8 ps at SS with them; 423 cells protected from the hold swaps
   coati: 19 cells to swap: setup 320.6 ps, hold 5.3 ps at FF with them
   coati: after the swaps at SS: setup 18.1 ps (the setup pass reached 18.1), hold 19.8 ps
   flat_timing: flat func SS: worst setup slack: 18.1 ps, u_deep_report_queue.read_index[0]$_SDFFE_PP0P_/QN to u_report_merge.u_pattern_table.u_ram/addr_in[3]
   flat_timing: flat func FF: worst hold slack: 5.3 ps, u_egress_fifo.u_read_sync.sync_out[3]$_DFF_P_/QN to u_egress_fifo.u_read_sync.meta[2]$_DFF_P_/SI
   full     workload                3524-4804     7.818     6.455     9.246    23.519    75.183
   random   random_payload          3524-4804     2.446     2.246     4.745     9.437    20.065
   idle     idle                    3764-6964     0.235     0.090     2.353     2.678     0.000
   idle / full load: 11.4% (limit 15%) ok
   random / full load: 40.1% (limit 40%) FAIL

The hold path that the kept flop would have mended stays at 5.3 ps at FF,
with the 8 ps hold uncertainty already in it. ``make handoff`` and
``scripts/power_ratios.py`` ran on this top with make told to take the
final stages as made (``-o``), as did ``make flat-timing``. The top's
sign-off, ``signoff run signoff/coati_sme.toml -j 6`` in the build's
checkout (21:14 to 22:09 UTC), not in the project's checkout, so that
the lock was not compared:

.. code-block:: text

   SIGNOFF PASS coati_sme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with setup +18.1 ps (SS), +247.1 (TT), +321.4 (FF), hold +5.3 ps (FF),
+13.6 (TT), +19.8 (SS), drop 1.077% (7.54 mV) at 172.9 mW, port skew
34.8 ps, skew 88.4 ps, clock slew at most 59.6 ps, 33,710 placed cells and
a die of 160,938 um2. ``make power-by-unit``, the IR maps, scan shift,
four-state reset, SLVT share, the letter-set reading and the top's
``--release`` run were not run on it.

Random payload misses by 0.1 point, 0.029 mW: 9.437 mW against 40% of
23.519 mW. The power runs find 599 of the top's dummy loads and no clock
buffer without loads.
