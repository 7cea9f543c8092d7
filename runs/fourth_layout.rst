Fourth top layout
=================

This run rebuilt the top from its floorplan with three changes to the flow
and added an ECO stage that repairs the routed database on its extracted
parasitics. The lane is the second run's (its scripts and views are
unchanged, and its ``signoff`` report stands). It answers the third
layout's open items: the SRAM clock slew, the ``rst_n`` pin beside the first
M5 strap, the shift-mode hold at the AXI inputs that the flow did not see,
and the clock groups that arrive late once the padding is routed (design
review P14).

How it ran
----------

The top was built by ``make`` in a build folder that held the second run's
synthesis and lane, so synthesis did not run again.

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``1aa9395``
     - one ``BUFx6f`` beside each SRAM macro's clock pins; clock and reset
       pins from x 2.2 um
   * - ``aa3a942``
     - the shift repair sessions time the AXI registers through their clock
       gate
   * - ``684ad0b``
     - the ECO stage (``top_eco.tcl``, three sessions) and a detailed route
       of every net after it (``top_eco_route.tcl``)

The stages from the floorplan to the first detailed route ran once. The
ECO stage ran twice on that route: the first version also took clock
drivers a size up, and its result was not kept (see First ECO).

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
     - 33,425 logic
   * - global route, functional repair
     - -62.0 (clock gate ``u_retire.g_buffer[0].g_entry[0]``)
     - +0.9 (SS)
     - 0
     - not routed
     - 35,847 logic, 1,346 hold buffers
   * - after every mode and corner
     - 0 at FF and in shift
     - +10.4 (shift, FF)
     - 0
     - not routed
     - 38,042 logic, 3,512 hold buffers
   * - first detailed route, extracted
     - -22.5, 13 slew pins over 320 ps
     - +17.5 (SS), -8.9 (func, FF)
     - 0
     - 90 after 7 passes (87 RECTONLY), 52 min
     - 38,042 logic
   * - ECO sessions
     - +5.4
     - +6.1 (SS); -7.0 (func, FF) and -11.8 (shift, FF), both at the
       ``axi_phase`` input
     - 0
     - not routed
     - 38,179 logic, 3,651 hold buffers
   * - ECO detailed route, final report
     - -17.9 (``mc_valid`` into the clock gate ``u_receiver.u_flit_gate``)
     - +13.2 (SS)
     - 0
     - 60 after 7 passes (60 RECTONLY), 53 min
     - 38,179 logic, 74,203 um2 with macros

Clock stage and repair
----------------------

Each SRAM group root now drives a ``BUFx6f`` beside each macro's two clock
pins. The clock stage measured the flop groups at 540.1 to 557.8 ps, the
lane pins at 406.3 to 412.4 ps and the SRAM groups at 449.7 to 467.8 ps on
global routes of the clock nets (targets 549.1 and 414.0 ps).

The clock and reset pins start at x 2.2 um. ``clk`` and ``rst_n`` sit
between the first M5 straps and the AXI pins, but ``s_axi_aresetn`` and
``axi_phase`` land inside the AXI pin range, one track from their
neighbours. Neither detailed route reported a fault there.

In shift mode the flow now sets the AXI clock gate's ``SE`` pin to 0 in its
own sessions, so that OpenSTA passes the clock edge and times the AXI
registers as ``signoff`` does (``doc/constraints.rst``). The shift repair
sessions then mended the AXI inputs' hold on global routes: the ECO's shift
session at FF found no other endpoint below its margin than ``axi_phase``.

ECO on the routed database
--------------------------

The ECO stage times the routed top on its own extraction, read back from
SPEF. Nets that share an instance's name (the flow's clock and scan-enable
buffers name their output nets after themselves) are renamed first: the
SPEF reader otherwise takes their nodes for instance pins and drops their
parasitics, and on the third layout's route the setup figure read -13.9 ps
instead of ``signoff``'s -26.1 ps.

The functional session at SS measures every clock group below its root on
those parasitics. On the first route the padded groups arrived later than
the clock stage had measured, group means up to 603.4 ps against the
549.1 ps target (a lane counts at its pin plus its own 135.1 ps). The ECO set the flop
target to the latest arrival that any group reaches with all its padding
off, 566.3 ps (``u_filter.u_record_gate``, no padding), and took off 43
padding buffers. It then repaired 35 slew violations with 38 buffers and 28
setup endpoints (3 buffers, 23 cells resized), and added 3 hold buffers.
Two FF sessions, in the functional mode and in shift, added 117 and 19 hold
buffers with the ``axi_phase`` input held out.

A detailed route that keeps the unchanged nets' wires and routes only the
ECO's nets was tried on the third layout: within its first pass it reported
1.5 million violations, and it was stopped. The ECO therefore clears every
signal wire and routes the whole top again from the global routes, which
the ECO sessions updated for the nets they changed. That route is a new
solution, and timing moves with it: setup went from +5.4 ps in the ECO's
view to -17.9 ps at one clock gate enable, and the groups' means moved by
up to 20 ps.

First ECO
~~~~~~~~~

The first version of the ECO also took every clock driver whose sinks saw
more than 57 ps of slew at SS one size up, in three rounds (92 drivers,
most of them the upper levels of the gated groups' trees, to ``BUFx16f``
and ``BUFx24``). After the new detailed route those groups arrived far
later and spread wider: the filter's record group at 567.9 to 639.5 ps and
the clip group at 559.2 to 644.2 ps, where the ECO had measured 561.8 and
582.5 ps. The final report read -16.2 ps of setup at the ``axi_phase``
input, which the FF session had given three more hold buffers, and -30.9 ps
of hold at SS into ``u_filter.out_data``. That result was not signed off.
The second version drops the resizing and leaves ``axi_phase`` alone.

Sign-off
--------

``signoff run --record`` on ``tbr`` gave SIGNOFF FAIL, 23 passed; failed
ir, drc and electrical, open routing, slack and clocks. The three failures
are pending rows of the third layout that nothing fails under any more:
the VDD drop, the M5 spacing faults at ``rst_n`` and the slew pins.
``signoff/pending`` was rewritten from this run, and a second ``signoff run
--record`` on the same layout gave SIGNOFF OPEN, 25 passed, open routing,
drc, slack and clocks, every miss on a pending row. It renewed
``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  ir           drop/VDD: 1.2231 % (at most 2), 8.56 mV at wire11649
                      drop/VSS: 1.333 % (at most 2), 9.33 mV at clock_root_gate_34
   FAIL  drc          rule/M4.AUX.3: 12 of 'M4 may not bend' at (62.26, 87.07) ...
                      rule/M5.AUX.3: 12 of 'M5 may not bend' at (83.18, 143.34) ...
   OPEN  slack        setup/func/SS: -0.01299 ns, mc_valid to u_receiver.u_flit_gate.u_cell/ENA; 1 of 21794
                      hold/func/FF: -0.007312 ns, axi_phase to axi_phase_q$_DFF_P_/D; 1 of 21792
                      hold/shift/FF: -0.007404 ns, axi_phase to axi_phase_q$_DFF_P_/D; 1 of 21792
   OPEN  routing      rules/Rect_Only/M4: 30, rules/Rect_Only/M5: 30
   OPEN  clocks       slew/func/TT: 90.85 ps (at most 60), u_retire.g_buffer[0].due_data[66]$_DFF_P_/CLK; 2 of 9209

The project's own checks ran on the same layout. ``scripts/flat_clock.tcl``
reads 620.6 ps of insertion delay at SS (latest
``u_filter.clip_edges_q[134]``), 98.7 ps of skew and 164.7 ps of clock-path
slew at ``clkbuf_leaf_6_u_filter.clip_clk/A``. That leaf's driver,
``clkbuf_1_1__f_u_filter.clip_clk``, drives six leaves over a net of 191 um
(113 um of it on M5), so the filter's clip group spreads from 541 to 621 ps
inside itself. The SRAM clock pins are no longer the worst. Flat timing
passes hold in every mode and corner (worst +1.7 ps at FF) and misses setup
by 31.1 ps at SS on the path from lane 5 to ``scan_out[29]``. Scan shift
passes through all 40 chains, and LVS stays clean with the moved pins.

The flat IR check at 1.25 times the workload power (209.0 mW) read 1.488%
on VDD and 1.653% on VSS, both by ``clock_root_gate_34`` at the first
column's tap (maps ``runs/ir_*_tbr_fourth.png``). The SRAM group's clock
buffers between the stacks, the hot spot of the third layout, are gone: a
``BUFx6f`` per macro replaces the tree builder's cluster there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - third layout
     - fourth layout
   * - setup, SS (``signoff``)
     - -26.1 ps, 12 endpoints
     - -13.0 ps, 1 endpoint
   * - hold, func FF / shift FF (``signoff``)
     - -8.4 ps, 75 endpoints / -35.3 ps, 124
     - -7.3 ps / -7.4 ps, 1 endpoint each (``axi_phase``)
   * - slew pins over 320 ps
     - 20, worst 356.1 ps
     - none
   * - clock pins over 60 ps at TT
     - 2, 80.4 ps
     - 2, 90.9 ps
   * - top IR, VDD / VSS
     - 2.072% / 1.666%
     - 1.223% / 1.333%
   * - flat IR at 1.25 times, VDD / VSS
     - 2.542% / 2.146%
     - 1.488% / 1.653%
   * - router faults
     - 52 (48 RECTONLY)
     - 60 (60 RECTONLY)
   * - DRC deck markers
     - 20 (2 at ``rst_n``)
     - 24 (bends only)
   * - flat insertion, SS
     - 625.1 ps
     - 620.6 ps
   * - flat skew, SS / TT / FF
     - 86.3 / 78.9 / 75.3 ps
     - 98.7 / 90.8 / 84.2 ps
   * - flat clock-path slew, SS
     - 140.9 ps (SRAM ``wclk``)
     - 164.7 ps (``u_filter.clip_clk`` leaf)
   * - flat setup / hold
     - -26.1 / -8.4 ps (func), -14.6 ps (shift, FF)
     - -31.1 ps / +1.7 ps
   * - hold buffers, logic instances
     - 2,985, 37,525
     - 3,651, 38,179

Not done
--------

- The wide clock rule still leaves RECTONLY faults and bends on M4 and M5.
  The trunk's horizontal runs lie on M4 (the third layout's split net had
  200 um there), and the global router offers no layer range per net to
  hold the trunk on M6 and M7, where the rule could stay wide.
- The clock tree builder's upper levels in the gated groups run long: the
  clip group's 191 um net sets both the insertion delay and the clock-path
  slew, and skew rose to 98.7 ps. The next step is a limit on the wire
  between the builder's buffers in those groups, or a repeater run to each
  gated group as the flop groups have.
- The whole-top route after the ECO is a new routing solution, so the ECO's
  own figures do not carry over exactly (+5.4 ps of setup in its view,
  -13.0 ps at sign-off). A route that keeps the unchanged wires was not
  made to work.
- ``axi_phase`` misses hold by 7.4 ps at FF because the ECO leaves it alone;
  one hold buffer there would cost about 28 ps of its setup at SS, which the
  flow cannot weigh in a one-corner session.
- ``signoff run --release`` was not rerun, and the lane was not signed off
  again (its scripts and views are unchanged).
