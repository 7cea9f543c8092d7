Ninth top layout
================

This run rebuilt the top from the ECO route (``5_5_route_fix.odb``, the
eighth layout's, unchanged) with two changes aimed at the eighth layout's
two misses of the project's own checks: the clock-path slew at the column
2 tap's split buffers and the flat setup of ``scan_out[28]``. Everything
up to the ECO route is the eighth layout's.

Causes found on the eighth layout
---------------------------------

* Clock-path slew. The eighth record blamed the phase stage's full global
  route for laying the branch net ``clock_trunk_east_branch_2_net`` on M4.
  That was not measured, and it was wrong. The SPEF of the ECO route gives
  the net 3,346 ohm and 16.0 fF, against 3,180 ohm and 15.6 fF after the
  phase stage, and the phase stage's SS session, which now reads every
  pin of the tree on the ECO route's extraction, found the split buffers
  at 78.8 ps there. The guides of the net held 56 um runs on M4 to both
  taps in both routes. The global router lays most trunk runs on M4, where
  the trunk's rule keeps the minimum width, and this branch drives four
  ``BUFx16f`` inputs at its western end (the column 2 tap and its three
  split buffers), so it is the one net over the limit.
* ``scan_out[28]``. A flat session with the paths' input pins showed the
  cause. The lane's ``BUFx4f`` drives a wire whose reduced model is
  30.3 fF behind 4.05 kohm, and the first top repeater's input sees
  364 ps of slew and 121.1 ps of wire delay. In the top's view the
  lane's timing model drives the same wire, and the delay calculator gives
  27.7 ps and 115.8 ps of slew, so the top's view met the port by 61.4 ps
  where flat timing missed it by 11.7 ps. The swap stage timed only the
  top's view and left the path alone.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``fd887e3``
     - ``trunk_layers.tcl``, sourced by ``top_phase.tcl``: the phase
       stage's SS session lists every clock driver whose loads read over
       the SDC's clock-path limit on the routed extraction, and its FF
       session gives each listed trunk net new guides after its global
       route (a stack from each pin up to M6, one M6 run along the
       driver's row, M7 drops to other rows), so the full route lays it on
       the trunk's wide rule. ``top_vt_flat.tcl``: the swap stage writes
       the routed netlist, times the top flat at SS in ``func`` with the
       lanes' netlists and SPEF, and its SS session swaps the R and L
       logic cells of every flat path under 5 ps to SLVT before its own
       rounds. The clock-network walk moved to ``scripts/clock_network.tcl``
       and serves ``scripts/flat_clock.tcl`` too.

A first version put the guide change in a stage of its own after the
route repair, with a detailed route of the one net on the routed top.
The router went over the whole top and read 365 violations after its
first pass (206 M2 spacing, 37 M1 spacing, 36 M6 spacing, 30 M6
rectangle-only, 27 M6 shorts) and 312 at 90% of its second, and was
stopped after 31 minutes. The change was moved ahead of the full route.

How it ran
----------

The phase stage made the eighth layout's decisions again (``SDFHx2``
SLVT, leaf ``clknet_leaf_11_clock_feed_head_south_outer_b_2``, three hold
buffers off) and laid the branch on M6 over 112.9 um:

.. code-block:: text

   Trunk: clock_trunk_east_branch_2/Y drives clock_tap_2_1_split_1/A at 78.8 ps, over the 60 ps limit
   Trunk: 11606 clock pins, 1 drivers over the limit
   Trunk: clock_trunk_east_branch_2_net (clock_tap_2_1_split_1/A, 78.8 ps) laid on M6 over 112.9 um

The second full route ended clean after 8 passes in 63 minutes (15,933,
2,035, 1,410, 47, 3, 2, 2 and 0 violations), so the route repair had
nothing to do. The branch net's extracted resistance fell from 3,180 to
1,733 ohm. The SDC's budget reference, the register nearest the mean
clock arrival, moved from a filter register
(``u_filter.clip_edges_q[56]``) to a column 3 fan-out register
(``u_fanout.g_lane[6].data_q[30]``).

On that route the flat session listed 24 endpoints under 5 ps, the worst
at the merge's key register (``u_merge.key_q[31]``, -27.3 ps, from
``u_fifo_3.head_data[6]`` through an ``INVx1`` of 151.6 ps and an
``AO32x1`` of 109.6 ps, both RVT), with ``scan_out[28]`` at +0.6 ps. The
top's view read the same -27.3 ps there. The SS session swapped 88 of the
213 top cells on those paths to SLVT; the rest were SLVT already,
sequential or clock cells, or had no SLVT twin of the same size. The FF session kept all 88 swaps.

The hold pairing changed with the new reference. The synchronizer's SI
pin read -8.39 ps of hold at FF with the ``axi_phase`` register in SLVT,
and the pairing kept was the register in RVT with the first stage in LVT
(2.56 ps of setup at the register, 9.16 ps of hold at the SI pin); the
eighth layout had kept the register in LVT and the first stage in RVT.

The SS session's own summary read -25.87 ps after its swaps, with one
endpoint under 5 ps and nothing left to swap on it. A fresh session on
the saved database and the final report, both on the written SPEF with
the SDC read after it, read +2.56 ps at SS (the ``axi_phase`` input) and
nothing else under 5 ps. A later OpenROAD session on the same databases
repeated the SS step: it read -27.31 ps before any swap, the same after
the hold pairings (each tried with ``replace_cell`` and put back), and
-25.87 ps after the 88 swaps, with no endpoint under 0 ps in
``find_timing_paths``. After ``sta::arrivals_invalid`` the same session
read +2.56 ps. OpenSTA's worst slack and TNS, which it keeps
incrementally, held a stale endpoint value after the cell replacements,
so the summary figure was wrong and the swap rounds, which enumerate
paths, were not. The flow script is unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - router violations
     - instances
   * - phase move and trunk guides (``5_6_phase``)
     - +9.26 at the ``axi_phase`` input (estimate)
     - +13.30 at FF at the ``axi_phase`` input (estimate)
     - not routed
     - 37,748 logic
   * - second route (``5_8_phase_route_fix``)
     - -27.31 (SS, ``func``, ``u_merge.key_q[31]``)
     - -8.39 at FF at the synchronizer's SI pin
     - 0 after 8 passes, 63 min
     - 37,748 logic
   * - swaps (``5_9_vt_swap``), final report
     - +2.56 (SS, ``func``)
     - +12.49 (SS); +2.28 at FF
     - 0
     - 37,748 logic, 3,148 hold buffers, 1,407 SLVT

Sign-off
--------

``signoff run --record`` on ``tbr`` (commit ``fd887e3``) gave SIGNOFF PASS,
29 checks passed. Setup is met by 2.559 ps at SS (the ``axi_phase``
input) and hold by 2.283 ps at FF (``scan_in[3]`` to a fan-out register's
scan input), in every mode. The register clock pins read at most 38.8 ps
of slew at TT, and DRC (0 judged markers), LVS, routing (0 violations, 0
shorts, 0 opens), electrical, port skews (15.7 ps of 44.4 ps) and IR
(VDD 1.365%, VSS 1.274%) pass.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2181 s
   PASS  slack        54 of 54 items passed, 2590 s
   PASS  clocks       21 of 21 items passed, 3376 s
   PASS  ir           2 of 2 items passed, 3523 s
   SIGNOFF PASS tbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same database all pass (158 figures):

.. list-table::
   :header-rows: 1

   * - figure
     - eighth layout
     - ninth layout
   * - ``signoff`` setup, every mode at SS
     - +6.6 ps
     - +2.6 ps
   * - ``signoff`` hold, every mode at FF
     - +0.9 ps
     - +2.3 ps
   * - clock-path slew at every pin of the tree, SS (``flat_clock.tcl``)
     - 73.4 ps at the column 2 tap's split buffers
     - 59.3 ps at the head tap's split buffers
   * - flat insertion delay, SS
     - 589.7 ps
     - 590.1 ps
   * - flat skew, SS
     - 55.1 ps
     - 54.8 ps
   * - flat setup, SS
     - -11.7 ps at ``scan_out[28]``
     - +0.3 ps at the ``axi_phase`` input
   * - flat hold, FF
     - +0.9 ps
     - +4.2 ps
   * - flat IR at 1.25 times the workload power, VDD / VSS
     - 1.657% / 1.470%
     - 1.656% / 1.470%
   * - SLVT share, top / flat
     - 3.57% / 10.79%
     - 3.62% / 10.79%
   * - scan chains
     - 40 of 40
     - 40 of 40

``signoff run --record`` on ``cull_lane``, on the lane database that the
top uses (the second complete run's), gave SIGNOFF PASS, 27 passed, with
the second run's figures. ``signoff run --release`` on the same databases
(commit ``a752142``) gave SIGNOFF PASS at both levels (``cull_lane`` 28
passed, ``tbr`` 30 passed).

The hand-off views of both levels were written again and each passed its
check against its database (``make handoff``), and ``make
handoff-power``, ``make ir-maps`` and ``make formal`` passed.

What is left
------------

* This layout was built stage by stage in one build folder: the stages up
  to the ECO route are the eighth layout's, and the lane is the second
  complete run's. The closing run (``closing_run.rst``) later rebuilt it
  exactly from a clean checkout.
* The margins are small: 2.6 ps of setup at the ``axi_phase`` input
  (+0.3 ps flat), 2.3 ps of hold at FF, and 59.3 ps of clock-path slew
  against 60 ps at the head tap's split buffers, a trunk net that stayed
  on the router's layers.
* Only trunk nets over the limit on the ECO route get the M6 guides, so a
  net that the second full route takes over the limit would show only in
  ``scripts/flat_clock.tcl``.
* The SS swap session's summary figure is stale after its cell
  replacements (see above); its report still prints it.
* No MTBF figure was computed for the synchronizers.
* ``mbist`` was compared once, outside the flow: an OpenROAD session on
  the final database and the flow's SPEF, with ``tbr_mbist.sdc`` and one
  corner loaded, read setup +2.559 ps at SS and hold +2.283 ps at FF
  (+12.493 ps at SS, setup +110.669 ps at FF), each equal to
  ``signoff``'s ``mbist`` figure to 0.001 ps. No flow stage reports
  ``mbist``.
