Coati-SME interface
===================

Coati-SME finds every occurrence of up to 2,048 literal byte patterns in eight
interleaved packet streams. You feed it one 64-bit AXI4-Stream beat per
``core_clk`` cycle and it returns one 64-bit match record per occurrence on a
second AXI4-Stream in the ``egress_clk`` domain. Patterns and the per-lane
enables are loaded in-band, as configuration packets on the ingress stream.

This page gives what you see at the ports of the engine top ``coati_sme`` and
of the matcher partition ``coati_matcher``. It is the reference for the
testbenches and for the Python reference model in ``model/``.

Engine top ports
----------------

All ports of ``coati_sme`` except ``egress_clk``, ``egress_rst_n`` and
``m_axis_*`` belong to the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``egress_clk``
     - in
     - 1
     - Egress clock, 800 MHz, asynchronous to ``core_clk``
   * - ``egress_rst_n``
     - in
     - 1
     - Egress reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 64
     - Ingress data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 8
     - Ingress byte enables, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - Ends a configuration packet, ignored on payload beats
   * - ``s_axis_tdest``
     - in
     - 3
     - Lane of a payload beat
   * - ``s_axis_tuser``
     - in
     - 9
     - Bit 0 marks a configuration beat, bit k+1 marks byte k as the last byte of its packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress ready, driven from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - Match record
   * - ``m_axis_tlast``
     - out
     - 1
     - High with every record
   * - ``m_axis_tvalid``
     - out
     - 1
     - Record valid, driven from a register
   * - ``m_axis_tready``
     - in
     - 1
     - Egress ready
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode, holds the reset synchronizers inactive
   * - ``scan_in``
     - in
     - 10
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs

Both AXI4-Stream ports follow the usual handshake. A beat moves in a cycle in
which ``tvalid`` and ``tready`` are both high, and a source must hold a beat
that it has presented until it moves. ``s_axis_tready`` can be low in any
cycle, also while ``s_axis_tvalid`` is low.

In functional operation ``scan_en`` and ``test_mode`` are held low. The scan
ports have no function in the RTL (``scan_out`` is driven low) and are
connected to the chains when scan is inserted.

Lanes and payload
-----------------

A lane is a stream of packets placed back to back. ``s_axis_tdest`` selects
the lane of a payload beat (``s_axis_tuser[0]`` low), and the upstream
scheduler is free to interleave the eight lanes beat by beat. Lane number
2p + k is lane k of partition p.

The bytes of a payload beat are bytes 0 to n-1, where n is the number of ones
in ``s_axis_tkeep``. ``s_axis_tkeep`` must be contiguous from bit 0. A beat
whose ``s_axis_tkeep`` is zero carries no byte and is accepted and dropped.
``s_axis_tuser[k+1]`` set marks byte k as the last byte of its packet, so one
beat can end a packet and start the next one in the same lane, and payload
beats stay full whatever the packet lengths are. Flags of bytes beyond the
kept ones are ignored, and so is ``s_axis_tlast`` on payload beats.

A packet is at most 16,384 bytes long. The byte offset in a record counts
from 0 at the first byte of the packet in 14 bits, so in a longer packet it
wraps and the records of that packet can't be told apart by offset.

The engine accepts eight bytes per cycle as long as every lane keeps up. A
lane takes one byte per cycle from beats of two bytes or more, and from
1-byte beats four bytes in five cycles (lanes 0 to 3) or in seven (lanes 4
to 7). It stalls when its match reports or its deep walks can't leave the
partition (see `Stalls`_), and for about 16 cycles before the first byte of
a packet whose sequence number wraps to 0, longer while records of its
earlier packets are still to leave (see the sequence marker in `Match
records`_). Each lane's feeder holds four beats, so a beat for a lane that
is four beats ahead of its bytes holds ``s_axis_tready`` low, which also
holds up the beats for other lanes behind it.

Lane enables
~~~~~~~~~~~~

Every lane has an enable bit, set to 1 by ``core_rst_n``. A disabled lane
discards whole packets: a packet whose first byte arrives while its lane is
disabled is dropped up to and including its last byte, produces no record and
does not advance the lane's sequence number. Because the enables are written
by a configuration packet, which is a fence, a change always takes effect at
a packet boundary.

Matching
--------

The engine holds one pattern set. A pattern is 1 to 9 bytes long and carries
an 11-bit pattern ID. Several patterns can share an ID, but a byte string is
one pattern with one ID. The pattern set is
stored as a trie of ten levels:

* Level 0 is the root table. It is indexed by a walk's first byte and gives
  the node at level 1 for that byte.
* Levels 1 to 9 hold up to 256 nodes each, one 64-bit word per node. The node
  at level d stands for the d-byte prefix that leads to it. It holds a match
  flag with a pattern ID, for the pattern that equals its prefix, and up to
  three labels, each with the index of a child node at level d+1.

A trie can be loaded only if every prefix is followed by at most three
distinct bytes and there are at most 256 distinct prefixes of each length.
The reference model refuses a pattern set that breaks either rule. The
capacity is therefore stated as 2,048 pattern IDs, not as a number of
patterns.

Every lane starts a walk at each byte of each packet. A walk never compares a
byte beyond its own packet's last byte. Each occurrence of a pattern inside
one packet gives exactly one record, whatever the state of the lane, the
configuration or the egress stream. A pattern that would span two packets
never matches.

Levels 0 to 5 are local to the lane, in the matcher partition. Levels 6 to 9
are the shared deep levels in the top. The number of local levels is the
RTL package's ``LOCAL_LEVELS`` (5). Everything on this page is stated for
five local levels.

Table words
~~~~~~~~~~~

.. list-table:: Root table word (256 x 32, index = first byte)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - Index of the level 1 node
   * - 8
     - Valid. A zero starts no walk.
   * - 31:9
     - Reserved, written as zero

.. list-table:: Node word, levels 1 to 9 (256 x 64, index = node)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0
     - Labels, label j in bits 8j+7:8j
   * - 47:24
     - Child indices, child j in bits 24+8j+7:24+8j
   * - 50:48
     - Label valid, bit 48+j for label j
   * - 51
     - Match flag
   * - 62:52
     - Pattern ID
   * - 63
     - Reserved, written as zero

Two valid labels of one node must differ. Level 9 nodes have no valid label.
A node at level d that is reached by a walk gives a match if its match flag is
set. The walk then goes on to the child whose valid label equals the next byte
of the packet, if there is one.

.. list-table:: Pattern table word (2048 x 39, index = pattern ID)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 38:0
     - Entry, copied into every record of the pattern ID

The entry value with all 39 bits set is reserved for the sequence marker (see
`Match records`_). The reference model refuses a pattern table that holds it.
The tables are not cleared by a reset. After power-up they hold unknown
values, so before the first payload you must write the whole root table and
every node and pattern table word that a walk can reach.

Configuration packets
---------------------

A beat with ``s_axis_tuser[0]`` set belongs to a configuration packet, which
``s_axis_tlast`` ends. Its ``s_axis_tdest``, ``s_axis_tkeep`` and
``s_axis_tuser[8:1]`` are ignored. The first beat is the header. Every later
beat is a data beat and writes one word, at the start address for the first
data beat and at the next address for each one after it.

.. list-table:: Configuration header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - Table: 0 root, 1 to 9 node level, 10 pattern table, 11 lane enables, 12 to 15 none
   * - 15:4
     - Reserved
   * - 26:16
     - Start address
   * - 63:27
     - Reserved

.. list-table:: What a data beat writes
   :header-rows: 1
   :widths: 20 25 55

   * - Table
     - Address bits used
     - Data
   * - 0
     - 7:0
     - ``tdata[31:0]`` into the root table of all eight lanes
   * - 1 to 5
     - 7:0
     - ``tdata[63:0]`` into that local level of all eight lanes
   * - 6 to 9
     - 7:0
     - ``tdata[63:0]`` into that deep level
   * - 10
     - 10:0
     - ``tdata[38:0]`` into the pattern table
   * - 11
     - none
     - ``tdata[7:0]`` into the lane enables, bit n for lane n
   * - 12 to 15
     - none
     - Nothing

Address bits above those used are ignored, so an address past the end of a
table wraps. Every word is written whole.

The fence
~~~~~~~~~

A configuration packet is a fence. The header and at most two beats behind
it can move into the engine's input buffer at once, after which
``s_axis_tready`` stays low. The engine applies the header only once every
walk, queue and report of the payload accepted before it has drained, that is
once every record of that payload has been written into the egress FIFO, and
then applies one write per data beat. Payload accepted before the header is
matched against the old tables and payload accepted after ``s_axis_tlast``
against the new ones.

Every configuration beat that the port has accepted is written, also when
``core_rst_n`` falls before the engine has applied it. The reset drops the
payload that the fence waits for, so the engine then applies a waiting header
at once and writes the data beats accepted behind it before the reset takes
effect. A configuration packet cut by a core reset ends with its last
accepted beat, and after the release the next configuration beat is the
header of a new packet. A lane-enable word accepted before the fall is
written and then overridden, because the reset sets every lane enable.

The upstream must send a configuration packet only when the last payload byte
of every lane ended a packet. If a lane's packet is unfinished at the fence,
the packet is ended there, as if its last accepted byte had been flagged as
its last. The following bytes of that lane start a new packet with the next
sequence number.

The beats of a configuration packet must follow one another, with no payload
beat between the header and the beat with ``s_axis_tlast``. A payload beat
that arrives there is accepted and discarded whole, and the configuration
packet goes on.

Match records
-------------

.. list-table:: Match record (``m_axis_tdata``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 38:0
     - Pattern table entry of the matched pattern ID
   * - 41:39
     - Lane
   * - 49:42
     - Sequence number of the packet in its lane, modulo 256
   * - 63:50
     - Offset of the match's last byte in its packet, modulo 16,384

The first packet of every lane after ``core_rst_n`` has sequence number 0,
and every later packet of the lane has the next number. Records leave in this
order:

* Records of one lane from levels 1 to 5 leave in order of their last byte,
  and those that end on the same byte with the shorter pattern first.
* Records of one walk from levels 6 to 9 leave shortest first. Their order
  against every other record of the lane, local records of the same walk or
  last byte included, is free, because walks reach the shared deep levels at
  other spacings than their bytes and local records can wait behind the
  egress.
* The order between lanes is free.
* Sequence marker. Before the first byte of a packet whose sequence number
  wraps to 0, the lane waits until every record of its earlier packets has
  been written into the egress FIFO. The engine then writes a marker record,
  with the reserved entry (all 39 bits set), the lane, sequence number 0 and
  offset 0, and only then sends that byte into the lane. Every record that
  leaves before a lane's marker belongs to a packet before the wrap, and every
  record after it to a packet after the wrap, so you can extend the sequence
  number by counting the markers of each lane.

No marker is written for the first packet after a reset.

Egress timing
~~~~~~~~~~~~~

The egress stream carries at most one record per ``egress_clk`` cycle, which
is 0.8 records per ``core_clk`` cycle. The egress FIFO holds 16 records
besides the one presented. When records are made faster than
that, or ``m_axis_tready`` is low, the records back up into the engine and
the lanes that produce them stall.

Stalls
------

A lane never freezes a byte that it has accepted. It accepts the next byte
only while its report FIFO and its share of the hand-off queue have room for
everything that the bytes already accepted can still produce. A stalled lane
therefore only holds back new bytes.

A walk that passes level 5 enters the deep levels once its lane has taken the
three bytes after the walk's sixth, or its packet has ended, or a fence has
come, so a lane paused in mid-packet holds the deep records of its last
bytes. No other latency is specified at the top: a record waits only for the
records ahead of it and the egress stream.

Resets
------

``core_rst_n`` and ``egress_rst_n`` are independent. Each can be asserted at
any time and passes a two-flop synchronizer in its own domain, both when it is
asserted and when it is released, so its clock must run while it is low. Hold
it low for at least two edges of its clock. The logic behind it is then reset
synchronously. A reset does not clear the tables.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - Within 4 ``core_clk`` cycles ``s_axis_tready`` is low and no further
       record enters the egress FIFO. A payload beat accepted in those cycles
       is dropped, and every accepted configuration beat is written (see `The
       fence`_). The records in the egress FIFO are dropped. Records can still
       be presented and move until the reset reaches the egress side, at most
       4 ``core_clk`` and then 4 ``egress_clk`` cycles after the fall. A
       record presented then stays presented until it moves, and no other
       record is presented until both pointer sets of the egress FIFO are
       cleared. Within 13 ``core_clk`` cycles every lane, queue, walk and
       report of the core domain is dropped and the lane enables are set.
   * - ``core_rst_n`` released
     - ``s_axis_tready`` rises within 4 ``core_clk`` cycles after the
       synchronized release when ``core_rst_n`` was low for at least 11
       edges, and else within 16 cycles after the fall. The first accepted
       payload beat starts packet 0 of its lane.
   * - ``egress_rst_n`` low
     - ``m_axis_tvalid`` is low within 4 ``egress_clk`` cycles. The records in the egress FIFO are
       dropped. The core domain keeps its records and stops writing the FIFO
       until both pointer sets are cleared, so lanes may stall.
   * - ``egress_rst_n`` released
     - Records are presented again once both pointer sets are cleared,
       within 24 ``egress_clk`` cycles of the synchronized release. The
       read side holds its request for a clear through the reset, so the
       clear handshake runs only after the release.

The egress FIFO never shows a record that was not written after its last
clear. On a reset of either domain the read side stops first and
acknowledges, then the write pointer is cleared, and the read side reads again
only once both pointers are clear and every synchronized copy has settled.

Matcher partition ports
-----------------------

``coati_matcher`` holds two lanes. It has no parameters of its own. Every
port is in the ``core_clk`` domain, and every output is driven from a
register. Port widths are given for five local levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, driven from a register in the top
   * - ``lane_in_valid``
     - in
     - 2
     - A byte is offered, bit k for lane k
   * - ``lane_in_data``
     - in
     - 16
     - The byte, bits 8k+7:8k for lane k
   * - ``lane_in_last``
     - in
     - 2
     - The byte is its packet's last
   * - ``lane_in_ready``
     - out
     - 2
     - The lane takes the byte in this cycle if it is offered
   * - ``lane_in_idle``
     - out
     - 2
     - The lane holds no byte, walk, gathered walk, hand-off entry or report
   * - ``report_valid``
     - out
     - 2
     - A report bundle is offered
   * - ``report_data``
     - out
     - 164
     - The bundle, bits 82k+81:82k for lane k
   * - ``report_ready``
     - in
     - 2
     - The top takes the bundle in this cycle if it is offered
   * - ``handoff_valid``
     - out
     - 1
     - A complete walk is offered
   * - ``handoff_data``
     - out
     - 57
     - The walk
   * - ``handoff_ready``
     - in
     - 1
     - The top takes the walk in this cycle if it is offered
   * - ``cfg_valid``
     - in
     - 1
     - Write one word
   * - ``cfg_table``
     - in
     - 4
     - 0 for the root table, 1 to 5 for a local level
   * - ``cfg_addr``
     - in
     - 8
     - Word address
   * - ``cfg_data``
     - in
     - 64
     - Word, bits 31:0 for the root table
   * - ``cfg_fence``
     - in
     - 1
     - Ends unfinished packets and lets every lane drain
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs

Every handshake moves an item in a cycle in which its valid and ready are
both high, and an offered item is held unchanged until it moves.
``lane_in_ready`` is computed a cycle ahead, so the partition must take a byte
that arrives while it is high.

.. list-table:: Report bundle, one lane (``report_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 54:0
     - Pattern ID of level d in bits 11d-1:11d-11, d = 1 to 5
   * - 59:55
     - Match valid, bit 54+d for level d
   * - 73:60
     - Offset of the byte that ends the matches
   * - 81:74
     - Sequence number of its packet

A bundle holds every local match that ends on one byte of the lane. The
pattern ID of a level without a match is zero. A lane
sends at most one bundle per byte and only for a byte with at least one
match. Bundles of a lane leave in the order of their bytes.

.. list-table:: Hand-off walk (``handoff_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - Index of the walk's node at level 6
   * - 31:8
     - Bytes that levels 6, 7 and 8 compare, byte i in bits 8i+15:8i+8
   * - 33:32
     - Number of those bytes that exist in the packet (0 to 3)
   * - 47:34
     - Offset of the byte that level 5 compared, which ends a 6-byte match
   * - 55:48
     - Sequence number of its packet
   * - 56
     - Lane within the partition

Bytes beyond the count are zero. A walk that hits at level 5 is offered on
``handoff_`` once it holds all three bytes or its packet has ended, even while
its lane waits for its next byte. Level 9 only reads its node, so a walk
needs three bytes rather than four.

Lane behaviour at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Packet ends. After a packet's last byte the lane advances with empty slots
  until its walks end. In mid-packet a lane without a byte holds its walks.
  A level reports its node's match on the first read of the word, held or
  not, so neither case delays a report.
* Report latency. A local match is presented on ``report_`` at most 8 cycles
  after its last byte was accepted on ``lane_in_``: a byte accepted in cycle
  a is presented in cycle a + 8 + h at the latest, where h counts the cycles
  from a on in which that lane's ``report_valid`` is high and its
  ``report_ready`` low.
* Hand-off. A walk that hits at level 5 is offered on ``handoff_`` within 3
  cycles after it holds all three bytes or after its packet has ended. The
  walks of one lane leave in the order of the bytes that level 5 compared.
* Idle. ``lane_in_idle`` falls in the cycle after a byte is taken, and rises
  at most 2 cycles after the lane has emptied.
* Configuration. ``cfg_valid`` writes the word into the named table of both
  lanes. The top writes only while ``cfg_fence`` is high and both
  ``lane_in_idle`` bits have been high for a cycle, and offers no byte while
  ``cfg_fence`` is high. The one exception is a core reset, whose writes
  come in the 12 cycles before ``rst_n`` falls. A write then can meet a
  walk that arrives at its level or waits there. It is still written at its
  address in both lanes and changes no other word, and the top discards
  every report and hand-off walk of that span. A lane whose packet is
  unfinished ends it, as described in `The fence`_, in the first cycle in
  which ``cfg_fence`` is high and the lane took no byte in the cycle before.
* Reset. While ``rst_n`` is low, ``lane_in_ready``, ``report_valid`` and
  ``handoff_valid`` are low and every lane, queue and counter is cleared. The
  sequence number and offset counters restart at 0. ``lane_in_ready`` rises
  within 8 cycles after ``rst_n`` is released.
