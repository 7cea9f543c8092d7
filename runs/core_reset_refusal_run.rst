Core reset refusal run
======================

This run built both levels from main with the slave's refusal of
core-domain accesses in a core reset, ``mbist_en`` free in ``func``, and
the top's hold repaired after the ECO route. It ran on a new machine of 15
cores (Intel Xeon at 2.0 GHz), in a clean checkout with an empty
``build/``, as the steps of ``make signoff`` by hand: the lane to its views,
``signoff`` of the lane while the top was built, then the top. It did not
reach the top's final database before this record was written, so neither
the top nor the flat checks were signed off.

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
``runs/signoff.csv`` was not renewed, since the top did not reach
``signoff``.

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

What was not run
----------------

The top's ECO route, the hold steps after it, the threshold swap, the final database and views, ``signoff`` of the top, the scan shift
simulation, the project's own checks, flat IR and the maps. The first
detailed route took over two hours on this machine, against 41 minutes for
the closing run's on the machine where the earlier runs were made, so the
whole top did not fit in the session. The ECO's balance step finished, and
the ECO route that follows it was stopped with the session. The hold repair after the ECO route
is therefore not yet shown to clear the 42.72 ps miss of the first run
towards release 2.1.
