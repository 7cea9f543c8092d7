Eighth top layout
=================

This run rebuilt the top's ECO on the sixth layout's first detailed route
(``5_route.odb``) as committed after the seventh layout, that is without
the seventh layout's move of the ``axi_phase`` clock pin, and added two
stages after the ECO route: a move of the ``axi_phase`` register with a
second full route, and SLVT swaps on the last setup misses. Everything
up to the first detailed route is the sixth layout's.

Causes found on the seventh layout
----------------------------------

Sessions on the seventh layout's sign-off database and SPEF, with the
sign-off SDC read after the SPEF, reproduced ``signoff``'s figures
(setup -17.45 ps at SS, hold -12.95 ps at FF in ``func``).

* Setup. The worst path starts at ``u_fifo_3.head_data[6]`` (``SDFHx1``,
  145 ps from clock to ``QN`` at SS) and passes an ``INVx1`` and an
  ``AO32x1``, both RVT, of 149 ps and 107 ps. The capture clock comes
  through the ``head_south_outer_b`` group, from which the ECO took one
  padding buffer on placement estimates. The ECO's clock edits are
  judged before their nets are routed, so a few picoseconds always
  remain after the route, and the paths that miss are long chains of R
  and L cells.
* ``axi_phase``. The input has no minimum delay outside, and the
  register's hold at FF is checked against its late clock arrival while
  the budget reference takes the early one. On the sixth layout the
  register's leaf, at the end of the ``head_south_outer_a`` feed, arrived
  at 520 ps at SS, on the mean of 518.7 ps, but at 358 ps at FF, 26 ps
  after the mean of 331.7 ps: its feed is mostly wire, whose delay does
  not shrink at FF. The input's ``BUFx2`` hold buffers take 17.5 ps at SS
  and 8.7 ps at FF with the derates, so each picosecond of hold that they
  add costs two of setup. Sessions that swapped the register for each
  scan flop size on the sixth layout read at most 5.2 ps more hold
  (``SDFHx4``, for 7.3 ps of setup) or 2.7 ps with setup kept (``SDFHx2``
  in SLVT), and swapping the hold buffers' threshold voltage only moves
  along the same slope. The leaves of the
  ``head_south_outer_b`` group, 62 to 70 um north of the register,
  arrive earlier at FF by about 17 ps against 16 ps at SS, and the leaves
  of gated clocks were left out, since a register behind a clock gate
  samples only when the gate is enabled.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``32f0ea1``
     - ``top_phase.tcl``: after the ECO route, a session at FF writes the
       register's hold with each scan flop size and the late arrival of
       every ungated leaf within 80 um; a session at SS chooses the size
       and leaf that give the most setup plus twice the hold, moves the
       register beside the leaf's flops and measures setup with each
       count of hold buffers taken off; a session at FF takes buffers off
       while the smaller margin grows. Every net is then routed again.
       ``top_vt_swap.tcl``: the R and L logic cells on the worst path of
       each endpoint under 5 ps of setup at SS become SLVT, and a session
       at FF takes back any swap with less than 3 ps of hold through it.

Both stages were first run on the seventh layout's routed database. The
swaps took 81 cells to SLVT in one round and the worst setup from
-17.45 ps to +5.12 ps at SS, and none was taken back at FF, where the
worst hold stayed at the ``axi_phase`` input (-12.95 ps). The first
version of the move chose a leaf of a gated clock, and was changed to
take ungated leaves only, then moved the register 110 um, which cost
133 ps of setup on the estimated input wire, and was limited to 80 um.

How it ran
----------

The ECO sessions made the seventh layout's decisions again (29 padding
buffers taken off and 18 added, seven clock-delay nets, 102 nets for the
shift session) without the ``axi_phase`` clock move, and the ECO route
ended clean after 8 passes in 61 minutes (15,779, 2,015, 1,349, 43, 9,
8, 8 and 0 violations), so the route repair had nothing to do.

On that route the ``axi_phase`` input read +5.93 ps of setup at SS and
-0.54 ps of hold at FF, closer than on the sixth layout, since the ECO's
padding changes moved the budget reference. The move stage then read:

.. code-block:: text

   Phase: setup 5.93 ps at SS, hold -0.54 ps at FF, buffer delay ratio 1.89
   Phase: SDFHx2_ASAP7_75t_SL, setup 7.41 ps, hold 2.19 ps
   Phase: leaf clknet_leaf_11_clock_feed_head_south_outer_a_2, 7 flops, setup 6.02 ps, hold 2.44 ps
   Phase: leaf clknet_leaf_11_clock_feed_head_south_outer_b_2, 6 flops, setup -16.22 ps, hold 26.07 ps
   Phase: register to leaf clknet_leaf_11_clock_feed_head_south_outer_b_2, expected setup -16.22 ps, hold 26.07 ps
   Phase: register at 4.05 68.31 um
   Phase: hold13487 taken off, setup -20.50 ps at SS, hold 28.66 ps at FF
   Phase: hold13540 taken off, setup -6.02 ps at SS, hold 21.18 ps at FF
   Phase: hold13539 taken off, setup 9.26 ps at SS, hold 13.30 ps at FF
   Phase: 3 hold buffers taken off, setup 9.26 ps expected at SS, hold 13.30 ps at FF

The register went 67.5 um north of the port, and the estimated input wire
cost 20.4 ps of setup at SS (-36.63 ps before any buffer came off) and
gave about 10 ps of hold at FF beyond the leaf's own figures. A first version of the trim weighed hold by the buffers'
ratio of 1.89 and took four buffers off (24.71 ps of setup, 5.38 ps of
hold); it was stopped before its route and changed to compare the two
margins unweighted, because the routed wire can differ from its estimate
by about as much at both corners, and no later stage can mend that hold.
The second full route ended clean after 7 passes in 54 minutes (15,834,
2,024, 1,334, 21, 11, 11 and 0 violations). On it the input read
+10.61 ps of setup at SS and +12.56 ps of hold at FF.

The move had a cost that the stage did not look at: the register's scan
output feeds the reset synchronizer's first stage, which stayed on the
later ``head_south_outer_a`` leaf, and that SI pin read -8.35 ps of hold
at FF in every mode. Sessions on the routed layout timed the two
registers in other threshold voltages:

.. list-table::
   :header-rows: 1

   * - ``axi_phase`` register
     - synchronizer first stage
     - ``axi_phase`` setup, SS (ps)
     - ``axi_phase`` hold, FF (ps)
     - SI hold, FF (ps)
   * - ``SDFHx2`` SLVT (moved)
     - ``SDFHx1`` LVT
     - 10.61
     - 12.56
     - -8.35
   * - ``SDFHx2`` LVT
     - ``SDFHx1`` LVT
     - 6.62
     - 14.45
     - -1.98
   * - ``SDFHx2`` LVT
     - ``SDFHx1`` RVT
     - 6.62
     - 14.45
     - 0.86
   * - ``SDFHx2`` RVT
     - ``SDFHx1`` LVT
     - -0.87
     - 15.73
     - 9.19
   * - ``SDFHx2`` RVT
     - ``SDFHx1`` RVT
     - -0.87
     - 15.73
     - 12.11

The swap stage therefore gained a first session that times every pairing
of the launching and capturing registers of each hold miss at FF, and
the SS session keeps the pairing whose smaller margin is largest. The
input buffers are SLVT already, so the RVT register's setup could not be
won back there.

The first database of the swap stage saved the session that had
extracted the routes. ``extract_parasitics`` reorders each net's routed
wire in the database (the DEF written from it held 263,525 path segments
against 1,038,441 before the stage), and the GDS streamed from it drew
25 warnings that klayout joined M2 paths with short end segments. A
sign-off run on it was stopped after its DRC check: setup and hold passed
in every mode and corner, but DRC read 26,099 V1 enclosure, 1,986 M3 and
246 M2 corner-spacing and 9 V1 spacing markers over 288 sampled windows, and 23 database shapes were missing from the GDS, none of which
the seventh layout had. The stage now extracts in its first session
only, which saves no database, and starts the SS session again from the
routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - router violations
     - instances
   * - ECO route (``5_5_route_fix``)
     - not timed as a whole; ``axi_phase`` input +5.93
     - -0.54 at FF at the ``axi_phase`` input
     - 0 after 8 passes, 61 min
     - 37,751 logic
   * - phase move, estimates (``5_6_phase``)
     - +9.26 at the ``axi_phase`` input
     - +13.30 at FF at the ``axi_phase`` input
     - not routed
     - 37,748 logic
   * - second route (``5_8_phase_route_fix``)
     - -21.43 (SS, ``func``)
     - +6.18 (SS); -8.35 at FF at the synchronizer's SI pin
     - 0 after 7 passes, 54 min
     - 37,748 logic
   * - swaps (``5_9_vt_swap``), final report
     - +6.62 (SS, ``func``)
     - +12.14 (SS); +0.86 at FF
     - 0
     - 37,748 logic, 3,148 hold buffers, 1,389 SLVT

The setup session swapped 70 logic cells to SLVT in one round, and the
FF session kept all of them.

Sign-off
--------

``signoff run --record`` on ``tbr`` (commit ``aeca438``) gave SIGNOFF
FAIL, 27 passed, failed ``slack`` and ``clocks``, and both failed only on
the seventh layout's pending rows, which match nothing now and were
removed after the run. Setup and hold are met in every mode and corner:
setup +6.616 ps at SS at the ``axi_phase`` input, hold +0.864 ps at FF at
the synchronizer's SI pin. The register clock pins read at most 39.1 ps
of slew at TT, and DRC, LVS, routing, electrical, port skews (19.0 ps of
44.4 ps) and IR (VDD 1.366%, VSS 1.274%) pass. ``signoff`` has not run
again with the corrected pending file.

.. code-block:: text

   FAIL  slack        54 of 56 items passed, 2873 s
           fail pending/setup/*: nothing fails under the pending row tbr:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row tbr:slack:hold/*: remove the row
   FAIL  clocks       21 of 22 items passed, 4223 s
           fail pending/slew/*: nothing fails under the pending row tbr:clocks:slew/*: remove the row
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  drc          3 of 3 items passed, 2055 s
   PASS  routing      6 of 6 items passed, 3643 s
   PASS  ir           2 of 2 items passed, 4431 s
   SIGNOFF FAIL tbr (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same database: flat insertion delay
589.7 ps and skew 55.1 ps at SS, flat hold +0.9 ps at FF, flat IR 1.657%
(VDD) and 1.470% (VSS) at 1.25 times the workload power, 40 of 40 scan
chains, SLVT 3.57% at the top and 10.79% flat. They miss the clock-path
slew at the column 2 tap's split buffer inputs (73.4 ps at SS), which
``signoff`` does not read, and flat setup at ``scan_out[28]`` (-11.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - seventh layout
     - eighth layout
   * - ``signoff`` setup, every mode at SS
     - -17.4 ps, 15 endpoints
     - +6.6 ps
   * - ``signoff`` hold, every mode at FF
     - -12.9 ps at the ``axi_phase`` input
     - +0.9 ps
   * - register clock-pin slew, TT (``signoff``)
     - 112.85 ps at ``axi_phase_q``
     - 39.1 ps
   * - clock-path slew at every pin of the tree, SS (``flat_clock.tcl``)
     - 117.4 ps at ``axi_phase_q``
     - 73.4 ps at the column 2 tap's split buffers
   * - flat insertion delay, SS
     - 603.9 ps
     - 589.7 ps
   * - flat skew, SS
     - 69.1 ps
     - 55.1 ps
   * - flat setup, SS
     - -17.4 ps
     - -11.7 ps at ``scan_out[28]``
   * - flat hold, FF
     - -3.5 ps
     - +0.9 ps
   * - flat IR at 1.25 times the workload power, VDD / VSS
     - 1.654% / 1.468%
     - 1.657% / 1.470%
   * - SLVT share, top / flat
     - 3.40% / 10.76%
     - 3.57% / 10.79%
   * - scan chains
     - 40 of 40
     - 40 of 40

What is left
------------

* The trunk branch net ``clock_trunk_east_branch_2_net`` reads 73.4 ps at
  SS (72.0 ps at TT) at the column 2 tap's split buffers, where its 56 um
  western run lies on M4. This record first said that the ECO route had
  kept the net within 60 ps and that the phase stage's second global
  route had moved it to M4. Neither was measured, and both were wrong:
  the ninth layout's phase stage read 78.8 ps there on the ECO route
  (``ninth_layout.rst``).
* The flat setup of the scan outputs in ``func`` and ``mbist`` is timed
  against a lane flop as the budget reference, and the swap stage sees
  only the top with the lane's timing view, so ``scan_out[28]`` keeps
  -11.7 ps. The eight buffers on that route were not swapped.
* The ``axi_phase`` register and the reset synchronizer's first stage
  hold their margins by less than 1 ps at FF (+0.86 ps at the SI pin),
  and the first stage is now RVT, which resolves metastability more
  slowly than LVT. No MTBF figure was computed for the synchronizer.
* The phase stage chooses among ungated leaves within 80 um only, and
  looks at the register's input and not at its scan output, which the
  swap stage then had to mend.
* ``mbist`` was not compared between the flow and ``signoff``; ``signoff``
  reads the same figures in ``mbist`` as in ``func``.
