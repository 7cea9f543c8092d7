Fifth top layout
================

This run rebuilt the top from its placement with a reworked clock stage and
a revised ECO stage. The lane, the synthesis, the floorplan and the
placement are the fourth layout's (their scripts are unchanged). It answers
two open items of the fourth layout: the clock-path slew of the tree
builder's trees, and the RECTONLY faults and bends of the wide clock wires
on M4 and M5.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``4af5d7d``
     - clock stage: slew repair on the clock nets' global routes, a buffer
       beside each lane pin, one driver per branch at the split, a
       ``BUFx16f`` per SRAM macro, the wide rule on M6 and M7 only, and M5
       held back along the trunk's climb
   * - ``d788196``
     - ECO: flop target under a 560 ps ceiling, padding added to early
       groups, hold buffers taken off the ``axi_phase`` input while it
       misses setup

The clock stage ran five times before the version that was kept, each
judged on its own global routes of the clock nets (see Clock stage). The
first ECO run on the routed database was stopped before its detailed route
and run again with the ceiling (see ECO).

Stages
------

Flow figures are each stage's own report at SS with the functional SDC,
on global-route estimates up to the first detailed route and on the
extracted SPEF read back after it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - instances
   * - clock tree
     - not timed
     - not timed
     - clock nets only
     - not routed
     - 33,397 logic, 799 clock buffers
   * - global route, functional repair
     - +4.3
     - +0.7 (SS)
     - 0 after 11 extra passes
     - not routed
     - 36,112 logic, 1,660 hold buffers
   * - after every mode and corner
     - -13.8 (mbist, lane 6 to ``scan_out[33]``)
     - +3.6 (func, FF)
     - 0
     - not routed
     - 38,355 logic, 3,877 hold buffers
   * - first detailed route, extracted
     - -61.4
     - +16.8 (SS)
     - 0
     - 1 after 6 passes (15,857 in the first), 60 min
     - 38,355 logic
   * - ECO sessions
     - -9.4 (``u_fifo_3.head_data[6]`` to ``u_merge.key_q[30]``)
     - +13.0 (SS); -7.6 (func, FF) at the ``axi_phase`` input
     - 0
     - not routed
     - 38,376 logic
   * - ECO detailed route, final report
     - -14.2 (``u_fifo_2.head_valid`` to ``u_fifo_1.u_sram_3``)
     - +18.8 (SS)
     - 0
     - 21 after 6 passes (15,914 in the first), 63 min
     - 38,410 logic, 3,911 hold buffers

Clock stage
-----------

On the fourth layout's route, 246 pins of the top's clock tree read more
than the 60 ps clock-path limit at SS. The tree builder takes its slew
limit from the buffers' Liberty (320 ps), and it kept the same tree when it
was given 60 ps with ``cts::set_max_char_slew`` and M4 wire values, so
that was dropped. The stage now measures every clock driver's loads on the
clock nets' global routes, gives a driver the next size where they exceed
50 ps, and hands the far half of a largest tree or tap buffer's loads to a
copy of itself. Four rounds upsized 58, 12, 9 and 9 drivers and split 0,
12, 15 and 10, and left 9 drivers over 50 ps. The tap and lane roots now
reach the lane pins through a buffer beside each pin, each branch has its
own driver at the split, and each SRAM macro a ``BUFx16f``.

The trunk rule keeps double spacing on M4 to M7 but widens only M6 and M7.
The global router has no layer range for one net, so three ways to keep the
trunk on M6 and M7 were tried at this stage:

- Typing the nets below the group roots as signal nets, with the clock
  range on M6 and M7. The global router types every net of the timer's
  clock network as a clock net again when it starts (``initClockNets``),
  so the tree builder's nets were held on M6 and M7 too, and the full
  global route was still in its overflow passes (15 of 50) when it was
  stopped.
- A strip of M4 held back along the centerline, 0.57 um each side: the
  trunk ran on M4 one gcell beside it. At 2.5 um each side it ran at the
  strip's edge, and the router's table showed M4's derated resources at
  3.5 times the original (``Resource Reduction -254.68%``), so that global
  route was stopped too.
- A strip of M5 along the climb from the port, kept: both climb nets route
  on M7.

With the rest of the trunk left to the router, its east run and the west
branch take M4 at the minimum width, and the taps come at 307.5 to
332.7 ps, 20 to 45 ps later than on the first try (283 to 289 ps). The flop target came out at
550.9 ps and the lane pins at 415.8 ps (fourth layout: 549.1 and 414.0 ps).

ECO
---

On the first detailed route the ECO measured the groups at 532.5 to
602.5 ps. One clock gate (``gate_17``) reaches 574.2 ps with its one
padding buffer off, and the ECO as committed then would have padded every
group, the lanes too, to that arrival. The first run was stopped before its
detailed route, and the ECO now keeps the target under the clock stage's
560 ps ceiling, adds padding to early groups as it takes it off late ones
(27 removed, 9 added) and leaves a group that cannot come down to 560 ps
late. Eleven hold buffers that the global-route hold repair had put on the
``axi_phase`` input left -25.2 ps of setup at SS; the ECO took two off
(+10.5 ps), and its hold at FF then read -7.6 ps. With the input's window
of 0 to 600 ps, the register's clock 75 ps ahead of the budget reference at
SS, and cells about twice as slow at SS as at FF, each buffer trades 16 ps
of setup for 8 ps of hold, so no buffer count meets both.

Sign-off
--------

The first ``signoff run`` on ``tbr`` (not recorded) gave SIGNOFF FAIL,
25 passed; failed routing, drc, lvs, slack and clocks. Hold and the
clock-pin slew now pass, so the pending rows for them, and the M5 bend row,
failed as stale; the rest are this layout's misses:

.. code-block:: text

   FAIL  drc          rule/M6.AUX.3: 8 of 'M6 may not bend' at (97.40, 144.35) in tbr ... and 5 more
                      rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (97.26, 146.54) in tbr
                      rule/M4.AUX.3: 4 of 'M4 may not bend' at (55.64, 91.80) in tbr, (438.85, 153.10) ...
   FAIL  lvs          shorts: 3 shorts: VDD to _15006__tree_0_4_net, VSS to net7473,
                      clock_root_gate_24_net to clock_root_head_north_inner_net to net15292 to net9804
   FAIL  routing      shorts: 5 shorts ... clock_root_gate_24_net to clock_root_head_north_inner_net on M6 at 99.588 144.560 um ...
                      rules/Metal_Spacing/M6: 8, rules/Short/M6: 4, rules/Short/M4: 2 ...
   FAIL  slack        setup/func/SS: -0.014155 ns, u_fifo_2.head_valid$_SDFF_PN0_/QN to u_merge.key_q[15]$_DFF_P_/D; 16 of 21794 endpoints miss
   PASS  ir           drop/VDD: 1.379 % (at most 2), 9.65 mV at clock_leaf_u_fifo_2_u_sram_1_u_macro
                      drop/VSS: 1.426 % (at most 2), 9.98 mV at clock_root_gate_34
   PASS  clocks       slew/func/TT: 54.359 ps (at most 60), u_filter.clip_edges_q[107]$_DFF_P_/CLK; 0 of 9209 pins over
   PASS  slack        hold/func/FF: 0.001963 ns, axi_phase to axi_phase_q$_DFF_P_/D

The router's shorts are new: the fourth layout was LVS clean. Three of the
five sit on M6 beside the head tap, between the wide root nets of
``gate_24`` and ``head_north_inner`` and two signal nets, and the two on M4
join VDD and VSS to signal nets. ``signoff/pending`` was rewritten from this
run, and ``signoff run --record`` on the same layout then gave SIGNOFF
OPEN, 25 passed, open routing, drc, lvs and slack, every miss on a pending
row. It renewed ``runs/signoff.csv``.

Own checks
----------

``scripts/flat_clock.tcl`` on this layout reads 628.5 ps of insertion
delay at SS (latest ``u_filter.clip_edges_q[120]``), 92.8 ps of skew, and
177.5 ps of clock-path slew at ``clkbuf_leaf_6_u_filter.clip_clk/A``. The
lanes' flops now arrive at 554.9 to 573.1 ps (fourth: 566.0 to 600.4). On
the top alone, read on the final SPEF at SS, 79 clock pins are over 60 ps
(fourth: 246). The worst are the leaf inputs of the filter's clip group and
the merge's output group, 136 to 178 ps: the clock stage measured those
nets on global routes of the clock nets alone, where they stayed under
50 ps, and the full route lays them much longer. ``scripts/flat_timing.tcl``
reads -14.2 ps of setup at SS (18 endpoints, ``u_fifo_2.head_valid`` to
``u_merge.key_q[14]``) and meets hold in every mode (worst +3.2 ps at FF).
Scan shift passes through all 40 chains. ``scripts/flat_ir.tcl`` at
1.25 times the workload power (209.6 mW) reads 1.674% on VDD, at the
``BUFx16f`` beside ``u_fifo_2.u_sram_1``, and 1.769% on VSS, at
``clock_root_gate_34`` by the first column's tap (maps
``runs/ir_*_tbr_fifth.png``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - fourth layout
     - fifth layout
   * - setup, SS (``signoff``)
     - -13.0 ps, 1 endpoint
     - -14.2 ps, 16 endpoints
   * - hold, every mode and corner (``signoff``)
     - -7.3 ps (func FF), -7.4 ps (shift FF), at ``axi_phase``
     - met, +2.0 ps at ``axi_phase`` (FF)
   * - clock pins over 60 ps at TT (``signoff``)
     - 2, 90.9 ps
     - none, 54.4 ps
   * - top IR, VDD / VSS
     - 1.223% / 1.333%
     - 1.379% / 1.426%
   * - flat IR at 1.25 times, VDD / VSS
     - 1.488% / 1.653%
     - 1.674% / 1.769%
   * - router faults after the last route
     - 60 (60 RECTONLY)
     - 21 (5 shorts)
   * - DRC deck markers
     - 24 (M4 and M5 bends)
     - 13 (8 M6 bends, 1 V5, 4 M4 bends)
   * - LVS
     - clean
     - 3 shorts
   * - flat insertion, SS
     - 620.6 ps (lanes up to 600.4 ps)
     - 628.5 ps (lanes up to 573.1 ps)
   * - flat skew, SS / TT / FF
     - 98.7 / 90.8 / 84.2 ps
     - 92.8 / 85.8 / 84.9 ps
   * - flat clock-path slew, SS
     - 164.7 ps, 246 pins of the top's tree over 60 ps
     - 177.5 ps, 79 pins over 60 ps
   * - flat setup / hold
     - -31.1 ps / +1.7 ps
     - -14.2 ps / +3.2 ps
   * - hold buffers, logic instances
     - 3,651, 38,179
     - 3,911, 38,410

Not done
--------

- The clock slew repair runs on global routes of the clock nets alone. The
  nets that the full route lays longer are not seen; the repair belongs
  after the full global route or in the ECO, on extracted parasitics, too.
- The wide M6 and M7 wires of the group roots crowd at the head tap
  (x 95 to 100 um), where the router left its violations and the deck its
  M6 bends.
- The ``axi_phase`` input cannot meet both setup at SS and hold at FF by
  buffering. Its register needs a clock from an earlier branch.
- The hand-off views, formal, ``signoff run --release`` and the lane were
  not run again. The flat IR failure case first failed because the record
  run had emptied ``build/signoff/tbr`` under it; run again after the
  record's power check, it failed as expected on the off-grid bump.
