Engine top sign-off
===================

The top is signed off by ``signoff run signoff/coati_sme.toml`` on its final
layout, in both modes at SS, TT and FF on extracted wires, with the
partitions timed through their Liberty views and the partition's own whole
run read by the ``levels`` check. ``make signoff`` runs it with
``--record``, and a release is run again with ``--release``. Both
releases and the build of commit e5ff5b1 read SIGNOFF PASS.

==================================  ===========================================  ========  =======  ======
Layout (newest first)               Result                                       Setup SS  Hold FF  Drop
==================================  ===========================================  ========  =======  ======
Release 1.1 (commit 44e9bea)        PASS, 28 checks, 30 with ``--release``       +11.6     +8.0     1.075%
Commit e5ff5b1                      PASS, 28 checks, 29 with ``--release``       +11.6     +8.0
Release 1.0 (commit b6e0898)        PASS, 28 checks, 30 with ``--release``       +11.6     +8.0     0.991%
Commit 7974bf7                      FAIL, electrical on its pending row alone    +11.6     +4.2     0.991%
Commit af6155e                      FAIL, electrical on one pin (27.14 fF)       +14.8     +2.3     0.991%
Commit 08a8470, top 44d437f         PASS, 28 checks, on wrong partition views    +2.3      +3.8     1.002%
Trial 7, layout classes only        FAIL, ir and electrical on pending rows      -19.8     -11.2    1.23%
Commit 1c90472                      FAIL, ir, slack, clocks and electrical       -68.8     -13.5    4.44%
==================================  ===========================================  ========  =======  ======

Setup and hold are in ps. The layout of commit e5ff5b1 is release 1.0's
with more hold swaps, and release 1.1 repeats it from a clean build; its
drop is higher with the full load of commit 81df07a (172.7 mW against
140.8). The PASS on commit 08a8470 rests on partition views timed
without their wires and is not a sign-off. Each run from commit 08a8470 on
has its record in Engine back end under its build. The earlier logbook is in
the git history of this file.

Trial 7's layout classes
------------------------

Trial 7's final layout, before any threshold-voltage swap, was run through
the layout classes alone (``--only
parasitics,corners,slack,clocks,electrical,power,ir,placement,macros,grid,routing``),
from a copy of the repository whose ``build/`` held the trial. It is no
sign-off.

.. code-block:: text

   fail pending/*: nothing fails under the pending row coati_sme:electrical: remove the row
   fail setup/func/SS: -0.01979 ns (at least 0), u_report_merge.head_mask[0][1]$_DFFE_PP_/QN to u_report_merge.u_pattern_table.u_ram/addr_in[4]; 5 of 17829 endpoints miss
   fail hold/func/FF: -0.011204 ns (at least 0), scan_in[8] to u_ingress.spare[62]$_DFF_P_/SI; 1 of 17814 endpoints miss
   fail slew/func/TT: 79.082 ps (at most 60), u_core_reset.reset_east$_DFF_P_/CLK; 1 of 8403 pins over

The resized grid and the flow's buffer on ``test_mode`` had closed the drop
and electrical misses of the first run, so their pending rows went. Port
skew and the routing rules passed, and the engine's sign-off power was
166.3 mW with each partition at its run's 35.8 mW. The setup and hold
misses led to the final stage's threshold-voltage swaps (record Engine back
end, section Threshold-voltage swaps in the final stage), and the slow reset
register's pin to a bar of 60 ps for slow pins in the tree step.
``coati_sme_routed_trial7.png`` in this folder is this layout.

First run
---------

The final layout of RTL commit 1c90472 (record Engine back end, section
Rebuild on the frozen RTL) was run whole with the configuration of commit
202a238 (``--record -j 10``, 72 minutes). Its figures are the top's first
rows in ``runs/signoff.csv``.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _40236_/A 1.728 ns (at most 0.32), _39808_/A 0.8674 ns (at most 0.32)
   fail setup/func/SS: -0.068768 ns (at least 0), u_handoff_arbiter.head_valid[3]$_SDFF_PP0_/QN to g_deep[0].u_level.u_sram.u_ram/addr_in[4]; 10 of 17480 endpoints miss
   fail port_skew/func/SS/core_clk: 0.07044 ns (at most 0.05), u_ingress.head[48]$_DFFE_PP_/CLK at 0.4387, mean 0.5091; 173 of 175 port registers over
   fail drop/VDD: 4.4423 % (at most 2), 31.1 mV at g_column[0].u_matcher (48.987, 96.477)
   SIGNOFF FAIL coati_sme (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC passed on 327 of the die's 1,634 windows. LVS passed with the note that
asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted.

What the misses come from
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS, 10 endpoints. The level 6 SRAM's address passed 12 hold
  buffers that the tree step's repair added for the SRAM inputs' 58 ps of
  extra hold uncertainty, and the SRAM's clock pin took 289 ps of slew from a
  buffer 123.5 um away. The designed tree and, later, the final stage's
  swaps closed it.
* Hold from ``scan_in[8]``, one endpoint in each corner and mode. The port
  feeds chain 8's first scan input with a 0 ps minimum budget. The chain
  inputs' hold margin at global routing and the hold swaps (commit ad2ac25)
  closed it.
* Port skew at SS. The ingress registers sat on the ingress gate's branch,
  clocked about 70 ps before the mean of all registers. Commit 03927a1
  captures the port on the ungated clock, and port skew passed from trial 7
  on.
* Clock pin slew at TT, 24 pins on nets next to the clock port, on upper
  tree nets and on one leaf of the report merge's branch. The tree step now
  buffers slow pins.
* Electrical. ``test_mode``'s net to two NOR2 gates had no buffer, because
  repair leaves a port alone while the constraints hold it at 0. The flow
  now buffers it at its port.
* Static drop of 4.44%. The analysis draws each partition at one node, and
  the grid was resized (record Engine static drop).

Repairs on the routed database for the clock, electrical and hold misses
were tried on this layout (record Engine back end, section Detailed routing
time and the M2 tracks). None is in the layout that was run.

=====================================  ==============================================================
The project's checks, same layout      Result
=====================================  ==============================================================
Four-state reset                       pass, ``s_axis_tready`` and ``m_axis_tvalid`` known from cycle 4
Scan shift                             pass, ten chains intact after 8,508 shift cycles (52 minutes)
Flat timing                            fail, setup -97.9 ps at SS and hold -24.9 ps at FF (func)
Clock insertion at SS, flat            top flops 468 to 635 ps, with the partitions' 468 to 676 ps
SLVT share, floorplan, bump points     pass (7.3% of 34,596 top logic cells)
Power ratios                           fail, random payload 51.3% of 20.3 mW, idle 14.3%
IR maps at 1.25 x full load            1.46% and 1.14% at the worst cell, partition nodes left off
=====================================  ==============================================================

Flat timing's setup miss ran from partition 2's ``report_valid`` to the
report merge's gate enable. This build's tree step had hung the partition
pins 35 ps late (partition 2) and 62 ps early (partition 3) against the
top's mean, and the misses across partition 2's edge follow from that. The
shift mode missed too (record Engine back end, section Flat timing in shift
mode).
