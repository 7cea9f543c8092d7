Sixth top layout
================

This run rebuilt the top from its placement. The lane, the synthesis, the
floorplan and the placement are the fifth layout's, whose scripts are
unchanged. It answers the fifth layout's open items on the clock tree: the
clock-path slew of nets that the full route lays longer than the clock
stage's global routes of the clock nets alone, and the router's faults
where the group roots' wide wires crowded beside the head tap.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``71cbee9``
     - clock slew repair in ``flow/scripts/clock_slew.tcl``, run in the
       clock stage, after the full global route and in the ECO; split
       copies halfway to their far loads, a tap's copy beside the tap;
       ``ICGx6p67DC`` and ``ICGx8DC`` as gate sizes; group roots at their
       sinks' height, up to 20 um from the tap; the trunk's branches in two
       stages; a clock delay in the ECO for registers that still miss setup
   * - ``a1de0f4``
     - eight detailed-route passes in place of six
   * - ``58ca7ed``
     - ECO: scan flops may be sized, and the clock delay takes as much of a
       miss as the register's outputs and hold allow

Two tries were stopped on the way, and one ECO was run again:

- The first clock stage dropped the wide rule from the group roots. On the
  full global route the head column's roots, 50 to 100 um long, then read
  up to 191.5 ps of slew (``clock_root_head_south_outer_a``), and
  ``repair_design`` stopped with EST-0104 after the new repair's edits.
  The roots got the wide rule back and were spread instead, and the
  parasitics are now estimated from placement once before the global
  ones, which a separate session showed to clear EST-0104.
- Tap copies that stood at their far loads stretched the trunk net that
  feeds the head tap by 84 um: ``clock_trunk_west_1`` read 137.8 ps on the
  full global route. Copies of a tap now stand beside it, and the branch
  that feeds it runs in two stages.
- The first ECO on the routed database left -58.7 ps of setup at SS, from
  ``u_fifo_3.head_valid`` (``SDFHx1``, 104 ps from clock to a 98 ps slew)
  to ``u_fifo_3.head_data[5]``, whose clock gate's group had lost a
  padding buffer for a 10.5 ps excess and whose own outputs had 52 ps to
  spare, too little for the whole miss. Its detailed route was stopped. In
  the second ECO the repair may size the scan flops, and the clock delay
  takes what the outputs allow: -15.0 ps after it.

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
     - 33,389 logic, 799 clock buffers
   * - global route, functional repair
     - -17.9 (``u_axi.committed`` to ``u_fifo_3.head_data[2]``)
     - +5.0 (SS)
     - 0 after 11 extra passes
     - not routed
     - 35,672 logic, 1,212 hold buffers
   * - after every mode and corner
     - +3.7 (mbist, SS)
     - +5.1 (func, FF)
     - 0
     - not routed
     - 37,448 logic, 2,956 hold buffers
   * - first detailed route, extracted
     - -64.6
     - +13.1 (SS)
     - 0
     - 0 after 8 passes (15,609 in the first), 45 min
     - 37,448 logic
   * - ECO sessions (second ECO)
     - -15.0 (``u_fifo_2.head_valid`` to ``u_fifo_1.u_sram_3``)
     - +10.9 (SS); -15.8 (func, FF) at the ``axi_phase`` input
     - 0
     - not routed
     - 37,789 logic, 3,260 hold buffers
   * - ECO detailed route
     - not timed
     - not timed
     - 0
     - 22 after 8 passes (16,510 in the first), 59 min
     - 37,789 logic
   * - route repair, final report
     - -15.9 (``u_fifo_2.head_valid`` to ``u_fifo_1.u_sram_3``)
     - +16.5 (SS)
     - 0
     - 0 after 6 passes (323 in the first), 44 min
     - 37,789 logic, 3,260 hold buffers

Clock stage and global route
----------------------------

The clock stage's four slew rounds upsized 60, 10, 9 and 9 drivers and
split 0, 15, 16 and 12, and left 7 drivers over 50 ps on the clock nets'
global routes (the lane roots at 55 ps, the roots of ``gate_40`` and
``head_south_outer_a`` at 63.6 and 55.3 ps, two feed buffers and a
repair buffer). Each branch of the trunk now has two stages: the first
column's tap comes at 294.0 ps, 7.8 ps later than with one stage. The flop
target is 548.7 ps and the lane pins' 413.6 ps (fifth layout: 550.9 and
415.8 ps).

On the full global route, three rounds of the same repair upsized 23, 12
and 3 drivers and split 7, 3 and 1. The worst driver left is
``clock_feed_head_south_outer_a_1`` at 74.0 ps, then the root of
``gate_40`` (67.1 ps) and the branch buffers that feed the taps (64.9
and 66.3 ps):

.. code-block:: text

   Clock slew round 3 on the full global route: 3 clock drivers upsized, 1 split, 10 left over 50.0 ps
     over the slew goal: clock_trunk_west_2 (BUFx16f_ASAP7_75t_L) 64.9 ps
     over the slew goal: clock_trunk_east_branch_2 (BUFx16f_ASAP7_75t_L) 66.3 ps
     over the slew goal: clock_root_gate_40 (BUFx16f_ASAP7_75t_L) 67.1 ps
     over the slew goal: clock_feed_head_south_outer_a_1 (BUFx16f_ASAP7_75t_L) 74.0 ps

The global route ended without overflow after 11 extra passes. The
repairs in every mode and corner added 2,956 hold buffers (fifth layout:
3,877).

ECO
---

The ECO measured the groups at 440.4 to 595.1 ps on the routed
parasitics, set the flop target at 558.3 ps, and removed 29 padding
buffers and added 18. Its slew repair split one buffer and left one over
55 ps (``clock_trunk_west_2``, 57.7 ps). After ``repair_timing``, which
now may size the scan flops, 17 leaf nets got one ``BUFx2`` each ahead of
31 registers that still missed. Setup then read -15.0 ps, from
``u_fifo_2.head_valid`` to ``u_fifo_1.u_sram_3``'s read enable, whose
clock comes 90 ps ahead of the flops for the SRAM inputs' hold.

AXI phase input
---------------

The ECO's hold at FF read -15.8 ps at the ``axi_phase`` input. The
figures of the first ECO show why buffers cannot close it. The input
delay counts from the reference register nearest the mean arrival, and
``axi_phase_q`` sits at the end of the southwest feed run, whose delay is
mostly wire. At SS the register's clock came 39 ps before the reference's
(520 and 559 ps midway between early and late), and at FF 55 ps after it
(366 and 311 ps), because cell delay shrinks at FF and wire delay does
not. Setup at SS then allows at most 155 ps on the input path, and hold
at FF needs 104 ps on it, which the hold buffers give only at 280 ps or
more at SS (they are 2.7 times faster at FF). A register clocked from a
branch built like the reference's, a padded group near the tap with the
input wire carrying the delay, would leave a window of about 15 to 245 ps on the input path.

Sign-off
--------

``signoff run`` on ``tbr`` (not recorded, since ``signoff/pending`` still
held the fifth layout's rows) gave SIGNOFF FAIL, 25 passed; failed
routing, drc, lvs, slack and electrical. DRC and LVS failed only on the
fifth layout's pending rows, which no longer match anything:

.. code-block:: text

   FAIL  lvs          fail pending/shorts: nothing fails under the pending row tbr:lvs:shorts: remove the row
   FAIL  drc          fail pending/rule/M4.AUX.3: nothing fails under the pending row ... (and M6.AUX.3, V5.S.1-2-3)
   FAIL  routing      fail rules/Metal_Spacing/M6: 1 ...: clock_tap_head_1_net and net9713 at 67.728 165.024 um
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst _28239_/A 0.3232 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.010268 ns, axi_phase to axi_phase_q$_DFF_P_/D; 1 of 21792 endpoints miss
                      fail hold/shift/FF: -0.010335 ns, axi_phase to axi_phase_q$_DFF_P_/D; 32 of 21792 endpoints miss
                      fail setup/func/SS: -0.015888 ns, u_fifo_2.head_valid$_SDFF_PN0_/QN to u_fifo_1.u_sram_3.u_macro/ren_in; 6 of 21794
   PASS  ir           drop/VDD: 1.3591 % (at most 2), 9.51 mV at clock_leaf_u_fifo_2_u_sram_1_u_macro
                      drop/VSS: 1.2744 % (at most 2), 8.92 mV at u_lane_5
   PASS  clocks       21 of 21 items passed

The one routing fault is an M6 spacing between the wide tap net of the
head tap and a signal net over the SRAM stacks, which the router's own
report after the route repair did not show: ``signoff`` holds the wide
nets to the LEF's spacing. ``signoff/pending`` was rewritten from this run.
A recorded run on the new rows was not made in this session, so
``runs/signoff.csv`` still holds the fifth layout's record.

Route repair
------------

The ECO's detailed route stood at 23, 22 and 22 violations for its last
three passes, 6 of them shorts, at two places: the wide root of
``head_north_inner`` against ``clknet_0_u_merge.out_clk`` on M6 over the
SRAM stacks (x 67 to 70 um, y 167 um), and the end of the
``head_north_inner`` feed run at x 2 to 4 um among the west edge's port
pins. The new stage ``flow/scripts/top_route_fix.tcl`` takes the 14 nets
that the router's report names, clears their wires and routes again. The
router then reworks its regions around them: 323, 263, 261, 6, 5, 5 and 0
violations.

Own checks
----------

``scripts/flat_clock.tcl`` now passes at every corner and mode. At SS
the insertion delay is 596.4 ps (latest ``u_fifo_2.head_data[244]``,
4 ps under the limit), the skew 60.1 ps, and the worst clock-path slew
57.5 ps at ``clock_tap_head_1_split_1/A``. The top's flops arrive at 536.3
to 596.4 ps and the lanes' at 546.3 to 581.0 ps. ``scripts/flat_timing.tcl``
reads -15.9 ps of setup at SS in func and mbist (8 endpoints, all from
``u_fifo_2.head_valid`` into SRAM read enables) and -2.0 ps of hold at FF
at the ``axi_phase`` input, and meets the rest. Scan shift passes through
all 40 chains. The SLVT share is 10.76% flat.

.. code-block:: text

   FIGURE insertion_delay_ps_func_ss 596.4 600 PASS
   FIGURE skew_ps_func_ss 60.1 100 PASS
   INFO clock network: 45740 pins, worst slew 57.5 ps at clock_tap_head_1_split_1/A
   FIGURE clock_tree_slew_ps_func_ss 57.5 60 PASS
   INFO setup    -15.9 ps u_fifo_2.head_valid$_SDFF_PN0_/QN to u_fifo_1.u_sram_3.u_macro/ren_in
   INFO hold     -2.0 ps axi_phase to axi_phase_q$_DFF_P_/D
   own_checks: 154 figures passed, 4 failed, 0 errors

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - fifth layout
     - sixth layout
   * - setup, SS (``signoff``)
     - -14.2 ps, 16 endpoints
     - -15.9 ps, 6 endpoints (SRAM read enables)
   * - hold, every mode and corner (``signoff``)
     - met, +2.0 ps at ``axi_phase`` (FF)
     - -10.3 ps at ``axi_phase`` (FF), 32 endpoints in shift
   * - slew, Liberty limit (``signoff``)
     - none over
     - 1 pin, 323.2 ps against 320
   * - top IR, VDD / VSS
     - 1.379% / 1.426%
     - 1.359% / 1.274%
   * - flat IR at 1.25 times, VDD / VSS
     - 1.674% / 1.769%
     - 1.649% / 1.470%
   * - router faults (``signoff``)
     - 21 (5 shorts)
     - 1 (M6 spacing)
   * - DRC deck markers
     - 13
     - none
   * - LVS
     - 3 shorts
     - clean
   * - flat insertion, SS
     - 628.5 ps
     - 596.4 ps
   * - flat skew, SS / TT / FF
     - 92.8 / 85.8 / 84.9 ps
     - 60.1 / 50.0 / 47.7 ps
   * - flat clock-path slew, SS
     - 177.5 ps
     - 57.5 ps
   * - flat setup / hold
     - -14.2 ps / +3.2 ps
     - -15.9 ps / -2.0 ps
   * - hold buffers, logic instances
     - 3,911, 38,410
     - 3,260, 37,789

Not done
--------

- The SRAM read-enable select misses setup by 15.9 ps. With the clock and
  routing now met, the select is to be split in the RTL, which needs a
  review of the FIFO's read timing and was not started.
- The ``axi_phase`` register needs a clock branch built like the budget
  reference's. The clock stage does not yet give it one.
- The flat IR maps were not drawn again (the grid did not change), and the
  hand-off views, formal, the lane and ``signoff run --release`` were not
  run again. No recorded ``signoff`` run was made on the new pending rows.
