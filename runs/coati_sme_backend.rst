Engine back end
===============

The top was taken from its placed database through scan stitching, the
clock tree, global and detailed routing to GDS (``make coati_sme-final``),
on the partition's routed views, with the RTL of commit ea9a1f7 and the
flow and constraints of commit 2a857c6. Sign-off read the constraints of
commit e25d7cf, which lower ``scan_in``'s functional budget (below). The
reset bridge change of commit 58c3ccc came after this build.

Floorplan on the tracks
-----------------------

The partitions' pins are on M5 and were drawn on the M5 tracks of the
partition's own origin, so the partitions are now placed on the top's M5
tracks (the first one east of the core's edge, the others west of their
place, so that no channel grows past 12 um), and the SRAMs on the M4
tracks:

.. code-block:: text

   coati: moved g_column\[0\].u_matcher by 0.036 um onto the M5 tracks
   coati: moved g_column\[1\].u_matcher by -0.006 um onto the M5 tracks
   coati: moved u_report_merge.u_pattern_table.u_ram by 0.026 um onto the M4 tracks

The M8 and M9 mesh is drawn from the bump lattice (72 bumps, 9 x 8, from
12.19 and 14.54 um), and the bump feed points are written from it into
``signoff/coati_sme_bumps.toml``. Its check passed on the floorplan:

.. code-block:: text

   bump_sources: 72 pads in 9 columns and 8 rows
   bump_sources: columns leave 12.19 and 12.19 um to the die's edges
   bump_sources: rows leave 14.54 and 14.54 um to the die's edges
   bump_sources: pass: one array at the pitch over the whole die, VDD and VSS in a checkerboard

It failed, as it should, on a copy with one pad's points moved to the other
rail (5 points off their wires, 1 pad breaking the checkerboard) and on a
copy with one pad left out (71 pads where the lattice has 72 sites).

Placement gave ``core_clk`` +3.9 ps and ``egress_clk`` +419.3 ps at the slow
corner on the partition's placed views (``make coati_sme-timing``).

Scan
----

.. code-block:: text

   coati: every flop is clocked on the rising edge of core_clk or egress_clk, so no chain changes clock or edge and no lockup latch is needed
   coati: chain 8: 8208 flops in 102 groups, ... about 28768 um of wire
   coati: chain 8: 8208 tie cells removed from scan inputs, 2 synchronizer stages stepped over at the end
   coati: chain 9: 96 flops in 5 groups, ... about 1211 um of wire

Chains 0 to 7 are the partitions' chains between port buffers. A scan shift
simulation of all ten chains (Icarus, 8,508 shift cycles, 41 minutes) passed
on an earlier stitching of the same placement with the partition's stitched
netlist, and failed on a copy with one scan input rewired and on one with a
scan enable tied off. It was not run on the routed top in this build.

Clock tree
----------

The first tree left the partitions' clock pins on ``core_clk``. The tree
builder then put them and the clock gates on a macro tree and delayed the
whole register tree to match the partitions' own insertion delay of about
200 ps, and timing after repair was 481.6 ps short. The second trial hung
the pattern table's clock on an ``egress_clk`` clock gate's branch, because
the shared procedure takes the nearest clock gate of any clock. The build
recorded here takes the partitions and SRAMs off the net, hangs each SRAM
above the leaf of the nearest ``core_clk`` clock gate, found by tracing
each gate's clock net back to its port, and feeds each partition from the
tree net whose arrival makes up for the partition's own tree:

.. code-block:: text

   coati: registers' mean arrival 618.9 ps, partition tree 197.4 ps, partition pins wanted at 421.5 ps
   coati: g_column\[3\].u_matcher/core_clk at 313.7 ps, its registers about 511.1 ps against the top's 618.9 ps
   coati: g_column\[2\].u_matcher/core_clk at 384.6 ps, its registers about 582.0 ps against the top's 618.9 ps
   coati: g_column\[1\].u_matcher/core_clk at 416.6 ps, its registers about 613.9 ps against the top's 618.9 ps
   coati: g_column\[0\].u_matcher/core_clk at 402.6 ps, its registers about 600.0 ps against the top's 618.9 ps

Repair after the tree inserted 4,159 hold buffers in this build, and 691
more after global routing. ``egress_clk`` has 94 ps of skew.

A skew of 495 ps was first read off this build with
``report_clock_latency``, in a session with both corners loaded. Its
minimum column is the fast corner's, so that figure was not a skew and is
withdrawn. Trials of the tree step alone, on the stitched database of the
rebuild on the frozen RTL (below) with estimated wires and no repair, each
taking the latest arrival at every flop's clock pin at the slow corner,
give these spreads. The first build's database was replaced before it could
be measured so.

.. list-table::
   :header-rows: 1

   * - Database and step
     - Flops clocked from, to (ps)
     - Spread
     - Mean
   * - Tree builder alone
     - 540.7 to 707.3
     - 166.6 ps
     - 619.3 ps
   * - Then partitions and SRAMs hung, buffers beside their pins
     - 556.0 to 727.9
     - 171.9 ps
     - 657.2 ps
   * - Then partitions and SRAMs hung, buffers beside the tree's drivers
     - 558.4 to 723.5
     - 165.1 ps
     - 635.0 ps
   * - Rebuild on the frozen RTL after the tree and repair
       (``4_cts.odb``, buffers beside the drivers)
     - 610.3 to 788.0
     - 177.7 ps
     - 716.3 ps

Hanging the macros moves the flops' spread by less than 7 ps either way.
With the buffers beside the tree's drivers, which the committed hook now
does, the flops' mean moves 16 ps instead of 38 ps. The tree builder leaves
about 167 ps of spread at the top, against the partition's 37 ps of skew,
and a better top tree is work for the next pass. In the rebuild the
partitions' registers land within 22 ps of the top registers' mean, and
repair after the tree inserted 2,545 hold buffers.

Routing
-------

Global routing ended with no overflow, at 4.6% of the resources on M2 to
M7 and 367 mm of wire. Its worst setup slack, -187.1 ps, was on the four
paths from ``scan_in`` on the west edge to the scan inputs of partitions 2
and 3, 330 to 400 um away, against an input budget of 500 ps. ``scan_in``
is held still in functional operation, so the functional budget is now
50 ps (commit e25d7cf). The total negative slack was -453.1 ps. After the
tree, the other misses were two clock gate enables, by 31.5 and 26.6 ps
(``u_report_merge.u_gate`` and ``u_ingress.u_gate``).

Rebuild on the frozen RTL
-------------------------

The top was built again from synthesis on the frozen RTL (commit 58c3ccc)
and the clock tree hook of commit 652d5ed, through global routing
(``make coati_sme-global-route``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 28,941 cells of the top's own, 8,308 flops, 100 clock gates
   * - Placement
     - 54% of the band's rows, setup +9.1 ps after repair (placement
       estimate)
   * - Scan
     - chain 8 of 8,208 flops, chain 9 of 100, no lockup latch
   * - Clock tree
     - partitions' registers within 22 ps of the top's mean (603 to 636
       against 614 ps), 2,545 hold buffers, setup -56.1 ps after repair
   * - Global routing
     - no overflow, 4.7% of the resources, 376 mm of wire, setup WNS
       -67.2 ps and TNS -67.3 ps, hold +9.9 ps

.. code-block:: text

   Endpoint                                        Required  Actual   Slack
   u_ingress.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1279.16   1346.36  -67.20 (VIOLATED)
   u_ingress.head[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1460.94 1461.02  -0.08 (VIOLATED)

The one real miss is the ingress clock gate's enable, which comes straight
from the ``s_axis_tvalid`` port through two OR gates:

.. code-block:: text

   657.0   register clock, the mean arrival that the port budget counts from
   500.0 1157.0 v input external delay
    69.6 1259.2 v _40316_/Y (OR4x2_ASAP7_75t_SL)
    79.0 1338.2 v _40318_/Y (OR5x2_ASAP7_75t_SL)
         1346.4   data arrival time
         1373.6 ^ u_ingress.u_gate.u_icg/CLK, less 30.0 of uncertainty and 64.5 of gating setup
         -67.2   slack (VIOLATED)

The gate's clock pin stands above its registers in the tree, 284 ps
earlier than the registers' mean, while the port's 500 ps budget counts
from that mean. An input that enables a clock gate in the same cycle
therefore has about 280 ps less than the budget suggests. The fix belongs
to the next pass: the enable taken from a register, or the ingress
registers on a shallower gated branch.
Detailed routing of this build was not started. The next build (below)
takes the first way round in synthesis instead.

Power ratios and drop
---------------------

``scripts/power_ratios.py`` runs the top bench's ``workload``,
``random_payload`` and ``idle`` tests on the gate-level netlists in
Verilator, records the activity of each test's steady window, and sums the
standard cells' power in OpenSTA at the typical corner and 1 GHz. The SRAMs
are left out of the ratios and estimated beside them from the requirements'
figures, scaled by their enable rates. Glitches are not counted.

.. list-table::
   :header-rows: 1

   * - Top netlist, with the partition's final netlist
     - Full load
     - Idle
     - Random payload
   * - After the clock tree (top parasitics estimated)
     - 19.30 mW
     - 13.6%
     - 51.5%
   * - After global routing (top parasitics estimated)
     - 19.18 mW
     - 13.3%
     - 51.7%
   * - Final layout of commit 1c90472, with the top's and the
       partition's SPEF (``make power-ratios``)
     - 20.30 mW
     - 14.3%
     - 51.3%

.. code-block:: text

   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                1286-2566     7.314     4.221     7.640    19.175    73.010
   random   random_payload          1286-2566     3.219     2.484     4.212     9.915     8.142
   idle     idle                    1526-4726     0.102     0.084     2.367     2.554     0.000
   idle / full load: 13.3% (limit 15%) ok
   random / full load: 51.7% (limit 40%) FAIL

Idle meets its bar, and random payload misses it. On random payload the
clock tree alone draws 4.2 mW, over a fifth of full load, and the flops and
logic draw 5.7 mW. Where that power sits at the top has not been broken down
by unit yet. The check failed as it
should on a tighter idle limit and on an activity file with 40% of its
cells removed.

``scripts/ir_map.py`` ran OpenROAD's static analysis at 1.25 times the
full-load power on the globally routed top, fed at the bump points of
``signoff/coati_sme_bumps.toml``: 6.38 mV (0.91%) on VDD and 5.07 mV
(0.72%) on VSS at the worst cell, against the top's 2.0% share. Each
partition enters that analysis at a single node, which alone drops 10 to 14
mV, so those nodes are left out of the figure and the map. The figures are
estimates, since the SRAMs have no power views.

Detailed routing of this build was stopped in its second iteration, since
its netlist was already superseded by the reset bridge change and its tree
by the buffer placement above. The first iteration took 46 minutes on 8
threads and left 13,234 violations, and the second had 2,727 at 90% after
another 44 minutes. The next build needs about two hours of detailed
routing at this rate, and the partition's own routing (68 minutes for
11,000 cells) suggests the router's time is worth a look first.

Not run on the top in this build: detailed routing to the end, fill and
GDS, the whole ``signoff`` run, the scan shift and four-state simulations
on a routed netlist, flat timing, the final floorplan check and the IR-drop
maps.



Build on the ingress change (commit 1c90472)
--------------------------------------------

The ingress clock gate's enable terms other than ``s_axis_tvalid`` are kept
as one net in the RTL (commit 1c90472, ``doc/plan.rst``, section RTL
freeze), so synthesis now joins the port's valid in an OR2x2 next to the
gate. The top was built again from synthesis with the flow of commit
58c3ccc and taken through detailed routing, fill and GDS
(``make coati_sme-final``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 28,834 cells of the top's own
   * - Scan
     - chain 8 of 8,208 flops, chain 9 of 100, no lockup latch
   * - Clock tree
     - partitions' registers against the top's mean of 616.0 ps: 554.2,
       584.9, 603.1 and 651.4 ps (partitions 3, 1, 0 and 2), 2,797 hold
       buffers
   * - Global routing
     - no overflow, 4.8% of the resources, 384 mm of wire, setup WNS
       +2.5 ps, TNS 0, hold +7.8 ps
   * - Detailed routing
     - 0 violations after 2 h 32 min on 8 threads (a second routing run
       shared the machine), 64 iterations allowed
   * - Final
     - 34,596 logic cells (SLVT 7.3%), GDS with the four partition copies
       merged

The ingress gate's enable now meets with 32.7 ps at SS after global
routing; its worst path comes from the reset register, no longer from the
port:

.. code-block:: text

   u_core_reset.reset_west$_DFF_P_/CLK     605.8
   ... four repair buffers, AND5, NAND2 (held_active)
   _40105_/Y (OR2x2_ASAP7_75t_SL)          1272.2   data arrival
   u_ingress.u_gate.u_icg/CLK             1358.3   less 51.5 of gating setup
                                             32.7   slack (MET)

The sign-off run of this layout and its misses are in
``runs/coati_sme_signoff.rst``. In short: setup misses by 68.8 ps at SS
on the level 6 SRAM's address, which the clock-tree repair loaded with 12
hold buffers while the SRAM's clock pin took 289 ps of slew from a clock
buffer 123.5 um away (the tree step places the SRAMs' clock buffers beside
the tree net's driver, commit 652d5ed); the ingress registers are clocked
about 70 ps before the mean (port skew); test_mode's net has no buffer;
and the static drop reads 4.4% at the partition instances.

Last repair on the routed top (trial)
-------------------------------------

``flow/lib/eco_final.tcl`` was written to mend these on the routed
database: a clock buffer beside register clock pins whose edge is slow,
clock buffers after the ingress gate until its registers reach the mean,
buffers on ``test_mode`` (repair skips it while case analysis holds it),
and hold delay cells, all on extracted wires. Run as the density-fill
step's hook, it gave:

.. code-block:: text

   ECO start: setup -38.8 ps (slow), hold -18.9 ps (slow) and -12.1 ps (fast)
   ECO: 12 clock pins on clknet_1_1_1_core_clk_regs over 70 ps at the slow corner get a buffer
   ECO: u_ingress.u_gate.u_icg: 284 registers at 473.1 ps, all registers at 543.5 ps (slow)
   ECO: u_ingress.u_gate.u_icg: 284 registers at 543.0 ps, all registers at 545.9 ps (slow)
   Inserted 4 buffers in 1 nets.          (test_mode)
   Found 400 endpoints with hold violations.
   Inserted 230 hold buffers.
   ECO: 326 cells new or resized (323 new)
   ECO: 647 nets routed again

The detailed router, started in this session of its own, then routed the
whole top again (157,178 violations at 20% of its first pass, after 8
minutes) and was stopped. The router's incremental mode reroutes only the
touched nets when the repair runs in the session that routed the design,
so the repair belongs in the detailed-routing stage, which costs a new
detailed route. It is not in the make flow, and the final layout above
has none of these repairs.

The whole sign-off run of this layout finished in 72 minutes (SIGNOFF
FAIL: ir, slack, clocks and electrical fail, 25 checks pass, drc among
them; ``runs/coati_sme_signoff.rst``).

Where detailed routing spends its time
--------------------------------------

The top's detailed routing of the build on commit 1c90472 took 2 h 32 min
on 8 threads (16 h 35 min of CPU), read from
``build/flow/coati_sme/logs/5_2_route.log``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers after it
   * - Pin access
     - 5 min 19 s
     -
   * - 0
     - 48 min 10 s
     - 13,179
   * - 1
     - 58 min 45 s
     - 1,449
   * - 2
     - 26 min 40 s
     - 814
   * - 3
     - 14 min 5 s
     - 28
   * - 4
     - 3 min 22 s
     - 1
   * - 5
     - 1 min 15 s
     - 0

The first two passes take 71% of the time. The flow wrote the markers of
every fifth pass only, so their layers and places were not recorded for
passes 0 to 4. The top's routing step now writes them after every pass
(``DETAILED_ROUTE_ARGS`` in ``flow/coati_sme/backend_config.mk``) and runs
on 14 threads, since nothing else runs beside it, while every other stage
stays on 8.

Two trials settled where the last repair can run:

* In a session of its own on a copy of ``5_2_route.odb``, three buffers
  were added, the incremental global route rerouted only their 6 nets, and
  the detailed router then went over the whole top at its first routing's
  pace (10% of pass 0 in about 6 min on 4 threads, 151 markers at 20%). It
  was stopped there.
* On a small block routed by the flow, the repair ran in the routing
  step's own session (``POST_DETAIL_ROUTE_TCL``). Hold repair added 25
  buffers and the router routed the block clean again, with all its passes.
  A setup repair that removed a buffer in that session crashed the router's
  pin access (signal 11 in ``FlexPA::genInstRowPattern``).

So the router runs its passes over the whole top again after any repair,
however small. The last repair (``flow/lib/eco_route.tcl``) therefore runs
in the routing step's session, removes no buffer, and changes nothing, so
that the routing stands, unless the extracted timing, the clock pins' slew
or the electrical checks show a miss.

Flat timing in shift mode: scan_en to the partitions' clock gates
-----------------------------------------------------------------

The flat timing check's worst shift-mode setup path on the build of commit
1c90472, -258.4 ps at SS, runs from the ``scan_en`` port to the test enable
of a clock gate in partition 3
(``g_column[3].u_matcher/g_lane[0].u_lane.g_level[5].u_stage.u_gate.u_icg/SE``),
read from ``build/checks/flat_timing/flat_scan_shift_SS.rpt``:

* The path exists only in the check. OpenSTA passes no rising edge through
  a clock gate whose SE is held at 1, so ``scripts/flat_timing.tcl`` holds
  ``scan_en`` at 1 on the flops' SE pins and leaves the gates' SE pins free.
  The port's path to the gates is then timed from the shift mode's
  5,000 ps external input delay at the 10 ns shift period, although in
  shift mode the port holds its value.
* It starts at 5,535.7 ps, passes three hold buffers and the port buffer,
  and then a chain of 35 BUFx24 buffers that the flow's slew and fanout
  repair drew on the top's ``scan_en`` net, each driving 45 to 63 scan
  enables, 68 to 150 ps each: the chain takes 3.7 ns and reaches the
  partitions in order, partition 3 last (9,227 ps). The partition's own
  chain of the same kind takes another 1 ns to the gate (10,300.5 ps).
* Partitions 0, 1 and 2 meet the same path by 2,786.9, 1,431.3 and
  593.7 ps, in the order of the chain.

Sign-off's shift mode holds ``scan_en`` by case analysis and does not time
the port's own path. What the path stands for is the change of
``scan_en`` between capture and shift, which a tester makes with cycles to
spare. The chain is still a poor way to reach 8,300 scan enables: a tree
would reach the last partition in well under a nanosecond. Nothing was
changed for it in this build.

Build on commit 03927a1 with the designed tree
----------------------------------------------

The top was built again from synthesis on the RTL of commit 03927a1 (the
ingress's capture register and the separate reset registers), with the
resized grid and the tree step of the design plan, section Clock trees
(``make coati_sme-bumps coati_sme-scan coati_sme-global-route``, 8 threads):

* Synthesis: 29,151 cells, 8,403 flops, 100 clock gates. Placement:
  86,479 um2 of cells, 54% of the core. Chain 8 holds 8,303 flops.
* Tree step, at SS on estimated wires: 100 gates became 241, each at its
  registers' middle. The registers' mean arrival is 535.6 ps. The four
  partition pins landed within 9.0 ps of the wanted 338.2 ps, and the five
  SRAM pins 39 to 51 ps before the mean. Seventeen groups of ungated
  registers were hung on branches of their own, from 477 to 592 ps into
  525 to 546 ps. Repair added 2,443 hold buffers, and the step ended at
  setup +2.9 ps and hold +10.0 ps.
* Global routing: no overflow (4.88% of the resource used); repair
  buffered ``test_mode`` at its port (one BUFx16f) and added 315 hold
  buffers; setup +1.2 ps, hold +9.8 ps, 86,750 um2.

``scripts/clock_spread.py`` on the global-route database (estimated wires):

.. code-block:: text

   8303 top flops from 476.1 to 608.6 ps, spread 132.5 ps, mean 542.1 ps
   kind       count  min    mean   max    offset  max slew
   flop       8303   476.1  542.1  608.6  +0.0    64.8
   gate       238    366.0  449.2  525.1  -92.9   69.5
   sram       5      491.5  497.5  502.9  -44.6   196.0
   partition  4      329.2  334.6  339.9  -207.4  65.6
   Hold buffers (hold<N>) by the endpoint classes behind them: 2758 in all

The branches, the partition pins and the ungated groups landed where they
were built to, and no register clock pin is over 64.8 ps of slew. The
spread did not fall to the 50 ps aimed at, nor the hold buffers by an order
of magnitude: the gates' own clock pins are spread over 159 ps, since the
tree builder balances the gates with delay buffers above them, coarsely,
and the registers follow them. On the earlier placement the same step left
the gated flops within 56.9 ps; on this one, from the earliest to the latest
gated branch, about 100 ps. Every SRAM pin's branch has a slew of up to
196 ps at its pin, on the last small buffer's wire. The next step is to
give the gates that land outside a window branches of their own, as the
partition pins have, rather than the builder's delay buffers.

The route of this build (stopped)
---------------------------------

The top's detailed routing of the build on commit 03927a1 started on 14
threads (``make coati_sme-route``) while a scratch tree trial and a
continuous-integration run shared the machine. Its first pass took 43 min
5 s (7 h 19 min of CPU), against 48 min 10 s on 8 threads in the previous
build, and left 13,491 markers, which the router's log lists by layer:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    164      0     90      0     21      0      1      0
   EOL                  0      0    569      0    107      0     64      0      7      0      1      0      0
   Metal Spacing       11      0    307      0    643      0    320      0     57      0     16      0      0
   Recheck             21      0   2782      0   1815      0    447      0     65      0     20      0      1
   Short                0      1   1190     68    288      0    189      7     24      7     45      2      0
   eolKeepOut           0      0   3501      0    360      0    256      0     21      0      3      0      0

M2 holds 8,349 of the markers (62%) and M3 3,213, while M2 carries 26% of
the wire; the global router's adjustment is the platform's 0.25 on every
layer. Fewer tracks for the global router on M2 is the change these figures
point to for the next route. The stop at the end of this session ends the
route during its second pass, so this build has no routed, final or
signed-off figures.

``runs/runs.csv`` holds a row for each of this session's tree and routing
runs, the trials and the stopped ones too: the trials on the previous
placement (``coati_sme_cts_trial_1``, ``_2``, ``coati_sme_grt_trial_1``),
the build on commit 03927a1 before and after the ungated groups' branches
(``coati_sme_cts_1``, ``coati_sme_grt_1``, ``coati_sme_cts_2``,
``coati_sme_grt_2``), the gate-balance trial (``coati_sme_cts_trial_3``,
whose slack was not read, and ``coati_sme_grt_trial_3``), and the stopped route, with the first pass's
markers in its ``drc`` column (``coati_sme_route_stopped_1``).

Build from a fresh folder
-------------------------

``make -j2 -k signoff`` was started on a clean clone of the repository with
``build/`` a fresh folder under ``/var/cache``. Its first two starts
stopped at once, on faults of the make files that only a parallel run from
an empty folder shows, each fixed before the next start:

* ``check-bumps`` had no prerequisite and read the final layout before it
  existed (commit 616caa0, which also starts the own checks in a make of
  their own once both final layouts exist).
* ORFS's steps within one stage ran side by side under ``-j2`` and the
  second read a file the first had not written (commit 6c807bf runs ORFS
  with ``-j1``).

The third start (commit 6c807bf) built the partition from synthesis and
the top through its scan stage. The partition's sign-off failed only on
one clock pin's slew (``runs/coati_matcher_signoff.rst``, sixth run). The
top's scan stage was then run again on commit 7528c43, with the gates split
before stitching and ``scan_en``'s tree (546 buffers in 3 levels), and its
tree step stopped the build: partition 3's pin landed 43.6 ps late, against
its 25 ps bound, on a branch with the new buffer beside the pin. From
commit 45fee53 the same folder went on from the partition's tree step and
the top's. The partition passes every check but one hold path, by 0.6 ps
(seventh run). Stages whose inputs did not change between these commits
were not run again, so this is not one uninterrupted ``make signoff``.

The top of this build and a trial of it
---------------------------------------

The top's tree step and global routing on commit 45fee53 ran in the fresh
folder. To leave the machine to one detailed routing, the build was
stopped after global routing, and the same top went on in a scratch
folder (trial 7), from the same stitched database and the partition's
views of the sixth run, through detailed routing on 12 threads.

Global routing of trial 7 used the adjustments of 0.6 on M2 and 0.45 on M3
(``flow/coati_sme/pre_grt.tcl``): no overflow, 6.08% of the resource,
404.1 mm of wire, setup +1.2 ps, hold +9.6 ps, 404 hold buffers added.

The first pass of detailed routing took 41 min 38 s (5 h 57 min of CPU)
and left 10,909 markers, against 13,491 in the stopped route of the
previous build (43 min 5 s on 14 threads). M2 holds 6,255 of them, against
8,349:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    199      0    135      0     27      0      7      0
   EOL                  0    312      0     39      0     61      0      2      0      0      0      1
   Metal Spacing       31    182      0    522      0    392      0     55      0      8      0      4
   Recheck             18   2437      0   1533      0    323      0     56      0     41      0      3
   Short                0    576     41    169      2    238     11     66      9     83      7      0
   eolKeepOut           0   2748      0    182      0    368      0     18      0      0      0      3

The fresh build's top reached global routing at commit c93ace8 with the
partition of the eighth run: setup +1.2 ps, hold +9.6 ps, 86,696 um2, the
same figures as trial 7's on the sixth run's partition views, since the
partition's boundary timing did not change. It was stopped there
(``runs/runs.csv``, ``coati_sme_grt_3``).

Trial 7's detailed routing on 12 threads finished with no marker after
2 h 12 min 55 s (18 h 44 min of CPU), with the repair in the router's
session left out, since its extraction drops the wires' patches (commit
c93ace8 removes it from the flow):

.. code-block:: text

   pass                 markers   elapsed   CPU
   0 optimization        10,909   0:41:38   5:56:37
   1 optimization           959   0:47:53   7:44:07
   2 optimization           586   0:26:32   3:14:04
   3 optimization             5   0:14:42   1:32:19
   4, 5 guides tiles          1   0:00:34   0:00:45
   6 stubborn tiles           0   0:01:31   0:16:18

333.7 mm of wire and 368,272 vias. The first pass on fewer M2 tracks left
19% fewer markers, and the second pass closed most of them, but it still
takes as long as the first: the router spends its time all over the top,
not on a few congested spots, at about 16 GB of memory.

Sign-off classes on trial 7's routed top
----------------------------------------

Trial 7's final layout (ORFS's final stage, without the hold swap that
commit c93ace8 adds) was run through the layout classes of the sign-off,
without its function checks and drc (``signoff run signoff/coati_sme.toml
--only parasitics,corners,slack,clocks,electrical,power,ir,placement,macros,grid,routing
-j 12``, from a copy of the repository whose ``build/`` held the trial's
results and the sixth run's partition views and report). It is no
sign-off, and its pending rows were those of commit 45fee53:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 59 s
   FAIL  electrical   13 of 14 items passed, 161 s
           fail pending/*: nothing fails under the pending row coati_sme:electrical: remove the row
   OPEN  slack        31 of 36 items passed, 166 s
           fail setup/func/SS: -0.01979 ns (at least 0), u_report_merge.head_mask[0][1]$_DFFE_PP_/QN to u_report_merge.u_pattern_table.u_ram/addr_in[4]; 5 of 17829 endpoints miss
           fail hold/func/FF: -0.011204 ns (at least 0), scan_in[8] to u_ingress.spare[62]$_DFF_P_/SI; 1 of 17814 endpoints miss
           fail hold/func/TT: -0.002083 ns (at least 0), scan_in[8] to u_ingress.spare[62]$_DFF_P_/SI
           (the same two holds in scan_shift)
   PASS  corners      11 of 11 items passed, 166 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  macros       15 of 15 items passed, 202 s
   PASS  power        4 of 4 items passed, 268 s
   OPEN  clocks       14 of 16 items passed, 400 s
           fail slew/func/TT: 79.082 ps (at most 60), u_core_reset.reset_east$_DFF_P_/CLK; 1 of 8403 pins over
   FAIL  ir           2 of 3 items passed, 746 s
           fail pending/*: nothing fails under the pending row coati_sme:ir: remove the row
   PASS  routing      6 of 6 items passed, 1157 s
   figures: die_area_um2=1.6076e+05 core_area_um2=1.599e+05 cell_area_um2=5693.1 wire_length_um=3.3366e+05 power_mw=166.27 period_ns=1 setup_slack_ns=-0.01979 hold_slack_ns=-0.011204
   SIGNOFF FAIL coati_sme (not signed off): 7 passed; failed: ir, electrical; open: slack, clocks; not run: lock, design, bench, ...

* The routing rules pass (6 of 6), with the wires' patches kept, since the
  trial left out the repair in the router's session.
* The engine's sign-off power is 166.3 mW at the workload's activity,
  each partition at its run's 35.8 mW (estimate, SRAM power as their
  Liberty charges it).
* Electrical passes: ``test_mode`` is buffered by the flow.
* Static drop passes with the resized grid: VDD 8.64 mV (1.23%), VSS
  7.45 mV (1.06%) against the top's 2.0%, at the workload's power (1.0
  times full load), each partition at its run's 35.8 mW (estimates).
* Port skew passes (the ingress captured on the ungated clock, and the
  ungated groups at the mean). One reset register's clock pin has 79.1 ps
  of slew at TT; the tree step's bar for slow pins is now 60 ps.
* Setup misses by 19.8 ps at SS on five address inputs of the pattern
  table SRAM. The path report shows why: on the extracted wires the SRAM's
  clock pin is reached at 306.9 ps and the launching register
  ``head_mask[0][1]`` at 433.9 ps, so the SRAM is clocked 127 ps ahead of
  it, where the tree step, on estimated wires, had hung the SRAM pin 40 ps
  ahead of the registers' mean. The repeated branch (three tree delay
  buffers and four BUFx12 repeaters) is faster on its routed wires than
  the estimate, by more than the gated registers' branches. The data path
  itself takes 823 ps, 105 ps of it through a NAND2 behind a BUFx3 that
  drives 30.7 fF. Hanging the branches by estimated arrivals is therefore
  not enough for the SRAMs and partitions; their arrivals want checking,
  and correcting, on routed wires. Hold misses only from ``scan_in[8]``,
  by 11.2 ps at FF, which the final stage's hold swap now reaches.

The electrical and ir rows are gone from ``signoff/pending``, since
nothing fails under them on this layout. ``runs/coati_sme_routed_trial7.png``
is this layout, drawn by ``scripts/layout_picture.py`` from its
``6_final.def`` with the LEFs of ``make coati_sme-routed-picture``.

Threshold-voltage swaps for setup on trial 7's routed top
---------------------------------------------------------

The clock arrivals at SS on trial 7's routed top, timed in OpenSTA with
sign-off's SS parasitics and ``constraints/coati_sme/func.sdc``, show where
the pattern table's setup miss comes from:

.. code-block:: text

   clock pins (SS, routed)            arrival ps   tree step's wish (estimated wires)
   8,303 top registers                mean 435.9   mean 483.7
                                      406.6 to 487.4 (spread 80.8)
   pattern table SRAM                 348.0        443.7 (mean - 40)
   deep level SRAMs 0 to 3            382.7 to 399.9
   partition pins 0 to 3              216.3, 190.9, 192.9, 212.0   259.8 (mean - 223.9)

On routed wires the registers' mean is 48 ps earlier than the tree step's
estimate, the pattern table's repeated branch (three delay buffers and
four BUFx12 repeaters) 96 ps earlier, so that SRAM is clocked 88 ps ahead
of the mean where 40 was planned. The deep levels' SRAMs land 36 to 53 ps
ahead, as planned, and the partition pins 0 to 21 ps ahead of the mean
less the partition's tree.

The top's final stage now runs ``flow/lib/vt_eco.tcl`` (commit ad2ac25)
in place of the hold swaps alone. Its setup pass at SS swaps the largest
delay on the worst path to a faster flavour of the same footprint, one cell
a round, until every path reaches the setup target (10 ps in the make
flow); its hold pass at FF then slows cells that no path under the setup
margin of 20 ps uses. On trial 7's ``5_route.odb``, with a target of
5 ps (``/var/cache`` trial folder, not the make flow):

.. code-block:: text

   coati: setup pass at SS: setup -19.8 ps, hold 3.8 ps
   coati: setup -19.8 ps, u_report_merge.head_mask[0][1]$_DFFE_PP_/QN to u_report_merge.u_pattern_table.u_ram/addr_in[4]
   coati: _43632_: AO221x2_ASAP7_75t_R to AO221x2_ASAP7_75t_L
   ...
   coati: 8 cells to swap: setup 6.4 ps, hold 3.8 ps at SS with them; 51 cells protected from the hold swaps
   coati: hold pass at FF: setup 248.8 ps, hold -11.5 ps
   coati: scan_in_buffer_8: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   coati: u_ingress.spare[62]$_DFF_P_/SI: no cell left to swap on its worst path
   coati: 2 cells to swap: setup 248.8 ps, hold -8.2 ps at FF with them
   coati: 10 swaps made in 5_route_eco.odb
   coati: after the swaps at SS: setup 6.4 ps (the setup pass reached 6.4), hold 15.1 ps

The setup pass read the same -19.8 ps as sign-off. Six of the eight swaps
are AO221x2 cells of the address paths from RVT to LVT. The hold pass ran
out of cells on ``scan_in[8]``'s path (the port, one hold buffer already at
RVT and the port buffer): the path needs delay, not slower cells. Its
capturing flop's gate branch is clocked 45 ps after the register at the
mean that the port budget counts from, and the repair after global routing
had left it +9.6 ps on estimated wires. The pre-global-route hook now
lowers the chain inputs' minimum input delay by 25 ps in that session only
(commit ad2ac25), so that the repair gives those paths that margin. On
trial 7's tree database the change moved that path from -13.1 to -39.0 ps
on placement estimates, as meant; its effect on a routed layout waits for
the next build.

The check pass stops the stage if hold misses at SS or setup falls under
the lower of the setup margin and what the setup pass reached, less 1 ps.
It failed, as it should, with the setup pass's result replaced by 50 ps and
a margin of 100 ps: ``after the swaps, setup 6.4 ps (at least 49.0: the
setup pass reached 50.0, margin 100.0)``.

Build of commit 9ef0271 in a fresh folder
-----------------------------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` ran on a clone of commit
9ef0271 with ``build/`` a new folder under ``/var/cache``, on a machine
whose earlier build folders were gone. The partition's final layout was
written 1 h 7 min after the start, of which detailed routing took 52 min at
eight threads, and its whole sign-off run ended 17 min later with SIGNOFF
PASS with 27 checks passed and the
same recorded figures as the eighth run of the partition (setup +84.5 ps
at SS, hold +6.5 ps at FF, drop 0.117%, 35.8 mW, 18,639 um2),
so ``runs/signoff.csv`` came out unchanged. Its scan shift and four-state
checks passed.

The top's tree step reproduced the earlier build's figures (registers'
mean 483.7 ps at SS on estimated wires), and its global route met timing
with no overflow:

.. code-block:: text

   coati: 5_1_grt wns_ps 1.1 tns_ps 0.0 hold_ps 9.6 area_um2 86715
   Total          9664073        588521            6.09%             0 /  0 /  0

The top's detailed routing was stopped after 4 min, since the RTL changes
of the partition and SRAM clock gates (Engine top power by unit) replace
this partition, and the machine went to the trials of that RTL. The top's
final stage with the threshold-voltage swaps, its sign-off run and the
release run therefore did not run in this build.

Partition with its clock gates, trial build
-------------------------------------------

The partition of commit 5fe6f9f (the gate at its clock port, the SRAM
gates and the credit gate, doc/plan.rst, RTL freeze table) was built in a
``/var/cache`` trial folder through its routed views at six threads.
Detailed routing took 1 h 21 min with no marker left. The final stage's
threshold-voltage pass found nothing to swap:

.. code-block:: text

   coati: setup pass at SS: setup 39.9 ps, hold 21.2 ps
   coati: hold pass at FF: setup 261.4 ps, hold 5.9 ps
   coati: check pass at SS: setup 39.9 ps, hold 21.2 ps

Its whole sign-off run (``signoff run signoff/coati_matcher.toml -j 6`` on
that layout) passed 26 checks, gate-level simulation and equivalence among
them, and failed two:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 317 s
           fail port_skew/func/SS/core_clk: 0.055644 ns (at most 0.05), g_lane[0].u_lane.g_level[1].u_stage.occupied$_SDFF_PN0_/CLK at 0.3178, mean 0.2622; 1 of 398 port registers over
   FAIL  record       11 of 15 items passed, 0 s
           fail power_mw: 29.484, recorded as 35.801 (within 0.716)
           fail setup_slack_ns: 0.038786, recorded as 0.08448 (within 0.02)

The record check compares with the figures recorded for the partition
before the gates, and a run with ``--record`` takes the new ones. The
sign-off power falls from 35.8 to 29.5 mW because the SRAMs' Liberty
charges energy on every clock edge that now reaches them only with an
access. The port skew miss is level 1's ``occupied`` register of lane 0,
whose synchronous reset makes it a port register of ``rst_n``. The tree
builder balances each gate by the depth below it, and it hung that level's
gate under two delay buffers (99 ps), which left its registers 55.6 ps
after the mean. The partition's insertion delay in its SS view is 241.6 ps, against
223.9 ps before the gates.

The tree builder weighs each sink that drives a tree of its own, a clock
gate here, by the depth of that tree, and adds delay buffers above the
shallow ones. Every sink of the partition's tree is now a gate, so that
weighing only moves the gates' registers apart. A trial of the tree stage
on the same placement with ``-no_insertion_delay`` (``CTS_ARGS`` in
``flow/coati_matcher/backend_config.mk``) gave, on estimated wires at SS:

.. code-block:: text

   tree builder                 delay buffers  registers' arrival, mean (min to max)  over 50 ps from the mean  tree above the gates
   gates weighed by depth             9              309.5 ps (266.3 to 367.8)                 15                 0.265 mW a copy
   -no_insertion_delay                0              313.8 ps (278.5 to 358.5)                  0                 0.224 mW a copy

Its global route met timing after repair (worst slack 2.2 ps in the route's
report, 18.4 ps on placement parasitics, at the credit gate's enable from
``report_ready``). The setting is committed, and its effect on the routed
port skew waits for the next build.

The top on that partition, trial through global routing
-------------------------------------------------------

The same trial folder built the top of commit 5fe6f9f on that partition's
routed views, through global routing at six threads. The top's own RTL is
that of commit 9ef0271, and only the partition's views differ. The tree
step landed every partition and SRAM clock pin within 13.3 ps of its
wanted arrival, against the partition's insertion delay of 241.6 ps:

.. code-block:: text

   coati: registers' mean arrival 521.9 ps after the gate balance: partition pins wanted at 280.3 ps, SRAM pins at 481.9 ps
   coati: partition and SRAM clock pins within 13.3 ps of their wanted arrivals
   coati: 5_1_grt wns_ps -0.7 tns_ps -0.7 hold_ps 9.5 area_um2 86877

The registers' mean is 38 ps later than in the build of commit 9ef0271
(483.7 ps), and setup misses by 0.7 ps on one endpoint after the repair
at global routing, which the final stage's swaps are for. The partition
views came from its tree with the gates weighed by depth, before the
change above.

Build of commit 08a8470 in a fresh folder
-----------------------------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` started on a clone of
commit 08a8470 with ``build/`` a new folder under ``/var/cache``. The
partition's final layout was written 1 h 8 min after the start, of which
detailed routing took 52 min at eight threads with no marker left. The
final stage's threshold-voltage passes found nothing to swap:

.. code-block:: text

   coati: setup pass at SS: setup 30.5 ps, hold 26.6 ps
   coati: hold pass at FF: setup 271.9 ps, hold 7.9 ps
   coati: check pass at SS: setup 30.5 ps, hold 26.6 ps

The make was stopped three times to take in the top's tree-step changes
of commits 9a77a9e, 24f66e1 and 44d437f (Engine top power by unit, section
Delays below the gates): at the start of the top's tree step on commits
08a8470 and 7ef16ff, and at the start of the top's detailed routing on
commit 24f66e1, whose global route had met hold (+10.0 ps) with setup
-0.9 ps on one pattern-table SRAM address input and no overflow. That
router's process outlived the stop of its make and ran for an hour beside
the next make's tree step, at 14 threads, until it was found and stopped
before it wrote anything. Each new make ran on a pull of the next commit in the same
folder, and the stamps found every partition stage and the top's stages
through scan stitching current, since their inputs are unchanged between
those commits. The last make, on commit 44d437f, ran only the top's
targets (``make -j2 -k coati_sme-signoff handoff own-checks
SIGNOFF_FLAGS=--record``), since the partition's whole sign-off run had
passed in the third, on commit 24f66e1:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 138 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  drc          3 of 3 items passed, 561 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coati_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, now in ``runs/signoff.csv``: setup +28.5 ps at SS, hold
+7.9 ps at FF (+16.4 at TT, +26.6 at SS), port registers within 27.0 ps of
their mean (55.6 ps on the trial of commit 5fe6f9f, whose tree builder had
weighed the gates by their depth), clock skew 59.9 ps, insertion 265 ps at
SS, drop 0.125% (0.87 mV), 29.4 mW, die 18,665 um2 (the locked goal is
17,900 to 18,700). The power falls from 35.8 mW before the gates because
the SRAMs' Liberty charges energy on every clock edge, which now reaches
them only with an access. Scan shift (chains of 1,228 and 1,185 flops) and
the four-state check passed, and ``scripts/vt_share.py`` counts 5.9% SLVT
among 11,413 logic cells.

The top's tree step on commit 24f66e1 left one gate's clock pin with
115.3 ps of slew at SS: the tree builder drives
``g_column[0].g_lane[0].u_feeder.g_slot[1].u_slot_gate.u_icg_copy_2`` from
a leaf buffer 128 um away, which earlier builds hid behind the balance
buffer that stood beside the gate. Commit 44d437f gives such a gate a
buffer of its own before the balance; the tree step then buffered four
gates, and the largest gate clock slew at SS fell to 53.9 ps
(``scripts/clock_spread.py`` on the tree database). The top's tree after
its repair:

.. code-block:: text

   coati: registers' mean arrival 519.3 ps after the gate balance: partition pins wanted at 317.4 ps, SRAM pins at 479.3 ps
   coati: partition and SRAM clock pins within 12.3 ps of their wanted arrivals
   worst slack max 0.1
   worst slack min 10.0
   8303 top flops from 493.2 to 588.2 ps, spread 95.0 ps, mean 528.8 ps

Its global route, 18 min at eight threads (part of it beside the stray
router), had no overflow and missed
setup on two pattern-table SRAM address inputs, as the builds before it
did at this stage:

.. code-block:: text

   5_1_grt wns_ps -4.3 tns_ps -5.1 hold_ps 10.0 area_um2 86720
   Total          9665419        589057            6.09%             0 /  0 /  0
   u_report_merge.u_pattern_table.u_ram/addr_in[3] (fakeram7_2048x39) 1417.1 1421.4   -4.3 (VIOLATED)
   u_report_merge.u_pattern_table.u_ram/addr_in[9] (fakeram7_2048x39) 1417.1 1417.9   -0.8 (VIOLATED)

The final stage's threshold-voltage swaps bring setup at SS to its 10 ps
target where they can; on trial 7 they took this path from -19.8 to
+6.4 ps.

``scripts/clock_spread.py`` on that global-route database (SS, wires
estimated from placement) gives the spread and the hold buffers by what
they serve:

.. code-block:: text

   8303 top flops from 493.2 to 588.2 ps, spread 95.0 ps, mean 528.8 ps
   each end  spread  min    max    left out
   0         95.0    493.2  588.2  -
   1         61.3    498.5  559.8  ungated, u_handoff_arbiter.u_gate.u_icg_copy_102
   Hold buffers (hold<N>) by the endpoint classes behind them: 1326 in all
   top flops (D)                     984          946
   scan (SI, SE, partition scan_in)  295          256
   SRAM inputs                       92           42

The gated branches lie within 30 ps of the mean. The ends of the spread
are the ungated registers (116 flops from 493.2 to 529.5 ps, each group
within its 20 ps window or delayed to it) and one copy of the arbiter's
gate, and the egress FIFO's storage gates are the latest branches
(+25.6 to +30.3 ps): they sit below three of the tree builder's delay
buffers, and the balance left them late, since moving them up a level
would have hung them on a driver more than 20 um away. Most hold buffers
serve flop-to-flop paths between branches at the two ends, so the 50 ps
aim and an order of magnitude fewer hold buffers are both missed by this
tree.

The top's detailed routing started at fourteen threads 24 min after the
tree step's database was written and ended after 2 h 15 min with no
marker left. Its first three passes took 38.5, 48.0 and 26.7 min (7 h
7 min, 9 h 21 min and 4 h 43 min of processor time) and left 11,605, 1,272
and 607 markers; two more passes took them to 12 and 0. M2 holds most of
them, as end-of-line keep-outs and rechecks, then M3's spacing:

.. code-block:: text

   after the third pass
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     23      0     15      0      3      0
   EOL                  0     25      0      0      8      0      1      0      0
   Metal Spacing        1     16     80      0     17      0     11      0      1
   Recheck              4    118     73      0      5      0      0      0      0
   Short                0     13      8      0      7      0      0      0      0
   eolKeepOut           0    135      9      0     31      0      3      0      0

On the routed top with extracted wires, one corner a session, the final
stage's threshold-voltage passes found setup at -36.6 ps at SS, on a path
inside the report merge, and nine swaps brought it to +2.3 ps, short of
their 10 ps target where no cell was left to swap on the pattern table's
address path:

.. code-block:: text

   coati: setup pass at SS: setup -36.6 ps, hold 22.9 ps
   coati: setup -36.6 ps, u_report_merge.head_valid[1]$_SDFFE_PP0P_/QN to u_report_merge.stage_offset[0]$_DFFE_PP_/D
   coati: u_report_merge.u_pattern_table.u_ram/addr_in[10]: no cell left to swap on its worst path
   coati: hold pass at FF: setup 231.0 ps, hold 3.8 ps
   coati: 9 swaps made in 5_route_eco.odb
   coati: check pass at SS: setup 2.3 ps, hold 22.9 ps
