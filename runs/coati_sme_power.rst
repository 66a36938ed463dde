Engine power ratios
===================

``make power-ratios`` (``scripts/power_ratios.py``) runs the top bench's
``workload``, ``random_payload`` and ``idle`` tests on the final netlists of
both levels in Verilator, records the activity of each test's steady window,
and sums the standard cells' power in OpenSTA at the typical corner and
1 GHz with the extracted wires. The SRAMs are left out of the ratios and
estimated beside them from the requirements' figures, scaled by their enable
rates. Glitches are not counted. The check failed, as it should, on a
tighter idle limit and on an activity file with 40% of its cells removed.

From commit ab77002 full load, random payload and idle load one
configuration, the full-load pattern set with all lanes enabled. On it,
release 1.1 (commit 44e9bea) drew 44.9% of full load on random payload,
and the current RTL draws 39.8% to 40.2% in three builds that differ only
in the top's layout: the requirement of at most 40% is not met with a
margin, and the item stays open in ``signoff/pending``. Idle is 10.9% to
11.4%. Release 1.1's own figures (35.7% and 10.7%) were measured with the
letter set loaded for random payload, and are a reading. The records below
run from the newest measurement to the first, and the earlier logbook is
in the git history of this file.

Builds after release 1.1
------------------------

From commit ab77002 all three runs load one configuration, the full-load
pattern set with all eight lanes enabled (``doc/plan.rst``, section Power).
``make power-ratios`` on the final netlists of both levels with their
extracted wires:

=================================================  =========  ===========  ======  ======  =====
Build                                              Full (mW)  Random (mW)  Idle    Random  Idle
=================================================  =========  ===========  ======  ======  =====
Release 1.1 netlists, scratch run (below)          23.775     10.682               44.9%
Commit aac88f4 (``runs/build_aac88f4.rst``)        23.393     9.318        2.557   39.8%   10.9%
Commit affc6c4 (``runs/build_affc6c4.rst``)        23.504     9.453        2.668   40.2%   11.4%
Commit c3111e4, top's final stage run again        23.519     9.437        2.678   40.1%   11.4%
Commit b7c1363 (``runs/build_b7c1363.rst``)        23.277     9.256        2.540   39.8%   10.9%
Commit d371db7 (``runs/build_d371db7.rst``)        22.990     9.031        2.447   39.3%   10.6%
Commit 8982d41 (``runs/build_8982d41.rst``)        23.666     9.346        2.669   39.5%   11.3%
Commit baf0ae5 (``runs/build_baf0ae5.rst``)        23.385     9.079        2.549   38.8%   10.9%
=================================================  =========  ===========  ======  ======  =====

The partition is the same in the first three builds, byte for byte, and
reads the same sign-off figures in the last two; only the top's layout
differs. Its outline moved by one row of height or 0.3 um of width between
the first three, and the ratio moved by 0.4 points, nearly
all of it in the top's clock (random payload 4.627, 4.773 and 4.745 mW,
idle 2.232, 2.344 and 2.353 mW). The build of commit b7c1363 has the
outline of commit c3111e4 and adds the core reset's configuration flush to
the top's RTL (random payload clock 4.548 mW, idle 2.199 mW). The build of
commit d371db7 lays the top out again with the core reset's prompt release
(random payload clock 4.472 mW, idle 2.119 mW). The build of commit
8982d41 lays out both levels again with the level stage's configuration
address select and the partition's outline at 52.2% (random payload clock
4.595 mW, idle 2.322 mW). The build of commit baf0ae5 keeps that partition
and lays the top out again on the partition views' measured check arcs
(random payload clock 4.471 mW, idle 2.212 mW). A margin of 0.2 to 1.2
points, as in these builds, is within what a layout change moves, and short of the
38% that leaves room for glitches. None of these builds is a release.

Attempts on the full-load configuration
---------------------------------------

Release 1.1 drew 44.9% on random payload with this configuration (section
Random payload on the full-load pattern set, below). Each change was
estimated from ``make power-by-unit`` before it was made, and then measured
on the partition after its tree step with estimated wires, under the
release 1.1 top's final netlist and wires (``scripts/power_ratios.py``,
standard cells, mW). The rows after the first are cumulative.

============================================================  ======  ======  =====  ======  =====
Partition RTL (tree step, estimated wires)                    Full    Random  Idle   Random  Idle
============================================================  ======  ======  =====  ======  =====
Release 1.1 (commit 44e9bea)                                  24.000  10.820  2.548  45.1%   10.6%
1. Copy of the broadcast byte for levels 2 to 5 and the       23.813  9.674   2.551  40.6%   10.7%
gathering pipeline; report offset derived, not registered
2. One gate for the lane input's control, input, byte and     23.734  9.518   2.551  40.1%   10.7%
broadcast registers in place of four
3. The offset enters the report bundle only with a report     23.674  9.420   2.548  39.8%   10.8%
(commit 512e2a5 as committed)
============================================================  ======  ======  =====  ======  =====

1. Before it, levels 2 to 5 and the gathering pipelines drew 0.87 mW on
   random payload, 0.82 mW of it combinational, where the broadcast byte
   drove the label compares and captures of stages that held no walk, and
   the ``report_offset`` register was loaded with nearly every byte. The
   run gave 1.15 mW less: levels 2 to 5 and the gathering pipelines fell
   from 0.87 to 0.17 mW and the lane inputs from 1.87 to 1.46 mW (four
   copies; the first figures on the release 1.1 netlists, the second on
   the tree-step partition), while the report FIFOs rose from 0.11 to
   0.16 mW (item 3).
2. Each of the lane input's four gates drove 3 to 16 registers and was
   open in nearly every cycle of traffic, and the tree builder gave each a
   tree of three BUFx8 buffers: 0.124 mW a lane against 0.089 mW with one
   gate (``make power-by-unit`` on the tree-step partition). The run gave
   0.16 mW less.
3. The review of change 1 found that the derived offset moved the report
   FIFO's inputs in cycles without a report, 1.93 bit changes a lane and
   cycle against 0.065 with the register (``doc/design_review.rst``, L-2).
   The mask gave 0.10 mW less.

Commit b204aac removes the clock buffers that drove no load (0.045 mW in
every cycle), and commit aac88f4 splits one spread clock gate for port
skew. On the final netlists of both levels the build of commit aac88f4 gave
39.8% (9.318 of 23.393 mW) and 10.9%, the build of commit affc6c4, whose
top is one row lower, 40.2% (9.453 of 23.504 mW) and 11.4%
(``runs/build_affc6c4.rst``), and the build of commit c3111e4 with the
top's final stage run again by hand 40.1% and 11.4% (section Builds after
release 1.1).

Random payload on the full-load configuration
---------------------------------------------

``scripts/workload_stats.py`` on the engine's bench on RTL (commit
c3111e4), over the power window of 1,280 cycles. Counts are per
``core_clk`` cycle, register figures the changes per bit and cycle.

============================================  ==========  ==============
Per ``core_clk`` cycle                        Full load   Random payload
============================================  ==========  ==============
Level 0 SRAM enables, all lanes               8.000       8.000
Level 1 SRAM enables, all lanes               8.000       8.000
Level 2 SRAM enables, all lanes               7.969       0.041
Level 3 SRAM enables, all lanes               7.937       0.001
Level 4 and 5 SRAM enables, all lanes         7.905       0.000
                                              7.873
Walks leaving the gathering pipelines         0.981       0.000
Deep level 6 to 9 walks                       0.978 to    0.000
                                              0.965
Records into the egress FIFO                  0.611       0.001
Ingress registers, tdata                      0.564       0.499
Lane feeder output and lane input byte        0.527       0.502
Level 1 broadcast byte                        0.527       0.502
Level 2 to 5 and gathering byte               0.526       0.005
Root table read and level 1 node index        0.527       0.502
Level 2 node index                            0.527       0.004
Level 3 to 5 node index                       0.525 to    0.000
                                              0.521
Gathering stage 1 and 2 bytes                 0.123,      0.000
                                              0.119
Deep level 6 to 9 stage bytes                 0.524 to    0.000
                                              0.518
============================================  ==========  ==============

Every byte value is a valid root entry, so every random byte reads the
root table and level 1, and level 1's node index changes as often as the
byte. About one walk in 200 passes level 1, a few reach level 3 and none
reaches level 4 in the window. The copy of the byte for levels 2 to 5 changes 0.005 of its
bits a cycle, against 0.502 for level 1's byte.

Standard-cell power by unit on random payload, four partition copies
together (``make power-by-unit`` in the build of commit aac88f4, against
the scratch run on the release 1.1 netlists below):

==================================  ============  ===============
Unit, random payload (mW)           Release 1.1   Commit aac88f4
==================================  ============  ===============
Lane inputs                         1.872         1.223
Level 1                             0.594         0.598
Levels 2 to 5                       0.573         0.135
Gathering pipelines                 0.300         0.031
Report FIFOs                        0.114         0.072
Partition clock distribution                      0.851
Top clock distribution (trunk)                    1.110
Ingress and lane feeders                          3.811
Engine, all units                   10.683        9.318
==================================  ============  ===============

Of the 9.318 mW, 5.642 mW is clock: the top's trunk (1.110 mW) and the
partitions' trees above their gates (0.851 mW) run in every cycle, idle
too, and the ingress and lane feeders (0.667 and 0.801 mW of clock) carry
every beat. Level 1 reads every byte and the lane inputs take every byte,
as the configuration asks. What is left to cut lies in the always-on
clock trees and the byte path ahead of level 1, which full load shares.
OpenSTA reads no activity on the SRAMs' read data pins in these runs.
The cause, and the power of the nets that this leaves out, were not looked
into.

Release 1.1 build
-----------------

``make power-ratios`` in the release build (``runs/release_1_1.rst``), on
the final netlists of both levels with their extracted wires:

.. code-block:: text

   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                3524-4804     7.959     6.430     9.386    23.775    75.183
   random   random_payload          1286-2566     2.168     1.907     4.412     8.488     8.142
   idle     idle                    1526-4726     0.239     0.093     2.208     2.540     0.000
   idle / full load: 10.7% (limit 15%) ok
   random / full load: 35.7% (limit 40%) ok

The netlists and wires are those of the build of commit e5ff5b1, and the
figures repeat the ones measured there (section Full load as the
specification defines it). Each partition copy draws 2.425 to 2.448 mW in
standard cells at full load, and the partition's own workload run 2.427 mW
(``make power-ratios-matcher``), so the partition's run is within 1% of
its share but lighter than three of the four copies. OpenSTA's
``report_parasitic_annotation`` finds 1,801 drivers of the engine's 82,731
nets without parasitics (284 of 11,997 in the partition alone), within the
script's bound of 5%. None of them drives a load, so no switching power is
left out (below).

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power report now sorts these drivers by kind and by what their nets
connect, and ``scripts/power_ratios.py`` prints one line for each run. The
lines below are from the script run with ``--reuse`` on the release 1.1
build's netlists, wires and activity files, which gave the same 23.775,
8.488 and 2.540 mW as before.

.. code-block:: text

   power_ratios: full: 1801 of 82731 nets' drivers lack parasitics, in full or in part
   power_ratios: full: without parasitics, clock cells with no net 1512, SRAM outputs on nets without loads 279, clock cells on nets without loads 10, in the partition copies 1132, on nets with loads 0

======================================  ===  ================  =========  ================
Driver without parasitics               Top  Partition copies  Partition  Toggles in a run
                                                               alone
======================================  ===  ================  =========  ================
Clock tree dummy load, output open      604  908               227        yes
SRAM read bit, net without loads        55   224               56         rarely
Clock buffer, net without loads         10   0                 0          yes
Input port, net without loads           0    0                 1          no
Tie cell, constant or other port        0    0                 0
Net with loads                          0    0                 0
Total                                   669  1,132             284
======================================  ===  ================  =========  ================

The dummy loads are the clock tree builder's ``clkload`` cells, which load
a tree net through their input and leave their output open. The SRAM bits
are read data that no logic uses, bits 9 to 31 of each root table, bit 63
of each node word and bits 0 to 50 of level 9, which has no children. In
the bench's traces they do not change in the three runs and change four
times in the scratch run below. The partition's ``test_mode`` port has no
load inside the partition. The engine's one tie cell drives
``m_axis_tlast`` and has its wire, and neither netlist connects a constant.
A net without loads has no wire to extract, so none of these drivers
carries switching power in the workload, random-payload or idle run, nor in
the scratch random-payload run on the full-load pattern set. Their cells'
internal power is counted as before (the dummy loads draw 0.456, 0.117 and
0.021 mW in the three runs).

Ten of the top's clock buffers (``delaybuf_10_core_clk``, eight more
``delaybuf`` cells and ``wire14157``) have driven nets without loads since
the tree step (``4_1_cts.odb``). The nine ``delaybuf`` cells each hang on
a tree net that also clocks a clock gate, which fits the gate balance in
``flow/coati_sme/backend_post_cts.tcl`` moving a late gate's clock pin up
to the feed and leaving the emptied buffer in place. ``wire14157`` hangs
on the register tree beside two reset registers, and its cause was not
traced. The ten toggle in every cycle and draw 0.045 mW, 1.8% of the idle
figure. Commit b204aac makes the top's tree step remove every clock buffer
left without loads, in passes. In the build of commit aac88f4 and after,
the power runs find no clock buffer on a net without loads, and 603 of the
top's dummy loads.

The drivers of the 1,348 partition pins in the top all have their
parasitics in full. Read with the top's SPEF alone, 1,322 of them lack
parasitics in part, so the partition's SPEF read at each copy joins its
port nets to the top's nets. For ``handoff_valid[1]`` OpenSTA finds
16.47 fF of wire, about the sum of the top's net (10.84 fF) and the
partition's port net (5.67 fF).

Random payload on the full-load pattern set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of commit 44e9bea with only the random-payload case
regenerated from the full-load pattern set (``Workload`` in place of
``LetterSet`` in ``sme_random_payload``) ran ``scripts/power_ratios.py`` and
``scripts/power_by_unit.py`` on the same netlists and wires. It is not
part of the project's checks.

.. code-block:: text

   random   random_payload          3524-4804     2.800     2.878     5.004    10.682    20.065
   random / full load: 44.9% (limit 40%) FAIL

==================================  ============  ==============  ==========
Partition units, four copies (mW)   Letter set    Full-load set   Difference
==================================  ============  ==============  ==========
Lane input                          1.132         1.872           +0.740
Level 1                             0.020         0.594           +0.574
Levels 2 to 5                       0.048         0.573           +0.525
Gathering pipelines                 0.031         0.300           +0.269
Report FIFOs                        0.041         0.114           +0.073
Engine, all units                   8.488         10.683          +2.195
==================================  ============  ==============  ==========

Every byte value is a valid root entry in the full-load set, so every
random byte starts a walk: the lane input's gate opens on every byte and
level 1 reads every cycle. Levels 2 to 5 are hardly clocked (0.03 mW of
clock in all), so few walks pass level 1, yet levels 2 to 5 and the
gathering pipelines draw 0.87 mW, 0.82 mW of it combinational: the
broadcast byte drives the label compares and byte captures of stages that
hold no walk. The top's units draw the same in
both runs. Meeting 40% on this set needs 1.17 mW less, which is more than
isolating the broadcast byte from idle stages would save; the lane input's
clock would have to be cut as well. No RTL change was made for it in this
release.


Full load as the specification defines it
-----------------------------------------

The requirements define full load as a stream on which every lane walks all
local levels and the deep levels take a walk every cycle. The earlier
``workload`` stream fell short of that in two ways. Its payload came from
the three letters "abc", so the byte path's registers changed 0.10 to 0.13
of their bits per cycle against about 0.5 on random payload. Its survivors
ended at levels 6 to 9 in a fixed mix, so deep levels 7 to 9 took a walk in
74%, 49% and 24% of the cycles. Full load was therefore understated, and
both ratios with it.

Commit 81df07a builds the stream anew (``model/gen_cases.py``, class
``Workload``; ``tests/README.rst``, section Full-load workload). Each
lane's payload is one cyclic order of all 256 byte values, chosen so that
every bit of every payload register changes in at least half of the steps.
Every survivor walks to level 9. Level 9 reads its node without a label
compare, so the survivors that are to make no record there have their
level 9 word written with the match flag clear, which keeps records at 0.6
a cycle, within what egress carries. The random-payload and idle runs keep
the letter set. The counts below are from the engine's bench on RTL over
the power window of 1,280 cycles (``scripts/workload_stats.py``).

======================================  ==============  ============  ==============
Per ``core_clk`` cycle                  Earlier stream  New stream    Random payload
======================================  ==============  ============  ==============
Level 0 and 1 SRAM enables              8.000, 8.000    8.000, 8.000  8.000, 0.095
Level 2 to 5 SRAM enables               7.969 to 7.873  same          0
Deep level 6 and 7 walks                0.981, 0.737    0.978, 0.975  0
Deep level 8 and 9 walks                0.487, 0.242    0.970, 0.965  0
Records into the egress FIFO            0.605           0.611         0
Ingress registers, bit changes          0.130           0.564         0.499
Lane feeder output and lane input byte  0.102           0.527         0.502
Level 1 to 5 node index                 0.11 to 0.44    0.52 to 0.53  0.002 at most
Deep level stage bytes                  0.064           0.522         0
======================================  ==============  ============  ==============

On the final netlists and wires of the build of commit e5ff5b1, full load
rises by 3.25 mW. The byte path takes 1.65 mW of it (ingress 0.56, lane
feeders 0.58, lane inputs 0.36, root stages 0.15), the local levels and
gathering pipelines 0.96 mW, the hand-off queues and arbiter 0.44 mW and the
deep levels 0.23 mW (``make power-by-unit``).

==================================  ==============  ==============
Standard-cell power, mW             Earlier stream  New stream
==================================  ==============  ==============
Engine, full load                   20.529          23.775
Engine, random payload              8.488 (41.3%)   8.488 (35.7%)
Engine, idle                        2.540 (12.4%)   2.540 (10.7%)
Partition bench, full load          2.002           2.427
Partition bench, random run         56.5%           46.6%
==================================  ==============  ==============

The random-payload run loads the letter set, on which random bytes start a
walk on 3 byte values in 256. Which pattern set partial load should load is
not stated in the requirements, and the choice moves the ratio across its
limit. With the full-load set loaded instead, every root entry is valid,
every random byte reads level 1, and random payload draws 10.682 mW, 44.9%
of full load. That run used a scratch copy with only the random-payload
case regenerated and is not part of the project's checks. The item stays
in ``signoff/pending`` for that reason.

Final netlists of both levels
-----------------------------

The lines below are from the build of commit af6155e, and the table gives
every build measured on its final netlists with their extracted wires.

.. code-block:: text

   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   random   random_payload          1286-2566     2.168     1.905     4.407     8.481     8.142
   random / full load: 41.3% (limit 40%) FAIL

==============================================  =========  ===========  ======  ======  =====
Build                                           Full (mW)  Random (mW)  Idle    Random  Idle
==============================================  =========  ===========  ======  ======  =====
Commit 08a8470, top of commit 44d437f           20.579     8.522        2.586   41.4%   12.6%
Commit af6155e                                  20.534     8.481        2.539   41.3%   12.4%
Release build (commit b6e0898)                  20.530     8.489        2.541   41.4%   12.4%
Commit e5ff5b1                                  20.529     8.488                41.3%   12.4%
Release 1.1 (44e9bea), full load of 81df07a     23.775     8.488        2.540   35.7%   10.7%
==============================================  =========  ===========  ======  ======  =====

Each partition copy draws 2.0 mW in standard cells at full load, and the
engine's SRAMs 73.0, 8.1 and 0 mW in the three runs (estimates). In the
build of commit af6155e random payload misses by 0.27 mW. More than half of
the random-payload figure is clock (4.407 of 8.481 mW), and the idle clock,
2.205 mW, is the tree that runs in every cycle. The estimate of 40.9% on the
tree-step database (below) held to within 0.4 points once both levels were
routed.
The partition on its own bench (``make power-ratios-matcher``) gave 56.5%
and 1.1%, for reading only, since the limits are the engine's; from commit
6957059 the target prints its ratios without failing the make, and fails
only when it can't measure them (46.6% and 0.9% in the release 1.1 build). The miss
stands in ``signoff/pending`` with four attempts and this cause.

Delays below the gates
----------------------

On the tree database of the trial top built on the gated partition (TT,
estimated wires, clock activity 1), 103 gate balance buffers at the gates'
clock pins drew 0.318 mW and 37 repeaters on the branches of early ungated
register groups 0.296 mW, in every cycle whatever the gates do.

Commit 9a77a9e moves both parts (``flow/coati_sme/backend_post_cts.tcl``).
A gate that needs delay gets it below itself, where it is still while the
gate is shut, if its enable keeps 30 ps of setup slack once its clock comes
that much earlier. An ungated group early by at most 60 ps gets a sized
buffer beside it instead of a branch of repeaters. Each variant below ran
the top's tree step alone, then the ratios on estimated wires with the
partition's final netlist.

================================================  ==============  ==============  ======  =========
Variant (runs.csv)                                Random          Idle            Spread  Tree (mW)
================================================  ==============  ==============  ======  =========
As built (``coati_sme_cts_trial_10``)             8.906 (42.2%)   2.927 (13.9%)   89.0    2.441
Delays below the gates (``_11``)                  9.049 (42.5%)   3.051 (14.3%)   92.0    2.566
Both changes (``_13``)                            8.655 (41.4%)   2.656 (12.7%)   90.8    2.163
Both, current partition (``_14``, 24f66e1)        8.439 (40.9%)   2.618 (12.7%)   94.3    2.121
and ``-no_insertion_delay`` (``_15``)             8.360 (40.7%)   2.553 (12.4%)   97.3    2.073
================================================  ==============  ==============  ======  =========

The first change alone cut the balance buffers above the gates from 103 to
36 (0.31 to 0.11 mW), but the registers' mean moved 2 ps later, and ten more
ungated groups took branches of 68 repeaters (0.63 mW). With the second
change those groups took one buffer each, and both changes are kept.
Without the builder's delay buffers (``_15``), twelve ungated groups took
branches of repeaters and the tree fell by only 0.05 mW, so the top keeps
the builder's weighting. On the partition of commit 5fe6f9f the same option
had stopped the tree step with partition 3's pin 55.3 ps late.

The top's tree above its gates
------------------------------

On the tree database of the build of commit 9ef0271 the top's buffers above
the gates drew 2.347 mW and its gates 0.405 mW, the shared trunk 0.978 mW,
the ingress capture register's ungated branch 0.308 mW and the reset
registers' branches 0.255 mW. A gate for each of the top's five SRAMs would
stop about 0.2 mW on random payload. Its enable comes from the same compare
paths as the SRAM address and the gate is clocked one cell delay before the
SRAM, so those paths would lose about 45 ps against the pattern table's
-19.8 ps before swaps on trial 7, and the top's SRAMs keep their ungated
clocks.

Clock gate for the lane credit
------------------------------

After the partition gate (below), each lane's ``in_ready`` and ``in_idle``
were the only register sinks of the partition's tree, and the tree builder
balanced them against 64 gate sinks with 23 delay buffers. Commit 5fe6f9f
puts them behind a gate of their own, enabled only when a next value differs
from the present one. On the partition alone after the tree (estimated
wires):

===========================================  ================  ==================  ================
Partition after the tree                     Before the gates  Partition and SRAM  With the credit
                                                               gates               gate
===========================================  ================  ==================  ================
Delay buffers                                16                23                  9
Buffers above the gates, activity 1 (mW)     0.503             0.366               0.265
Quiet end of the workload (mW)               0.550             0.020               0.021
Registers' mean clock arrival at SS (ps)     about 325         about 365           about 308
Worst setup slack after global routing (ps)  73.6              10.8                19.3
===========================================  ================  ==================  ================

With the top of the build of commit 9ef0271 and only the partition changed,
the engine's ratios on estimated wires went from 45.2% and 23.3% to 42.0%
and 13.5%. On trial 7's final netlists the same method had given 44.8% and
22.6%, so estimated wires read about half a point high.

A lane gate over levels 2 to 5
------------------------------

A trial put levels 2 to 5 and the gathering pipeline of each lane behind one
more gate, enabled by their occupancy, a write to them, or reset. Benches,
mutants and coverage passed, and the clock-enable check proved the nested
gates (94 of 94). The tree builder then hung up to seven delay buffers on
the other gates' branches to match the nested ones (51 in all against 23),
the registers' mean arrival at SS rose from about 365 to 470 ps, and the
partition gate's enable from ``cfg_fence`` went from +10.8 to -67.9 ps. The
buffers that the gate could stop drew only 0.029 mW a copy, so the change
was not kept.

Partition and SRAM clock gates
------------------------------

Commit d051b7c puts the whole partition behind one clock gate at its port
and each SRAM behind a gate enabled by its access. Commit 07a1785 hangs each
SRAM's gate beside its SRAM and joins the configuration ports to the
partition gate's last OR. ``make check-clock-enables`` proves that no gate
or register of the partition loses an edge. On the partition's own bench,
with parasitics estimated at the tree stage, the quiet end of the workload
fell from 0.550 to 0.020 mW of standard cells, leakage only, and full load
rose by 0.04 mW a copy. The partition gate's enable met once the
configuration ports joined its last OR:

.. code-block:: text

   trial, first global route: cfg_valid -> AND4 -> AND4 -> OR4 -> OR4 -> OR4 -> u_partition_gate ENA   -137.8 ps
   trial, second global route: cfg_fence -> BUFx3 -> OR3 -> u_partition_gate ENA                        10.8 ps

The current RTL on a routed top
-------------------------------

The power scripts ran on trial 7's final netlist of the top (RTL of commit
a15ab9a) and the partition's final netlist of commit c93ace8, with their
SPEF, the first measurement of changes A to H and J (below) with clock
trees and wires. Random payload fell from 51.3% to 44.8%, and idle rose from
14.3% to 22.6%. In idle the clock buffers drew 4.19 of 4.72 mW on branches
that no gate stops, among them 0.955 mW in the top's trunk and repeaters,
0.602 mW in the partitions' trees above their gates and 0.690 mW in the
partitions' SRAM clock branches. These figures led to the partition and
SRAM gates.

What random payload clocks or toggles without need
--------------------------------------------------

The first final netlist (commit 1c90472) read 51.3% on random payload (10.42
of 20.30 mW) and 14.3% in idle. ``scripts/power_by_unit.py`` splits each
figure by unit, and it fails unless the units add up to OpenSTA's own report
within 1%. On random payload the clock network drew 6.44 mW. The path that
carries the bytes drew 6.48 mW against 4.96 mW at full load, since random
bytes toggle 0.40 to 0.50 times per bit and cycle where the workload's
toggle 0.10 to 0.13. Levels 2 to 5 and the gathering pipeline hold no walk
on random payload, yet drew 0.90 mW in combinational cells from the
broadcast byte.

The workload run is full load as the specification defines it. Every lane
takes a byte in every cycle, and the arbiter accepts a walk in 98.1% of the
cycles. The shortfall is the 256-byte packets' ends, which cap a lane at
1 - 4/256 = 0.984 walks a cycle at level 5 (the lanes reach 0.981 to 0.988).
On random payload 1.2% of the root reads start a walk, and none reaches
level 2.

=====  ============================================================  ======  ====  =====
Item   Change                                                        Random  Full  Idle
=====  ============================================================  ======  ====  =====
A      Load the broadcast byte only when a walk will compare it      1.0     0     0
B      Capture the report offset only when a report can follow       0.26    0     0
C      Clock the sequence tags once a packet                         0.43    0.43  0
D      Count offsets in the broadcast register                       0.29    0.29  0
E      A gate of its own for the feeder's packet and marker state    0.30    0.30  0
F      Clock the feeder's slot pointers only when beats move         0.10    0.10  0
G      Clock the ingress spare only when written                     0.21    0.21  0
H      Hold the beat bus still at columns that take no beat          0.3     0.08  0
I      Clock each SRAM from its stage's gate                         0.69    0.07  0.69
J      Clock the lane credit registers from ``clk``                  0.11    0.11  -0.02
=====  ============================================================  ======  ====  =====

The savings, in mW, were estimated from each register's clock-pin power and
its share of its gate's buffers, and none was simulated then. Summed as a
guide, A to H and J gave 39.5% on random payload but 15.5% in idle, because
they also cut full-load power, and A to J gave 36.0% and 11.9%. Commit
a15ab9a made A to H and J, which took random payload from 54.7% to 36.3% on
synthesized netlists, and item I came later with the SRAM gates. The plan's
RTL freeze table describes each change.
