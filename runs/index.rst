Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at the slow corner with 5% OCV and 27 ps of uncertainty. For placement
rows they come from placement parasitics with ideal clocks, and hold is the
worst hold slack before any hold repair. For routed rows they are
``signoff``'s figures on extracted parasitics over every mode and corner,
with hold taken at the worst corner. Global routing ran without
``-verbose``, so no overflow figure was printed. A routed row's DRC count is
``signoff``'s ``drc_violations``.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - cull_lane
     - TILES = 16, first placement (*Lane placement timing*)
     - placement
     - -363.7
     - -828,548
     - -9.1
     - not routed
     - not routed
     - 6,232 cells
   * - cull_lane
     - TILES = 16, adder split
     - placement
     - -18.3
     - -107.1
     - -8.7
     - not routed
     - not routed
     - 6,395 cells
   * - cull_lane
     - TILES = 8, committed (*Lane size and the choice of TILES*)
     - placement
     - -1.1
     - -2.2
     - -8.8
     - not routed
     - not routed
     - 4,462 cells, die 9,610
   * - tbr
     - first RTL, TILES = 16 lane views
     - placement
     - -1,007.2
     - -4,965,654
     - -7.7
     - not routed
     - not routed
     - 56,365 with macros
   * - tbr
     - TILES = 8 lane views (*Top placement*)
     - placement
     - -142.3 (scan_en only; register paths +0.1)
     - -1,012
     - -7.5
     - not routed
     - not routed
     - 86,111 with macros, die 162,840
   * - tbr
     - retire buffers of c+1 entries
     - placement
     - -218.9 (register paths -178.9, reset fan-out)
     - -2,655
     - -7.7
     - not routed
     - not routed
     - 86,424 with macros
   * - tbr
     - a reset register per unit (*Top placement*)
     - placement
     - -181.5 (scan_en only; register paths +3.6)
     - -1,267
     - -9.9
     - not routed
     - not routed
     - 86,448 with macros, die 162,840

   * - cull_lane
     - first routed pass (*Lane through routing and sign-off*)
     - GDS, ``signoff``
     - +5.2
     - 0
     - +7.7 (FF)
     - not printed
     - 0
     - 4,504 cells, die 9,610
   * - cull_lane
     - per-phase mask registers, port buffers, repair margins
     - GDS, ``signoff``
     - -21.0
     - -159.5
     - +7.2 (FF)
     - not printed
     - 0
     - 4,494 cells
   * - cull_lane
     - wide nets split during repair (*Lane through routing and sign-off*), SIGNOFF PASS
     - GDS, ``signoff``
     - +15.2
     - 0
     - +6.7 (FF)
     - not printed
     - 0
     - 4,528 cells, die 9,610

   * - tbr
     - own trunk and padded groups (*Top clock tree*), estimated
     - clock tree, hold repair at SS and FF
     - -191.1 (scan_en to lane pins, flow only)
     - -7,392
     - +5.7 (FF, estimated)
     - not reached
     - not reached
     - 87,427 with macros, 43,017 cells
   * - tbr
     - same database, global route and setup repair
     - global route, detailed route not converged (81 violations after 12 iterations)
     - -146.7 (estimated, scan_en and lane scan_in paths)
     - -23,886
     - -94.4 (estimated, scan paths, not repaired)
     - not printed
     - not reached
     - 87,427 with macros

   * - cull_lane
     - first complete ``make signoff`` (*First complete sign-off run*), SIGNOFF PASS
     - GDS, ``signoff``
     - +15.2
     - 0
     - +6.7 (FF)
     - not printed
     - 0
     - 4,528 cells, die 9,610
   * - tbr
     - same run, detailed route stopped after passes 0 to 3 (*Top through routing*)
     - GDS, ``signoff``
     - -752.7 (SRAM read enable, estimate)
     - -92,120 (func, SS)
     - -814.8 (FF, SRAM write data, estimate)
     - not printed
     - 231 markers in 9 rules (sampled windows), 226 router violations
     - 87,755 with macros, die 162,840

   * - cull_lane
     - 60% outline (*Lane at the 60% outline*)
     - routed, ``signoff`` (bench-based checks in a second run)
     - +20.8
     - 0
     - +7.6
     - not printed
     - 0
     - die 8,001, 32,848 cells
   * - tbr
     - new outline, tree version 5, functional repair (*Top clock tree
       balanced on routed clock nets*)
     - global route, hold repair stopped
     - -33.0
     - not printed
     - -544.5 (before hold repair)
     - 330 after three passes; the full route ended without the congestion error
     - not routed
     - 73,693 cells
   * - tbr
     - scan chains ordered by clock leaf, hold repair on placement
       parasitics (*Top clock tree balanced on routed clock nets*)
     - global route, functional repair at SS
     - -37.1
     - -129.3
     - -22.1
     - ended without the congestion error
     - not routed
     - 73,917 um2 of cells (53%)
   * - tbr
     - detailed route of the functional repair above
     - detailed route, 30 passes
     - not extracted
     - not extracted
     - not extracted
     - not applicable
     - 113 router violations, all on M4 at the east pins
     - 73,917 um2 of cells

   * - tbr
     - pins four tracks apart, lane pin slew limit, repair on saved routes,
       clock range M6 to M7 (*Top repair on saved global routes*)
     - every mode and corner repaired at global route
     - -141.0 (``scan_out[7]``, port net unbuffered)
     - -141.0
     - +3.7 (FF)
     - 50 overflow passes, about 15 minutes, figure not printed
     - not routed
     - 5,020 hold buffers
   * - tbr
     - same tree, clock range M4 to M7 (*Top repair on saved global
       routes*)
     - functional repair at global route
     - -63.2
     - -68.4
     - +5.4
     - 0 after 11 passes
     - not routed
     - 1,577 hold buffers
   * - cull_lane
     - second complete run (*Second complete sign-off run*)
     - routed, ``signoff`` and ``--release``
     - +20.8
     - 0
     - +7.6
     - not printed
     - 0
     - die 8,001.5, 32,848 cells
   * - tbr
     - second complete run, clock range M4 to M7, seven detailed-route
       passes (*Second complete sign-off run*)
     - routed, ``signoff``
     - -222.9
     - -2,926 (func, SS)
     - -52.8 (shift, FF); -10.1 in func at FF
     - 0 after 11 passes
     - 354 router violations, 26 DRC markers
     - die 138,978, 39,987 cells
   * - tbr
     - third layout: wide clock rule, head tap, target from the latest
       group, clock wires at M6 values in repair (*Third top layout*)
     - routed, ``signoff``
     - -26.1
     - -113.6 (func, SS)
     - -35.3 (shift, FF); -8.4 in func at FF
     - 0
     - 52 router violations, 20 DRC markers
     - die 138,978, 37,525 logic instances
   * - tbr
     - fourth layout: a buffer per SRAM macro, pins clear of the M5 strap,
       shift timing through the AXI gate, ECO on the routed parasitics
       (*Fourth top layout*)
     - routed, ``signoff``
     - -13.0
     - -13.0 (func, SS)
     - -7.4 (shift, FF); -7.3 in func at FF
     - 0
     - 60 router violations, 24 DRC markers
     - die 138,978, 38,179 logic instances
   * - tbr
     - fifth layout: clock slew repair on global routes, lane pin buffers,
       wide rule on M6 and M7 only, ECO target ceiling and early padding
       (*Fifth top layout*)
     - routed, ``signoff``
     - -14.2
     - -58.1 (func, SS)
     - +2.0 (func and mbist, FF)
     - 0
     - 21 router violations (5 shorts), 13 DRC markers, 3 LVS shorts
     - die 138,978, 38,410 logic instances
   * - tbr
     - sixth layout: clock slew repair after the full global route and in
       the ECO, roots spread at the taps, ECO clock delays and flop sizing,
       route repair stage (*Sixth top layout*)
     - routed, ``signoff``
     - -15.9
     - -45.9 (func, SS)
     - -10.3 (func, mbist and shift, FF)
     - 0
     - 1 router violation (M6 spacing), 0 DRC markers, LVS clean
     - die 138,978, 37,789 logic instances
   * - tbr
     - seventh layout: ECO on the sixth layout's route with sign-off's
       budget reference and clock gates in shift, SRAM read clocks
       delayed, ``axi_phase`` clock moved (*Seventh top layout*)
     - routed, ``signoff``
     - -17.4
     - -62.3 (func, SS)
     - -12.9 (func and mbist, FF)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - die 138,978, 37,740 logic instances

   * - tbr
     - eighth layout: ECO without the ``axi_phase`` clock move, then the
       ``axi_phase`` register moved to an ungated leaf with a second full
       route, and SLVT and register threshold-voltage swaps (*Eighth top
       layout*)
     - routed, ``signoff``
     - +6.6
     - 0 (met in every mode and corner)
     - +0.9 (func, mbist and shift, FF)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - die 138,978, 37,748 logic instances
   * - tbr
     - ninth layout: the column 2 tap's trunk branch laid on M6 by its own
       guides before the second full route, and SLVT swaps on flat setup
       misses as well (*Ninth top layout*)
     - routed, ``signoff``
     - +2.6
     - 0 (met in every mode and corner)
     - +2.3 (func and mbist, FF)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - die 138,978, 37,748 logic instances
   * - cull_lane
     - closing run: ``make signoff`` in a clean checkout of ``28b0ea5``
       (*Closing run*)
     - routed, ``signoff``
     - +20.8
     - 0
     - +7.6 (func and shift, FF)
     - 0
     - 0 router violations, 0 judged markers, LVS clean
     - die 8,001.5, 32,848 placed cells
   * - tbr
     - closing run: the same ``make signoff``, which rebuilt the ninth
       layout exactly (*Closing run*)
     - routed, ``signoff``
     - +2.6
     - 0 (met in every mode and corner)
     - +2.3 (func and mbist, FF)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - die 138,978, 37,748 logic instances
   * - cull_lane
     - output loads from the ninth top, port buffers sized for them and the
       ``scan_out`` buffers at their pins (*Lane output loads*)
     - routed, ``signoff``
     - +20.3
     - 0
     - +7.4 (func and shift, FF)
     - 0
     - 0 router violations, 0 judged markers, LVS clean
     - die 8,001.5, 33,029 placed cells
   * - tbr
     - first run towards release 2.1: ``axi_phase`` captured at its pin,
       every trunk, tap and root net laid on M6 and M7 (*First run towards
       release 2.1*)
     - ECO at SS on the first detailed route
     - +3.46 (ECO at SS, after repair)
     - not timed
     - +5.02 (ECO, FF)
     - 0 (global route)
     - 71 router violations after the first detailed route
     - 3,579 hold buffers after the ECO
   * - tbr
     - the same with only trunk, tap and feed nets laid on M6 and M7 (*First
       run towards release 2.1*, trunk and taps alone)
     - ECO at SS on the first detailed route
     - +2.98 (ECO at SS, after repair)
     - not timed
     - +5.01 (ECO, FF)
     - 0 (global route)
     - 0 router violations after the first detailed route and the ECO
       route
     - 3,534 hold buffers after the ECO; swap stage: setup +7.18, hold
       -42.72 (FF)
   * - cull_lane
     - rebuilt from main on a new machine for the slave's refusal (*Core
       reset refusal run*)
     - routed, ``signoff``
     - +20.29
     - 0
     - +7.40 (FF)
     - 0
     - 0 router violations, LVS clean
     - cell area 4,550.2
   * - tbr
     - the slave's refusal, ``mbist_en`` timed in ``func``, hold repaired
       after the ECO route (*Core reset refusal run*)
     - first detailed route
     - -85.65 (global route, before the ECO)
     - -311.25 (global route)
     - +4.86 (repair sessions, FF)
     - 0 (global route)
     - 1 router violation after eight passes
     - 3,742 hold buffers before the detailed route
   * - tbr
     - the same, hold repaired after the ECO route, clock repeaters and
       every net routed again (*Core reset refusal run*, second attempt)
     - routed, ``signoff`` (SIGNOFF PASS, 29 passed)
     - +10.79
     - 0
     - +4.11 (FF)
     - 0 (global route)
     - 0 router violations, LVS clean; flat clock and boundary checks
       missed
     - 3,895 hold buffers, 769,367 um of wire
   * - tbr
     - the same, the far register padded from its clock gate and the lane
       clock roots laid on M4 and M5 (*Clock pad run*)
     - routed, ``signoff`` (SIGNOFF PASS, 29 passed)
     - +8.14
     - 0
     - +3.33 (FF)
     - 0 (global route)
     - 0 router violations, LVS clean; flat clock-path slew and boundary
       checks missed
     - 3,895 hold buffers, 769,472 um of wire
   * - tbr
     - the same from the ECO route, with a clock slew step and a clock gate
       move in the route repair (*Route slew repair run*, reverted)
     - routed, flat checks (``signoff`` stopped)
     - -1.3 (flat)
     - not read
     - -16.1 (flat, FF)
     - 0 (global route)
     - 0 router violations after ten passes; clock-path slew 68.6 ps
     - 769,459 um of wire
   * - tbr
     - ``make signoff`` from a clean checkout, lane views with earliest
       arcs, clock drivers upsized and laid on M6 and M7 in the route
       repair (*Clean run*, unfinished)
     - final database, flat checks by hand (no ``signoff``)
     - +5.69 (flow's final report)
     - 0
     - -3.04 (flow, FF)
     - 0 (global route)
     - 0 router violations after seven passes; clock-path slew 66.1 ps
     - 3,738 hold buffers before the route repair
   * - tbr
     - ``make signoff`` from a clean checkout, slow signal nets repeated
       and hold repaired at FF again in the route repair (*Route size
       run*, stopped after the views, then every sign-off step run)
     - final database, ``signoff`` SIGNOFF PASS (28 passed) and every
       project check but one boundary figure
     - +9.6
     - 0
     - +0.15 (FF)
     - 0 (global route)
     - 0 router violations after twelve passes; DRC 0 judged markers,
       LVS and routing clean
     - 4,349 hold buffers
   * - cull_lane
     - ``make signoff`` from a clean checkout, every output buffer packed
       beside its pin (*Lane output buffer run*)
     - final database, ``signoff`` SIGNOFF PASS (27 passed)
     - +24.1
     - 0
     - +8.3
     - 0 (global route)
     - 0
     - 4,549 um2 of cells, 33,022 cells
   * - tbr
     - ``make signoff`` from a clean checkout of ``90095f8``, every stage
       and sign-off step in one run (*Lane output buffer run*)
     - final database, ``signoff`` SIGNOFF PASS (29 passed) and every
       project check
     - +6.7
     - 0
     - +2.3 (FF)
     - 0 (global route)
     - 0 router violations after twelve passes; DRC 0 judged markers,
       LVS and routing clean
     - 3,445 hold buffers

RTL freeze is declared at commit ``5a1d193``. The last RTL changes before it
came from these runs: the lane's per-phase mask registers (the ``rtl``
check) and the armed invariant checks (``gatesim`` from random starts).

The records are ``lane_size.rst``, ``lane_place.rst``, ``top_place.rst``,
``lane_route.rst``, ``top_cts.rst``, ``top_route.rst``,
``first_signoff.rst``, ``lane_outline.rst``, ``top_clock_tree.rst``,
``top_repair_routes.rst``, ``second_signoff.rst``, ``third_layout.rst``,
``fourth_layout.rst``, ``fifth_layout.rst``, ``sixth_layout.rst``,
``seventh_layout.rst``, ``eighth_layout.rst``, ``ninth_layout.rst``,
``closing_run.rst``, ``lane_output_loads.rst``,
``release_2_1_first_run.rst``, ``core_reset_refusal_run.rst``,
``clock_pad_run.rst``, ``route_slew_repair_run.rst``, ``clean_run.rst``,
``route_size_run.rst`` and ``lane_output_buffer_run.rst``
in this folder.
