Engine top power by unit
========================

The random-payload ratio misses its limit: ``make power-ratios`` reads 10.42
mW of standard-cell power on random payload against 20.30 mW at full load,
51.3% against the specification's 40%. This record splits both figures and
the idle one by unit, shows that the workload run is full load, and lists
what random payload clocks or toggles without need, with an estimate of
what each change would save.

What was run
------------

All figures come from the top's final netlist of RTL commit 1c90472 with
its hand-off SPEF, and the partition's final netlist with its SPEF read at
each of the four copies, at the typical corner. The activity is that of the
last ``make power-ratios`` run, unchanged: the gate-level traces of the
workload, random-payload and idle runs over their windows (1,286 to 2,566
ns for the first two, 1,526 to 4,726 ns for idle). Every one of the 292,344
pins has activity from the traces, and 1,894 of the 82,467 nets' drivers
have no parasitics.

``scripts/power_by_unit.py`` has OpenSTA write the power of every leaf
instance, then quiets every register's clock pin and writes the registers
again, so that each register's clock-pin power is the difference. Both
final netlists are flat, but registers, clock gates and SRAMs keep their
RTL instance path in their names. A clock buffer takes the unit of the
registers and gates that it clocks, or counts as clock distribution when
they span units. An unnamed cell takes the unit whose registers it feeds
most. The script fails unless the instances' groups add up to each group of
OpenSTA's own report within 1%, and unless quieting the clock pins leaves
every other group unchanged. Its tables are in
``build/checks/power_by_unit``.

The level enables and deep walks were counted on the RTL bench of the same
commit, traced over the same windows, before each rising edge of
``core_clk``. The run is::

   python3 scripts/power_by_unit.py build/flow/coati_sme/results/6_final.v \
     --partition build/flow/coati_matcher/results/6_final.v \
     --spef build/handoff/coati_sme/coati_sme.spef \
     --partition-spef build/handoff/coati_matcher/coati_matcher.spef \
     --walks --out build/checks/power_by_unit

Where the power goes
--------------------

The clock network is the clock buffers, the clock gates and the registers'
clock pins. The switching power of a clock net counts at the buffer or gate
that drives it, so a register's clock-pin column holds only the internal
power of its clock pin.

.. list-table:: Standard-cell power by unit, mW (partition rows are four copies)
   :header-rows: 1
   :widths: 30 10 10 10 14 14 14

   * - Unit
     - Full load
     - Random payload
     - Idle
     - Random, clock network
     - Random, sequential
     - Random, combinational
   * - Ingress
     - 0.839
     - 1.078
     - 0.002
     - 0.693
     - 0.201
     - 0.184
   * - Configuration decoder
     - 0.002
     - 0.004
     - 0.001
     - 0.000
     - 0.000
     - 0.003
   * - Lane feeders
     - 1.822
     - 2.708
     - 0.095
     - 0.990
     - 0.659
     - 1.059
   * - Report ports
     - 0.025
     - 0.011
     - 0.010
     - 0.010
     - 0.000
     - 0.001
   * - Register slices
     - 0.230
     - 0.236
     - 0.057
     - 0.169
     - 0.049
     - 0.017
   * - Hand-off arbiter
     - 1.242
     - 0.002
     - 0.002
     - 0.001
     - 0.001
     - 0.000
   * - Deep level 6
     - 0.384
     - 0.026
     - 0.026
     - 0.025
     - 0.000
     - 0.000
   * - Deep level 7
     - 0.215
     - 0.029
     - 0.029
     - 0.028
     - 0.000
     - 0.000
   * - Deep level 8
     - 0.174
     - 0.025
     - 0.025
     - 0.025
     - 0.000
     - 0.000
   * - Deep level 9
     - 0.078
     - 0.022
     - 0.022
     - 0.021
     - 0.000
     - 0.000
   * - Deep report queue
     - 0.930
     - 0.018
     - 0.018
     - 0.013
     - 0.004
     - 0.001
   * - Report merge
     - 3.860
     - 0.058
     - 0.058
     - 0.025
     - 0.004
     - 0.029
   * - Egress FIFO
     - 0.996
     - 0.088
     - 0.088
     - 0.056
     - 0.030
     - 0.001
   * - Resets
     - 0.088
     - 0.088
     - 0.088
     - 0.060
     - 0.028
     - 0.000
   * - Clock distribution
     - 0.621
     - 0.621
     - 0.621
     - 0.621
     - 0.000
     - 0.000
   * - Partition, lane input
     - 2.169
     - 2.501
     - 0.047
     - 1.916
     - 0.410
     - 0.176
   * - Partition, root stage
     - 0.129
     - 0.192
     - 0.115
     - 0.115
     - 0.000
     - 0.077
   * - Partition, level 1
     - 0.443
     - 0.150
     - 0.141
     - 0.146
     - 0.002
     - 0.003
   * - Partition, level 2
     - 0.546
     - 0.310
     - 0.122
     - 0.118
     - 0.000
     - 0.192
   * - Partition, level 3
     - 0.598
     - 0.278
     - 0.121
     - 0.118
     - 0.000
     - 0.159
   * - Partition, level 4
     - 0.622
     - 0.221
     - 0.122
     - 0.118
     - 0.000
     - 0.103
   * - Partition, level 5
     - 0.661
     - 0.228
     - 0.121
     - 0.118
     - 0.000
     - 0.110
   * - Partition, gathering pipeline
     - 0.952
     - 0.354
     - 0.016
     - 0.010
     - 0.012
     - 0.332
   * - Partition, report FIFO
     - 0.154
     - 0.112
     - 0.039
     - 0.022
     - 0.053
     - 0.038
   * - Partition, lane credit
     - 0.262
     - 0.149
     - 0.011
     - 0.141
     - 0.000
     - 0.009
   * - Partition, hand-off queue
     - 1.479
     - 0.135
     - 0.135
     - 0.111
     - 0.012
     - 0.012
   * - Partition, configuration port
     - 0.016
     - 0.005
     - 0.005
     - 0.003
     - 0.001
     - 0.001
   * - Partition, clock distribution
     - 0.765
     - 0.765
     - 0.765
     - 0.765
     - 0.000
     - 0.000
   * - Total
     - 20.301
     - 10.417
     - 2.903
     - 6.442
     - 1.467
     - 2.508

On random payload the clock network draws 6.44 of the 10.42 mW: 4.50 mW in
clock buffers, 0.20 mW in clock gates and 1.74 mW in register clock pins.
OpenSTA's own Clock group, 4.70 mW, holds the buffers and gates only, and
counts the clock pins with the registers. Of the 4.50 mW of buffers, 1.39
mW is the ungated distribution of both levels, 0.81 mW is the buffers that
clock the SRAMs (every SRAM's clock is ungated, whether it reads or not),
1.94 mW lies behind clock gates, and 0.37 mW feeds the gates and ungated
registers of single units.

The path that carries the bytes (ingress, lane feeders, lane input and root
stage) draws 6.48 mW on random payload against 4.96 mW at full load. The
workload's bytes toggle 0.10 to 0.13 times per bit and cycle in these
registers and random bytes 0.40 to 0.50, so random payload costs more here
than full load does. Levels 2 to 5 and the gathering pipeline hold no walk on random
payload, yet they draw 0.90 mW in combinational cells, because the broadcast
byte changes every cycle and drives their label compares and byte captures.
The byte path, the ungated distribution (1.39 mW) and the clock buffers of
the other SRAMs (0.69 mW) add up to 8.56 mW, more than the 8.12 mW that 40%
of full load allows. Gating the levels better cannot meet the limit alone,
and the byte path itself has to cost less.

Partition copies in the power ratios
------------------------------------

``power_ratios.json`` gives each copy about 19.1 mW, which four times over
is well above the 20.3 mW of standard cells. Each copy's figure there is its
standard cells and its twelve SRAMs' estimate together, since the IR map
takes both at the copy's pins. The standard cells are 2.20, 2.19, 2.20 and
2.20 mW at full load (8.80 mW for the four copies, the same as the
``power_report: copy`` lines of the check's log), and the SRAM estimate is
16.88 mW a copy (ten node SRAMs at 1.5 mW and two root tables at 1.0 mW,
each scaled by its enable rate of 0.98 to 1.00). The top's own cells draw
the other 11.50 mW.

Full load
---------

The specification's full load has every lane walk every local level, and
the deep levels take a walk every cycle. The table counts, in each of the
1,280 cycles of the window, how many of the eight lanes enable each level's
SRAM, and whether the hand-off arbiter accepts a walk.

.. list-table:: Level enables and deep walks per core_clk cycle, from the RTL traces
   :header-rows: 1
   :widths: 36 10 12 14 12 12

   * - Count
     - Maximum
     - Full load, mean
     - Full load, cycles at the maximum
     - Full load, lowest lane
     - Random payload, mean
   * - Bytes compared, all lanes
     - 8
     - 8.000
     - 100.0%
     - 1.000
     - 8.000
   * - Level 0 SRAM reads, all lanes
     - 8
     - 8.000
     - 100.0%
     - 1.000
     - 8.000
   * - Level 1 SRAM enables, all lanes
     - 8
     - 8.000
     - 100.0%
     - 1.000
     - 0.095
   * - Level 2 SRAM enables, all lanes
     - 8
     - 7.969
     - 97.0%
     - 0.995
     - 0.000
   * - Level 3 SRAM enables, all lanes
     - 8
     - 7.938
     - 93.9%
     - 0.991
     - 0.000
   * - Level 4 SRAM enables, all lanes
     - 8
     - 7.905
     - 90.9%
     - 0.986
     - 0.000
   * - Level 5 SRAM enables, all lanes
     - 8
     - 7.873
     - 87.9%
     - 0.981
     - 0.000
   * - Walks leaving the gathering pipelines, all lanes
     - 8
     - 0.981
     - 0.0%
     - 0.122
     - 0.000
   * - Hand-off arbiter, deep report queue open
     - 1
     - 1.000
     - 100.0%
     - 
     - 1.000
   * - Hand-off arbiter, walks accepted
     - 1
     - 0.981
     - 98.1%
     - 
     - 0.000
   * - Deep level 6 walks
     - 1
     - 0.981
     - 98.1%
     - 
     - 0.000
   * - Deep level 7 walks
     - 1
     - 0.737
     - 73.7%
     - 
     - 0.000
   * - Deep level 8 walks
     - 1
     - 0.487
     - 48.7%
     - 
     - 0.000
   * - Deep level 9 walks
     - 1
     - 0.242
     - 24.2%
     - 
     - 0.000

The workload run is full load as the specification defines it. Every lane
takes a byte in every cycle of the window, and the arbiter accepts a walk in
98.1% of the cycles with the deep report queue never closed. The shortfall
is the packets' ends: the workload's packets are 256 bytes long, and a walk
never runs past its packet's last byte, so a walk that starts on one of a
packet's last l - 1 bytes cannot reach level l. That caps each lane at
1 - 4/256 = 0.984 walks a cycle at level 5, which the lanes reach (0.981 to
0.988), and the hand-off at about 1 - 5/256 = 0.980. Deep levels 7 to 9
take fewer walks because most deep walks end at a mismatch, which the
record rate limit asks for. A workload with longer packets would raise
the enables by these 2% at most.

On random payload, 1.2% of the root reads start a walk (0.095 a cycle over
eight lanes), and no walk reaches level 2.

What random payload clocks or toggles without need
--------------------------------------------------

Each row is a change to the RTL that you can make without moving any
function. The savings are estimates: a register's saving is its clock-pin
power and its share of its gate's buffer tree, scaled by the clock pulses
it would lose, and a combinational saving is the share of the measured
power that the change would stop. None of the changes was simulated or
built.

.. list-table:: Proposed changes and their estimated savings
   :header-rows: 1
   :widths: 6 34 30 10 10 10

   * - Item
     - Change
     - RTL file and signal
     - Random (mW)
     - Full (mW)
     - Idle (mW)
   * - A
     - Load the broadcast byte only when a walk will compare it
     - ``coati_lane_input.sv``, ``broadcast_byte``
     - 1.0
     - 0
     - 0
   * - B
     - Capture the report offset only when a report can follow
     - ``coati_lane_input.sv``, ``report_offset``
     - 0.26
     - 0
     - 0
   * - C
     - Clock the sequence tags once a packet
     - ``coati_lane_input.sv``, ``seq_count``, ``broadcast_seq``, ``report_seq``
     - 0.43
     - 0.43
     - 0
   * - D
     - Count offsets in the broadcast register and drop ``offset_count``
     - ``coati_lane_input.sv``, ``offset_count``, ``broadcast_offset``
     - 0.29
     - 0.29
     - 0
   * - E
     - Give the feeder's packet and marker state a gate of its own
     - ``coati_lane_feeder.sv``, ``sequence_number``, ``marker_*``, ``lane_enable``,
       ``packet_enabled``, ``quiet``
     - 0.30
     - 0.30
     - 0
   * - F
     - Clock the feeder's slot pointers only when beats move
     - ``coati_lane_feeder.sv``, ``count``, ``write_index``, ``read_index``
     - 0.10
     - 0.10
     - 0
   * - G
     - Clock the ingress spare only when written
     - ``coati_ingress.sv``, ``spare``
     - 0.21
     - 0.21
     - 0
   * - H
     - Hold the beat bus still at columns that take no beat
     - ``coati_sme.sv``, ``g_column[*].g_lane[*].bus``
     - 0.3
     - 0.08
     - 0
   * - I
     - Clock each SRAM from its stage's gate
     - ``coati_level_stage.sv``, ``coati_deep_level.sv``, ``coati_report_merge.sv``,
       the SRAMs' ``clk``
     - 0.69
     - 0.07
     - 0.69
   * - J
     - Clock the lane credit registers from ``clk``
     - ``coati_lane_credit.sv``, ``u_gate``
     - 0.11
     - 0.11
     - -0.02

A. Random payload changes ``broadcast_byte`` in every cycle, although a walk
compares it in only 1.2% of them, and the byte drives every level's three
label compares and the gathering pipeline's byte captures, 0.90 mW of
combinational power in levels 2 to 5 and the gathering pipeline. Move
``broadcast_byte`` from ``u_broadcast_gate`` to a gate of its own enabled
by ``input_valid && byte_wanted``, with ``byte_wanted = stage_hit[0] ||
(|level_live[LOCAL_LEVELS:1]) || gather_occupied`` formed in
``coati_lane.sv``. A byte loaded at an edge is compared in the next cycle
only by a level 1 walk that the root starts now (``stage_hit[0]``), by a
walk that a live level passes on or holds, or by a gathering walk, so a
level that compares always sees the byte that it sees today.
``broadcast_last``, ``broadcast_offset`` and ``broadcast_seq`` stay where
they are. ``stage_hit[0]`` already enables level 1's gate, so the new
gate's enable arrives no later than the levels' own. The estimate is 0.17
mW of clock and 0.19 mW of the register's data power, which are measured,
and about 0.65 of the 0.90 mW of combinational power.

B. ``report_offset`` is captured from ``broadcast_offset`` whenever a byte
is compared, but a bundle uses it only in the cycle after a level reads a
node for the first time. Enable its gate with ``broadcast_fresh &&
(stage_hit[0] || (|level_live[LOCAL_LEVELS-1:1]))``, passed in from
``coati_lane.sv``. A first read in the next cycle needs a walk that arrives
now, from the root or from a live walk at one of levels 1 to 4. Keep ``report_seq``
out of this gate (item C), since its value must carry over to a later
report in the same packet.

C. ``seq_count``, ``broadcast_seq`` and ``report_seq`` (24 registers a
lane) are clocked with every byte and change once a packet, every 210 to
260 cycles on these runs. Add a flag ``packet_first`` on ``control_clk``, set by
reset, by ``close`` and by ``input_valid && input_last``, and cleared by any
other ``input_valid``. Clock ``seq_count`` only on ``close || (input_valid
&& input_last) || !rst_n``, ``broadcast_seq`` only on ``input_valid &&
packet_first``, and ``report_seq`` only on ``broadcast_fresh &&
broadcast_first``, where ``broadcast_first`` is a new register on
``broadcast_clk`` that takes ``packet_first``. The flags are registers with a reset, so no
enable is unknown after reset. The estimate is 0.47 mW less 0.04 mW for the
two new flags and their gates.

D. ``offset_count`` is a copy of ``broadcast_offset`` one byte ahead.
Drop it and load ``broadcast_offset`` with ``packet_first ? 0 :
broadcast_offset + 1``, which gives every byte the offset that it has
today. This removes 14 registers a lane from a clock that runs with every
byte.

E. The feeder's one gate runs in every cycle that a lane streams and clocks
39 registers, of which ``sequence_number``, ``marker_due``,
``marker_waiting``, ``marker_request``, ``lane_enable``, ``packet_enabled``
and ``quiet`` (16 bits) change a few times a packet. Put them on a second
gate enabled by ``reset | (active & (enable_write | marker_ready |
marker_request | marker_done | fence_end | (consume & (starting |
head_last)) | quiet_clear | quiet_count))``, with ``quiet_clear = (quiet !=
0) & (byte_taken | ~lane_in_idle)`` and ``quiet_count = (quiet !=
QUIET_CYCLES) & lane_in_idle & ~byte_taken``. The factor ``active`` keeps
every register from changing in a cycle in which it does not change today.

F. ``count``, ``write_index`` and ``read_index`` change only when a beat
arrives or the head beat's last byte leaves, a quarter of the cycles on
streaming traffic. Put them on a gate enabled by ``reset | beat_valid |
(consume & head_final)``.

G. ``spare`` (85 registers) is on the ingress's one gate, which runs in
every cycle of traffic, but it is written only when a beat arrives behind a
waiting head, never on random payload. On commit 1c90472 its write
condition carries ``s_axis_tvalid``, which missed the gate's enable check at
global routing before. Commit 03927a1 captures the port on the
free-running clock first, and there ``spare`` is written only on ``move &
~advance``, which comes from registers. Clock it on a gate with that
enable.

H. The beat bus (``beat_data``, ``beat_keep``, ``beat_last``, 80 bits) fans
out to 32 slot registers at the four western feeders and through
``u_beat_bus_slice`` to the eastern ones. On random payload its bits toggle
half the time and the unclocked slots' data pins draw 0.50 mW. In
``g_column[part]``, AND ``bus`` with ``{BUS_W{|beat_valid[2*part +: 2]}}``
(``beat_valid_east`` in ``g_east_beat``). A slot captures only in a cycle in
which its own lane's ``beat_valid`` is set, so every captured value is
unchanged. The estimate is three quarters of the slots' data-pin power in
the western columns and half of it in the eastern ones.

I. Every SRAM's clock is ungated, and its clock buffer draws 14 uW at a
local level whether the SRAM reads or not: 0.58 mW for levels 1 to 5, 0.09
mW for the deep levels and 0.02 mW for the pattern table, in every run. In
``coati_level_stage.sv`` clock ``u_sram`` with ``stage_clk`` and add
``cfg_write`` to ``u_gate``'s enable, since ``read_enable`` is then always
inside the gate's enable. Do the same in ``coati_deep_level.sv`` with
``config_write`` and in ``coati_report_merge.sv`` with ``pattern_write``.
This also moves the SRAM clocks behind a gate, which the clock tree plan
(design plan, section Clock trees) placed ahead of the registers for the
SRAMs' hold time, so the backend must check hold on every SRAM input again.
It would also cut the SRAM Liberty's own clock power, which the ratios do
not count.

J. The lane credit's gate is enabled in every cycle that a byte is offered
and clocks two registers (``in_ready``, ``in_idle``) through three clock
buffers, 0.13 mW. Clock both registers from ``clk``, which costs their
clock pins, 0.02 mW, in idle.

FIFO entries are not the problem: on random payload no report FIFO,
hand-off queue, deep report queue or egress FIFO entry is clocked, and their
registers draw leakage only.

Effect on the ratios
--------------------

.. list-table:: Estimated ratios after the changes (standard cells, mW)
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Changes
     - Full load
     - Random payload
     - Idle
     - Random / full
     - Idle / full
   * - None (measured)
     - 20.30
     - 10.42
     - 2.90
     - 51.3%
     - 14.3%
   * - A to H and J
     - 18.78
     - 7.42
     - 2.92
     - 39.5%
     - 15.5%
   * - A to J
     - 18.71
     - 6.73
     - 2.23
     - 36.0%
     - 11.9%

Commit 03927a1, which came after the netlist measured here, adds the
ingress capture register (85 bits and its valid) on the free-running clock,
and loads it in every cycle in which ``s_axis_tready`` is high, idle
included. By the same estimate that costs about 0.2 mW in every run, which
alone would take idle to about 15.1% of full load. The table does not
include it.

The RTL changes A to H and J alone bring random payload just under its
limit but push idle over its own, because they also cut full-load power.
Item I is needed for idle. Sum the estimates only as a guide, since no
change was built and each estimate is only as good as the share of buffer
power that it assumes.

Full load itself clocks registers that do not change. The merge's one gate
clocks 1,397 registers in every cycle of the workload run, of which
``head_bundle`` and ``spare_bundle`` (1,272 bits) change 0.001 times per bit
and cycle, and that costs 3.3 mW of clock network. The hand-off arbiter's
``head`` and ``spare`` (456 bits) cost 1.1 mW in the same way. Gating them
per lane and partition would save up to about 4 mW at full load. After
changes A to J that would raise the random-payload ratio from about 36% to
about 46% and idle to about 15%, so that change needs further savings on
random payload to keep both ratios.

What was not run
----------------

No change above was written, simulated or built, and no figure after a
change is measured. Power is at the typical corner only, with each
register's clock pin split off by quieting it in OpenSTA, not by a
Liberty table lookup of our own. The SRAMs are outside all figures. The
unit of an unnamed cell is inferred from its connections, and 37 cells
without power remain unattributed. The RTL traces for the walk counts are
of the RTL bench, not the gate-level one, on the same windows.

The rebuilt partition alone
---------------------------

``make power-ratios-matcher`` ran on the partition's final netlist of the
build of commit 45fee53 (before its threshold-voltage swap) with its SPEF,
on the partition's own bench. The 40% and 15% bars are the engine's, so
these figures are for reading, not a judgement:

================  ============  ===========  ===============  ==========  ========
Run (partition)   Cells, mW     Sequential   Combinational    Clock       Ratio
================  ============  ===========  ===============  ==========  ========
Workload          2.104         0.553        0.491            1.060
Random payload    1.337         0.304        0.258            0.775       63.5%
Idle              0.528         0.012        0.012            0.504       25.1%
================  ============  ===========  ===============  ==========  ========

The clock tree draws half of the partition's standard-cell power at full
load and nearly all of it in idle, and it falls only by a quarter on random
payload. The 36.3% of the synthesized netlists of commit a15ab9a had no
clock tree, so the engine's ratio on its final netlists is expected above
it. The top's tree runs about ten buffers from the port to each gate, all
ungated; a shallower tree above the gates cuts that power and the hold
pessimism of the long unshared branches together.

The current RTL on a routed top (trial 7)
-----------------------------------------

``scripts/power_ratios.py`` and ``scripts/power_by_unit.py`` ran on trial
7's final netlist of the top (RTL of commit a15ab9a with the ingress
capture of commit 03927a1, tree of commit 45fee53, no threshold-voltage
swaps) with sign-off's typical-corner SPEF of that layout, and the
partition's final netlist and hand-off SPEF of the fresh build on commit
c93ace8. This is the first measurement of the RTL changes A to H and J on
a netlist with its clock trees and wires (``/var/cache`` trial folder, not
the make flow):

.. code-block:: text

   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                1286-2566     6.789     4.255     9.820    20.864    73.007
   random   random_payload          1286-2566     2.077     1.811     5.464     9.352     8.142
   idle     idle                    1526-4726     0.249     0.090     4.384     4.724     0.000
   idle / full load: 22.6% (limit 15%) FAIL
   random / full load: 44.8% (limit 40%) FAIL

(The seq column there includes the registers' clock pins; the unit table
below splits them off.) Random payload fell from 51.3% to 44.8%, and idle
rose from 14.3% to 22.6%. In idle the clock buffers draw 4.19 of the
4.72 mW, all on branches that no clock gate stops:

.. code-block:: text

   idle, clock buffers by unit (mW)          clk buf   what they are
   top clock distribution                     0.955    trunk, delay buffers and repeaters above the gates
   partition clock distribution (4 copies)    0.602    each partition's tree above its gates
   partition root stage and levels 1 to 5     0.690    the SRAM clock branches, 0.115 each (4 copies)
   ingress                                    0.325    the capture register's free-running branch
   partition lane credit (4 copies)           0.220
   resets                                     0.218    the per-partition reset registers' branches
   lane feeders                               0.207
   partition hand-off queue (4 copies)        0.170
   egress FIFO                                0.124
   deep report queue, report merge            0.197
   partition report FIFO (4 copies)           0.094
   total, every unit                          4.191

Full load is 20.86 mW, so idle needs 1.6 mW less to reach 15% and random
payload 1.0 mW less to reach 40%. The designed top tree (repeated
branches to each SRAM and partition, ungated groups brought to the mean
with buffers, 142 clock gate copies) and the per-partition reset
registers add clock power that runs in every cycle; the SRAMs' clock
branches in the partitions (item I above) and the top tree's trunk are
the largest parts. Each needs a change of the RTL or the tree and a
rebuild of both levels, and none was made in this pass.

Partition and SRAM clock gates
------------------------------

Commit d051b7c puts the whole partition behind one clock gate at its port
(``u_partition_gate``) and each SRAM behind a gate of its own, enabled by
its access (doc/plan.rst, section Clock gating, and the RTL freeze table).
Commit 07a1785 hangs each SRAM's gate beside its SRAM, where the SRAM's
clock buffer stood, and joins the configuration ports to the partition
gate's last OR. ``make check-clock-enables`` proves that no gate or register
of the partition loses an edge (runs/verification.rst, Partition clock
enables).

A trial built the partition alone from these commits' files through global
routing at four threads, in a ``/var/cache`` folder beside the release
build of commit 9ef0271, whose partition is the one before the change. Both
clock tree databases were written as netlists, with parasitics estimated
from placement at TT (``estimate_parasitics -placement -spef_file``, clock
wires on M5), and ``scripts/power_ratios.py`` ran the partition's own bench
on each. Its idle is the quiet end of the workload run, and its random run
is the workload with random back-pressure, not the engine's random payload:

.. list-table:: The partition alone after clock tree synthesis, estimated wires, standard cells (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Before, clock
     - Before, cells
     - After, clock
     - After, cells
   * - Workload (full load)
     - 1.097
     - 2.149
     - 1.153
     - 2.188
   * - Random back-pressure
     - 0.802
     - 1.367
     - 0.739
     - 1.297
   * - Quiet end of the workload
     - 0.526
     - 0.550
     - 0.004
     - 0.020

In idle the partition now draws leakage only, 0.53 mW less for each copy,
so about 2.1 mW less for the engine, where trial 7's final netlists gave
4.72 mW of idle against 20.86 mW of full load. Full load rises by 0.04 mW a
copy, for the partition gate and the SRAM gates' ICGx2 cells. The
partition's tree above its gates, summed per buffer at a clock activity of
1 from the same estimated wires, fell from 0.503 to 0.366 mW a copy, since
the SRAM clock buffers are gone. Of the 0.366 mW, 0.029 mW feeds only the
gates of levels 2 to 5, the gathering pipeline and the report FIFO, 0.165
mW only the other gates, and 0.172 mW both.

The trial's global route met timing at SS after repair (worst slack 0.5 ps
in the route's report, 10.8 ps on the database with placement
parasitics), with the partition gate's enable from ``cfg_fence`` as the
worst path. Before the configuration ports were joined in the gate's last
OR, that path missed by 137.8 ps:

.. code-block:: text

   trial, first global route: cfg_valid -> AND4 -> AND4 -> OR4 -> OR4 -> OR4 -> u_partition_gate ENA   -137.8 ps
   trial, second global route: cfg_fence -> BUFx3 -> OR3 -> u_partition_gate ENA                        10.8 ps
   release build of 9ef0271 (partition before the change), worst path                                     73.6 ps

The engine's ratios on final netlists were not run on this change, since
neither level has been routed with it. On trial 7's figures, 2.1 mW less in
idle gives about 12% of full load. Random payload gains only the SRAM
gates of levels 1 to 5, which read in 1.2% of cycles or never there, about
0.58 mW by the estimate of item I, which leaves about 42% against 40%. The
partition's tree above its gates and the top's tree, which run in every
cycle of random payload, are the next part to cut.

A lane gate over levels 2 to 5
------------------------------

On random payload a walk passes the root in 1.2% of cycles and none reaches
level 2, but the partition's tree above the gates of levels 2 to 5 and the
gathering pipeline runs in every cycle. A trial put them behind one more
gate in each lane (``u_walk_gate``), enabled by any level's or the gathering
pipeline's occupancy, a write to levels 2 to 5, or reset. Benches, mutants
(30 of 30, 20 of 20 at the partition, 28 of 30 and 19 of 20 at the top) and
coverage passed, and the clock-enable check proved the nested gates (94 of
94).

The tree builder balances each gate by the depth of the tree below it, so it
hung chains of up to seven delay buffers on the other gates' branches to
match the nested ones, and the registers' mean clock arrival rose with
them. The port budgets count from that mean, so the partition gate's enable
from ``cfg_fence`` missed again:

.. code-block:: text

   partition at CTS     delay buffers  tree buffers  mean register arrival (SS)  cfg_fence -> u_partition_gate
   without lane gate         23             65            about 365 ps                 +10.8 ps
   with lane gate            51             54            about 470 ps                 -67.9 ps

The buffers that feed only the gates of levels 2 to 5 and the gathering
pipeline drew 0.029 mW a copy before the change, and the new delay chains
run in every cycle of random payload as well, so the change was not kept.
A lane gate would pay only with a tree builder that leaves the nested
gates' depth unbalanced, which moves the region's registers about 70 ps
later than their neighbours.

Clock gate for the lane credit
------------------------------

After the partition gate, each lane's ``in_ready`` and ``in_idle`` were the
only register sinks of the partition's tree, four against 64 gate sinks,
and the tree builder balanced the two groups with 23 delay buffers. The
credit registers went back behind a gate of their own, enabled only when a
next value differs from the present one (doc/plan.rst, RTL freeze table),
which gives the tree gate sinks alone. A trial built the partition through
global routing at four threads, and the same estimated-wire runs as above
give:

.. list-table:: The partition alone after clock tree synthesis, estimated wires
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before the gates
     - Partition and SRAM gates
     - With the credit gate
   * - Delay buffers, other tree buffers
     - 16, 77
     - 23, 65
     - 9, 50
   * - Buffers above the gates, clock activity 1 (mW)
     - 0.503
     - 0.366
     - 0.265
   * - Workload, standard cells (mW)
     - 2.149
     - 2.188
     - 2.093
   * - Random back-pressure, standard cells (mW)
     - 1.367
     - 1.297
     - 1.198
   * - Quiet end of the workload, standard cells (mW)
     - 0.550
     - 0.020
     - 0.021
   * - Registers' mean clock arrival at SS (ps)
     - about 325
     - about 365
     - about 308
   * - Worst setup slack at SS after global routing (ps)
     - 73.6
     - 10.8
     - 19.3

The worst path is now ``cfg_valid`` to the partition gate's enable, and the
credit gate's enable from ``report_ready`` meets by 32.5 ps.

The engine's ratios were then run on estimated wires, with the top's
netlist and tree of the build of commit 9ef0271 at global routing and the
partition copies either from that build or from the trial with the credit
gate, both at global routing (``estimate_parasitics -placement -spef_file``
on each database, ``scripts/power_ratios.py`` with ``--partition`` and both
SPEF files). Only the partition differs between the two runs:

.. code-block:: text

   partition of commit 9ef0271 (before the gates)
   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                1286-2566     6.803     4.308    10.159    21.270    73.007
   random   random_payload          1286-2566     2.081     1.819     5.711     9.611     8.142
   idle     idle                    1526-4726     0.249     0.090     4.611     4.950     0.000
   idle / full load: 23.3% (limit 15%) FAIL
   random / full load: 45.2% (limit 40%) FAIL

   partition of commit 5fe6f9f (partition, SRAM and credit gates)
   full     workload                1286-2566     6.781     4.322     9.930    21.033    73.007
   random   random_payload          1286-2566     2.088     1.810     4.931     8.829     8.142
   idle     idle                    1526-4726     0.229     0.083     2.525     2.836     0.000
   idle / full load: 13.5% (limit 15%) ok
   random / full load: 42.0% (limit 40%) FAIL

On trial 7's final netlists with extracted wires the same method gave
44.8% and 22.6% for the partition before the gates, against 45.2% and
23.3% here, so the estimated wires read about half a point high. With the
gates, idle meets its bar, and random payload misses by 0.42 mW of 21.03.
That is the top's tree above its gates, which runs in every cycle of random
payload as in idle (2.5 mW of the 2.8 mW in idle is clock).

A third run took the trial's own top, built on the gated partition's
views, at clock tree synthesis with estimated wires, and the gated
partition's final netlist with the TT SPEF of its sign-off run:

.. code-block:: text

   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                1286-2566     6.833     4.346     9.988    21.167    73.007
   random   random_payload          1286-2566     2.184     1.882     4.961     9.027     8.142
   idle     idle                    1526-4726     0.239     0.092     2.607     2.938     0.000
   idle / full load: 13.9% (limit 15%) ok
   random / full load: 42.6% (limit 40%) FAIL

``scripts/power_by_unit.py`` on the second run splits the random payload's
5.76 mW of clock power (clock buffers, gate cells and register clock pins)
by unit. The largest parts run in every cycle of random payload whatever
the payload does:

.. code-block:: text

   random payload, clock power by unit (mW)      clk buf  clk gate  reg clk   clock
   top clock distribution                          0.946     0.000    0.000   0.946
   partition clock distribution (4 copies)         0.899     0.007    0.000   0.906
   partition lane input (4 copies)                 0.545     0.055    0.277   0.876
   ingress                                         0.597     0.013    0.237   0.847
   lane feeders                                    0.519     0.052    0.255   0.825
   resets                                          0.289     0.000    0.000   0.289
   total, every unit                               4.537     0.394    0.824   5.755

The lane inputs, the ingress and the feeders take a byte or a beat in every
cycle of random payload, so their registers' clocks are needed. The clock
buffers counted under them (0.55, 0.60 and 0.52 mW) are those of their
gates' subtrees and, for the ingress, the capture register's ungated
branch. An ICGx1 cell drives only a few flops by itself, so the tree
builder puts buffers under nearly every gate. The reset registers' branches draw 0.29 mW for eleven
flops.

The top's tree above its gates
------------------------------

Random payload runs the top's tree above its gates in every cycle, as idle
does. Its buffers were summed on the tree database of the build of commit
9ef0271 (before the partition changes), with parasitics estimated from
placement at TT and a clock activity of 1, each buffer under the unit
whose sinks alone it drives, or under "shared" where it drives more than
one unit. The clock gates' own power is listed apart:

.. list-table:: Top tree above the gates, build of commit 9ef0271 after clock tree synthesis (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit below the buffers
     - Buffers
     - Gates
   * - Shared trunk and branches
     - 0.978
     -
   * - Ingress capture register (ungated)
     - 0.308
     - 0.016
   * - Reset registers (ungated)
     - 0.255
     -
   * - Lane feeders
     - 0.204
     - 0.140
   * - Deep levels, including their SRAM branches
     - 0.188
     - 0.008
   * - Report merge, including the pattern table's branch
     - 0.108
     - 0.050
   * - Egress FIFO, deep report queue
     - 0.170
     - 0.114
   * - Partition clock pin branches
     - 0.081
     -
   * - Slices, arbiter, report ports, configuration
     - 0.057
     - 0.078
   * - Total
     - 2.347
     - 0.405

The deep levels' and the pattern table's SRAMs are still clocked on every
cycle, on designed branches that land 40 ps before the registers' mean. A
gate of their own, as in the partition, would stop about 0.2 mW of these
branches on random payload, but its enable comes from the same compare
paths as the SRAM address, and the gate is clocked one cell delay before
the SRAM, so those paths would lose about 45 ps against the pattern
table's -19.8 ps before swaps on trial 7. The reset registers' and the
ingress capture's branches, 0.56 mW together, are the designed branches
that bring ungated registers to the mean, and the trunk is the tree
builder's own.

Delays below the gates
----------------------

The top's tree above its gates was summed again, buffer by buffer, on the
tree database of the trial top on the gated partition (the same database
as the third run above), at TT with parasitics estimated from placement
and a clock activity of 1, grouped by what placed each buffer:

.. list-table:: Top tree above the gates by origin, trial top at clock tree synthesis (mW)
   :header-rows: 1
   :widths: 52 16 16

   * - Buffers
     - Count
     - Power
   * - Tree builder's own buffers
     - 107
     - 1.070
   * - Tree builder's delay buffers
     - 42
     - 0.306
   * - Gate balance buffers at gates' clock pins
     - 103
     - 0.318
   * - Branches of early ungated register groups
     - 37
     - 0.296
   * - SRAM clock pin branches
     - 19
     - 0.264
   * - Partition clock pin branches
     - 8
     - 0.103
   * - Other (port buffers, dummy loads)
     - 10
     - 0.092

The balance buffers and the ungated groups' branches, 0.61 mW, run in
every cycle of idle and random payload whatever the gates do. Both were
moved by the tree step (``flow/coati_sme/backend_post_cts.tcl``; the plan,
section Clock trees):

* A gate that needs delay gets it below itself, between its output and its
  loads, where it is still while the gate is shut, if its enable keeps
  30 ps of setup slack once its clock comes earlier by that delay. On the
  trial top at global routing, 73 of the 88 gates with balance buffers had
  such slack; the report merge's copies and the deep levels' gates had 1.7
  to 10 ps and keep their buffers above.
* An ungated register group that is early by at most 60 ps gets a sized
  buffer beside it instead of a branch of repeaters from a feed point.

Each variant ran the top's tree step alone (``flow/lib/cts_stage.tcl``
with its repair left out, three threads, the trial top's stitched
database), followed by the same ratio runs as above on estimated wires
(``estimate_parasitics -placement -spef_file``, ``scripts/power_ratios.py``
with ``--partition`` and the partition's final netlist with the TT SPEF of
its sign-off run). The spread is ``scripts/clock_spread.py`` on the same
database at SS.

.. list-table:: Tree step variants on the trial top, estimated wires
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Variant
     - Full load (mW)
     - Random payload
     - Idle
     - Flops' spread at SS (ps)
     - Tree above the gates (mW)
   * - As built (``coati_sme_cts_trial_10``)
     - 21.111
     - 8.906 (42.2%)
     - 2.927 (13.9%)
     - 89.0
     - 2.441
   * - Balance delays below the gates (``_11``)
     - 21.284
     - 9.049 (42.5%)
     - 3.051 (14.3%)
     - 92.0
     - 2.566
   * - Both changes (``_13``)
     - 20.889
     - 8.655 (41.4%)
     - 2.656 (12.7%)
     - 90.8
     - 2.163

The first change alone moved 89 delay buffers below the gates and cut the
balance buffers above them from 103 to 36 (0.31 to 0.11 mW), but the
registers' mean moved 2 ps later, which put ten more ungated groups just
outside their 20 ps window, and their new branches took 68 repeaters
(0.63 mW): idle rose by 0.12 mW. With the second change those groups took
one buffer each and their buffers drew 0.11 mW. Together, random payload
fell by 0.25 mW and idle by 0.27 mW. The buffers below the gates cost
about 0.02 mW on random payload, where the feeders' gates are open.

A third variant also built the tree with ``-no_insertion_delay``
(``coati_sme_cts_failed_trial_12``), which leaves out the tree builder's
42 delay buffers. On that partition (241.6 ps of its own insertion delay) the registers' mean came
25 ps earlier, and partition 3's clock pin could not be reached in time:
the tree step stopped with the pin 55.3 ps late, against its 25 ps
tolerance.

The same two changes then ran on the partition of the current RTL, whose
tree is built without insertion-delay weighting (201.9 ps of its own
insertion delay at SS against 241.6 ps), with the stitched top and views
of the build of commit 08a8470, its partition's final netlist and the TT
SPEF of that partition's sign-off run, both without and with
``-no_insertion_delay`` at the top:

.. list-table:: Tree step variants on the current partition, estimated top wires
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Variant
     - Full load (mW)
     - Random payload
     - Idle
     - Flops' spread at SS (ps)
     - Tree above the gates (mW)
   * - Both changes, commit 24f66e1 (``coati_sme_cts_trial_14``)
     - 20.622
     - 8.439 (40.9%)
     - 2.618 (12.7%)
     - 94.3
     - 2.121
   * - and ``-no_insertion_delay`` (``coati_sme_cts_trial_15``)
     - 20.534
     - 8.360 (40.7%)
     - 2.553 (12.4%)
     - 97.3
     - 2.073

Without the tree builder's delay buffers the partition pins were reached
within 16.8 ps, but the ungated registers' leaves then lay 50 to 80 ps
before the registers' mean, and twelve of their groups took branches of
repeaters (48 buffers, 0.32 mW, against 14 and 0.13 mW): the tree above the
gates fell by only 0.05 mW, and the build kept the builder's weighting.
Random payload misses its limit by 0.19 mW of 20.62 here; on the last
comparison, estimated wires read about 0.4 points over extracted ones.

Final netlists of both levels
-----------------------------

``make power-ratios`` (``scripts/power_ratios.py``) ran on the final
netlists of both levels with their extracted wires, in the project's own
checks after the top's sign-off runs (``runs/coati_sme_backend.rst``,
sections Whole sign-off of this build, and Build of commit af6155e from
the top's tree step). Typical corner, 1 GHz; the SRAM column is the
requirements' figure scaled by each SRAM's enable rate, an estimate:

.. code-block:: text

   build of commit 08a8470, top of commit 44d437f
   run      test                    window ns    seq mW   comb mW  clock mW  cells mW  SRAM mW*
   full     workload                1286-2566     6.829     4.310     9.440    20.579    73.007
   random   random_payload          1286-2566     2.169     1.901     4.452     8.522     8.142
   idle     idle                    1526-4726     0.240     0.094     2.252     2.586     0.000
   idle / full load: 12.6% (limit 15%) ok
   random / full load: 41.4% (limit 40%) FAIL

   build of commit af6155e (top rebuilt from its tree step on the corrected partition views)
   full     workload                1286-2566     6.828     4.314     9.392    20.534    73.007
   random   random_payload          1286-2566     2.168     1.905     4.407     8.481     8.142
   idle     idle                    1526-4726     0.239     0.095     2.205     2.539     0.000
   idle / full load: 12.4% (limit 15%) ok
   random / full load: 41.3% (limit 40%) FAIL

The four partition copies draw 2.0 mW each in standard cells at full load
(16.9 mW each in SRAMs, estimate). Random payload misses its bar by
0.27 mW; the estimate of 40.9% on the top's tree-step database held to
within 0.4 points once both levels were routed. The clock column is more
than half of the random-payload figure, and its idle part, 2.2 mW, is the
tree that runs in every cycle.

``make power-ratios-matcher`` on the partition's own bench gives 56.5%
random and 1.1% idle in both builds (2.00 mW full load); as in the section
The rebuilt partition alone, those bars are the engine's and the figures
are for reading.
