Engine static drop
==================

The top's whole sign-off run failed ir on both rails, at the partition
instances:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1385 s
           fail drop/VDD: 4.4423 % (at most 2), 31.1 mV at g_column[0].u_matcher (48.987, 96.477)
           fail drop/VSS: 4.4654 % (at most 2), 31.3 mV at g_column[3].u_matcher (375.435, 96.093)

This record shows where that analysis draws a partition's current, where
the drop builds up on the way from the bumps, the grid change that followed
(``flow/coati_sme/pdn.tcl``), and the project's own check that draws each
partition's current at its pins (``make ir-map-sme``). Every figure here is
an estimate, since the SRAMs have no power views.

Where a partition draws its current
-----------------------------------

The analysis script in the run's ``ir`` folder gives each partition copy
its own run's power (``psm::set_inst_power``, 52.87 mW, 75.53 mA at
0.7 V) and calls ``analyze_power_grid``. The voltage file holds one node
for each copy, on M1 at the middle of its supply pins:

.. code-block:: text

   g_column\[0\].u_matcher,VDD,M1,48.9870,96.4770,0.668904
   g_column\[3\].u_matcher,VSS,M1,375.4350,96.0930,0.031258

That node is the worst node of both rails. In the current file, each of
the copy's 36 M6 pin shapes of a net has exactly one node at the partition's
middle line (x = 48.987 um for ``g_column[0]``), joined only to the two
halves of its own pin shape, for example on its top VDD pin:

.. code-block:: text

   M6,46.8640,190.9770,M6,48.9870,190.9770,2.945e-03
   M6,48.9870,190.9770,M6,57.6640,190.9770,1.305e-03

The currents into those 36 nodes add up to 75.53 mA for each copy and each
rail, the copy's whole current, from 1.2 to 4.3 mA a pin. These nodes have no
via, so the current leaves them through the solver's terminal connections
(1 mOhm each in PDNSim's source) to the copy's single M1 node. Each partition's
current is therefore drawn at one node, which is tied to the middle of all
36 pin shapes of each rail. Under it, the top's M7 straps meet each pin
shape at 9 vias, 2.1 and 8.7 um from the middle.

The partition's own run draws the same 75.53 mA from its M6 pins at 1,360
points (VDD) and 1,323 points (VSS), 10 to 42 on each pin shape, 56 uA on
average and at most 271 uA. The pin shapes carry from
0.05 to 3.9 mA each, so tying them together also moves current between
them.

Where the drop builds up
------------------------

The drop was estimated in OpenROAD sessions on a copy of the top's
floorplan database, with the kit's sheet resistances, the bump feed points,
each partition at 52.9 mW, the SRAMs at the figures of the whole run (4.3
and 5.9 mW), and the top's own 7.6 mW spread over the band's tap cells. A zero-power probe
at each via over ``g_column[0]`` reads the voltage on both of its layers.
With the partitions drawn as sign-off draws them, the session read
31.4 mV on VDD and 31.9 mV on VSS, against sign-off's 31.1 and 31.3 mV on
the routed layout.

.. list-table:: Drop over g_column[0], VDD, 52.9 mW, drawn as sign-off draws it (mV, mean and worst at the via points)
   :header-rows: 1

   * - Layer
     - Grid of the whole run
     - New grid
   * - M9, at the M8 vias
     - 13.9, 22.1
     - 5.7, 9.3
   * - M8
     - 14.8, 24.9
     - 5.7, 9.6
   * - M7
     - 16.4, 29.2
     - 5.8, 10.2
   * - M6 pins, at the M7 vias
     - 16.8, 29.3
     - 5.9, 10.6
   * - The copy's node
     - 31.4
     - 11.2

About half of the drop, 14.8 mV on average, was taken in the M8 and M9
mesh, which had one 1.6 um strap of each net every 25 um (6.3 Ohm a square
for each net). The rest came down the two M7 straps next to the
partition's middle, and along the M6 pins to it.

The grid change
---------------

The M8 and M9 mesh now has one strap of each net every 6.25 um, an eighth
of the bump pitch, VSS and VDD alternating at 1.525 um spacing, with a pair
still centred on every row and column of bumps. Its sheet resistance for
each net falls to 1.6 Ohm a square. Each layer starts at the first strap
of the lattice that fits in the core, so the core's edges keep a strap of
each net. Over each partition, M7 straps of each net now run every 5.4 um
instead of 10.8, and one VSS and VDD pair straddles the partition's middle
line, 0.16 um apart.

The grid script was run on a copy of ``2_3_floorplan_tapcell.odb``.
``check_power_grid -floorplanning`` found every shape of VDD and VSS
connected, and the bump check (``scripts/bump_sources.py check``) passed on
feed points written from the new grid.

.. list-table:: Grid shapes and vias, VDD and VSS
   :header-rows: 1

   * - Item
     - Grid of the whole run
     - New grid
   * - M7 shapes
     - 75, 77
     - 107, 113
   * - M8 shapes
     - 15, 15
     - 60, 60
   * - M9 shapes
     - 17, 17
     - 67, 68
   * - V6 vias (cuts)
     - 2,675 (56,175), 2,699 (56,679)
     - 3,827 (80,367), 3,959 (81,195)
   * - V7 vias (cuts)
     - 575 (84,525), 580 (85,260)
     - 3,287 (483,189), 3,397 (496,587)
   * - V8 vias (cuts)
     - 255 (49,980), 255 (49,980)
     - 4,020 (787,920), 4,080 (799,680)

The M9 straps moved from 1.8 to 1.5625 um either side of each bump column,
so the feed points must be written again (``make coati_sme-bumps``) before
the next sign-off run.

.. list-table:: Worst drop at full load, VDD and VSS (mV)
   :header-rows: 1

   * - Grid
     - Each partition
     - Drawn as sign-off draws it
     - Drawn at its pins
   * - Whole run
     - 52.9 mW
     - 31.4, 31.9
     - 35.1, 36.0
   * - New
     - 52.9 mW
     - 11.2, 10.4
     - 10.5, 11.4
   * - Whole run
     - 35.9 mW
     - 21.3, 21.6
     - 23.9, 24.4
   * - New
     - 35.9 mW
     - 7.6, 7.1
     - 7.1, 7.7

The partition's next run will count about 35.9 mW, since the SRAM power
is no longer added on top of the SRAM Liberty's. The rows at 35.9 mW take
the SRAMs at 2.8 and 3.1 mW. The top's 2.0% share is
14 mV. With the drop drawn at the pins, the worst points are the bottom
pin shapes near the die's lower corners, which lie farthest from a bump of
their own net. Drawing a partition's current at one node is not always
the more pessimistic view: on the grid of the whole run, the worst pin point read 3.7
and 4.1 mV more than the single node.

Points on both own-rail M9 straps under each pad, instead of one, read
6.0 and 6.4 mV at 35.9 mW in the same session. The feed points are left
as they are.

The project's own check
-----------------------

``scripts/ir_map.py --partition-run DIR`` takes the points at which the
partition's own sign-off run drew its current from its pins
(``DIR/ir/NET.current.csv``), draws that current there in each copy, with
the copy's pins as plain wires of the net, and adds the run's own worst
drop (``DIR/ir/NET.log``). Each copy, cell and SRAM must stay within 2.4%
at full load, which is the specification's 3% at 1.25 times full load. It
fails when the points do not add up to the run's power within 1%, when a
point lies off the copy's pins, or when a file is missing.

On the routed top of the whole run, with the partition run of the whole
run (52.9 mW), it fails on every copy:

.. code-block:: text

   ir_map: VDD: full load, g_column[1].u_matcher 34.439 mV at its pins and 1.020 mV inside, 35.459 mV or 5.066% (limit 2.4%)
   ir_map: VSS: full load, g_column[3].u_matcher 34.979 mV at its pins and 1.020 mV inside, 35.999 mV or 5.143% (limit 2.4%)
   ir_map: FAIL VDD at g_column[0].u_matcher: 35.380 mV over 16.800 mV at full load

On the new grid's floorplan, with the same partition run, it passes at
12.4 mV (1.77%) on VSS and 11.2 mV on VDD. The top's own cells are not
placed there, so only the SRAMs and partitions draw current. It failed, as
it should, on a copy of the partition run whose VDD current file was cut
in half:

.. code-block:: text

   ir_map: FAIL VDD draws 6.359 mW at the M2 pins in .../ir/VDD.current.csv, not the run's 52.874 mW

on one with an added VDD point between two pin shapes:

.. code-block:: text

   Error: ir_map.tcl, 149 ir_map: a VDD point of g_column\[0\].u_matcher at 50.576 4.740 um lies off its pins

and on one without ``VSS.log``.

What was not run
----------------

The new grid has not been through the flow: no placement, routing, DRC,
LVS or sign-off run has seen it, and the spacing of its V6 vias next to the
middle M7 pair, its M8 and M9 density and the top's M7 routing over the
partitions are unchecked. Every drop of the new grid comes from its
floorplan database, without the top's placed cells, and the check has not
run on a routed top with the new grid. No partition copy placed MY has
been through the check, and the maps in runs/ were not drawn again.
