Coati-SME design plan
=====================

Coati-SME is the literal string-match engine of the packet inspection
processor. It finds every occurrence of up to 2,048 pattern IDs in eight
interleaved packet streams at eight bytes per 1.0 GHz ``core_clk`` cycle, and
sends one 64-bit match record per occurrence on an 800 MHz egress stream. It
is built in ASAP7 as two levels: the matcher partition ``coati_matcher``,
hardened once and placed four times, and the engine top ``coati_sme``. The
ports, formats and ordering rules are in the interface specification
(``doc/interface.rst``). This page is the design behind them: units and
pipeline, memories, clocks and resets, gating, scan, the floorplan of both
levels, and the budgets that size them.

The design
----------

Each of the eight lanes takes one payload byte per cycle and starts a walk at
every byte of a packet, so the trie needs no failure transitions. The trie has
ten levels. Level 0 is the lane's root table, indexed by the walk's first
byte. Levels 1 to 9 hold one node per 64-bit word and 256 nodes a level. A
node stands for the prefix that leads to it. Its match flag and pattern ID
belong to the node itself, so a node at level d ends a pattern of d bytes and
patterns are 1 to 9 bytes long. A walk at level d reads its node's word,
reports a match if the flag is set, compares the lane's current byte with the
node's three labels and, on a hit, addresses the child at level d+1 in the
next cycle.

Every level is its own pipeline stage with its own SRAM, and the current byte
is broadcast to all levels of a lane. Access counts fall by orders of
magnitude with depth (Adaptive Frequency Scaling for Efficient Power
Management in Pipelined Deep Packet Inspection Systems, Section III.1 and
Fig. 4). The engine uses that through a clock gate and an SRAM enable per
level rather than through per-stage clock scaling.

Levels 0 to ``LOCAL_LEVELS`` (5) are replicated in every lane, inside the
partitions. Levels 6 to 9 are shared by all lanes in the top, behind a
four-way arbiter that takes one walk per cycle. A walk that survives level 5
first collects the bytes that the deep levels still compare. That is three
bytes, because level 9 only reads its node and has no label to compare.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit (module)
     - Function
   * - top
     - ingress (``coati_ingress``)
     - Captures each beat on the ungated clock beside the registered
       ``s_axis_tready``, holds it in a skid pair behind its clock gate,
       routes payload beats by ``tdest`` and configuration beats to the
       decoder
   * - top
     - lane feeder x8 (``coati_lane_feeder``)
     - Four beats of buffer, one byte per cycle onto ``lane_in_``, lane
       enable at packet boundaries, packet count for the sequence marker
   * - top
     - configuration decoder (``coati_config_decoder``)
     - The fence, then one table write per data beat, and the flush of the
       accepted beats in a core reset
   * - top
     - hand-off arbiter (``coati_handoff_arbiter``)
     - Round robin over the four partitions, one walk per cycle, a two-entry
       skid per partition behind a registered ``handoff_ready``
   * - top
     - deep level x4 (``coati_deep_level``)
     - Levels 6 to 9, one stage and one 256x64 SRAM each, comparing the
       walk's own bytes
   * - top
     - deep report queue (``coati_deep_report_queue``)
     - Eight entries, each one deep cycle's reports
   * - top
     - report merge (``coati_report_merge``)
     - Serializes lane bundles, deep reports and markers, reads the pattern
       table, builds records
   * - top
     - egress FIFO (``coati_egress_fifo``)
     - 16 records, Gray pointers, two-flop synchronizers
   * - top
     - reset synchronizers and bridge (``coati_core_reset``,
       ``coati_reset_bridge``)
     - One synchronizer per domain, the FIFO clear handshake
   * - top
     - register slices (``coati_slice``)
     - Gated pipeline registers on every path that crosses the band
   * - partition
     - lane x2 (``coati_lane``)
     - Input stage and broadcast register, root stage, five level stages,
       gathering pipeline, report FIFO, credit
   * - partition
     - hand-off queue (``coati_handoff_queue``)
     - 16 complete walks, eight per lane, and an output register
   * - partition
     - configuration port (``coati_matcher``)
     - Writes the partition's twelve SRAMs, both lanes alike

Lane pipeline
~~~~~~~~~~~~~

The table follows one byte b, accepted on ``lane_in_`` in cycle 0, that ends
a 2-byte pattern.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - What happens
   * - 0
     - b is accepted on ``lane_in_``.
   * - 1
     - b is in the input register. The root SRAM is addressed with b, and the
       byte before b is in the broadcast register.
   * - 2
     - b is in the broadcast register. Level 1 compares b against the node of
       the walk that started on the byte before it, and on a hit addresses
       level 2. The root's word for b addresses level 1 for the walk that
       starts on b.
   * - 3
     - Level 2 reads the node, whose match flag is set. The bundle for b is
       written into the report FIFO's output register.
   * - 4
     - The bundle is presented on ``report_``.

A bundle with k bundles ahead of it is presented in cycle 4 + k, so the
8-cycle latency of the interface specification allows at most four bundles
ahead. The report FIFO has four entries and an output register. The lane
raises ``lane_in_ready`` only while the bundles it holds, less the one
leaving, plus one possible bundle for each byte in the broadcast register,
the input register, the byte taken now and the byte that may arrive next
cycle, fit in those five places. At one bundle per cycle this sum is exactly
five, so a lane that finds a match on every byte does not stall while
``report_`` moves every cycle.

In mid-packet a lane without a byte holds its walks. Their registers keep
their values and every SRAM of a held walk reads the same address again,
because the SRAM's output is undefined after a cycle without enable. A walk
that hit in the last compare still moves down one level and is read in the
held cycle, and a level reports only on the first read of a word, so a hold
delays no report. After a packet's last byte the lane advances with empty
slots, so its stages empty and their clocks stop. A walk whose last compared
byte ended its packet carries an ended flag and compares nothing more.

A walk that hits at level 5 enters a three-stage gathering pipeline, which
collects the bytes that levels 6, 7 and 8 compare from the following slots.
It is complete when it holds all three, or at once when its packet has ended,
and it then moves to the hand-off queue even while the lane holds. Only
complete walks enter the queue, so the queue drains whatever the lanes do.
Each lane may hold eight entries of it. A lane raises ``lane_in_ready`` only
while its entries, its gathering walks, a possible level 5 hit and one
possible walk for each byte in flight fit in its eight. At full load, with
one walk in eight surviving level 5 and the arbiter taking one walk from the
partition every fourth cycle, that sum is seven, so the lane does not stall.

Deep levels and merge
~~~~~~~~~~~~~~~~~~~~~

The deep levels work like the local ones, except that each walk carries its
own bytes. Level 6 compares byte 0 if the walk has one, level 7 byte 1 and
level 8 byte 2, and level 9 only reads. The arbiter takes a walk only while
the deep report queue has room for everything that the walks in the deep
levels can still report, so the deep levels never stall.

The merge takes bundles from the eight lanes, the deep report queue and the
marker requests in round robin. It emits the records of one bundle shortest
pattern first, one per cycle, reads the pattern table and writes the record
into the egress FIFO a cycle later. Walks reach the deep levels at other
spacings than their bytes, so deep records of different walks of one lane are
not kept in byte order.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 20 18 10 12 12

   * - Memory
     - Macro
     - Size (um)
     - Per lane
     - Per partition
     - Engine
   * - Root table 256x32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 2
     - 8
   * - Local level 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 5
     - 10
     - 40
   * - Deep level 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     -
     -
     - 4
   * - Pattern table 2048x39
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     -
     -
     - 1

That is 53 SRAMs. Each sits behind a wrapper (``coati_sram_256x64``,
``coati_sram_256x32``, ``coati_sram_2048x39``). Read data is used only in the
cycle after an enabled read. Each SRAM has its own enable, which is high only
for a walk's read, a held walk's repeated read or a configuration write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Clock
     - func
     - scan_shift
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Everything but the egress side of the FIFO
   * - ``egress_clk``
     - 1.25 ns
     - 10 ns
     - Egress FIFO read side and ``m_axis_``

The two clocks are asynchronous. Only the egress FIFO crosses between them,
through Gray-coded pointers in two-flop synchronizers (``coati_sync``), and
the reset bridge crosses with two-flop synchronizers of its own.

ASAP7's scan flops have no asynchronous reset, so each reset passes a two-flop
synchronizer (``coati_reset_sync``) on both edges and the domain is then reset
synchronously, through a register per region of the die. ``test_mode`` holds
the synchronizer outputs inactive. The partition's ``rst_n`` comes from such a
register in the top.

A core reset first flushes the configuration path for 9 cycles from the
synchronized request. The port stops at once, the egress FIFO's clear starts
and takes no further record, the ingress drops its payload beats, and the
decoder applies a waiting header without the fence's drain and writes every
data beat that the port has accepted. The region registers assert the reset
only after that, so that the write stage, the slices and the partitions'
configuration ports hold no accepted beat when they are cleared. The tables
are written within seven of the 9 cycles. The regions are released with the
synchronized release, and stay reset for at least two cycles when the
request was shorter than the flush (``coati_core_reset``).

The egress FIFO is cleared by a handshake on a reset of either domain. The
core side raises a request and stops writing. The egress side stops reading,
lets a presented record complete (unless the egress domain itself is in
reset), clears the read pointer and acknowledges. The core side then clears
the write pointer and drops the request, and the egress side drops the
acknowledgement and waits three cycles for the synchronized pointers to
settle before it reads again. Each step waits for the other side's level
through a synchronizer, so the order holds at any phase between the clocks.
Each side is held in a fixed state through its own reset, the core side
requesting and the egress side asking for a clear, so that no state of the
handshake is unknown after a reset. The clear then runs once both domains
are out of reset.

Clock gating
------------

Every stage's registers sit behind a clock gate (``coati_clock_gate`` on
ICGx1_ASAP7_75t_R), except the ingress's capture register and
``s_axis_tready``, the core reset registers and the synchronizers. A level stage's gate is enabled by the previous level's
hit or its own valid walk, taken in the same cycle, so a stage empties when no
walk arrives. The input stages, gathering pipelines, FIFOs, queues, feeders,
merge and register slices are gated when they hold nothing. Registers that
change far less often than their stage takes a byte have gates of their
own: the lane's copy of the broadcast byte for levels 2 to 5 and the
gathering pipeline, which is loaded only for a walk there that will compare
it, its sequence tags, the feeder's slot pointers and packet state, and the
ingress's spare entry. The lane input's other registers (control state,
input register, level 1's byte, broadcast flags and offset) share one gate,
open while a byte is offered or in flight, and each group that changes less
often keeps its load condition as a register enable. Each lane's ``in_ready`` and ``in_idle``
are clocked only in a cycle in which one of them changes. Each SRAM has a
gate of its own, enabled by
its access (a read or a configuration write), so that its clock pin and the
wire to it toggle only in a cycle with an access.

A partition's whole tree sits behind one more gate at its clock port
(``u_partition_gate``). It is enabled while a lane is offered a byte or
holds anything (an input, broadcast, level, gathering, report or hand-off
entry), until each lane's ``in_ready`` and ``in_idle`` registers have
settled, while the hand-off queue holds a walk, during a configuration write
or fence, and in reset. Every gate below it is enabled only inside these
terms, so no register or SRAM misses an edge that it would take from
``core_clk``. ``scripts/check_clock_enables.py`` proves both on the
partition's RTL for every register value, not only reachable ones.

The test enable of every gate is ``scan_en``. In idle only the top's clock
tree down to its gates and the partitions' gates, the ingress's 87 capture
and ready flops, the reset registers, the synchronizers and a few handshake
registers toggle.

Scan
----

Scan is full scan on ASAP7's scan flops, swapped in after the floorplan and
stitched by location after placement, in each domain. Chains change clock or
edge only through a lockup latch. The partition has two chains ending at its
own ``scan_in`` and ``scan_out`` ports. The top has ten chains: chains 0 to 7
pass through the partitions, chain 8 holds the top's ``core_clk`` flops and
chain 9 its ``egress_clk`` flops. In ``scan_shift`` both ``scan_en`` and
``test_mode`` are 1, every clock gate is on and the resets are held inactive.

Every flop of both levels is clocked on the rising edge of one clock, and no
chain mixes clocks, so no lockup latch is needed. The partition's chains hold
1,236 and 1,193 flops in the release 1.2 build (the stitching follows
placement, so the split moves from build to build). At the top, chains 0 to
7 are each one partition chain between port buffers, chain 8 holds 8,303
flops and chain 9 holds 100. Chain 8 sets the shift time, about 8,300 shift
cycles. The stitching keeps
each synchronizer's stages in order and ends no chain on a synchronizer
stage (``scripts/scan_stitch.tcl``, ``scripts/scan_stitch_top.tcl``, with the procedures both share in ``flow/lib/scan.tcl``).

At the top, the stitching keeps the registers of each clock gate together,
so that a shift path between neighbours parts from the other's clock only
below their gate. The large gates are split into copies in the scan stage,
before the chains are stitched, for the same reason (section Clock trees).
``scan_en`` reaches its 8,700 pins through a tree that the scan stage builds:
a buffer beside each patch of at most 24 pins, and a buffer over each patch
of at most 24 of those, up to the port buffer. The resizer alone had drawn a
chain of 35 buffers across the top, 3.7 ns long.

Clock trees
-----------

Both levels build their trees with the flow's tree builder on M5 wire
estimates, with the SRAMs' clocks taken off the clock net first. Left on
it, they would get a tree of their own, balanced apart from the registers.
In the partition, each SRAM's own clock gate is taken off the tree, and
after the tree is built it is moved beside the SRAM's clock pin and fed
from the net one level above the nearest clock gate's leaf, so that the
SRAM is clocked about when the clock gates are, ahead of the registers
behind them, which gives its 50 ps hold time room without many hold
buffers. The gate is sized up to ICGx2 there for the SRAM's 25 fF clock
pin. The tree is built below the partition gate, which is placed beside the
clock port. Every sink of that tree is a clock gate. The tree builder
balances register sinks against gate sinks with delay buffers, so the
lanes' ``in_ready`` and ``in_idle`` sit behind a gate of their own rather
than on the partition gate's clock.

The top's tree is designed in three steps, since the tree builder alone
spread the top's registers over 166 ps at the slow corner
(``runs/coati_sme_clock_tree.rst``, section The designed tree). The builder
takes every clock gate's clock pin as one sink and balances the gates by
the depth of the tree below each, with delay buffers above the shallow
ones. A gate over 1,397 registers had 284 ps of tree below it and one over
four registers 21 ps, and the balance between them was coarse.

* In the scan stage, every gate that drives more than 48 registers is split
  into copies, each driving one patch of them, cut by halving along the
  longer side of the registers' bounding box. Before the tree is built,
  every gate, copy or not, moves to the middle of its registers. The gated
  branches are then short and alike, and the builder balances the gates'
  inputs.
* After the tree is built, the gated branches are balanced afresh. A gate
  whose registers' mean lies more than 15 ps before the mean of all
  registers gets small buffers, about 18 ps each. They go below the gate,
  between its output and its loads, where they are still while the gate is
  shut, if the gate's enable keeps 30 ps of setup slack at the slow corner
  once its clock comes that much earlier, and at its clock pin otherwise.
  A gate whose registers are later loses such a buffer, below it first, or
  moves one level up the tree if that level's driver is within 20 um of
  it, in up to four rounds against the mean taken before the first. A move
  up a level, 30 to 40 ps, takes small buffers back at once for what it
  gave beyond the gate's lateness. Above the gates, such buffers run in
  every cycle of idle and random payload: on a trial tree 103 of them drew
  0.31 mW at a clock activity of 1, and 52 drew 0.19 mW once those of
  gates with enable slack went below (``runs/coati_sme_power.rst``,
  section Delays below the gates).
* The partitions' and SRAMs' clock pins are taken off the clock net too.
  With the partitions on it, the builder delays the whole register tree to
  balance their own insertion delay, which the timing views state (285 ps
  at the slow corner in the routed partition's view; views written before
  commit 1a6a3f8 stated 202 ps, having been timed without their wires).
* After the tree is built, each partition pin gets a branch of its own whose
  arrival is the top registers' mean less the partition's own insertion
  delay, so that the partition's registers are clocked with the top's. Each
  SRAM pin gets one whose arrival is 40 ps before the mean, for the SRAM's
  50 ps hold time. A branch starts at a buffer of the ungated tree, or on
  the trunk from the port, chooses the one that needs the fewest buffers of
  its own, and runs repeaters every 100 um to the pin, with one beside a
  pin more than 20 um from its feed point, so that no repeater drives a
  long wire to the pin. Small buffers beside the pin then make up the
  rest, and the last, a BUFx4 to BUFx12, is sized to land nearest the
  wanted arrival. The step measures every branch and stops the
  flow if a partition pin is more than 25 ps early or an SRAM pin more
  than 20 ps off. A partition pin that no feed point reaches in time keeps
  the earliest branch found, and the step says how late it is: the
  ``core_clk`` port stands at the west edge, about 510 um of wire from
  partition 3's pin, and the partition's own tree takes 285 ps at the slow
  corner, so that pin comes about 60 ps late on estimated wires. Its
  registers are then clocked that much after the top's, which the timing
  repair after the tree sees through the partition's views.

The ingress's capture register, its ``s_axis_tready`` register, the reset
registers and the synchronizers are the only registers on the ungated
trees. The tree builder clocks them from a register tree of its own, whose
long leaf wires clocked the ingress's capture register from 55 ps before
the registers' mean to 63 ps after it. After the tree is built, each group
of them on one net whose mean lies more than 20 ps from the registers' mean
is moved. A group at most 60 ps early gets small buffers beside it, one at
a time until it is less than 9 ps early, the last sized to land nearest
the mean. Any other group gets a buffer beside it, hung on a branch of its
own as the partitions' pins are, so that the group lands at the mean. A
branch runs repeaters from its feed point, and on a trial tree the 37
repeaters of such branches drew 0.30 mW in every cycle, against 0.11 mW
once the early groups were delayed beside them instead. Last, every register clock
pin whose slew at the slow corner is over 60 ps gets a buffer beside it.
A trial that gave the ungated registers a clock buffer for each patch
before the tree, to be balanced like a gate, raised the registers' mean
arrival by 144 ps, and was not kept (``runs/coati_sme_clock_tree.rst``,
section The designed tree).

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline is set from its synthesized area at 52.2%
utilization and an aspect of 1:2, which keeps the die within the outline
frozen with the RTL (17,900 to 18,700 um2). In the build of commit 8982d41
it gave a die of 96.8 x 192.5 um at 52.2% (``runs/build_8982d41.rst``).
The lower part holds the twelve SRAMs in four columns of three. Lane 0 uses
the two western columns and lane 1 the two eastern ones as a mirror image.
Each lane's columns face each other across a logic channel, 13.4 um wide,
with their pins toward it, so every SRAM is placed R0 or mirrored about its
vertical axis and never rotated. Every SRAM is raised by less than an M4
pitch so that its pins lie on the M4 tracks. The walk zig-zags down the channel from the
root table at the top of the lane to level 5 at the bottom. The northern
band holds the input stages, report FIFOs, gathering pipelines, hand-off
queue and configuration logic, next to the ports. The ports are on the north
edge on M5, grouped by lane and interface. The partition routes on M2 to M6,
with M5 and M6 straps joined to the SRAMs' M4 supply pins and its power pins
on M6.

The rows in a channel end at an SRAM on both sides, so their M1 and M2 rails
are fed only through the channel's own M5 straps. The M5 straps run every
2.7 um, half the M6 pitch, and the channel is two halos and two 0.3 um
insets plus a whole number of strap pitches wide (2.6 + 4 x 2.7 = 13.4 um),
with lane 1's channel a whole number of pitches east of lane 0's. A strap
pair then stands just inside both ends of every channel row. The first
routed partition had 5.4 um straps and 14.4 um channels, and dropped 0.77%
where rows ended 4.9 um from the nearest strap
(``runs/coati_matcher_signoff.rst``, section Denser M5 straps (third run)).

The partition's port budgets come from the wires that the top runs to each
interface, at the slow corner with derates, about 85 ps of clock to output,
35 ps of setup and 0.75 ps per um of repeated wire, for the worst of the
four copies. Each is rounded up to the next 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 17 18

   * - Interface
     - Top end
     - Wire
     - Input (ps)
     - Output (ps)
   * - ``lane_in_``
     - lane feeder above the ports
     - 60 um
     - 200
     - 300
   * - ``handoff_``
     - arbiter, middle of the band
     - 270 um
     - 300
     - 400
   * - ``report_``
     - merge, east of the middle
     - 370 um
     - 400
     - 450
   * - ``cfg_``
     - decoder, west end
     - 460 um
     - 450
     -
   * - ``rst_n``
     - reset register above
     - 100 um
     - 200
     -

Top
~~~

The four partitions stand side by side along the south edge, P0 at the
west, placed R0 with 11.9 um channels that hold no cells, within the 12 um
at most. The band above them is 185 um tall, because the 2048x39 pattern
table stands 166.6 um high, which gives a die of 424.5 x 379.1 um, 160,938
um2, within the 161,000 um2 frozen with the RTL (commit c3111e4). The
channels were 12 um until the lane input's byte copy widened the partition
by 0.108 um; the die's height stays, since the mesh's M8 straps follow it
(``runs/build_affc6c4.rst``).
The distributor and configuration decoder are at the west, next to the
ingress and scan pins, the lane feeders above their partitions' ports, the
arbiter and the four deep-level SRAMs in the middle of the band, the merge
and the pattern table east of them, and the egress FIFO at the east edge. A
60 x 60 um keep-out at the north-east corner holds no cells and no wiring
below M8, and the egress pins and ``egress_clk`` are on the east edge below
it. The top routes signals on M2 to M7. M8 and M9 carry a power mesh over the
whole die, the keep-out included, and M7 straps tie it to the partitions' M6
pins.

Budgets
-------

Level stage
~~~~~~~~~~~

Each level takes exactly one cycle from one SRAM's clock to the next SRAM's
address pins. At the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty (3%)
     - 30
   * - SRAM clock to output, 218 ps with the 10% derate of a typical-only
       view
     - 240
   * - SRAM address setup, 50 ps with the same derate
     - 55
   * - Clock skew between the two SRAMs
     - 30
   * - Left for logic and wire
     - 645

The logic is three 8-bit compares, a one-hot child select and the address
AND-OR (about eight gate levels at 25 to 35 ps), plus 30 to 60 um of wire
down the lane's channel. The next level's clock-gate enable comes from the
same compare and also loses the gated branch's insertion delay, so gated
branches are kept short.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Cell counts come from ``scripts/count_cells.py``, a Yosys mapping onto
ASAP7's slow-corner RVT cells before any buffering, for each accepted
``LOCAL_LEVELS``. The top is elaborated flat, so its own count is the flat
count less four partitions. Macros are not counted.

.. list-table:: Cells at first synthesis (``scripts/count_cells.py`` on the
   RTL of commit ea9a1f7)
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``LOCAL_LEVELS``
     - ``coati_matcher``
     - ``coati_sme`` own
     - Engine, flat
   * - 4
     - 8,053
     - 25,031
     - 57,243
   * - 5
     - 7,778
     - 25,185
     - 56,297
   * - 6
     - 7,778
     - 24,383
     - 55,495
   * - Estimate
     - 24,000
     - 15,000
     - 111,000 placed

The partition hardly moves with ``LOCAL_LEVELS``, because a level fewer in
the lane means a byte more in the gathering pipeline and the hand-off queue.
The top's own logic moves by one deep level, a few hundred cells. Across the
three accepted values both levels stay within 3.5% of each other, which is
less than synthesis settings alone move a count, so the counts don't pick a
value. ``LOCAL_LEVELS`` therefore stays at the planned 5, which keeps the 53
SRAMs and the floorplan below. The design is off the estimates at any value:
the partition is a third of its 24,000 cells and the top's own logic 1.7
times its 15,000. A generic Yosys synthesis of the top's own logic gives about
8,300 flip-flops, and ASAP7 has no flip-flop with an enable, so each one that
holds its value costs a multiplexer as well. No logic was added and no
function cut to move either count.

IR drop
~~~~~~~

The static drop limit is 3% per rail at 1.25 times full-load power, so 2.4%
at full load. The top takes 2.0%, from the bumps to the partitions' pins, and
each partition 0.4%, from its pins to its cells. The bumps are one 50 um array
over the die with VDD and VSS in a checkerboard, so the nearest bump of the
same rail is 70.7 um away.

The array is 9 by 8 bumps, written for the 424.4 x 379.1 um die of commit
139c27f and centred on it; on the 424.5 um wide die it leaves 12.19 and
12.35 um to the west and east edges (``make check-bumps-floorplan``).
The M8 and M9 mesh is drawn from the same lattice: one 1.6 um strap of each
rail every 6.25 um, an eighth of the bump pitch, VSS and VDD alternating,
with a pair centred on every row of bumps on M8 and on every column on M9.
Each bump's 16 um pad so covers at least two straps of its own rail. The
mesh is sized from the drop map of the first whole sign-off run, where a
strap of each rail every 25 um took about 14.8 of the 31.4 mV under a
partition; the denser mesh cuts its sheet resistance to a quarter
(``runs/coati_sme_ir.rst``, section Resized grid). Over the partitions, M7
straps join the partitions' M6 pins to the mesh, one of each rail every
5.4 um, with a pair straddling each partition's middle line, where the
sign-off's analysis draws a partition's current. Each pad's points are on
an M9 strap of its own rail, and ``scripts/bump_sources.py`` writes the
feed points for the sign-off drop analysis as five points along that strap
under each pad (``signoff/coati_sme_bumps.toml``, from the top's floorplan
with ``make coati_sme-bumps``). Its check mode, run in continuous
integration on the top's floorplan, fails unless the points form one
checkerboard at the pitch that spans the die and lie on their own rail's
wires.

Power
~~~~~

All three loads run on one configuration, the pattern set of the top bench's
workload run with all eight lanes enabled. An engine in service holds
hundreds to 2,048 patterns, so nearly every root entry is valid, and a set
over a few letters would start walks on few byte values. Full load is the
workload stream on that set, in which every lane walks every local level and
the deep levels take a walk every cycle. Partial load is random payload on
all lanes, and idle is the clocks running with no traffic once the
configuration is written. Standard-cell power in idle must stay at or below
15% of full load and on random payload at or below 40%. The SRAMs have no
power views, so their power is taken from the requirements' figures: 1.5 mW
per 256x64, 1.0 mW per 256x32 and 3.0 mW for the 2048x39 when enabled every
cycle, scaled by each SRAM's enable rate. The workload run gives deep-level
enable rates of 0.978, 0.975, 0.970 and 0.965 for levels 6 to 9
(``sme:test=workload``), short of 1 only at packet ends, and its payload
bits change about as often as random payload's (``tests/README.rst``,
section Full-load workload). On random payload every byte starts a walk and
reads level 1, and few walks pass it.

The sign-off's power and drop figures count SRAM power otherwise. The SRAM
Liberty charges 1.345 pJ on every clock edge, enabled or not, which is about
2.8 mW for each SRAM clocked every cycle at 1 GHz. That is above the
requirements' figures for the 256x64 and the 256x32, so the sign-off adds
nothing for them, and it stays above those figures, since it charges every
edge whether the SRAM is enabled or not. For the 2048x39 it adds the 0.2 mW
that the Liberty falls short of the requirements' 3.0 mW
(``power.macro_mw`` in ``signoff/coati_sme.limits.toml``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 58c3ccc. A later change needs a reason from a
report, a review or a failing test, and is listed here with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change
     - Reason
   * - 1c90472
     - ``coati_ingress``: the clock gate's enable terms other than
       ``s_axis_tvalid`` are kept as one net (``held_active``), so that
       synthesis joins the port's valid to them in the gate's last
       two-input OR. The function is unchanged.
     - The timing report of the top's global routing on commit 58c3ccc:
       ``s_axis_tvalid`` passed an OR4 and an OR5 to
       ``u_ingress.u_gate.u_icg/ENA`` and missed by 67.2 ps at SS
       (``runs/coati_sme_backend.rst``, section Rebuild on the frozen RTL).
       The top's benches, mutants (29 of
       30, 20 of 20) and coverage (99.07% of lines, 98.28% of branches)
       are unchanged (``signoff run --only lock,design,bench,mutants,coverage``
       on this commit).
   * - 03927a1
     - ``coati_ingress``: the beat and its valid are captured from
       ``s_axis_`` on the ungated ``core_clk``, next to the
       ``s_axis_tready`` register, and the skid pair behind the clock gate
       takes the beat from that capture register. The gate's enable no
       longer has a port term, so the kept net of commit 1c90472 is
       removed. Ready still rises only while the skid pair has a free
       entry. The ingress therefore still takes one beat per cycle, but it
       holds up to three beats behind a stalled lane instead of two, and a
       beat reaches its lane feeder one cycle later. 87 flops are on the
       ungated clock, and 86 of them are new.
     - The top's first whole sign-off run, on the final layout of commit
       1c90472, failed port skew at SS with 70.4 ps against 50 ps. The
       registers on the ``s_axis_`` paths were on the ingress gate's branch,
       which is clocked about 70 ps before the mean of the top's registers
       (Engine top sign-off, What the misses come from). The gate's enable
       came from ``s_axis_tvalid`` and was the one setup miss at global
       routing on commit 58c3ccc, 67.2 ps at SS (Engine back end, Rebuild
       on the frozen RTL). On this change the top's benches pass (12 of
       12, workload throughput 8.00 bytes per cycle), as do mutants (29 of
       30, 20 of 20) and coverage (99.09% of lines, 98.31% of branches)
       (``signoff run --only lock,design,bench,mutants,coverage``).
   * - 03927a1
     - ``coati_core_reset``: the three region registers and each bit of
       ``reset_column`` and ``partition_rst_n`` are separate flops. Each
       is written in an ``always_ff`` block of its own with the keep
       attribute, so that synthesis keeps all eleven and each can be placed
       beside the logic it resets. The function is unchanged.
     - Synthesis of commit 1c90472 merged the eleven registers into two
       flops, ``u_core_reset.reset_west`` with 463 loads and
       ``u_core_reset.partition_rst_n[0]``, so one flop drove the reset of
       all four partitions across the band. Yosys merges flops with equal
       inputs unless they carry keep, and it takes keep from an
       ``always_ff`` block but not from a variable. A synthesis of this
       change with the top's flow settings keeps the eleven registers by
       name (``u_core_reset.reset_west``, ``reset_middle``, ``reset_east``,
       ``reset_column[0]`` to ``[3]`` and ``partition_rst_n[0]`` to
       ``[3]``), and each ``partition_rst_n`` flop drives only its own
       partition. The benches, mutants and coverage figures are those of
       the change above.
   * - a15ab9a
     - ``coati_lane_input``, ``coati_lane``: ``broadcast_byte`` has a clock
       gate of its own, enabled by ``input_valid`` and ``byte_wanted``. The
       lane raises ``byte_wanted`` while the root starts a walk
       (``stage_hit[0]``), a local level holds a live walk or the gathering
       pipeline holds a walk, which are the only walks that compare the next
       broadcast byte. ``broadcast_last`` and ``broadcast_offset`` stay on
       the broadcast register's gate. Every compare sees the byte that it
       saw before.
     - The random-payload standard-cell power of commit 1c90472 is 51.3% of
       full load against 40% (``make power-ratios``). On random payload the
       broadcast byte changes in every cycle, but a walk compares it in only
       1.2% of them, and it drives the label compares of levels 2 to 5 and
       the gathering pipeline's byte captures. The estimated saving is 1.0 mW
       on random payload (Engine power ratios, What random payload
       clocks or toggles without need). On this change and those below, the
       partition's benches pass (11 of 11 runs), as do its mutants (30 of
       30, 20 of 20), and its coverage is 100% of lines and 100% of
       branches. The top's benches pass (12 of 12, workload throughput 8.00
       bytes per cycle), its mutants reach 30 of 30 and 19 of 20, and its
       coverage is 99.40% of lines and 99.16% of branches (``signoff run
       --only lock,design,bench,mutants,coverage`` at both levels, with the
       top's isolated case extended as described below the table). On
       synthesized netlists of both levels without parasitics or clock
       trees (``scripts/power_ratios.py`` with ``--partition``), random
       payload falls from 54.7% to 36.3% of full load and idle moves from
       5.3% to 6.2%, with full load at 8.72 mW before and 8.18 mW after.
       These figures leave out the clock trees, which draw most of what the
       changes save, so the ratios of the final netlists must be measured
       again.
   * - a15ab9a
     - ``coati_lane_input``, ``coati_lane``: ``report_offset`` is loaded
       only when a level can read a node for the first time in the next
       cycle, that is while the root starts a walk or a live walk sits at
       one of levels 1 to 4 (``report_wanted``). A bundle uses the offset
       only in that cycle, so every bundle keeps its offset.
     - ``report_offset`` was loaded with every compared byte. The estimated
       saving is 0.26 mW on random payload (Engine power ratios, What
       random payload clocks or toggles without need). The checks are those
       of the first change above.
   * - a15ab9a
     - ``coati_lane_input``: the sequence tags are clocked once a packet.
       ``seq_count`` is clocked only at a packet's end, a fence's close or a
       reset, ``broadcast_seq`` only when a packet's first byte enters the
       broadcast register, and ``report_seq`` only when that byte is
       compared. A new flag, ``broadcast_first``, marks that byte. The
       first-byte condition is ``!packet_open``, which is set by exactly the
       events that start a packet. Every tag keeps its value in every cycle.
     - The 24 tag registers of each lane were clocked with every byte and
       change once a packet. The estimated saving is 0.43 mW on random
       payload and at full load (Engine power ratios, What random
       payload clocks or toggles without need). The checks are those of
       the first change above.
   * - a15ab9a
     - ``coati_lane_input``: ``offset_count`` is removed. The broadcast
       register loads ``broadcast_offset`` with 0 for a packet's first byte
       and with its own value plus one for every other byte, which is the
       offset that each byte had before.
     - ``offset_count`` was a copy of ``broadcast_offset`` one byte ahead, 14
       registers a lane on a clock that ran with every byte. The estimated
       saving is 0.29 mW on random payload and at full load (Engine power
       ratios, What random payload clocks or toggles without need).
       With the flag of the change above, the synthesized partition has 26
       flops fewer (2,413 against 2,439) and four clock gates more (64
       against 60). The checks are those of the first change above.
   * - a15ab9a
     - ``coati_lane_feeder``: ``lane_enable``, ``packet_enabled``,
       ``sequence_number``, the marker handshake and ``quiet`` have a clock
       gate of their own. It opens only in a cycle in which the feeder's own
       gate is open and one of these registers can change, so no register
       changes in a cycle in which it did not change before.
     - The feeder's one gate ran in every cycle that its lane streamed and
       clocked these 16 registers, which change a few times a packet. The
       estimated saving is 0.30 mW on random payload and at full load
       (Engine power ratios, What random payload clocks or toggles
       without need). The checks are those of the first change above.
   * - a15ab9a
     - ``coati_lane_feeder``: ``count``, ``write_index`` and ``read_index``
       have a clock gate of their own, enabled when a beat arrives, when the
       head beat's last byte leaves or in reset.
     - The slot pointers change in about a quarter of the cycles of a
       streaming lane. The estimated saving is 0.10 mW on random payload and
       at full load (Engine power ratios, What random payload clocks or
       toggles without need). The checks are those of the first change
       above.
   * - a15ab9a
     - ``coati_ingress``: the skid pair's ``spare`` entry has a clock gate of
       its own, enabled by ``move & ~advance``, which is exactly when it is
       written. No port signal enters the enable.
     - The 85 ``spare`` registers sat on the ingress's one gate, which runs
       in every cycle of traffic, and are written only when a beat arrives
       behind a waiting head. The estimated saving is 0.21 mW on random
       payload and at full load (Engine power ratios, What random
       payload clocks or toggles without need). The checks are those of the
       first change above.
   * - a15ab9a
     - ``coati_sme``: each column's feeders take the beat bus through an AND
       with the OR of the column's two ``beat_valid`` bits (``beat_valid_east``
       in the eastern columns), so the bus is held at zero at a column that
       takes no beat. A slot captures only when its own lane's
       ``beat_valid`` is set, so every captured value is unchanged.
     - The 80-bit beat bus fans out to 32 slot registers at the western
       feeders and, through the bus slice, to the eastern ones, and on random
       payload its bits toggle half the time. The estimated saving is 0.3 mW
       on random payload and 0.08 mW at full load (Engine power ratios,
       What random payload clocks or toggles without need). With the three
       changes above, the synthesized top has 117 clock gates against 100
       and the same 8,403 flops. The checks are those of the first change
       above.
   * - a15ab9a
     - ``coati_lane_credit``: ``in_ready`` and ``in_idle`` are clocked from
       ``clk``, and the credit's clock gate is removed. Both registers
       already took their held values in every cycle that the gate was shut.
     - The gate was enabled in every cycle that a byte was offered and
       clocked two registers through three clock buffers, 0.13 mW. The
       estimated saving is 0.11 mW on random payload and at full load, at a
       cost of 0.02 mW in idle (Engine power ratios, What random
       payload clocks or toggles without need). The checks are those of
       the first change above.
   * - d051b7c
     - ``coati_level_stage``, ``coati_root_stage``: each SRAM is clocked by
       a gate of its own, enabled by its own enable (a read or a
       configuration write). The root stage takes ``scan_en`` for the
       gate's test enable. The SRAM sees an edge in every cycle in which it
       is enabled, as before, and none in the others.
     - The SRAMs' clock buffers in the partitions drew 0.69 mW in idle and
       on random payload on trial 7's final netlists, where levels 1 to 5
       are read in 1.2% of cycles or never (Engine power ratios, The
       current RTL on a routed top). The partition's benches pass (14 of
       14), mutants 30 of 30 and 20 of 20, coverage 100% of lines and
       branches. The top's benches pass (16 of 16, workload throughput 8.00
       bytes per cycle), mutants 28 of 30 and 19 of 20, coverage 99.40% of
       lines and 99.16% of branches (``signoff run --only
       lock,design,bench,mutants,coverage`` at both levels).
   * - d051b7c, 6718662
     - ``coati_matcher``, ``coati_lane``, ``coati_handoff_queue``: a gate
       at the partition's clock port (``u_partition_gate``) clocks the
       whole partition. It is enabled by each lane's ``active`` (a byte
       offered, ``busy``, ``report_valid``, or ``in_idle`` or ``in_ready``
       not yet settled), the hand-off queue's ``active``, ``cfg_valid``,
       ``cfg_fence``, a pending configuration write and reset. The terms
       other than the two configuration ports are kept as one net
       (``held_active``), so that the ports join them in the gate's last
       OR.
     - In idle, every partition's tree above its gates, its SRAM branches
       and its credit, queue and FIFO gates drew 1.78 of the engine's
       4.72 mW on trial 7's final netlists, 8.5% of full load against the
       15% bar. Every gate's enable lies inside the new gate's terms and
       the credit registers hold while it is shut
       (``scripts/check_clock_enables.py``). The gate is clocked at the
       port, about 370 ps ahead of the registers that the port budgets
       count from. On a trial's global route of the partition without the
       kept net, ``cfg_valid`` passed an AND4 and three OR4 cells to the
       gate's enable and missed by 137.8 ps at SS; with it, ``cfg_fence``
       passes one OR3 and meets by 10.8 ps (Engine power ratios,
       Partition and SRAM clock gates). The checks are those of the row
       above.
   * - 5fe6f9f
     - ``coati_lane_credit``: ``in_ready`` and ``in_idle`` are clocked by a
       gate of their own again, enabled only when either register's next
       value differs from its present one, or in reset. The values are
       those of every cycle before.
     - The change of commit a15ab9a had put both registers on the ungated
       clock, and after commit d051b7c they were the only register sinks
       of the partition gate's tree. The tree builder balanced those four
       sinks against the 64 gate sinks with 23 delay buffers. On a trial of
       the partition through global routing with this change, the tree
       has 9 delay buffers and 50 other buffers instead of 23 and 65, the
       buffers above the gates draw 0.265 mW instead of 0.366 mW a copy at
       a clock activity of 1, the registers' mean clock arrival at SS falls
       from about 365 to 308 ps, and the partition gate's enable path
       meets by 19.3 ps (Engine power ratios, Clock gate for the lane
       credit). The partition's benches pass (14 of 14), mutants 30 of 30
       and 20 of 20, coverage 100% of lines and branches. The top's
       benches pass (16 of 16), mutants 28 of 30 and 19 of 20 with the
       survivors named below the table, coverage 99.40% of lines and
       99.16% of branches.

   * - 512e2a5
     - ``coati_lane_input``, ``coati_lane``: levels 2 to 5 and the gathering
       pipeline compare ``deep_byte``, a copy of the broadcast byte behind a
       gate of its own, enabled by ``input_valid`` and ``deep_wanted``. The
       lane raises ``deep_wanted`` while level 1 hits (``stage_hit[1]``), a
       walk at levels 2 to 5 is live or the gathering pipeline holds a walk,
       which are the only walks that compare the next byte there. Level 1
       keeps ``broadcast_byte``, now loaded only while the root starts a
       walk or level 1 holds a live one. Every compare sees the byte that it
       saw before.
     - On random payload with the full-load pattern set, every byte starts a
       walk, so the one broadcast byte was loaded in every cycle, and it
       drove the label compares of levels 2 to 5 and the gathering
       pipeline's captures, where few walks pass level 1. Those units drew
       0.87 mW of the engine's 10.68 mW, 0.82 mW of it combinational, on the
       release 1.1 netlists (Engine power ratios, Random payload on the
       full-load pattern set). The review of this change proved by
       k-induction that the copy equals the old byte wherever a deeper stage
       compares or captures, and found no fault (doc/design_review.rst,
       section Review of the lane input changes). The new load on
       ``stage_hit[1]`` costs 6.1 to 6.7 ps on level 2's endpoints, which keep
       over 230 ps of slack at SS.
   * - 512e2a5
     - ``coati_lane_input``, ``coati_lane``: the ``report_offset`` register
       is removed. The offset of the byte compared last is
       ``broadcast_offset`` when the broadcast register holds no fresh byte,
       ``last_offset`` when the fresh byte starts a packet, and
       ``broadcast_offset - 1`` otherwise. ``last_offset`` is loaded with
       ``broadcast_offset`` on the sequence tag's gate, when a packet's
       first byte enters the broadcast register. The offset enters the
       bundle only in a cycle with a report.
     - A report follows a compare by one cycle, so the broadcast register
       holds either the compared byte or the next one, and the offset
       follows from it. With every byte starting a walk, the register was
       loaded in nearly every cycle. The review proved that every bundle
       keeps its offset, and it found that the derived offset, changing
       with every byte, moved the report FIFO's inputs in cycles without a
       report, hence the mask.
   * - 512e2a5
     - ``coati_lane_input``: the control state, the input register, level 1's
       byte and the broadcast flags and offset share one gate, enabled as the
       control state's gate was (a byte offered, an input or fresh broadcast
       byte, a fence or reset). Level 1's byte and the broadcast registers
       keep their load conditions as register enables. The input register
       takes the port in every cycle that the gate is open, since its value
       is used only after an accept.
     - Each of the four gates drove 3 to 16 registers and was open in nearly
       every cycle of traffic. The tree builder gave each gate's net a tree
       of three BUFx8 buffers, even for three registers within a micron, and
       the four trees drew 0.124 mW a lane on random payload against
       0.089 mW for the shared gate (``make power-by-unit``, tree-step
       partition). The partition's benches, coverage and mutants pass on
       these changes (14 of 14 runs, 100% of lines and branches, 30 of 30
       and 20 of 20), as do the top's (16 of 16 runs, 99.4% of lines, 28 of
       30 and 19 of 20 with the survivors named below the table), the
       clock-enable proof (84 of 84) and the gate-rest checks.
   * - d997a1f, 72ab530
     - ``coati_core_reset``, ``coati_ingress``, ``coati_config_decoder``,
       ``coati_sme``: a core reset first flushes the configuration path
       (section Clocks and resets). The ingress drops its payload beats and
       holds ``s_axis_tready`` low in the flush, the decoder applies a
       waiting header at once and writes the accepted data beats, and the
       region registers assert the reset 9 cycles after the synchronized
       request and release it with the synchronized release. The egress
       FIFO's clear starts with the flush.
     - A core reset dropped configuration beats that the port had accepted
       while the engine drained (``tests/cases/sme_config_reset_idle`` and
       ``sme_config_reset_drain`` fail on the RTL before commit d997a1f).
       Commit 72ab530 replaces the flush's 12-cycle delay of both edges,
       which delayed ``s_axis_tready`` past the top bench's 8 cycles after
       the release, with a prompt release. The top's benches pass (16 of
       16 runs, and both runs of the timed core reset bench), mutants 27
       of 30 and 19 of 20, coverage 99.42% of lines and 98.80% of branches.
   * - cc810de
     - ``coati_level_stage``: while ``cfg_write`` is high the SRAM address is
       the configuration address alone. Else it is the arriving child or
       the held node, as before.
     - The address was the OR of all three terms, which the fence kept to
       one non-zero term. The core reset's flush writes while lanes still
       hold walks, so a write met a walk that arrived at its level or
       waited there and landed on the OR of both nodes, while the named node
       kept its old word (``tests/cases/sme_config_reset_walk`` fails on the
       RTL before this commit). The select costs 62 cells at synthesis, and
       the partition's outline moved to 52.2% utilization to stay within the
       frozen die area. The partition's benches, coverage and mutants pass
       (14 of 14 runs, 100% of lines and branches, 30 of 30 and 20 of 20), as
       do the top's (16 of 16 runs and the three runs of the timed core
       reset bench, mutants 27 of 30 and 19 of 20 with the survivors named
       below the table).

One mutant of the top's draw survives these changes. It loses the reset of
``in_idle`` in a lane's credit. The top holds ``partition_rst_n`` low for at
least two edges, in the same cycles as the feeders' reset, and the lane is
empty from the first of them, so ``in_idle`` is high again before the reset
ends and no input reaches the change.

Another mutant lets one stage of one lane's gathering pipeline take a byte
after its walk's packet has ended. It shows only when a pattern of seven to
nine bytes is cut before the byte that this stage gathers, and the next
packet of the same lane follows at once. No top case had such a cut in
every lane, and the mutant survived the top's runs on these changes. The
top's isolated case now cuts a 7-, an 8- and a 9-byte pattern before its
last byte in every lane, with that byte starting the next packet inside
the same beat, and the isolated run catches the mutant.

Two more mutants of the top's draw survive the partition gate: a lane's
``active`` stuck at 1, and the first three terms of ``held_active`` stuck
at 1. Each only clocks a partition in
cycles in which its gate would be shut. Every gate below keeps its own
enable, and the registers on the partition gate's clock hold their values
in those cycles, so no output can change and no test can observe either
mutant (``scripts/check_clock_enables.py`` proves both conditions for every
register value).

Since the core reset's flush (commit d997a1f), one more mutant of the top's
draw survives. It holds the ``!rst_n`` term of the report FIFO's control
gate enable at 0. A FIFO that is empty in reset is then not clocked and
keeps its head and tail. An empty FIFO has equal pointers after any reset,
so only a power-up state of an empty FIFO with unequal pointers shows the
change. The sign-off's mutant runs start from all ones, and from
that start the partitions' reset now arrives while the FIFO's output is
still valid, which keeps the gate open. A four-state start does not show
it either, because an unknown enable still gives the gated clock an edge.
``make check-power-up-mutant`` writes the change into every report FIFO of a
copy of the RTL and runs each of the top's bench runs from 16 random starts
of Verilator (``+verilator+rand+reset+2``), and passes only when some run
fails on the bench's own checks and none breaks otherwise. ``make
check-power-up`` runs the same 192 runs on the RTL, which must all pass.
