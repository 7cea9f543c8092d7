Closing run
===========

``make signoff`` ran once in a clean checkout of commit ``28b0ea5`` with an
empty ``build/``, on this machine, from 16:51 to 21:32 (4 hours 40
minutes). It built the lane and the top from the RTL to GDS, ECO stages included, wrote and
checked the hand-off views, ran ``signoff run --record`` on ``cull_lane``
and then on ``tbr``, and then the project's own checks. No stage was
stopped, resumed or run by hand. It ended with:

.. code-block:: text

   SIGNOFF PASS cull_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SCAN_SHIFT PASS: 40 of 40 chains shift, longest 1152 flops
   own_checks: 158 figures passed, 0 failed, 0 errors
   FIGURE flat_ir_VDD_pct 1.656 3.0 PASS
   FIGURE flat_ir_VSS_pct 1.470 3.0 PASS
   formal: PASS
   signoff: finished with status 0

Every stage gave the same result as the build that made the ninth layout
(``runs/ninth_layout.rst``). The lane's DEF, SPEF, LEF and three Liberty
views, the top's DEF, SPEF, LEF and Liberty views, and 97 stage reports
and ECO lists of both levels compare equal to that build's, apart from
their date lines.
Both GDS files are the same record for record once the library and
structure dates are cleared. The layout pictures of the two levels are
therefore ``lane_final_second.png`` and ``top_final_ninth.png`` in this
folder, and ``runs/signoff.csv``, written again by ``--record`` at both
levels, did not change. The build that made the ninth layout had reused
the eighth layout's stages up to the ECO route and the second run's lane.
This run shows that the committed scripts rebuild both from nothing.

Stages
------

Times are wall-clock on 15 cores, with the thread counts that the flow
pins (6 for most stages, 14 for detailed routing).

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
     - time
   * - cull_lane
     - synthesis to views
     - +20.8 (``signoff``)
     - 0
     - +7.6 (FF, ``signoff``)
     - 0
     - 0 router violations, 0 judged markers
     - 8,001.5 um2 die, 4,533.8 um2 of cells, 59.96% utilization
     - 24 min
   * - tbr
     - synthesis to global route and repair (``5_2_shift_ff``)
     - -17.9 at global route, 0 after the repair sessions
     - -35.6 at global route, 0 after
     - +5.06 (FF, after the last session, ``shift``)
     - 0 (global route, 850,814 um of wire)
     - not routed
     - 74,169 um2 of cells
     - 15 min
   * - tbr
     - first detailed route (``5_route``)
     - not timed
     - not timed
     - not timed
     - none
     - 0 after 8 passes (15,609 in the first)
     - 74,169 um2 of cells
     - 41 min
   * - tbr
     - ECO on the route's extraction (``5_3``)
     - -0.26 (``func``, SS)
     - -0.26
     - -1.35 (``shift``, FF)
     - not routed
     - not routed
     - 74,203 um2 of cells
     - 4 min
   * - tbr
     - ECO route (``5_4``, ``5_5``)
     - not timed
     - not timed
     - not timed
     - none
     - 0 after 8 passes (15,779 in the first)
     - 74,203 um2 of cells
     - 44 min
   * - tbr
     - ``axi_phase`` move, trunk guides, second route (``5_6`` to ``5_8``)
     - not timed after the route
     - not timed after the route
     - not timed after the route
     - 0 (global route)
     - 0 after 8 passes (15,933 in the first)
     - 74,203 um2 of cells
     - 48 min
   * - tbr
     - swaps and final report (``5_9``, ``6_final``)
     - +2.56 (SS)
     - 0
     - +12.49 (SS), +2.28 (FF)
     - none
     - 0
     - 74,203 um2 of cells, 37,748 logic instances, 3,148 hold buffers,
       1,407 SLVT
     - 4 min
   * - tbr
     - ``signoff``, every mode and corner
     - +2.56 (``func`` and ``mbist``, SS)
     - 0
     - +2.28 (``func`` and ``mbist``, FF)
     - none
     - 0 router violations, 0 judged markers, LVS clean
     - 138,978 um2 die
     - 46 min

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS at both levels. ``cull_lane``
passed 26 checks in 6 minutes with setup +20.8 ps at SS and hold +7.6 ps
at FF, IR 0.288%, utilization 59.96% and no judged DRC marker. ``tbr``
passed 28 checks in 46 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 951 s
   PASS  electrical   19 of 19 items passed, 1658 s
   PASS  slack        54 of 54 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 1748 s
   PASS  macros       11 of 11 items passed, 2193 s
   PASS  clocks       21 of 21 items passed, 2441 s
   PASS  routing      6 of 6 items passed, 2613 s
   PASS  ir           2 of 2 items passed, 2752 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is met by 2.559 ps at SS (the ``axi_phase`` input) and hold by
2.283 ps at FF (``scan_in[3]`` to a fan-out register's scan input), in
every mode. The top's IR drop is 1.365% on VDD (9.55 mV) and 1.274% on
VSS, the register clock pins read at most 38.8 ps of slew, and DRC (0
judged markers), LVS and routing (0 violations) are clean. The
figures that ``--record`` wrote to ``runs/signoff.csv`` are the ones
committed from the ninth layout, so the file did not change.

The project's own checks
------------------------

``make signoff`` then ran ``make scan-shift``, ``make own-checks``,
``make flat-ir``, ``make ir-maps``, ``make handoff-power`` and ``make
formal`` on the final layouts, each followed by its bad-input cases,
which failed as they should. ``build/flat/reports/own_checks.rpt`` holds
158 figures, all passing and each equal to the ninth layout's.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - scan shift at 10 ns (``scan_shift.sh``)
     - 40 of 40 chains, longest 1,152 flops, synchronizers paired
     - every chain
   * - flat insertion delay from ``clk`` (``flat_clock.tcl``)
     - 590.1 ps at SS, 457.8 ps at TT, 384.8 ps at FF
     - 600 ps
   * - flat skew
     - 54.8 ps at SS, 48.0 ps at TT, 46.8 ps at FF
     - 100 ps
   * - clock-path slew at every pin of the tree
     - 59.3 ps at SS, 55.1 ps at TT, 56.0 ps at FF
     - 60 ps
   * - flat setup and hold, every mode (``flat_timing.tcl``)
     - setup +0.3 ps at SS, hold +4.2 ps at FF
     - 0
   * - SPEF annotation in the flat sessions
     - 0 unannotated and 0 partly annotated drivers
     - 0
   * - flat IR at 1.25 times the workload power (209.5 mW)
     - VDD 1.656%, VSS 1.470%
     - 3%
   * - lane utilization, channels
     - 59.96%, 6.05 um
     - 60% within one point, 12 um
   * - SLVT share
     - lane 11.85%, top 3.62%, flat 10.79%
     - 25%
   * - hand-off views against their databases (``check_views.sh``)
     - worst difference 0.005 ps
     - 1% or 0.5 ps
   * - formal (``formal/run.sh``)
     - 3 credit and 11 merge tasks pass, 49 s
     - every property

The IR maps of this run are ``ir_VDD_tbr_closing.png``,
``ir_VSS_tbr_closing.png`` and ``power_density_tbr_closing.png`` in this
folder, with the lane's ``ir_VDD_cull_lane_closing.png`` and
``ir_VSS_cull_lane_closing.png``. The worst drop on both rails sits at the
``BUFx16f`` clock buffers beside the SRAM macros in the west spine.

Release bars
------------

``signoff run --release`` then ran on this build's databases from a
checkout of ``317960d``, whose design sources and limits are those of
``28b0ea5``, with its own output folder. It gave SIGNOFF PASS at both
levels, with ``lock`` and ``record`` compared:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS tbr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cull_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Before and after, by class
--------------------------

The first column is the first complete run (``runs/first_signoff.rst``,
commit ``f933c62``), the second this run.

.. list-table::
   :header-rows: 1

   * - class
     - first complete run
     - closing run
   * - setup, every mode and corner (``signoff``)
     - -752.7 ps, 1,562 endpoints
     - +2.6 ps
   * - hold, every mode and corner (``signoff``)
     - -814.8 ps, 4,330 endpoints
     - +2.3 ps
   * - slew and capacitance (``signoff`` electrical)
     - 289 pins over the slew limit (worst 1.642 ns), 4 over capacitance
     - none
   * - port skew (``signoff`` clocks)
     - 204.9 ps, 270 of 428 port registers over 44.4 ps
     - 15.7 ps of 44.4 ps (``func``, SS), 0 registers over
   * - flat insertion delay and skew, SS
     - 998.4 ps and 430.3 ps
     - 590.1 ps and 54.8 ps
   * - clock-path slew
     - no limit in the SDC, 2,004.5 ps at the SRAM clock pins
     - 59.3 ps
   * - top IR drop, VDD / VSS (``signoff``)
     - 5.58% / 5.07%
     - 1.365% / 1.274%
   * - flat IR drop, VDD / VSS
     - 6.94% / 6.38%
     - 1.656% / 1.470%
   * - lane utilization
     - 49.68%
     - 59.96%
   * - DRC (``signoff``)
     - 231 markers in 9 rules (a sample of windows)
     - 0 judged markers
   * - LVS
     - 5 shorts, 1,040 n-wells without a tap
     - clean
   * - routing
     - 8 shorts, 96 non-rectangular shapes, 226 router violations
     - 0 violations
   * - macros
     - 2 lanes outside the die
     - pass
   * - SPEF annotation in the flat sessions
     - 16 unannotated, 3,199 partly annotated drivers
     - 0 and 0
   * - top hold buffers
     - 9,786
     - 3,148

Not run or not judged
---------------------

* The checkout's parent folder held no copy of the locked limits, so both
  ``signoff`` runs of ``make signoff`` gave ``lock`` as not applicable.
  The release runs above compared the lock and passed it, as did
  ``signoff run --only lock`` in the working checkout, whose limits files
  are the same as this commit's.
* The four-state reset check is not part of ``make signoff``. It ran in
  the same checkout (``make reset-x``) during the build and passed, as it
  does in CI.
* ``antenna`` is not applicable (the kit has no antenna rules). ASAP7 has
  no LVS deck, so ``signoff`` traces metal and vias to the cells' pins.
* Top paths into the SRAMs and the 1 mW per SRAM of the IR runs rest on
  the typical-only view and are estimates.
