Engine static drop
==================

The top's power grid is an M8 and M9 mesh with one strap of each net every
6.25 um, fed at the bump points of ``signoff/coati_sme_bumps.toml``, and M7
straps every 5.4 um over the partitions. The limit is 3% per rail at 1.25
times full load, so 2.4% at full load, of which the top takes 2.0% and each
partition 0.4%. Every figure here is an estimate, because the SRAMs have no
power views.

==============================================  =====================  =====  ================
Drop at full load                               Worst                  Limit  Run
==============================================  =====================  =====  ================
Top, sign-off ``ir`` (172.7 mW)                 1.075% (7.53 mV)       2.0%   release 1.1
Partition, sign-off ``ir`` (36.1 mW)            0.128% (0.894 mV)      0.4%   release 1.1
Each partition copy, its pins and its own drop  1.193% (VSS, 8.35 mV)  2.4%   ``make ir-maps``
==============================================  =====================  =====  ================

The maps (``make ir-maps``) are ``coati_sme_ir_vdd.png`` and
``coati_sme_ir_vss.png`` in this folder, drawn in the release 1.1 build on
the full load of commit 81df07a. There, at 1.25 times full load, the top's
worst node is 9.32 mV (1.33%, VSS, at a partition pin) and the partition's
own 1.12 mV (0.16%), 1.49% together against 3%. The lines below are from
the build of commit af6155e, on the earlier full load, which read 1.001%
for the worst copy:

.. code-block:: text

   ir_map: VSS: 1.25 x full load, 170.00 mW, PDNSim's worst node 7.67 mV (1.10% of 0.7 V)
   ir_map: VSS: full load, g_column[0].u_matcher 6.136 mV at its pins and 0.874 mV inside, 7.010 mV or 1.001% (limit 2.4%)

The records below run from the newest change to the first, and the earlier
logbook is in the git history of this file.

Resized grid
------------

The top's first whole sign-off run (layout of commit 1c90472) failed ``ir``
at the partition instances, 4.44% (31.1 mV) on VDD and 4.47% on VSS. The
analysis gives each partition copy its own run's power (52.87 mW then) and
draws it at one M1 node tied to the middle of all 36 M6 pin shapes of each
rail, and that node was the worst of both rails. The partition's own run
draws the same current at 1,360 (VDD) and 1,323 (VSS) points on its pins.

Probes at each via over ``g_column[0]`` read 31.4 mV on VDD, against
sign-off's 31.1 mV. About half of it, 14.8 mV on average, was taken in the
M8 and M9 mesh, which had one 1.6 um strap of each net every 25 um (6.3 Ohm
a square for each net), and the rest in the two M7 straps next to the
partition's middle and the M6 pins. The mesh now has a strap of each net
every 6.25 um, an eighth of the bump pitch (1.6 Ohm a square), and the M7
straps over each partition run every 5.4 um instead of 10.8, with a pair
straddling its middle line.

============================  ==============  =================  =================
Worst drop, VDD and VSS (mV)  Each partition  Drawn at one node  Drawn at its pins
============================  ==============  =================  =================
Straps every 25 um            52.9 mW         31.4, 31.9         35.1, 36.0
Straps every 6.25 um          52.9 mW         11.2, 10.4         10.5, 11.4
Straps every 25 um            35.9 mW         21.3, 21.6         23.9, 24.4
Straps every 6.25 um          35.9 mW         7.6, 7.1           7.1, 7.7
============================  ==============  =================  =================

The feed points were written again, since the M9 straps moved from 1.8 to
1.5625 um either side of each bump column. On trial 7's routed top,
sign-off's ``ir`` passed at 1.23% on VDD and 1.06% on VSS, and the builds
from commit af6155e on read 0.991%.

Drawn at its pins
-----------------

``scripts/ir_map.py --partition-run DIR`` (``make ir-map-sme``) takes the
points at which the partition's own sign-off run drew its current from its
pins, draws that current there in each copy, and adds the run's own worst
drop. Each copy, cell and SRAM must stay within 2.4% at full load. On the
routed top of the first whole run it failed on every copy (at most 5.14%),
and on the new grid's floorplan it passed at 1.77%. It fails when the points
do not add up to the run's power within 1%, when a point lies off the copy's
pins or when a file is missing, and it was seen to fail on each:

.. code-block:: text

   ir_map: FAIL VDD draws 6.359 mW at the M2 pins in .../ir/VDD.current.csv, not the run's 52.874 mW
   Error: ir_map.tcl, 149 ir_map: a VDD point of g_column\[0\].u_matcher at 50.576 4.740 um lies off its pins

Drawing a partition's current at one node is not always the more
pessimistic view, since on the old grid the worst pin point read 3.7 and
4.1 mV more than the single node. No partition copy placed MY has been
through the check.

First estimate
--------------

On the globally routed top of the first build, ``scripts/ir_map.py`` read
0.91% on VDD and 0.72% on VSS at the worst cell at 1.25 times full load,
with the partition nodes, which alone dropped 10 to 14 mV, left out. The
first sign-off run then showed that those nodes set the drop.
