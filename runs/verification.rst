Bench, mutants and coverage
===========================

Both benches were run with ``signoff run --only lock,design,bench,mutants,coverage``
on commit 139c27f. The partition bench has eleven runs and the top bench
twelve.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``coati_matcher``
     - ``coati_sme``
   * - Mutants caught, all modules
     - 30 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 19 of 20
   * - Lines covered
     - 100%
     - 99.4%
   * - Branches covered
     - 97.0%
     - 98.7%
   * - All bench runs, simulated time
     - 0.87 s
     - 5.5 s

Survivors
---------

The first mutants run, on commit ea9a1f7, left four survivors at the
partition and six at the top. Eight were killed by new cases and checks:

* A root table and levels full to 256 nodes, with three-child nodes, pattern
  ID 2047 and every byte value in both lanes (``matcher:test=limits``,
  ``sme:test=limits``) exposed address and child-index bits that the earlier
  tables never used.
* A fence of one cycle while walks wait in the gathering stages
  (``matcher:test=packet_ends``) and a one-cycle reset while a walk waits in
  the first gathering stage (``matcher:test=reset``).
* Every lane now wraps its sequence number, one lane per partition twice, with
  deep walks that make no record before the wrapping packet
  (``sme:test=wrap``).
* Nested matches under egress back-pressure fill the merge's spare slots
  (``sme:test=contention``), and the partition bench checks that
  ``lane_in_idle`` stays low while a bundle or walk of a taken byte is owed.

Two survivors were left after that run. Neither changes an output that any
input can reach from a reset state, as far as the reasoning below goes. The
first is caught since the bench change described in the section Repeated
core resets and a core run before reset, from a power-up state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no input exposes it
   * - Report FIFO clock-gate enable loses ``!rst_n``
       (``coati_report_fifo.sv``, top draw 7)
     - The FIFO is clocked whenever it holds or receives a bundle, so it is
       reset then. An idle FIFO already has its head equal to its tail and a
       count of 0, so a reset of an idle FIFO changes nothing that an output
       shows. Only a power-up value that no input produces differs.
   * - Merge spare-slot load stuck at 1 for lane 0
       (``coati_report_merge.sv``, top draw 90)
     - The west lanes reach the merge through a register slice that changes
       only when a bundle is taken, and the two credits allow no take while the
       spare slot is full, so the spare slot already equals the slice output
       whenever it is read. The same change on lanes 4 to 7, which have no
       slice, fails ``sme:test=contention`` and ``sme:test=limits``.

Own checks seen to fail
-----------------------

Each check that the project writes was run once on a bad input, in a
scratch folder, and failed as it should:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and what it printed
   * - ``scripts/check_clock_enables.py``
     - ``cfg_fence`` left out of the partition gate's enable (four lane
       input gates fail), ``!in_ready`` left out of a lane's ``active``
       (both lanes' ``in_ready`` fail), level 1's occupancy and the writes
       left out of a lane gate's enable (ten gates fail), section Partition
       clock enables
   * - ``scripts/scan_shift.py``
     - one scan input rewired at the top ("chain 8 ends after 1955 flops"),
       one in the partition ("chain 0 ends after 1162 flops"), one flop's
       scan enable tied to 0 ("chain 9: 6435 of 8412 bits wrong")
   * - ``scripts/scan_stitch_top.tcl``
     - a flop swapped back to a plain one, a scan enable moved to
       ``test_mode``, a synchronizer left out of the list, ``egress_clk``
       left out of the domains, each stopping with its own message
   * - ``scripts/four_state_reset.py``
     - a top netlist with the core reset register's D pin tied to 0
       (``s_axis_tready`` unknown from cycle 4), and with the egress reset
       register's tied to 0; and the top before commit 58c3ccc, on which
       ``m_axis_tvalid`` is unknown after reset
   * - ``scripts/flat_timing.tcl``
     - negative slack on the placed top, a top with one partition instance
       deleted, a missing SPEF, a SPEF covering one net
   * - ``scripts/vt_share.py``
     - a limit of 7% on the partition (7.66%), a cell with an unknown
       flavour, a missing file
   * - ``scripts/check_floorplan.py``
     - a partition moved 5 um east (channel 16.99 um), an SRAM turned R90,
       a cell in the keep-out and one in a channel, an M3 wire in the
       keep-out, M7 and M1 wires in the partition, an SRAM mirrored MX,
       an unrouted database given as final
   * - ``scripts/power_ratios.py``
     - an idle limit of 2%, an activity file with 4,346 cell scopes
       removed ("activity covers 60.4% of the pins"), a netlist whose
       ``lane_in_ready[0]`` buffer was turned into an inverter
   * - ``scripts/ir_map.py``
     - the top without feed points, an SRAM without enable activity
   * - ``scripts/bump_sources.py``
     - one pad's points moved to the other rail, one pad left out
       (``runs/coati_sme_backend.rst``)

After the reset bridge change
-----------------------------

With commit 58c3ccc the top's benches pass 12 of 12, mutants 29 of 30 and
20 of 20, and coverage is 99.07% of lines and 98.28% of branches
(``signoff run --only lock,design,bench,mutants,coverage``). The coverage
lost one path: in the read side's settle state, a new clear request going
back to the drain state is no longer reached. Repeated clears during a long
core reset used to reach it, and now only a core reset within about three
cycles after a clear can, which no case does. The path is needed and is
not tested.

Repeated core resets and a core run before reset
------------------------------------------------

Two bench runs were extended, with no change to the RTL or to
``tests/cases``. The figures below come from ``signoff run --only
design,bench,mutants,coverage`` on the RTL of commit 8e1346c, once with the
bench before the change and once with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bench before
     - Bench after
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 99.07% (640 of 646)
     - 99.38% (642 of 646)
   * - Branches covered
     - 98.28% (228 of 232)
     - 98.71% (229 of 232)
   * - Core cycles, ``sme:test=core_reset``
     - 3,870
     - 3,976
   * - Core cycles, ``sme:test=contention``
     - 10,420
     - 10,635

Clear request in the settle state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sme:test=core_reset`` now pulls ``core_rst_n`` low eight more times after
the case's core reset, each time for 10 cycles, starting 1, 2 and so on up to
8 ``core_clk`` edges after the release before it. No beat is offered in
between. The resets that start 1 to 5 edges after a release reach the
egress FIFO's read side while it waits for the write pointer copy to settle,
and send it back to the drain state. A scratch build with a probe on the
read side's state counted these five transitions. The coverage report no
longer lists the path.

Every run now also checks that between a core reset's release and the next
accepted beat, ``m_axis_tvalid`` is high only with the record that was
presented at the release. Nothing is written into the FIFO in that time, so
any other record breaks the rule that the FIFO shows no record written before
its last clear. A scratch copy of the reset bridge whose write pointer clear
was tied low failed ``sme:test=core_reset`` with "record presented after core
reset 1 before any beat was taken", six times.

The path is reached, but its loss does not show in these runs. A scratch
copy in which the settle state ignores the new request passes every run. The
FIFO is empty then, so the read side goes on to the run state, reads
nothing, sees the request and drains, only a few cycles later. The interface
specification bounds no time for the clear after a core reset. Nor can the
core write a record in that window, as far as the following reasoning goes.
The core writes again two or three cycles after the read side drops its
acknowledge, and a request that reaches the read side before its settle wait
ends must have left the core within about 2.5 ns of that drop, a cycle after
the core's own reset register has risen. This was not proved.

Report FIFO survivor
~~~~~~~~~~~~~~~~~~~~

The survivor of the top's mutants run is draw 7: in ``coati_report_fifo.sv``,
line 56, the ``!rst_n`` term of the control clock gate's enable stuck at 0,
in lane 0 of partition 0. An idle FIFO is then not clocked during a reset,
and its head and tail pointers keep their values.

From a reset state the two pointers differ by the count modulo 4, so an idle
FIFO has equal pointers and the skipped reset changes nothing. From a
power-up state with a count that does not match the pointers, it does. The
mutants run starts every register at all ones, which gives a count of 7 with
equal pointers. ``sme:test=contention`` now runs the core for 200 cycles with
``core_rst_n`` released before the first reset, with ``m_axis_tready`` high
and no output checked until that reset's release. In that time the FIFO
empties, and its tail ends one entry ahead of its head. The mutated FIFO keeps
them apart through the reset, so the first bundle that waits in it later
reads a stale entry. The run then fails with "unexpected record
fffffc7fffffffff" and 18 more errors. Without the mutant the run passes from
a start of zeros and of ones, and from three random starts. It also passed
from ones and three random starts on the top's synthesized and final
netlists in a scratch gate-level build. The ``gatesim`` check itself was not
run.

From a start of zeros no input exposes the mutant, and from random starts it
was not exposed in three tries, since a random count can match the pointers.

With both changes the top's mutants run leaves no survivor. Draw 90 of the
control draw is set aside by the check's own rule, not proved. Coverage still
misses the default items of the reset bridge's two state machines, which
only an unused state code reaches, and one else arm in ``coati_lane_input.sv``
(line 124).

After the power changes
-----------------------

Commit a15ab9a changes the lane input, lane, lane credit, lane feeder,
ingress and top RTL to cut what random payload clocks and toggles (the
design plan, section RTL freeze), and extends ``sme:test=isolated`` with a
7-, an 8- and a 9-byte pattern in every lane, each cut before its last byte,
which starts the lane's next packet in the same beat. The figures come from
``signoff run --only lock,design,bench,mutants,coverage`` at each level, on
that RTL in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Bench runs passed
     - 11 of 11
     - 12 of 12 (8.00 bytes per cycle)
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 19 of 20
   * - Lines covered
     - 100%
     - 99.40%
   * - Branches covered
     - 100%
     - 99.16%

Before the new case, the top's control draw left a second survivor, which
lets one stage of one lane's gathering pipeline take a byte after its walk's
packet has ended. Benches built with that change at stage 0, 1 or 2 of every
lane each fail the extended ``isolated`` run with one unexpected record per
lane; on the earlier case all three passed. The one survivor left loses the
reset of ``in_idle`` in a lane's credit, and no input reaches it, for the
reason given below the RTL freeze table of the design plan.

Partition clock enables
-----------------------

The matcher partition's clock starts at ``u_partition_gate``, which gates
``core_clk`` into ``partition_clk``. All 76 other clock gates of the
partition are clocked by ``partition_clk``: the level-stage and SRAM gates,
the lane input gates, the gathering stages, the report FIFOs, the hand-off
queue and the two configuration gates. Four registers take ``partition_clk``
with no gate between, ``in_ready`` and ``in_idle`` in each lane's credit
unit. The partition gate drops no edge that a register or SRAM would take
from ``core_clk`` if, with ``scan_en`` at 0, the enable of every other gate
implies the partition gate's enable, and every register on
``partition_clk`` itself has D equal to Q while that enable is 0.

``make check-clock-enables`` proves both. It runs
``scripts/check_clock_enables.py``, which elaborates the partition from
``designs/coati_matcher.json`` with yosys (``read_slang``), with the ICG cell
and the SRAM macros as black boxes, and flattens it. It finds the gates by
cell type, takes the one on ``core_clk`` as the partition gate, and finds
the loads of its output by connectivity. It then deletes every flip-flop and
black box, so that their outputs become free variables, and proves each
implication with ``sat -prove`` on the input cone of its signals, for one
time step and from no initial state. A proof therefore covers every value of
every register and SRAM read port, reachable or not. Before each proof the
script checks that the assumption can hold at all, so that no implication
passes vacuously. The check fails on a load of ``partition_clk`` that is
neither a gate, a flip-flop nor an SRAM clock pin, on a latch, memory or
asynchronous flip-flop, on a proof that times out or prints no result, and
when yosys stops. It takes about 7 s on one core and is part of ``make ci``.

The run below is on the RTL of commit d051b7c, which first carries
``u_partition_gate``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Implication, with ``scan_en`` at 0
     - Instances
     - Proved
   * - a gate's enable implies ``u_partition_gate``'s enable
     - 76
     - 76
   * - D equals Q on ``partition_clk`` while ``u_partition_gate``'s enable is 0
     - 4 registers
     - 4
   * - an SRAM on ``partition_clk`` has its enable at 0 while
       ``u_partition_gate``'s enable is 0
     - no SRAM found
     - not used

::

   check_clock_enables: 77 clock gates, partition gate u_partition_gate.u_icg on core_clk, enable u_partition_gate.enable, output partition_clk
   check_clock_enables: 76 gates below the partition gate, 4 registers and 0 SRAMs on the partition clock itself
   check_clock_enables: proving 80 implications with scan_en at 0 and every register free
   check_clock_enables: PASS gate g_lane[0].u_lane.g_level[1].u_stage.u_gate.u_icg (clocked by partition_clk)
   check_clock_enables: PASS gate g_lane[0].u_lane.g_level[1].u_stage.u_sram_gate.u_icg (clocked by partition_clk)
   ...
   check_clock_enables: PASS gate g_lane[0].u_lane.u_root.u_sram_gate.u_icg (clocked by partition_clk)
   check_clock_enables: PASS gate u_cfg_control_gate.u_icg (clocked by partition_clk)
   check_clock_enables: PASS gate u_handoff.u_output_gate.u_icg (clocked by partition_clk)
   check_clock_enables: PASS register g_lane[0].u_lane.u_credit.in_idle (1 bit)
   check_clock_enables: PASS register g_lane[0].u_lane.u_credit.in_ready (1 bit)
   ...
   check_clock_enables: 80 of 80 implications proved, 0 not, 0 unhandled clock loads
   check_clock_enables: PASS

No implication held only in reachable states, so none had to be weakened.
The proofs on the input cones give the same 80 results as the same proofs
on the whole flattened partition, which take about 45 s.

Bad inputs
~~~~~~~~~~

The check was run twice with ``--rtl``, which reads a copy in place of the
design file of the same name. The first copy of ``coati_matcher.sv`` leaves
``cfg_fence`` out of the partition gate's enable. Each lane's input control
and packet gates open on ``cfg_fence`` to close an open packet at a fence,
so those four gates fail::

   check_clock_enables: FAIL gate g_lane[0].u_lane.u_input.u_control_gate.u_icg (clocked by partition_clk)
   check_clock_enables:   g_lane[0].u_lane.u_input.u_control_gate.enable = 1
   check_clock_enables:   u_partition_gate.enable = 0
   check_clock_enables:   counterexample, 42 free nets in the cone, 7 not all zero:
   check_clock_enables:     cfg_fence = 0x1
   ...
   check_clock_enables: 76 of 80 implications proved, 4 not, 0 unhandled clock loads
   check_clock_enables:   FAIL gate g_lane[0].u_lane.u_input.u_control_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[0].u_lane.u_input.u_packet_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[1].u_lane.u_input.u_control_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[1].u_lane.u_input.u_packet_gate.u_icg
   check_clock_enables: FAIL

The second copy of ``coati_lane.sv`` leaves ``!in_ready`` out of the lane's
``active``. A lane that holds nothing with ``in_ready`` low then stops the
partition's clock, and ``in_ready`` never rises again::

   check_clock_enables: FAIL register g_lane[0].u_lane.u_credit.in_ready (1 bit)
   check_clock_enables:   u_partition_gate.enable = 0
   check_clock_enables:   D = 1, Q = 0
   ...
   check_clock_enables: 78 of 80 implications proved, 2 not, 0 unhandled clock loads
   check_clock_enables:   FAIL register g_lane[0].u_lane.u_credit.in_ready
   check_clock_enables:   FAIL register g_lane[1].u_lane.u_credit.in_ready
   check_clock_enables: FAIL

Both runs exit with status 1. The other register values in a
counterexample are the solver's choice and need not be reachable.

What the check does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check reads the RTL only, not the synthesized or scan-inserted netlist.
The ICG cell is a black box, so it assumes that the cell passes the edge
after a high enable. Whether each enable arrives at its ICG in time is left
to the timing runs. With ``scan_en`` at 1 every gate is forced on through its
test enable, and that mode is not checked. SRAM read data is free in every
proof, and because no SRAM takes ``partition_clk`` directly, the SRAM rule
was not used. The check proves no edge is lost. It does not show that the
partition gate ever closes, so it says nothing about idle power. Clock gates
of ``coati_sme`` are not checked.

Nested gates
~~~~~~~~~~~~

The check now walks the gate tree from ``core_clk`` by connectivity, through
the output of every gate, so that a gate may hang off another gate at any
depth. Depth counts the gates between ``core_clk`` and a clock pin, so the
partition gate is at depth 0. Every gate below another gate is proved
against the enable of the gate that clocks it. A gate that no gate on
``core_clk`` reaches fails, as does any load of a gated clock that is not a
gate, a flip-flop or an SRAM clock pin.

A register on a gate that clocks other gates must have D equal to Q while
that gate's enable is 0. A register on a leaf gate, one that clocks no other
gate, loads on that gate's enable by design and is only counted. Each SRAM
must have its enable at 0 while the gate that clocks it is shut, so the 12
SRAMs, each on its own gate, are now proved. A trial run that also demanded
D equal to Q on the 152 registers of leaf gates failed 121 of them, for
example ``first`` and ``node`` of each level and every register of the
gathering stages, which take new values only when their gate opens.

On the RTL of commit 4044177, before the lane gate, the check proves 92
implications in about 5 s::

   check_clock_enables: gate tree from core_clk: 1 gate at depth 0, 76 at depth 1
   check_clock_enables: u_partition_gate.u_icg at depth 0 clocks 76 gates, 4 registers and 0 SRAMs
   check_clock_enables: 76 gates below another gate, 4 registers on the 1 gate that clocks gates, 12 SRAMs on a gate, 152 registers on leaf gates need no proof
   check_clock_enables: 92 of 92 implications proved, 0 not, 0 unhandled clock loads
   check_clock_enables: PASS

A trial added a lane gate ``u_walk_gate`` on the lane's ``clk`` that
clocked levels 2 to 5 and ``u_gather``. It was not kept (Engine top power
by unit, A lane gate over levels 2 to 5), but its RTL serves as the nested
case. With its enable as tried, ``(|level_occupied) ||
gather_occupied || (|cfg_write[LOCAL_LEVELS:2]) || !rst_n``, the check
passes::

   check_clock_enables: gate tree from core_clk: 1 gate at depth 0, 56 at depth 1, 22 at depth 2
   check_clock_enables: u_partition_gate.u_icg at depth 0 clocks 56 gates, 4 registers and 0 SRAMs
   check_clock_enables: g_lane[0].u_lane.u_walk_gate.u_icg at depth 1 clocks 11 gates, 0 registers and 0 SRAMs
   check_clock_enables: g_lane[1].u_lane.u_walk_gate.u_icg at depth 1 clocks 11 gates, 0 registers and 0 SRAMs
   check_clock_enables: 78 gates below another gate, 4 registers on the 3 gates that clock gates, 12 SRAMs on a gate, 152 registers on leaf gates need no proof
   check_clock_enables: PASS gate g_lane[0].u_lane.g_level[2].u_stage.u_gate.u_icg (depth 2, clocked by g_lane[0].u_lane.u_walk_gate.u_icg)
   ...
   check_clock_enables: PASS gate g_lane[0].u_lane.u_walk_gate.u_icg (depth 1, clocked by u_partition_gate.u_icg)
   ...
   check_clock_enables: 94 of 94 implications proved, 0 not, 0 unhandled clock loads
   check_clock_enables: PASS

In a copy of that ``coati_lane.sv`` made as a bad input, the enable is ``(|level_occupied[LOCAL_LEVELS:2]) ||
gather_occupied || !rst_n``. Level 1's occupancy is missing, so a walk can
arrive at level 2 through a shut gate, and so are the configuration writes
of levels 2 to 5, which open their SRAM gates. Five gates of each lane fail
and the check exits with status 1::

   check_clock_enables: FAIL gate g_lane[0].u_lane.g_level[2].u_stage.u_gate.u_icg (depth 2, clocked by g_lane[0].u_lane.u_walk_gate.u_icg)
   check_clock_enables:   g_lane[0].u_lane.g_level[2].u_stage.u_gate.enable = 1
   check_clock_enables:   g_lane[0].u_lane.u_walk_gate.enable = 0
   check_clock_enables:   counterexample, 14 free nets in the cone, 5 not all zero:
   check_clock_enables:     g_lane[0].u_lane.g_level[1].u_stage.u_sram.rdata = 0x200000020de00
   check_clock_enables:     g_lane[0].u_lane.g_level[1].u_stage.valid = 0x1
   ...
   check_clock_enables: FAIL gate g_lane[0].u_lane.g_level[2].u_stage.u_sram_gate.u_icg (depth 2, clocked by g_lane[0].u_lane.u_walk_gate.u_icg)
   check_clock_enables:   g_lane[0].u_lane.g_level[2].u_stage.u_sram.enable = 1
   check_clock_enables:   g_lane[0].u_lane.u_walk_gate.enable = 0
   check_clock_enables:   counterexample, 17 free nets in the cone, 4 not all zero:
   check_clock_enables:     cfg_write = 0x4
   ...
   check_clock_enables: 84 of 94 implications proved, 10 not, 0 unhandled clock loads
   check_clock_enables:   FAIL gate g_lane[0].u_lane.g_level[2].u_stage.u_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[0].u_lane.g_level[2].u_stage.u_sram_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[0].u_lane.g_level[3].u_stage.u_sram_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[0].u_lane.g_level[4].u_stage.u_sram_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[0].u_lane.g_level[5].u_stage.u_sram_gate.u_icg
   check_clock_enables:   FAIL gate g_lane[1].u_lane.g_level[2].u_stage.u_gate.u_icg
   ...
   check_clock_enables: FAIL

The check as it stood before, which proved every gate against the partition
gate's enable only, passes this second copy with 82 of 82 implications.

Clock gates at rest
-------------------

Three mutants of the top's draw survive on commit 3f4a42e. Draw 3 holds
``|cfg_write`` at 1 in partition 3's ``held_active``
(``coati_matcher.sv``, line 67), and draw 11 holds ``active`` of lane 0 of
partition 3 at 1 (``coati_lane.sv``, line 222). Both keep the partition
gate open in cycles in which it should be shut, so they cost idle power
and change nothing at a port. Draw 106 drops the reset of ``in_idle`` in
lane 0 of partition 2 (``coati_lane_credit.sv``, line 74). The partition
has 30 of 30 and 20 of 20.

A check on the gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port-level bench cannot see draws 3 and 11, so a checker was tried that
looks at the clock gates themselves. It asserts that every ICG's enable is
low while ``scan_en`` is low and the gate's level is at rest. The design
plan, section Clock gating, gives the rule: the partition gate is enabled
only while a lane is offered a byte, holds anything or has not settled its
``in_ready`` and ``in_idle``, while the hand-off queue holds a walk, during
a configuration write or fence, and in reset. Every gate below it opens
only inside these terms, and in idle no gate is open.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - At rest when
   * - Partition
     - in this cycle and the one before, ``rst_n`` is high, no
       ``lane_in_valid``, ``report_valid``, ``handoff_valid``, ``cfg_valid``
       or ``cfg_fence`` is high, and every ``lane_in_idle`` and
       ``lane_in_ready`` is high. The cycle before covers the configuration
       write, which lands one cycle after ``cfg_valid``.
   * - Top
     - neither reset is asserted and neither ``s_axis_tvalid`` nor
       ``m_axis_tvalid`` has been high for 128 core cycles. The top has no
       idle port, so this bound stands in for the longest drain. A lane can
       hold up to seven beats (three in the ingress, four in its feeder), 56
       cycles of bytes, before the walk through the levels, the merge and
       the egress FIFO. The bound is an estimate and was not proved.

Nothing is judged until each reset has been low at two edges, because the
gate-level runs start from random states and one edge can find a gate's
latch shut.

The checker was bound into the ICG cell and into each level's top module
with ``bind``, and each gate took its level's state by name from the
nearest level above it. These are the only places that survive in the
flattened netlists that the mutant and gate-level runs simulate. Two
Verilator effects shaped it. Verilator resolved such an upward name to one
instance for all gates when the two levels used different monitor modules,
so both levels share one module. A continuous assignment read by name kept
its random start value until its inputs changed, so the gates read only
registers and ports of the monitor.

Results
~~~~~~~

The runs below used ``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 4`` and ``--only design,bench,gatesim
-j 4`` at both levels. Before is commit 3f4a42e in this checkout, with the
uncommitted changes of that time in ``doc/integration.rst``,
``doc/plan.rst``, ``runs/coati_sme_power.rst`` and this section, none of
which the benches read. After is a copy of the same checkout with the
checker file added and listed among the bench files of ``design.json`` and
``designs/coati_matcher.json``, and nothing else changed. The copy lies
outside the checkout, so its ``lock`` check had nothing to compare. The
gate-level runs read the netlists of the build of commit e5ff5b1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - With the checker
   * - ``design``
     - PASS at both levels
     - FAIL at both levels
   * - Bench runs passed, partition and top
     - 11 of 11, 12 of 12
     - 11 of 11, 12 of 12
   * - ``gatesim``, partition and top
     - not run
     - 22 of 22, 24 of 24
   * - Mutants caught, top
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Mutants caught, partition
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches covered, top
     - 99.40% (661 of 665), 99.16% (236 of 238)
     - the same
   * - Lines and branches covered, partition
     - 100%, 100%
     - the same

The mutants run with the checker caught draws 3 and 11 in the isolated run,
in its quiet tail::

   3,all,caught,test=isolated,"rtl/coati_matcher.sv:67: '|cfg_write' stuck at 1 ...
   11,all,caught,test=isolated,"rtl/coati_lane.sv:222: 'assign active = in_valid' stuck at 1 ...
   [1132.000 ns] %Error: coati_gate_checks.sv:51: Assertion failed in coati_sme_tb.dut.g_column[3].u_matcher.u_partition_gate.u_icg.u_gate_check.shut_at_rest: clock gate enabled while its level is at rest

The sign-off refuses the checker all the same. Its rule is that a bench
does not reach inside the design, and ``design`` fails on every ``bind``::

   FAIL  design       13 of 14 items passed, 19 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/coati_gate_checks.sv:64 bind coati_matcher, tb/coati_gate_checks.sv:82 bind coati_sme, tb/coati_gate_checks.sv:90 bind ICGx1_ASAP7_75t_R

The checker and the two bench lists were therefore not kept as bench files,
and the sign-off runs the benches as before. Draws 3 and 11 stay survivors
of its mutants run, for the reason given below the RTL freeze table of the
design plan, and the mutant bars are met without them. The checker now runs
outside the sign-off as a project check of its own, as ``make
check-clock-enables`` does for its proof (see Project check below).

Draw 106 survived the run with the checker too. The top holds a
partition's reset for at least two edges, and the lane is empty after the
first, so ``in_idle`` takes its reset value through ``idle_next`` before
the reset ends, and no gate enable differs after it. Its reason below the
RTL freeze table stands, and no practical test was found.

Project check
~~~~~~~~~~~~~

The checker is kept in ``tests/gate_rest/coati_gate_checks.sv``, apart from
the bench files that the sign-off reads, and ``scripts/gate_rest.py`` runs
it at both levels:

.. code-block:: sh

   make check-gate-rest            # both benches, part of make ci
   make check-gate-rest-mutants    # draws 3 and 11, each must be caught

For each level the script builds the bench of the design file with
Verilator (``--binary --timing``), together with the SRAM models that the
sign-off configuration names, a model of the ICG cell from its Liberty
function, and the checker. It runs every plusargs entry from the project
root with ``+period_ns=1``, as the sign-off does. A run passes when its last
bench line is ``BENCH PASS``, no line reports ``BENCH FAIL``, ``%Error`` or a
failed assertion, the bench exits with 0, and the checker's closing lines
show that the level was at rest and gates were judged in at least one cycle.
Every gate prints the cycles in which it was judged and every level monitor
its cycles at rest. ``make check-gate-rest-mutants`` writes draw 3
(``--mutate held_active``) or draw 11 (``--mutate lane_active``) into a copy
of the RTL, in every instance, and passes only when the checker's assertion
fails at both levels and no run fails for another reason.

The figures below come from one ``make -j3 check-gate-rest
check-gate-rest-mutants`` on commit 3f4a42e in this checkout, with
Verilator 5.046 and ``-j 2`` for each build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``coati_matcher``
     - ``coati_sme``
   * - Runs passed
     - 11 of 11
     - 12 of 12
   * - Gates with a checker
     - 79
     - 433
   * - Cycles at rest of the level, all runs
     - 909 of 45,531
     - 4,674 of 59,754
   * - Fewest cycles at rest in one run
     - 63
     - 72
   * - Gate cycles judged, all runs
     - 909
     - 578,791
   * - Draw 3 caught
     - 11 of 11 runs
     - 12 of 12 runs
   * - Draw 11 caught
     - 11 of 11 runs
     - 12 of 12 runs
   * - Build and runs, wall time
     - 31 s
     - 32 s

The three script runs took 1 min 4 s together, and ``make
check-gate-rest`` alone took 40 s, on a machine loaded by other work. At
rest the partition gate is shut, so the gates below it see no edge and are
judged only while it is open, as in the mutant runs. The partition's runs
therefore judged the partition gate alone. Of the top's gate cycles,
467,472 come from ``sme:test=idle``.

The check runs the first Verilator on the ``PATH`` and prints its version.
With Verilator 5.032 of the Debian package, the top's bench fails
``sme:test=contention`` with 430 records missing, with and without the
checker, so the check needs the release that the sign-off uses.

The script was seen to fail with a non-zero exit on these inputs, in a
scratch copy of the checkout:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - checker file removed, in both modes
     - ``FAIL missing file tests/gate_rest/coati_gate_checks.sv``
   * - no Verilator on the ``PATH``, or the top's bench file removed
     - ``FAIL verilator is not on PATH``, ``FAIL missing file
       tb/coati_sme_tb.sv``
   * - draw 3 written into ``coati_matcher.sv`` itself
     - every partition run fails on the partition gate
   * - ``--mutate held_active`` with the assertion switched off
     - ``mutant held_active caught by the checker in 0 of 11 runs``
   * - ``--mutate held_active`` on RTL without the line
     - the line was found 0 times, expected once
   * - a checker line misspelt, or the checker's closing lines removed
     - every run fails with an unparsed line, or with 0 level monitors and
       0 gate checks reported
   * - the partition's quiet bound raised to 100,000 cycles
     - every run fails, because the level was never at rest

Bad inputs
~~~~~~~~~~

The checker was seen to fail on these inputs, in scratch copies:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``coati_matcher.sv`` with ``|cfg_write`` replaced by 1 (draw 3, in
       every partition)
     - every partition run and every top run fails on the partition gate,
       and in the top's ``gatesim`` all 24 items fail from every start
   * - ``coati_lane.sv`` with ``active`` tied to 1 (draw 11, in every lane)
     - every partition run and every top run fails on the partition gate
   * - the top's bound lowered to 36 cycles
     - ``sme:test=wrap`` fails on ``u_egress_fifo.u_write_gate``, a record
       that the core writes 37 cycles after the last port activity. At 40
       cycles and above every run passes.

What was not checked
~~~~~~~~~~~~~~~~~~~~

In the partition's own gate-level runs and in the top's logic the ICG cells
are flattened into gates, so the checker saw no gate there. In the top's
gate-level runs it saw the partitions, which are simulated from their RTL.
Gates were not checked with ``scan_en`` high. The top's bound of 128 cycles
rests on the estimate above and on the runs, not on a proof, and the
partition's rule was checked only in the runs, not for every state.

Lane input changes
------------------

On the RTL of commit 512e2a5 (the broadcast byte's copy for levels 2 to 5,
the derived report offset and the lane input's shared gate), ``signoff run
--only lock,design,bench,mutants,coverage`` gives the figures below at both
levels, and ``make check-clock-enables``, ``make check-gate-rest`` and
``make check-gate-rest-mutants`` pass.

.. code-block:: text

   coati_matcher: bench 14 of 14, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20
   coati_sme:     bench 16 of 16, coverage 99.41% of lines and 99.18% of branches, mutants 28 of 30 and 19 of 20
   check_clock_enables: 84 of 84 implications proved, 0 not, 0 unhandled clock loads
   gate_rest: PASS 23 runs
   gate_rest: coati_matcher.toml: mutant lane_active caught by the checker in 11 of 11 runs
   gate_rest: coati_sme.toml: mutant lane_active caught by the checker in 12 of 12 runs

The top's survivors are the same three mutants as before under new draw
numbers, since the lines of ``coati_lane.sv`` moved: draw 3 holds
``|cfg_write`` at 1 in partition 3's ``held_active``, draw 12 holds lane
0's ``active`` at 1 (``coati_lane.sv``, line 232), and draw 107 drops the
reset of ``in_idle`` (``coati_lane_credit.sv``, line 74). The gate-rest
checker catches the first two, and draw 107 keeps its written reason
(section Clock gates at rest). The shared gate has 6 implications fewer to
prove than the four gates it replaced, and the proof now covers 73 gates.
