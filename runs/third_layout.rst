Third top layout
================

This run rebuilt the top from its floorplan with a revised clock tree and
repair, routed it and signed it off. The lane is the second run's (its
scripts and views are unchanged, and its ``signoff`` report stands). It
answers the second run's open clock rows (design review P8 to P13) and the
router's stall over the first SRAM stack.

How it ran
----------

The top was built by ``make`` in a build folder that held the second run's
synthesis and lane, so synthesis did not run again. The scripts that built
each stage are those of commit ``456f468``:

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``50d3c6a``
     - the top places the lane's LVT tap cell
   * - ``0ab1b02``
     - clock tree: wide rule, head tap, SRAM roots at the stacks, group split,
       flop target from the latest group
   * - ``456f468``
     - repair: clock wires at M6 values on placement parasitics, AXI phase
       hold on global routes only, BIST setup repair without buffer removal,
       slew repair with 25% margin on global routes

Global route and the repair sessions ran three times. The first pass, with
the repair of ``0ab1b02``, added 3,211 hold buffers at FF (see Repair). The
second, with the clock wire setting, stopped in the BIST SS session with
GRT-0228 when setup repair removed the hold buffers of the ``axi_phase``
input inside the incremental route. The third, with ``456f468``, ran
through, and the detailed route, final stage and ``signoff run`` on ``tbr``
followed, with the project's checks beside it.

Stages
------

Flow figures are each stage's own report at SS with the functional SDC.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - clock tree
     - not timed
     - not timed
     - not timed
     - clock nets only
     - not routed
     - 33,411 logic instances, 741 clock buffers
   * - global route, after functional repair
     - -37.7 (``scan_in[39]`` into lane 7)
     - -100.1
     - +4.8 (SS)
     - 0, 66 s
     - not routed
     - 35,769 logic instances, 1,239 hold buffers
   * - after every mode and corner
     - 0 at FF; -21.3 in ``mbist`` at SS
     - -21.3
     - +4.7 (func, FF) to +36.4 (shift, SS)
     - 0
     - not routed
     - 37,525 logic instances, 2,985 hold buffers
   * - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 52 router violations after 7 passes (46 min)
     - 74,136 um2 with macros
   * - ``signoff``
     - -26.1
     - -113.6
     - -8.4 (func, FF), -35.3 (shift, FF)
     - 0
     - 22 deck markers, 52 routing faults
     - die 138,978 um2

Clock tree
----------

The trunk, tap, feed and group root nets now take a rule of three times the
minimum width on M4 to M7. On global routes of the clock nets the column
taps arrive at 289.7 to 300.5 ps at SS (second run: 353.0 to 357.7 ps), and
the head tap at 295.8 ps. The split buffer is a ``BUFx16f`` (48.2 ps of
slew), and tap 0, which now leaves the head and SRAM roots to the head tap,
drives at 51.7 ps (second run: 63.3 ps). The flop target came from the
latest top group (553.8 ps), so the lane pins were padded to 418.7 ps.

.. code-block:: text

   Clock groups: 65, of which 41 clock gates, 935 of 935 sinks
   Clock group head_south_outer_a       274 sinks
   Clock group head_south_outer_b       274 sinks
   Targets: top flops 553.8 ps, lane pins 418.7 ps

On those routes the top's groups arrive within 544.8 to 562.4 ps, the lane
pins within 412.7 to 428.4 ps and the SRAM groups at 455.2 to 462.3 ps,
91.5 to 98.6 ps ahead of the target (second run: 19.9 to 70.3 ps).

The routed layout does not keep that balance. ``scripts/flat_clock.tcl``
reads the lane flops at 579.8 to 621.1 ps at SS and the top's flops at
538.8 to 625.1 ps. The padding buffers stand on their group roots and their
short nets are not routed when the groups are measured, so they read as no
wire. Lanes 4 and 5 carry five pads and arrive about 30 ps later than lanes
with two or three. An attempt to route the pads within the clock stage
(``global_route -start_incremental`` around the padding rounds) stopped
with a crash in the legalizer's callback to the router.

Repair
------

Placement parasitics now estimate clock wires at M6 values. With the
platform's 51 ohm/um the wide clock nets read up to 120 ps slow at FF, and
the FF session added 3,211 hold buffers where 820 endpoints missed on
global routes. The hold buffers fell from 5,025 to 2,985. The ``axi_phase``
input took 8 to 15 hold buffers on placement parasitics in every earlier
run (setup -222.9 ps at sign-off); it is now left to the pass on
global-route parasitics and does not appear among the failing paths.

Detailed route
--------------

The router fell from 15,629 violations to 52 in seven passes (2,021,
1,245, 134, 79, 55, 52). The stall over ``u_fifo_0.u_sram_0`` of the
second run is gone; with half the hold buffers the strip beside the first
SRAM stack is no longer crowded. Of the 52, 48 are RECTONLY faults on M4
and M5 where the triple-width clock wires meet their vias, and the router
does not clear them.

Sign-off
--------

The first ``signoff run`` on ``tbr`` gave SIGNOFF FAIL, 22 passed; failed
routing, drc, lvs and record; open ir, slack, clocks and electrical. The
``lvs`` failure was only the pending rows of the second run, which no
longer fail: the 1,088 untapped n-wells and the 17 shorts are gone. With
``signoff/pending`` rewritten from that run, ``signoff run --record`` on the
same layout gave SIGNOFF OPEN, 23 passed, every miss on a pending row, and
renewed ``runs/signoff.csv``. The flat IR check at 1.25 times the workload
power (208.8 mW) read 2.542% on VDD and 2.146% on VSS, both at
``clkbuf_1_0__f_clock_root_sram_2`` (maps ``runs/ir_*_tbr_third.png``).

.. code-block:: text

   FAIL  drc   rule/M4.AUX.3: 6 of 'M4 may not bend' at (81.43, 141.98) ...
               rule/M5.AUX.3: 12 of 'M5 may not bend' at (426.72, 147.65) ...
               rule/M5.S.2: 2 at (1.50, 0.25), (1.50, 0.23)
   OPEN  slack setup/func/SS: -0.02611 ns, u_axi.committed to u_fifo_3.head_data[10]; 12 of 21794
               hold/func/FF: -0.008382 ns; 75 endpoints
               hold/shift/FF: -0.035322 ns, s_axi_wstrb[0] to u_axi.w_strobe_q[0]; 124 endpoints
   OPEN  ir    drop/VDD: 2.0724 % (at most 2), 14.5 mV at clkbuf_1_0__f_clock_root_sram_2
   OPEN  clocks slew/func/TT: 80.411 ps, u_retire.g_buffer[0].due_data[66] CLK; 2 of 9209 pins

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - second run
     - third layout
   * - setup, SS
     - -222.9 ps, 221 endpoints
     - -26.1 ps, 12 endpoints
   * - hold, func FF / shift FF
     - -10.1 / -52.8 ps
     - -8.4 / -35.3 ps
   * - slew pins over 320 ps
     - 138, worst 417.9 ps
     - 20, worst 356.1 ps
   * - clock pins over 60 ps at TT
     - 1, 86.5 ps
     - 2, 80.4 ps
   * - top IR, VDD
     - 2.079%
     - 2.072%
   * - router faults / shorts
     - 354 / 137
     - 52 / 0
   * - DRC deck markers
     - 26
     - 20
   * - LVS wells / shorts
     - 1,088 / 17
     - 0 / 0
   * - hold buffers
     - 5,025
     - 2,985
   * - flat insertion, SS
     - 619.4 ps
     - 625.1 ps
   * - flat skew, SS / TT / FF
     - 117.8 / 89.4 / 77.5 ps
     - 86.3 / 78.9 / 75.3 ps
   * - flat clock slew, SS
     - 153.9 ps
     - 140.9 ps (SRAM ``wclk``)
   * - flat setup / hold
     - -202.1 / -10.1 ps
     - -26.1 / -8.4 ps (func), -14.6 ps (shift, FF)
   * - unannotated / partly annotated drivers
     - 16 / 3,199
     - 0 / 0

The flat figures of the second run were read with the lanes' SPEFs before
the top's, which dropped the lane part of every boundary net; the third
layout's are read with the corrected order (``9fab6b4``).

Flow against sign-off
---------------------

The flow's final report timed the top on the parasitics that
``extract_parasitics`` leaves in the session. Those put the top's flops at
about 330 ps at SS, where the SPEF that the same step writes, read back,
gives about 600 ps, as sign-off reads. The SPEF itself is the one that
sign-off extracts (the files differ only in date and divider).
``top_final.tcl`` now reports on the SPEF read back. On this layout the
flow's timing then matches sign-off's setup (-26.1 ps) and functional hold
(-8.4 ps) exactly. In shift mode at FF a repair session on the same SPEF
and SDC still reads -0.6 ps where sign-off reads -35.3 ps at the AXI inputs;
that difference is not traced.

An ECO session on the routed database (extraction, SPEF read back,
repair, incremental global and detailed route) was tried on this layout by
hand; its script is not kept. Its detailed route started
from about 477,000 violations, as if every net were new, and was stopped.
A second try, with the saved global routes loaded first, found nothing to
repair in shift mode at FF, for the reason above. No ECO was applied.

Balance on the full global route
--------------------------------

A balance step was tried on the third layout's clock tree at the end of the
global-route stage, not routed further: it walked each group root's tree to
its sinks, measured them on the full global route, changed the pads by the
offset from the clock stage's targets (553.8 ps for flops, 418.7 ps for lane
pins, 463.8 ps for SRAMs) and routed the change incrementally.

.. list-table::
   :header-rows: 1

   * - groups at SS, global routes
     - before the step
     - after one round
   * - top flop and gate groups
     - 560.6 to 599.6 ps
     - 532.3 to 569.9 ps
   * - lane pins
     - 451.1 to 467.5 ps
     - 396.2 to 414.7 ps
   * - SRAM groups
     - 480.5 to 485.3 ps
     - 436.8 to 445.8 ps

A second round of changes stopped the next parasitic estimate with EST-0104
(inconsistent parasitics state), so one round is all that ran. After the
step, the hold pass on global routes read -89.2 ps at the ``axi_phase``
input at SS, even with the SDC read again, and would put hold buffers back
on that input. The step was not adopted; the cause of that hold figure is
not traced.

Not done
--------

- The 48 RECTONLY faults and 18 bends come from the wide rule on M4 and
  M5. With the rule on M6 and M7 only, the far clock gates arrived 50 ps
  later on global routes (``u_retire.g_buffer[0].g_entry[0]`` at 610 ps
  against 556 ps), so that version was not routed.
- The clock and reset pins moved clear of the first M5 strap (x 2.2 um)
  and per-macro clock buffers for the SRAMs were written but not built.
- ``signoff run --release`` was not rerun on this layout, and the lane
  was not signed off again (its scripts and views are unchanged).
