Engine top sign-off
===================

First run
---------

The top's final layout of RTL commit 1c90472 (``runs/coati_sme_backend.rst``,
section Build on the ingress change) was run whole with the configuration
of commit 202a238, in both modes, at SS, TT and FF on extracted wires:
``signoff run signoff/coati_sme.toml --record --out build/backend/signoff_sme -j 10``.
The partition's own run, which the ``levels`` check reads, is its fourth
(``runs/coati_matcher_signoff.rst``).

.. code-block:: text

   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  bench        16 of 16 items passed, 257 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 263 s
   FAIL  electrical   7 of 13 items passed, 269 s
           fail slew/func/SS: 2 pins over; worst _40236_/A 1.728 ns (at most 0.32), _39808_/A 0.8674 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  corners      11 of 11 items passed, 276 s
   FAIL  slack        29 of 36 items passed, 276 s
           fail setup/func/SS: -0.068768 ns (at least 0), u_handoff_arbiter.head_valid[3]$_SDFF_PP0_/QN to g_deep[0].u_level.u_sram.u_ram/addr_in[4]; 10 of 17480 endpoints miss, by 0.2691 ns in all
           fail hold/func/SS: -0.021714 ns (at least 0), scan_in[8] to g_near_report[0].u_report_data_slice.data_out[12]$_DFF_P_/SI; 1 of 17465 endpoints miss, by 0.02171 ns in all
           fail hold/func/TT: -0.014518 ns (at least 0), scan_in[8] to ...; 1 of 17465 endpoints miss
           fail hold/func/FF: -0.013472 ns (at least 0), scan_in[8] to ...; 1 of 17465 endpoints miss
           (the same four in scan_shift)
   PASS  crossings    6 of 6 items passed, 314 s
   PASS  exceptions   3 of 3 items passed, 576 s
   PASS  constrained  19 of 19 items passed, 576 s
   FAIL  clocks       13 of 16 items passed, 576 s
           fail port_skew/func/SS/core_clk: 0.07044 ns (at most 0.05), u_ingress.head[48]$_DFFE_PP_/CLK at 0.4387, mean 0.5091; 173 of 175 port registers over
           fail slew/func/TT: 123.99 ps (at most 60), u_report_merge.head_bundle[0][3]$_DFFE_PP_/CLK; 24 of 8308 pins over
   PASS  sdc          21 of 21 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  macros       15 of 15 items passed, 610 s
   PASS  power        4 of 4 items passed, 724 s
           note: each coati_matcher counts with the 52.87 mW of its own run
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  lvs          7 of 7 items passed, 1373 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  ir           0 of 2 items passed, 1385 s
           fail drop/VDD: 4.4423 % (at most 2), 31.1 mV at g_column[0].u_matcher (48.987, 96.477)
           fail drop/VSS: 4.4654 % (at most 2), 31.3 mV at g_column[3].u_matcher (375.435, 96.093)
   PASS  routing      6 of 6 items passed, 1835 s
   PASS  rtl          6 of 6 items passed, 2215 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4280 s
           note: the deck ran on 327 of the die's 1634 windows; --seed draws others
           note: 161892 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL coati_sme (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 72 minutes on 10 cores, most of it in ``drc``. Its figures
are the top's first rows in ``runs/signoff.csv``: 28,825 synthesized cells,
318.7 mm of signal wire, 35,109 timed endpoints, and 242.3 mW on the
workload run, in which each partition copy counts with its own run's
52.9 mW and the SRAMs with their stated figures.

What the misses come from
-------------------------

* Setup at SS, 10 endpoints: the level 6 SRAM's address comes from the
  hand-off arbiter through 12 hold buffers (``hold*``, BUFx2) that the
  clock tree step's repair added; that repair gives the SRAMs' inputs
  58 ps of extra hold uncertainty. The SRAM's clock pin takes 115 ps of wire and 289 ps of slew from its clock
  buffer, which the tree step placed beside the tree net's driver, 123.5 um
  away. At global routing the whole layout read +2.5 ps of setup with
  estimated wires.
* Hold, one endpoint in each corner and mode: ``scan_in[8]`` straight to
  chain 8's first scan input, whose port has a 0 ps minimum budget.
* Port skew at SS: 173 of the 175 registers on port paths are over; the
  worst are the ingress registers, on the ingress clock gate's branch,
  clocked about 70 ps before the mean of all registers.
* Clock pin slew at TT, 24 pins: the repair trial's search at SS found
  such pins on two nets next to the clock port, on two upper tree nets and
  on one leaf of the report merge's gated branch.
* Electrical: ``test_mode``'s net from its port to two NOR2 gates has no
  buffer. The flow's repair leaves it alone while the constraints hold
  the port at 0.
* Static drop: the analysis takes each partition as one node drawing its
  own run's 52.9 mW, and the worst node is that node. The project's own map
  of the same layout (``make ir-map-sme``, 1.25 x full load, partitions'
  nodes left off) reads 1.46% on VDD and 1.14% on VSS at the worst cell.

The repairs for the clock, electrical and hold misses were tried on this
layout and are in ``runs/coati_sme_backend.rst``, section Last repair on
the routed top (trial). None of them is in the layout that was run.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (``make coati_sme-four-state``)
     - pass: ``s_axis_tready`` and ``m_axis_tvalid`` known from reset cycle
       4, ``m_axis_tlast`` 1 throughout
   * - Scan shift (``make coati_sme-scan-shift``)
     - pass: all ten chains intact (eight partition chains of 1,219 and
       1,220 flops, chain 8 of 8,208, chain 9 of 100), 8,508 shift cycles
       in Icarus, 52 minutes
   * - Flat timing across the hierarchy (``make flat-timing``)
     - fail: func SS setup -97.9 ps (partition 2's ``report_valid`` to the
       report merge's clock gate enable), func FF hold -24.9 ps (the
       hand-off arbiter to partition 2's ``handoff_valid``), scan_shift SS
       setup -258.4 ps (``scan_en`` to a partition clock gate's SE) and
       hold -24.6 ps (``scan_in[8]``); the partitions alone: setup +81.8 ps
       (SS), hold +9.7 ps (FF)
   * - Clock insertion at SS, flat
     - top flops 468 to 635 ps (166 ps), with the partitions' flops 468 to
       676 ps (208 ps); ``egress_clk`` 155 to 167 ps
   * - SLVT share (``make vt-share``)
     - pass: 7.3% of 34,596 top logic cells, 7.45% with the four partitions
   * - Final floorplan (``make check-final-floorplan``)
     - pass at both levels
   * - Bump feed points on the final layout (``make check-bumps``)
     - pass
   * - Power ratios (``make power-ratios``)
     - fail: random payload 51.3% of 20.3 mW full load; idle 14.3%
   * - IR maps (``make ir-map-sme``)
     - ``runs/coati_sme_ir_vdd.png``, ``runs/coati_sme_ir_vss.png``, 1.46%
       and 1.14% at the worst cell (estimates)

The partition's clock pins were hung 35 ps late (partition 2) and 62 ps
early (partition 3) against the top's mean by the tree step on this build,
where the earlier build landed them within 22 ps; flat timing's misses
across partition 2's edge follow from that.

.. image:: coati_sme_routed.png
   :width: 60%
