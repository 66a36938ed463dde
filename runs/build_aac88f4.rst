Build of commit aac88f4
=======================

A clean clone of commit aac88f4, build/ a fresh folder under /var/cache,
ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` from 11:32 to 13:56 UTC.
Make exited 2. It is not a release: the top's sign-off fails one goal, and
``signoff run --release``, ``make power-by-unit`` and the letter-set reading
were not run on it.

.. code-block:: text

   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL coati_sme (not signed off): 27 passed; failed: goals
           fail die_area_um2: 1.6104e+05 (at most 1.61e+05)
   flat_timing: flat func SS: worst setup slack: 3.9 ps
   flat_timing: flat func FF: worst hold slack: 2.1 ps
   idle     idle                    3764-6964     0.236     0.089     2.232     2.557     0.000
   idle / full load: 10.9% (limit 15%) ok
   random / full load: 39.8% (limit 40%) ok
   idle / full load: 10.9% (limit 15%) ok
   random / full load: 39.8% (limit 40%) ok
   random / full load: 46.8% (limit 40%) over, for reading only     (partition bench)

All three power runs load the full-load configuration (commit ab77002).
Random payload is 39.8% of full load, within 40% but short of the 38%
that leaves room for glitches, which are not counted. The top's die came
out 40 um2 over its goal, since its outline follows the synthesized area,
which the partition's larger views moved. The partition's clocks check
passes with the spread gate split (commit aac88f4); before the split it
failed port skew at 107.3 ps.
