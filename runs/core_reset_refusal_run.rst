Core reset refusal run
======================

This run built both levels from main with the slave's refusal of
core-domain accesses in a core reset, ``mbist_en`` free in ``func``, and
the top's hold repaired after the ECO route. It ran twice, each time in a
clean checkout with an empty ``build/``, as the steps of ``make signoff`` by
hand: the lane to its views, ``signoff`` of the lane while the top was
built, then the top. The first attempt ran on a machine of 15 cores (Intel
Xeon at 2.0 GHz) and stopped with the session after the ECO's balance step.
The second ran on a machine of 15 AMD EPYC cores from commit ``911c8b6``
and was carried on from the route repair by commits ``d807012`` to
``4dafeec`` (`Second attempt`_). ``signoff`` gave SIGNOFF PASS at both
levels on its final databases, and the project's flat clock and lane
boundary checks failed, so the design is not signed off.

The fault
---------

With ``s_axi_aresetn`` high and the core domain in reset, the slave took a
write of 1 to ``COMMIT`` and answered ``OKAY``, and the core side then
dropped it, because ``commit_level_q`` is held at 1 in reset. ``COMMAND``
and ``STATUS`` writes went the same way, and reads of core-domain registers
returned their reset values with ``OKAY``. The locked testbench now requires
``SLVERR`` for such an access. On the previous RTL three of its tests fail:

.. code-block:: text

   BENCH FAIL domain_resets: cycle 2577: bresp 00 for write of 00000001 to 0x14,
     expected 10, since the core domain was in reset
   BENCH FAIL mbist: cycle 297: rresp 00 for read of 0x1c, expected 10,
     since the core domain was in reset
   BENCH FAIL core_reset: cycle 1081: rresp 00 for read of 0x1c, expected 10,
     since the core domain was in reset

``axi_regs`` now refuses a write of ``COMMIT``, ``COMMAND`` or ``STATUS``
and a read of ``STATUS``, ``WORK_*``, ``EXPECTED`` or a counter while the
working set is in reset at the ``clk`` edge before, at or after the one that
decides the response. It reads ``work_rst_n``, the request into that stage
from ``reset_ctrl`` and one delayed copy. All 15 bench items pass at both
levels, and CI's coverage and mutants pass.

``mbist_en`` timed
------------------

``tbr_func.sdc`` no longer holds ``mbist_en``, and the placement and
global-route repairs restore only ``test_mode`` and ``scan_en`` after their
test-tree pass. On the top's ``5_2_shift_ff.odb``, with placement
parasitics and one corner a session, the path from the pin to the BIST
request register (``u_reset.bist_active`` after synthesis) read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +454.5
     - +89.9
   * - FF
     - +625.5
     - +10.0

The FF hold rests on eight hold buffers that the flow's FF session put on
the path, since the register's clock arrives about 80 ps after the mean
arrival that the budget counts from. Before this change no tool timed it.

Early check on the placed top
-----------------------------

CI's clean-clone run (commit ``84a19d2``) ran ``signoff --early`` on the
placed top for the first time: ``sdc`` 32 of 32, ``constrained`` 26 of
26, ``exceptions`` 3 of 3 and ``placement`` 2 of 2 passed.

Lane
----

The lane rebuilt from main's sources (output loads, sized port buffers) and
``signoff`` gave SIGNOFF PASS, 27 passed with ``lock`` compared: setup
+20.29 ps, hold +7.40 ps, 15.79 mW, cell area 4,550.2 um2. These equal the
lane built alone before (*Lane output loads*: +20.3 ps and +7.4 ps).
``runs/signoff.csv`` holds both levels' figures from the second
attempt's recorded runs.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - 805 clock buffers, 9,211 flops, SLVT 4.0%
   * - global route, before its repair
     - setup -437.1 ps at SS (``scan_out[7]``, a 1,431 ps slew from
       ``u_retire.out_data_q[24]`` before ``repair_design``)
   * - global route, after its repair
     - setup -85.65 ps at SS (``scan_in[32]`` to ``u_lane_6`` in
       ``func``, through three ``BUFx16f`` of about 160 ps each), hold
       +5.03 ps, 1,300 hold buffers
   * - repair sessions (FF and test modes)
     - hold +4.86 ps (``func``, FF) to +20.55 ps, 3,742 hold buffers.
       ``mbist`` at SS read -21.0 ps of setup from ``u_lane_6``'s
       ``scan_out[1]`` to ``scan_out[33]`` through the new lane repeater
       and five placement buffers
   * - first detailed route
     - 17,163, 2,139, 1,309, 52, 26, 25, 25, 1 and 1 violations after its
       passes (2 h 21 min at 14 threads), 767,340 um of wire. The one left
       is an M6 short between ``net8467`` and ``net8477`` at (41.3, 101.4)
       um, which the ECO route routes again with every other net.

   * - ECO balance step (``func`` at SS, routed parasitics)
     - before: setup -7.58 ps, hold +18.78 ps. Flop target 533.4 ps
       (545.6 ps on the first run towards release 2.1, 558.3 ps in release
       2.0), SRAM clock pins 443.4 ps; 32 padding buffers removed and 14
       added over 63 groups; no clock delays. After its repair: setup
       +2.99 ps, hold +7.36 ps at SS, 3,743 hold buffers, 505 nets to route
       again

The same stages on the first run towards release 2.1 left 3,534 hold
buffers after its ECO. The ECO stage repairs the remaining setup misses on
routed parasitics.

Second attempt
--------------

The lane and the top's stages up to the ECO's balance step repeated the
first attempt's figures exactly (the table above). ``make formal`` passed
(the credit accounting in 3 tasks on z3 and the merge in 11, 106 s), and
its broken copies failed as they should.

The ECO route took nine passes in 59 minutes (17,640, 2,169, 1,503, 39,
22, 22, 5, 2 and 2 violations). The two left were an M6 short between
``_09197_`` and ``clock_feed_head_south_outer_b_1_net`` at (40.7, 100.4) um
and a spacing on the same feed net. The hold steps then read the routed
parasitics at FF:

.. list-table::
   :header-rows: 1

   * - step
     - hold before (ps)
     - hold after (ps)
     - hold buffers added
     - nets to route
   * - ``func``, FF
     - -16.31 (``u_filter.clip_edges_q[140]`` to ``u_filter.out_data[179]``)
     - +5.06
     - 150
     - 297
   * - ``shift``, FF
     - +4.73
     - +5.13
     - 2
     - 4

The ``func`` miss lies in the group of the first run towards release 2.1,
which read -42.72 ps there with no repair after its ECO route. The top then
held 3,893 hold buffers, 814 clock buffers and 1,532 SLVT cells (4.0%).

The route repair as first written kept the routed wires and routed the 302
new nets alone. The router reported checkConnectivity breaks on 1,797 nets
and stopped with a segmentation fault at the start of its first pass.
Commit ``d807012`` routes every net again from the global routes instead:
17,654, 2,197, 1,439, 61, 33, 28, 2 and 1 violations in 56 minutes, with
769,472 um of wire. The one left was an M6 spacing on
``clock_root_gate_23_net`` at (97.2, 139.7) um. The swap stage, final
database, GDS and views followed, and ``signoff`` of that top (recorded)
ended so:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2487 s
   FAIL  electrical   16 of 19 items passed, 2485 s
   FAIL  clocks       18 of 21 items passed, 3345 s
           fail slew/func/TT: 157.3 ps (at most 60), u_retire.g_buffer[0].due_data[66]$_DFF_P_/CLK; 2 of 9211 pins over
   FAIL  routing      5 of 6 items passed, 3750 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: clock_root_gate_23_net at 97.260 139.728 um
   SIGNOFF FAIL tbr (not signed off): 26 passed; failed: routing, clocks, electrical

Setup was met by 10.53 ps and hold by 4.50 ps, and DRC, LVS, IR and power
(170.09 mW) passed. The three misses had these causes:

- Electrical. The QN of ``u_fanout.g_column[3].data_q[159]``, an
  ``SDFHx1`` in LVT, runs 77 um to its lane pin's inverter ``_28367_``,
  whose input read 328.44 ps against the library's 320 ps. The swap
  stage's SS session now gives the driver of each slew miss its SLVT twin,
  registers included.
- Clocks. ``u_retire.g_buffer[0].due_data[66]`` is placed at x 301 um beside
  its clock gate, and the clock tree put it on a leaf buffer
  (``wire11900``) at x 157 um with three registers of its own, 147.7 um
  away. The flow had reported this driver over its slew goal since the
  global route (120.7 ps) and in the ECO (154.2 ps), since its slew repair
  splits only tree and tap buffers. The route repair now puts repeaters
  every 50 um on the line to a register clock pin more than 100 um from
  its driver.
- Routing. A new stage cleared the wires of ``clock_root_gate_23_net`` and
  routed it alone. The router's first pass went over the whole top and left
  226 violations in 14 minutes, and the second stopped with ``[ERROR
  DRT-1231] Pin u_retire.g_buffer\[1\].g_entry\[1\].data_q\[121\]$_DFF_P_/SE
  does not have access point``. That stage was withdrawn, and the route
  repair's full route now gets up to 20 passes.

The route repair of commit ``4dafeec`` put two ``BUFx12f`` repeaters before
``due_data[66]`` and routed every net again in 64 minutes: 17,340, 2,133,
1,442, 76, 22, 16, 16 and 0 violations, 769,367 um of wire. The swap stage
gave ``data_q[159]`` its SLVT twin, which cleared the three slew pins, and
kept all 38 swaps at FF. The swapped top read, in its own view:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``func``
     - +10.79
     - +15.87
     - +4.11
   * - ``mbist``
     - +10.79
     - +15.87
     - +4.11
   * - ``shift``
     - +837.39
     - +23.99
     - +7.91

The final top holds 38,262 logic instances, 9,211 flops, 814 clock
buffers, 3,895 hold buffers and 1,570 SLVT cells.

``signoff`` of this top (recorded) gave SIGNOFF PASS, 29 passed, in 63
minutes, with the lane's SIGNOFF PASS of the same session (27 passed):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2958 s
   PASS  slack        54 of 54 items passed, 2960 s
   PASS  routing      6 of 6 items passed, 3015 s
   PASS  clocks       21 of 21 items passed, 3754 s
   SIGNOFF PASS tbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 10.79 ps at SS and hold by 4.11 ps at FF, with 170.1 mW
and 1.281% of IR drop. ``make handoff`` (every view within 0.001 ps of its
database), ``make scan-shift`` (40 of 40 chains), ``make formal``, ``make
flat-ir`` (VDD 1.541%, VSS 1.387% at 1.25 times the workload power), ``make
ir-maps`` and ``make handoff-power`` passed, each with its bad cases
failing as they should. ``make own-checks`` failed, with
203 figures passing and 45 missing:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - flat insertion delay, SS
     - 604.1 ps at ``u_retire.g_buffer[0].due_data[66]``
     - 600 ps
   * - flat skew, SS and TT
     - 117.5 ps and 101.2 ps
     - 100 ps
   * - clock-path slew, every pin of the tree
     - 73.6 ps at SS, 71.6 ps at TT, 71.7 ps at FF, at
       ``clock_lane_pin_1/A``
     - 60 ps
   * - lane boundary, the top's view against flat timing
     - 27 figures over the margin, up to 70.8 ps (scan outputs, setup, SS)
     - 10 ps
   * - flat setup and hold, every mode
     - setup +6.2 ps at SS, hold +4.1 ps at FF
     - 0

The two repeaters put the arrival at ``due_data[66]`` at 604.1 ps flat.
In the top's view of the first database, on the leaf buffer alone, that
pin read 574.7 ps, so the two buffer delays that the repeaters add are the
likely cause of the insertion and skew misses. The first database was not
timed flat. ``signoff``'s clocks check judges the
register clock pins and passed. The project's flat check reads every pin
of the tree. The lane clock buffer ``clock_lane_pin_1`` takes its input
over 91 um from ``clock_root_lane_1`` and reads 73.6 ps there.

What was not run
----------------

No ``make signoff`` ran from a clean checkout of the last commit: the top's
stages after the ECO route ran again in the second attempt's build folder,
each from the stage whose script changed. The route repair's full route of
commit ``4dafeec`` ran once, so its clean end is not shown to repeat.
