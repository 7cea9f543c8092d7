Second complete sign-off run
============================

This run rebuilt both levels in a clean clone with an empty ``build/`` and
signed them off. It is the closing run of the revised outline, clock tree
and grid.

How it ran
----------

The clone started at commit ``2f96326`` with ``make lane-final
lane-views``, which rebuilt the lane from synthesis, since its SDCs had
gained the clock-path slew limit. ``make -j 3 signoff`` then built the top.
Global route showed two faults (``runs/top_repair_routes.rst``), and each
fix was committed and pulled into the clone, where make redid the stages
whose scripts had changed:

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - top stages built from it
   * - ``c248c93``
     - pins, lane pin slew limit, repair on saved routes
     - synthesis, floorplan, grid, scan swap
   * - ``d3ac05c``
     - scan_out buffers beside their ports
     - placement
   * - ``b659494``
     - clock nets above the leaves on M4 to M7
     - clock tree, global route and the repair sessions
   * - ``2d726af``
     - ``make signoff`` runs the lane before the top
     - nothing (Makefile only)
   * - ``d771e2f``
     - detailed route stops after six passes
     - detailed route and everything after it

No stage's inputs changed after the stage was built, so the databases are
those that ``make`` builds from ``d771e2f``. The make process was stopped
during the first detailed route to reorder the sign-off steps, and that
route was stopped after eleven passes (see Detailed route). The rest ran by
hand in the order of ``make signoff``: ``signoff run`` on ``cull_lane``
while the top was routed, then ``make handoff`` (which routed the top
again), ``signoff run`` on ``tbr``, and the project's checks. Those that read only the final
layouts (``scan-shift``, ``own-checks``, ``formal``) ran beside the top's
``signoff`` run, and ``flat-ir``, ``ir-maps`` and ``handoff-power`` after
it, since they read its power report.

Stages
------

Flow figures are each stage's own report at SS with the functional SDC
(test inputs held by case analysis).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - cull_lane
     - final (flow report)
     - +77.5
     - 0
     - +13.2 (SS)
     - not printed
     - 0 router violations
     - 4,566 um2 of cells, 60% utilization
   * - cull_lane
     - ``signoff``
     - +20.8
     - 0
     - +7.6
     - not printed
     - 0
     - 4,533.8 um2 of cells, die 8,001.5 um2
   * - tbr
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 33,413 logic instances, 749 clock buffers
   * - tbr
     - global route, before repair
     - -756.5
     - -19,912
     - -136.6 (SS)
     - 0 after 11 passes, 56 s
     - not routed
     - 73,765 um2 with macros
   * - tbr
     - global route, after functional repair
     - -10.1 (``axi_phase`` input)
     - -11.6
     - +5.2 (SS)
     - 0
     - not routed
     - 35,511 logic instances, 1,721 hold buffers
   * - tbr
     - after every mode and corner
     - 0 at FF; -22.4 in ``mbist`` at SS
     - 0
     - +4.9 (func, FF) to +36.5 (shift, SS), each in its own session
     - 0
     - not routed
     - 38,820 logic instances, 5,025 hold buffers

Clock tree
----------

The tree was balanced on global routes of the clock nets with the new layer
range (``top_cts_groups.rpt``, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - the same flow with M6 and M7 only (``c248c93``)
   * - taps
     - 353.0 to 357.7 ps
     - 315.9 to 323.1 ps
   * - lane clock pins
     - 434.8 to 441.7 ps
     - 398.6 to 405.0 ps
   * - flop target (latest lane pin plus 135.1 ps)
     - 576.8 ps
     - 540.1 ps
   * - flop and gate groups
     - 563.4 to 622.6 ps
     - 529.7 to 574.7 ps
   * - SRAM groups
     - 506.5 to 556.9 ps
     - 470.2 to 519.5 ps
   * - worst slew in the trunk report
     - 63.3 ps at ``clock_tap_0_1``
     - 62.9 ps at ``clock_tap_0_1``

The trunk is about 35 ps slower on M4 to M7, and four groups without
padding (the retire gate ``u_retire.g_buffer[0].g_entry[0]``, the AXI
gate, the filter's record gate and the southern head flops) arrive 29 to
46 ps after the target. A review of the change read these reports and found
six faults, rows P8 to P13 of ``doc/design_review.rst``, which stay open.

Hold repair
-----------

The FF session found 1,369 hold endpoints and added 2,701 buffers on
placement parasitics and 631 more on global-route parasitics. The worst
endpoints were SRAM write-data inputs of FIFO 0 (-43.1 ps at FF before
repair): the receiver's flops sit in the late southern head group and the
SRAM groups lead the flops by only 20 to 70 ps (row P10). The BIST session
at SS repaired setup and removed 150 buffers; the next session at FF added
123. The count after every session is 5,025, against 9,454 in the first
complete run.

Detailed route
--------------

The first detailed route of this database ran with the 30 passes that
``top_route.tcl`` then allowed and was stopped after eleven:

.. code-block:: text

   violations after passes 0 to 10:
   13,246  1,819  1,276  380  357  346  345  345  345  337  277

   after pass 9:   Viol/Layer  M4  V4  M5  V5  M6  V6
                   CutSpcTbl    0   1   0  41   0   2
                   EOL          4   0   5   0   9   0
                   Metal Sp.   13   0   6   0  12   0
                   Short        2   0   8   2 140   0
                   eolKeepOut   2   0  27   0  63   0

Passes 5 to 10 took four to five minutes each for little change, and most
of what remained were shorts and end-of-line faults on M6, which more
passes do not remove. ``top_route.tcl`` now stops after six passes, and the
route of this run was made again with that setting:

.. code-block:: text

   violations after passes 0 to 6: 13,246  1,819  1,276  380  357  346  345
   345 left: 153 Short, 95 Lef58EolKeepOut, 45 Lef58CutSpacingTable,
             31 Metal Spacing, 19 Lef58SpacingEndOfLine, 2 Cut Short
   by layer: M6 227, M5 50, V5 43, M4 21, V6 3, V4 1
   344 of them at x = 33 to 42 um, y = 94 to 110 um; one at the rst_n pin

All but one of the remaining faults lie over the westmost SRAM of FIFO 0
(``u_fifo_0.u_sram_0.u_macro``, placed FN at x = 33.0 to 41.4 um, y = 91.3
to 119.3 um), in a 9 by 16 um patch beside its pin edge. Its pins face
east, so the nets that reach it from the receiver in the head column cross
the macro on M5 and M6, between the straps of the macro grid. The last fault is an M5 spacing
fault between the ``rst_n`` pin and a VSS shape at the die's southwest
corner (1.5, 0.2 um), which the first complete run also had. The global
router's tiles are too coarse to see the patch (no overflow). The
rasterizer pins, whose 113 faults on M4 ended the last trial route, show
none. The next floorplan turns that SRAM's pins toward the receiver or
keeps signals off the macro there.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cull_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tbr (not signed off): 21 passed; failed: macros, ir, drc, slack, clocks, electrical;
     open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record
   release cull_lane: SIGNOFF PASS cull_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ``macros`` check failed only on a stale row: the lanes now stand
inside the die, and nothing failed under ``tbr:macros:inside``. The same
holds for the rows on W.3, AUX.3, S.1 and V4 spacing, the load limits, the
output budgets, port skew and VSS drop, which this run no longer breaks.
Those rows are removed from ``signoff/pending``. ``runs/signoff.csv`` was
renewed by both runs (``--record``).

The top's remaining misses, and what causes them:

- Setup -222.9 ps at SS, on the ``axi_phase`` input to ``axi_phase_q``
  (221 endpoints in ``func`` and ``mbist``). The input passes 15 hold
  buffers, about 400 ps at SS, which hold repair put there. The
  requirement that the flow saw on this input has not been traced.
- Hold -10.1 ps at FF into the write data of ``u_fifo_0.u_sram_1`` (95
  endpoints), from the SRAM groups' short lead (row P10), and -52.8 ps in
  ``shift`` at the AXI inputs (145 endpoints), whose registers sit behind
  the late AXI clock gate while the shift budgets count from the mean
  ``clk`` arrival.
- 138 pins over the 320 ps slew limit at SS, worst 417.9 ps.
- One clock pin at 86.5 ps of slew at TT (``u_retire.g_buffer[0].due_data[66]``).
- VDD drop 2.079% against the top's 2.0% share, at the SRAM group's clock
  buffers (14.6 mV at ``clkbuf_1_0__f_clock_root_sram_2``). VSS passes at
  1.68%.
- 354 routing rule faults and 137 shorts in ``routing``, 17 shorts in
  ``lvs``, and 26 DRC markers in M5.S.2, M6.S.2 and V5.S.1-2-3, all over
  ``u_fifo_0.u_sram_0`` as above.
- 1,088 n-wells that reach no tap, listed at (306.5, 220.6) and
  (418.4, 220.6) um and at the same offsets in the other north lanes. The
  lanes are inside the die now, so the first run's overhang was not the
  cause. Those points lie inside the lanes' merged layout (lane 4 at 52.9,
  1.4 um in its own coordinates), where the top's DEF has no cell. The
  lane alone passes this item, and the cause has not been found.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - 40 of 40 chains shift, longest 1,152 flops. Its bad case reported a
       miss, because it expected the shortened chain 3 to read true, which
       held only for an odd chain; fixed in ``adbd8e9`` and rerun on these
       databases, every planted fault was reported
   * - ``make own-checks``, layout
     - lane utilization 59.96%, channel 6.05 um, SLVT 11.85% (lane),
       3.45% (top), 10.75% (flat), all pass
   * - ``make own-checks``, flat clock
     - insertion 619.4 ps at SS (397.4 at FF), skew 117.8 ps at SS (77.5 at
       FF), clock-path slew 153.9 ps at SS; fail
   * - ``make own-checks``, flat timing
     - setup -202.1 ps at SS (``axi_phase``), hold -10.1 ps at FF and
       -63.4 ps in ``shift`` at SS; 16 unannotated and 3,199 partly
       annotated drivers; fail
   * - ``make formal``
     - passed (credit proof, bounded merge check, and their bad cases)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - first complete run (``f933c62``)
     - second complete run (``d771e2f``)
   * - top outline
     - 510.25 x 319.14 um, lanes 6 and 7 over the east edge
     - 471.37 x 294.84 um (138,978 um2), every macro inside
   * - setup, ``signoff``
     - -752.7 ps, 1,562 endpoints
     - -222.9 ps, 221 endpoints
   * - hold, ``signoff``
     - -814.8 ps, 4,330 endpoints
     - -52.8 ps (shift), 145 endpoints; -10.1 ps in func
   * - hold buffers
     - 9,454
     - 5,025
   * - slew and load
     - 289 pins over, worst 1.642 ns; 4 loads over
     - 138 pins over, worst 417.9 ps; none
   * - output budgets and port skew
     - fail (-132.5 ps; 205 ps of port skew)
     - pass
   * - flat insertion delay, SS
     - 998.4 ps
     - 619.4 ps
   * - flat skew, SS
     - 430.3 ps
     - 117.8 ps
   * - clock-path slew (flat script, SS)
     - 2,004.5 ps
     - 153.9 ps
   * - top IR drop (``signoff``)
     - VDD 5.58%, VSS 5.07%
     - VDD 2.079%, VSS 1.68%
   * - flat IR drop at 1.25 times the power
     - VDD 6.935%, VSS 6.380%
     - VDD 2.550%, VSS 2.158%
   * - router faults and shorts
     - 209 and 8 (router stopped after four passes)
     - 354 and 137, all but one over one SRAM
   * - DRC markers
     - 225 in 9 rules (W.3, AUX.3, S.1 and V4 among them)
     - 26 in M5.S.2, M6.S.2 and V5.S.1-2-3
   * - untapped n-wells
     - 1,040
     - 1,088
   * - wire on M2 and M3
     - 471,424 of 961,521 um
     - 351,221 of 773,552 um

The lane's figures did not change: it was rebuilt from the same sources and
gave the same ``signoff`` figures as at the 60% outline.

Pictures and maps
-----------------

``runs/top_final_second.png`` and ``runs/lane_final_second.png`` are the
final layouts of this run. The IR and power-density maps are in
``doc/ir.rst`` (``runs/*_second.png``).

Not done in this run
--------------------

- The release runs (``signoff run --release``) gave SIGNOFF PASS for
  ``cull_lane`` (28 passed) and SIGNOFF FAIL for ``tbr`` (22 passed;
  failed: macros, routing, ir, drc, lvs, slack, clocks, electrical). The
  top's ``macros`` failed only on the stale pending row, and its
  ``record`` check found all 29 figures within 2% of ``runs/signoff.csv``.
- No ECO stage was run on the routed top.
- The flow's final hold figure at SS (-46.7 ps) and ``signoff``'s (+4.0
  ps) disagree, and the difference has not been traced
  (``doc/constraints.rst``).
