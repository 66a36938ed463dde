Coati-SME integration
=====================

Coati-SME is the literal string-match engine of the packet inspection
processor. You place it on the chip as one hard block, ``coati_sme``, which
holds four copies of the hardened matcher partition ``coati_matcher`` along
its south edge. It takes payload and configuration as a 64-bit AXI4-Stream
on ``core_clk`` at its west edge and sends match records on ``egress_clk`` at
its east edge. The ports and their behaviour are specified in
``doc/interface.rst`` and the design in ``doc/plan.rst``. The views and figures on this page come from the
release 1.1 build (commit 44e9bea, ``runs/release_1_1.rst``) unless a row
or section names the build of commit d371db7 (``runs/build_d371db7.rst``),
the first with the core reset's configuration flush and its prompt release. One requirement is open: the random-payload power ratio
on the full-load pattern set (section Known limits and open items).

Hand-off views
--------------

``make handoff`` (``mk/handoff.mk``) writes the views of each level into
``build/handoff/coati_sme/`` and ``build/handoff/coati_matcher/``. It starts
from the final layouts of both levels. The partition's abstract and Liberty
views are the routed ones that the top was built on.

==============================  ==============================================================
File (LEVEL is the level)       Content and use
==============================  ==============================================================
``LEVEL.gds``                   Final layout. The top's holds the partition's GDS merged in at
                                its four instances (``ADDITIONAL_GDS``).
``LEVEL.lef``                   Abstract for placement and routing, written once, in the SS
                                session, by ``write_abstract_lef -bloat_occupied_layers``.
``LEVEL_SS.lib``, ``_TT.lib``,  Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
``_FF.lib``                     FF (0.77 V, 0 C).
``LEVEL.v``                     Final netlist, for gate-level simulation and flat timing.
``LEVEL.spef``                  Parasitics of the final layout, extracted once.
``LEVEL_func.sdc``,             Constraints of the functional and the scan shift mode.
``LEVEL_scan_shift.sdc``
==============================  ==============================================================

Each Liberty view is written by ``write_timing_model`` in a separate
OpenROAD session (``flow/lib/views.tcl``), because with several
corners loaded every view would get the slow corner's clock-to-output. The
session extracts the routed wires, writes them to a SPEF and reads that
back, and stops if a loaded driver is left without parasitics: the timer
does not use parasitics that ``extract_parasitics`` leaves in the session,
and views written that way before commit 1a6a3f8 timed every net as a bare
pin load (at SS, the partition's tree 202 ps against 285 ps and its
``report_valid[1]`` output 329 ps after the clock pin against 466 ps). It then reads
``constraints/LEVEL/views.sdc``. Those are the functional constraints with
``scan_en`` and ``test_mode`` held at 0, except that the clock ports get no
driving cell. The model would otherwise count that cell into each arc,
and your chip drives the clock pins itself. The source latency of each
clock is set to zero before the model is written, so that the model does
not add the latency of the level above a second time. The views hold
timing arcs only, with no power tables. The top's views time the
partitions through the partition's views.

Setup and hold arcs at the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` states each input's setup and hold margin as one
number. It finds that number with the derates set aside, with the data
inputs' driving cell counted into the data path, and with no slew at the
clock port. The level above applies no derate to a check arc, times its
own driver, and clocks the pin through its own tree. Such a number
therefore reads hold into the level better than flat timing does, by the
derates' share of the level's clock and data paths, the driving cell's
delay and the clock pin's slew. On the partition and top of commit
8982d41 at FF, the top read hold through the partitions' inputs up to
18.8 ps better than flat timing (+17.8 ps against -0.7 ps through
partition 3's ``rst_n``).

The partition's routed views therefore get measured arcs. A second
session for each corner (``flow/lib/view_checks.tcl``) loads the routed
partition as the view's own session does. It applies the partition's
derates and its functional case analysis, with no driving cell, no clock
uncertainty and an input delay of zero. It then reads each data input's
worst hold and setup slack on a grid of slews: 5, 20, 40, 80 and 160 ps
at the clock port, and 5 to 320 ps at the data inputs. Those margins
replace the view's check arcs as tables on the clock pin's (related) and
the data pin's (constrained) transition, so the timer interpolates them
at the slews that your design gives. Each table carries 2 ps more hold
and 3 ps more setup margin than measured. Without that guard, on the
layout of commit 8982d41, the top read hold through the tables up to
1.6 ps better and setup up to 1.7 ps better than flat timing; on the
build of commit baf0ae5 the hold remainder reached 2.03 ps at SS, so the
guard falls 0.03 ps short there (``signoff/pending``, row
``view_bounds``). The cause of that remainder was not traced. The arcs of the placed views, which the
top's synthesis, floorplan and placement read, stay those of
``write_timing_model``, since those stages repair no hold.

The top's own views (``coati_sme_CORNER.lib``) still carry
``write_timing_model``'s single numbers at their inputs. Hold through
them reads better than through the engine's netlists by the same causes.
If you time hold into the engine with its views, keep at least 20 ps of
hold margin at its inputs, or time the engine's netlists with your own.
That 20 ps is the largest gap seen on the partition, not a measurement of
the top.

The SDC of each mode is written by ``write_sdc`` in a session that loads
the final database and reads ``constraints/LEVEL/MODE.sdc`` with the clock
tree marked as built (``flow/lib/handoff.tcl``). The SPEF is extracted in
the ``func`` session with the kit's one extraction model, so one file
serves every corner. The top's netlist instantiates ``coati_matcher`` four
times and the SRAM macros without defining them, so for simulation you read
the partition's netlist, the kit's cell models and the SRAM models in
``sim/`` with it.

The sign-off of the top reads the partition's Liberty views but does not
judge them against the partition's layout. The project's flat timing check
does. ``make flat-timing`` (``scripts/flat_timing.tcl``) times both final
netlists flat, with the partition's SPEF read under each of its four
instance paths, in both modes at SS and FF, and the partition alone beside
them. Run it again whenever either level's views change. The views'
delay arcs state nominal delays, and the top applies its own derates to
them; their check arcs already hold the partition's derates.

``make view-bounds`` (``scripts/view_bounds.py``) compares the two ways of
timing a path into a partition. It times the top on the partitions' views,
as the top's flow and sign-off do, in the functional mode at SS and FF. At
every input of every partition copy that has a check arc, it compares the
worst hold and setup slack there with flat timing. It fails where the view
reads better. Shift mode is not compared, since the views are written in
the functional mode.

Earliest and latest arrival at the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes one clock-to-output table for each output,
at the latest arrival. Every Liberty view of both levels therefore states
the latest arrival, and hold on a path that the level launches reads better
through the view than through the level's own netlist, by up to the spread
between the earliest and the latest arrival at that output. The session that
writes each view lists both arrivals of every output bit beside it
(``LEVEL_CORNER.arrivals.csv`` in ``build/handoff/LEVEL/``), at the
constraints' output load and with the clock's source latency at zero, as in
the view. ``make arrival-gaps`` tables them by output group. At FF, in the
build of commit baf0ae5 (every corner in ``runs/arrival_gaps.rst``):

=================  ====  ==============  ============  ==================
Output group       Bits  Earliest (ps)   Latest (ps)   Largest spread of
                                                       one bit (ps)
=================  ====  ==============  ============  ==================
``coati_sme``
``m_axis_tdata``   64    123.6           172.8         21.6
``m_axis_tvalid``  1     162.8           189.6         26.8
``m_axis_tlast``   1     constant        constant      none
``s_axis_tready``  1     353.4           431.4         78.0
``scan_out``       10    256.1           590.0         74.6
``coati_matcher``
``report_data``    164   183.4           212.5         13.1
``report_valid``   2     208.1           250.8         18.1
``handoff_data``   57    189.2           251.3         17.9
``handoff_valid``  1     248.1           264.6         16.5
``lane_in_ready``  2     194.6           237.0         17.7
``lane_in_idle``   2     191.1           232.4         11.2
``scan_out``       2     187.1           216.4         11.1
=================  ====  ==============  ============  ==================

When you time hold at the engine's outputs with its views, either take
the earliest arrival of each output from ``coati_sme_FF.arrivals.csv``, or
keep at least the group's spread above as hold margin at the register that
captures it. The top does the latter for its partitions: its hold pass
(``flow/coati_sme/vt_hold.tcl``) takes the paths that a partition launches
to its own margin of 8 ps plus the largest spread in the partition's FF
list, rounded up (19 ps, from ``report_valid[1]``, in the build of commit
baf0ae5). Flat timing of both
final netlists remains the judge of the top's hold across the partitions.

The SRAM macros (``fakeram7_256x32``, ``fakeram_256x64`` and
``fakeram7_2048x39``) have typical-only timing views and no power views.
The constraints derate their arcs by 10% each way instead of 5%. Any
slack on a path through an SRAM is therefore an estimate, and so are the
Liberty views written from such timing. All power and drop figures below
rest on the SRAMs' stated power and are estimates as well.

Physical
--------

Outline
~~~~~~~

=====================  ====================  ====================
Figure                 ``coati_matcher``     ``coati_sme``
=====================  ====================  ====================
Die (um)               96.768 x 192.510      423.900 x 378.810
Core (um)              95.688 x 191.430      422.820 x 377.730
Die area (um2)         18,629                160,578
Core area (um2)        18,317.6              159,712
Utilization            52.5%                 not a target
=====================  ====================  ====================

The core lies 0.54 um inside the die on each side. The partition's outline
is set from its synthesized area at 52.2% utilization and an aspect of 1:2
(``flow/coati_matcher/outline.tcl``). The top is four partitions wide with
three 11.9 um channels between them, and one partition plus a 185 um band
tall, snapped to sites and rows (``flow/coati_sme/outline.tcl``). The
figures come from the build of commit 8982d41 (``runs/build_8982d41.rst``), and
``doc/plan.rst``, section Floorplan, describes what lies where.

The partitions stand along the south edge, partition 0 (``g_column[0]``) at
the west, all placed R0. Their channels hold no cells. The band above holds
the top's logic, the four deep-level SRAMs and the pattern table.
``scripts/check_floorplan.py`` holds both levels to these rules (``make
check-floorplan``, ``make check-final-floorplan``).

Pins
~~~~

Every signal pin of the top is on M4. Each group below is placed in order
inside its region, and the abstract gives each pin's exact place. The
regions follow from ``flow/coati_sme/pins.tcl`` on the 378.81 um die,
measured from the south edge.

=========================================================  ====  ================
Ports                                                      Edge  Region (um)
=========================================================  ====  ================
``s_axis_*``                                               west  195.0 to 323.7
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,  west  323.7 to 375.0
``scan_in``, ``scan_out``
``egress_clk``, ``egress_rst_n``, ``m_axis_*``             east  195.0 to 316.8
=========================================================  ====  ================

The partition's signal pins are on M5 along its north edge, and its supply
pins are its M6 straps. You connect neither, since the top does.

Keep-out and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 60 x 60 um keep-out at the top's north-east corner (x from 363.9 to
423.9 um, y from 318.81 to 378.81 um) is left for the chip's process and
voltage monitor. It has no rows, a placement blockage and routing
obstructions on M1 to M7 (``flow/coati_sme/macros.tcl``). Only the M8 and
M9 power mesh passes over it. The egress pins stay at least 2 um below it.

The top routes its signals on M2 to M7 and the partitions theirs on M2 to
M6 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in
``flow/coati_sme/config.mk`` and ``flow/coati_matcher/config.mk``). Over
the partitions, M7 carries the top's signals and power straps. M8 and M9
carry the power mesh over the whole die. No layer is therefore free for
your routing over the engine. Macros inside the engine have a halo of 1 um
without rows (``MACRO_ROWS_HALO_X`` and ``_Y``).

Supplies and bumps
~~~~~~~~~~~~~~~~~~

The engine has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal in the
drop analysis. Its supply pins are the M9 straps of its mesh
(``flow/coati_sme/pdn.tcl``).

======  ==========================================================  ================================
Layer   Top                                                         Partition
======  ==========================================================  ================================
M1, M2  Cell rails                                                  Cell rails
M5      0.12 um straps every 5.4 um                                 0.12 um straps every 2.7 um
M6      0.288 um straps every 5.4 um                                0.288 um straps every 5.4 um,
                                                                    the supply pins
M7      0.544 um straps every 10.8 um, and every 5.4 um over each
        partition with one pair straddling its middle line
M8      1.6 um straps, one of each net every 6.25 um, alternating
M9      As M8, vertical, the supply pins
======  ==========================================================  ================================

The grid is designed for one bump array at a 50 um pitch over the whole
die, 9 columns by 8 rows. With the die placed R0, the columns stand at
12.19 um plus multiples of 50 um from its west edge and the rows at
14.54 um plus multiples of 50 um from its south edge. The bump in column i
and row j (both from 0 at the south-west corner) is ``VDD`` where i + j is
even and ``VSS`` where it is odd, so the nearest bump of the same rail is
70.7 um away. A strap pair is centred on each column on M9 and on each row
on M8, so that each 16 um pad covers at least two straps of its rail. ``signoff/coati_sme_bumps.toml`` holds the drop analysis's feed
points, five along the pad's M9 strap of its rail (``make
coati_sme-bumps``). The drop figures below hold only for bumps on this
lattice.

The static drop limit is 3% per rail at 1.25 times full-load power, 2.4% at
full load. The top takes 2.0% from the bumps to the partitions' pins and
each partition 0.4% from its pins to its cells. The drop in your package and
bumps is outside this budget.

Clocks and resets
-----------------

==============  ========  ==============  =========================================
Clock port      ``func``  ``scan_shift``  Domain
==============  ========  ==============  =========================================
``core_clk``    1.0 ns    10 ns           Everything but the egress FIFO read side
``egress_clk``  1.25 ns   10 ns           Egress FIFO read side and ``m_axis_``
==============  ========  ==============  =========================================

Each partition gates its own ``core_clk`` at its clock pin while it holds
nothing and is offered nothing, which changes nothing at its ports.

The two clocks are asynchronous, and you need not relate their phases.
Only the egress FIFO and its reset bridge cross between them,
through Gray-coded pointers and two-flop synchronizers. The constraints
bound each crossing to the faster period, 1,000 ps, with no hold check
(``constraints/coati_sme/crossings.sdc``).

Each reset is asserted asynchronously and passes a two-flop synchronizer in
its own domain on both edges, so its clock must run while it is low. The
domain is then reset synchronously, and the partitions get their
``rst_n`` from registers in the top. To start the engine:

#. Hold ``test_mode`` and ``scan_en`` at 0. ``test_mode`` at 1 holds the
   reset synchronizers inactive, so the resets would have no effect.
#. Run both clocks and hold both resets low.
#. Release the resets in either order, since they are independent. The egress
   FIFO is cleared once both are released, and ``s_axis_tready`` rises as
   ``doc/interface.rst`` gives in its section Resets.
#. Before the first payload, write the whole root table and every node and
   pattern table word that a walk can reach, by configuration packets. A
   reset does not clear the tables, and after power-up they hold unknown
   values. ``core_rst_n`` sets every lane enable to 1.

In the four-state reset simulation of the top (``make coati_sme-four-state``
on the final layouts of the release build, ``runs/release_1_1.rst``),
``s_axis_tready`` and ``m_axis_tvalid`` are known from reset cycle 4 and
``m_axis_tlast`` is 1 throughout.

A reset of one domain alone keeps the tables, and it reaches the other
domain only through the egress FIFO. ``doc/interface.rst`` gives what each
reset drops and when, in its section Resets, and what becomes of the
configuration beats that a core reset meets, in its section The fence.

The clock arrival at the registers at SS, from which the port budgets
count, is given below.

=================================================  ===================  =========================================================
Registers                                          Arrival at SS (ps)   Run
=================================================  ===================  =========================================================
All ``core_clk`` flops                             399.5 to 534.4       ``make flat-timing``, final layouts of the release build
Partitions 0, 1 and 2, ``core_clk`` flops          399.5 to 484.9       same run
Partition 3, ``core_clk`` flops                    468.4 to 534.4       same run; its clock pin is the farthest from the port
Top, ``core_clk`` flops                            424.2 to 509.7       same run
Top, ``egress_clk`` flops                          155.4 to 171.9       same run
Partition alone, insertion delay and skew          285 (view), 66       partition's routed view and flat timing of it alone
=================================================  ===================  =========================================================

Port timing
-----------

The constraints are in ``constraints/coati_sme/``, in ps and fF. Every
input, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_R``, and
every output drives 5 fF (``drive.sdc``). If your driver is weaker or your
load larger, time the ports again with your figures. Each port delay
counts from the mean clock arrival at the engine's registers
(``at_mean_arrival``), not from the clock pin. Setup uncertainty is 3% of
the period (30 ps on ``core_clk``, 37.5 ps on ``egress_clk``, 300 ps in
shift) and hold uncertainty 8 ps. Cells and wires are derated by 5% early
and late.

=====================================================  ============  ===============  ===============
Ports in ``func`` (``ports.sdc``, ``crossings.sdc``)   Clock         Input max, min   Output max, min
=====================================================  ============  ===============  ===============
``s_axis_tdata``, ``tkeep``, ``tlast``, ``tdest``,     core_clk      500, 0
``tuser``, ``tvalid``
``s_axis_tready``                                      core_clk                       500, 0
``m_axis_tready``                                      egress_clk    560, 0
``m_axis_tdata``, ``tlast``, ``tvalid``                egress_clk                     560, 0
``scan_en``, ``test_mode``                             core_clk      500, 0
``scan_in[8:0]``                                       core_clk      50, 0
``scan_in[9]``                                         egress_clk    50, 0
``scan_out[8:0]``                                      core_clk                       50, 0
``scan_out[9]``                                        egress_clk                     50, 0
=====================================================  ============  ===============  ===============

An input budget is the time that your logic and wires may take after the
mean clock arrival, and an output budget the time that your side needs
before the next edge. Both resets have 0 ps of input delay, and since they
are asynchronous their paths are bounded to one period of their clock by
``set_max_delay`` (1,000 ps and 1,250 ps), with no hold check. ``scan_in``
gets only 50 ps because its long wires to the far partitions take most of
the cycle. That holds only while your chip keeps ``scan_in`` still in
functional operation. ``scan_out`` gets 50 ps for the same reason, since a
chain's end in partition 3 lies about 330 um from the west edge: your chip
must not sample it in functional operation.

In ``scan_shift`` (``scan_shift.sdc``) both clocks have a 10 ns period.
``test_mode`` is held at 1, and so is the SE pin of every scan flop, while
``scan_en`` itself is left free. The clock gates take ``scan_en`` as their
test enable, and a constant there would stop the timer from passing any
clock edge through them. Every port gets 5,000 ps of
maximum and 0 ps of minimum delay on its clock, which is ``egress_clk``
for ``m_axis_*``, ``scan_in[9]`` and ``scan_out[9]`` and ``core_clk`` for
the others. The resets keep their bound of one period.

In functional operation your chip must hold ``scan_en`` and ``test_mode``
at 0 and ``scan_in`` still. Each ``scan_out`` bit is driven by the last flop
of its chain, so it changes in functional operation and carries nothing of
use.

Scan
----

Scan is full scan on the kit's scan flops. Every flop is clocked on the
rising edge of ``core_clk`` or ``egress_clk`` and no chain mixes clocks, so
no chain has a lockup latch. The top has ten chains. Top chains 2p and
2p + 1 are chains 0 and 1 of partition p, counted from the west, with a port
buffer at each end (``rtl/coati_sme.sv``, ``scripts/scan_stitch_top.tcl``).
In each partition, chain 0 takes the western clock groups and chain 1 the
eastern ones (``scripts/scan_stitch.tcl``). Chain 8 holds the top's
``core_clk`` flops and chain 9 its ``egress_clk`` flops.

===================  ================================  ==========================================================
Chains               Flops                             Record
===================  ================================  ==========================================================
0 to 7               1,228 (chain 0) and 1,185         ``make coati_sme-scan-shift``, final layouts of the release
                     (chain 1) of each partition       build (``runs/release_1_1.rst``)
8                    8,303                             same run
9                    100                               same run
===================  ================================  ==========================================================

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at the
10 ns period of the shift constraints. ``scan_en`` turns every clock gate on
through its test enable, and ``test_mode`` holds the reset synchronizers
inactive. Chain 8 sets the number of shift cycles. Each flop passes its
inverted output to the next flop's scan input, so a chain may invert its
data. ``scripts/scan_shift.py`` (``make coati_sme-scan-shift``) reports each
chain's length and whether it inverts, and shifts random bits through all
of them in Icarus, with both clocks from one 10 ns clock and ``scan_in`` and
``scan_out`` taken at the falling edge. On the final layouts of the
release build all ten chains came out
intact after 8,603 shift cycles.

``scan_en`` reaches its loads through a tree that the scan stage builds,
a buffer for each patch of at most 24 pins, 546 buffers in three levels in
the build of commit 45fee53 (``doc/plan.rst``, section Scan). The layout of
commit 1c90472 had a chain of 35 buffers there instead, 3.7 ns at SS to the
last partition (``runs/coati_sme_backend.rst``, section Flat timing in
shift mode). Change ``scan_en`` between capture and shift with cycles to
spare.

Power and IR drop
-----------------

Full load is the top bench's workload run, in which every lane walks every
local level and the deep levels take a walk every cycle. Partial
load is random payload on all lanes, and idle is the clocks running with no
traffic. Standard-cell power must stay at or below 15% of full load in idle
and 40% on random payload. The SRAM figures take the Coati-SME
requirements' 1.5 mW per 256x64, 1.0 mW per 256x32 and 3.0 mW for the
2048x39 when enabled every cycle, scaled by each SRAM's enable rate, and
are estimates.

=========================================  ===========  ===============  =============  ==============================================================
Power, typical corner, 1 GHz (mW)          Full load    Random payload   Idle           Run
=========================================  ===========  ===============  =============  ==============================================================
Standard cells, engine                     23.78        8.49 (35.7%)     2.54 (10.7%)   ``make power-ratios`` on the final netlists of both levels with
                                                                                        their SPEF, release build (``runs/coati_sme_power.rst``)
Of it, clock tree and clock pins           9.39         4.41             2.21           same run
Of it, each partition copy                 2.44                                         same run; 2.425 to 2.448 by copy
SRAMs, engine (estimate)                   75.2         8.1              0              same run
Standard cells, random payload on the      23.78        10.68 (44.9%)                   ``scripts/power_ratios.py`` on the same netlists, scratch run
full-load pattern set                                                                   (``runs/coati_sme_power.rst``), not a project check
Standard cells, earlier full load          20.53        8.49 (41.3%)     2.54 (12.4%)   same check, build of commit e5ff5b1, before the full-load
                                                                                        stream of commit 81df07a
Sign-off power of the top (estimate)       172.7                                        top's sign-off run, release build; 158.7 of it in
                                                                                        macros (SRAMs and the partitions' views)
Sign-off power of a partition (estimate)   36.1, of it                                  partition's sign-off run, release build
                                           33.7 SRAMs
=========================================  ===========  ===============  =============  ==============================================================

The SRAMs' clocks also run in idle. Their Liberty charges 1.345 pJ on every
clock edge, about 2.8 mW per SRAM clocked every cycle, which the sign-off's
power figure counts and the ratios leave out (``doc/plan.rst``, section
Power).

==============================================  ================================  ======  ===========================================================
Static drop (estimates)                         Worst drop                        Limit   Run
==============================================  ================================  ======  ===========================================================
Partition, sign-off, full load (36.1 mW)        0.128% (0.894 mV), worst rail     0.4%    partition's sign-off run, release build
Top, sign-off, full load (172.7 mW)             1.075% (7.53 mV)                  2.0%    top's sign-off run, release build
Top and partition, own maps, full load, each    VSS 1.193% (8.35 mV),             2.4%    ``make ir-maps``, same build
partition copy at its pins plus its own drop    VDD 1.065% (7.45 mV)
Top, own maps, 1.25 x full load, worst node     VSS 1.33% (9.32 mV), VDD 1.19%;   3.0%    same run
(at a partition pin), and the partition's own   partition 0.16% (1.12 mV); both
at 1.25 x                                       levels at most 1.49%
==============================================  ================================  ======  ===========================================================

The maps are ``runs/coati_sme_ir_vdd.png`` and ``runs/coati_sme_ir_vss.png``
for the top and ``runs/coati_matcher_ir_vdd.png`` and
``runs/coati_matcher_ir_vss.png`` for the partition, drawn by ``make
ir-maps`` (``scripts/ir_map.py``) on the final layouts of the release
build, with the workload's power. The partition's map is at 1.25
times its full load.

Known limits and open items
---------------------------

The item of ``signoff/pending`` comes first.

* Power ratio on random payload. On the final netlists of both levels
  with their extracted wires, random payload draws 35.7% of full load's
  standard-cell power and idle 10.7%, within 40% and 15%, with the letter
  set loaded that the random-payload run uses. The requirements do not
  fix the pattern set of partial load, and with the full-load set loaded
  random payload draws 44.9%: every random byte opens the lane input's
  gate and reads level 1, and the broadcast byte drives the compares of
  levels 2 to 5 and the gathering pipelines, which hold no walk
  (``runs/coati_sme_power.rst``). If your traffic meets a pattern set
  that matches most first bytes, plan for the higher figure.

Further limits:

* Release 1.0 (commit b6e0898) missed flat-timing hold by 1.0 ps at FF;
  release 1.1 passes flat timing with hold +0.8 ps at FF on a path from
  partition 2's ``handoff_data[19]`` that has no cell to swap, and the
  build of commit d371db7 with +3.5 ps. The build of commit 8982d41
  missed it by 0.7 ps at FF on a path into partition 3, through the
  views' single-number check arcs; the build of commit baf0ae5 passes
  with +1.5 ps at FF, on a path out of partition 1. If you time
  the engine with the views, keep the spreads of section Earliest and
  latest arrival at the outputs as hold margin, or time it flat.
* The partition's views before commit 2f006a5 state each input's setup
  and hold margin as ``write_timing_model``'s single number (section
  Setup and hold arcs at the inputs), which read hold into a partition
  up to 18.8 ps better than flat timing. Use only views written from
  commit 2f006a5 on.
* The partition's routed timing views before commit 1a6a3f8 had been timed
  without their wires (section Hand-off views). Views handed off from
  earlier builds are wrong at the partition's outputs and clock tree; use
  only views written from commit 1a6a3f8 on.
* Partition 3's clock pin is the farthest from the ``core_clk`` port, and
  its registers are clocked latest of all at SS (up to 558.7 ps in the
  build of commit baf0ae5, 534.4 ps in the release build).
* The abstract does not show the keep-out as free. The top's abstract of
  the last hand-off obstructs M1 to M9 over the whole outline.
* The SRAM cells are empty in the GDS, since the kit has no layout for its
  SRAM macros.
* The constraints cover the functional and scan shift modes only. No
  capture mode is constrained and no test patterns are made.
* No partition copy placed mirrored has been through the drop check.
