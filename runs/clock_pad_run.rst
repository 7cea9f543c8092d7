Clock pad run
=============

This run carried the second attempt of the core reset refusal run on from
its route repair, with commit ``5b5a238``. It aimed at the two flat clock
misses of that database: 604.1 ps of insertion and 117.5 ps of skew at SS
at ``u_retire.g_buffer[0].due_data[66]``, and 73.6 ps of clock-path slew at
``clock_lane_pin_1/A``. The lane and the top's stages up to
``5_5_hold_shift_ff.odb`` were those of the second attempt. The route
repair, the swap stage, the final stage, the views and ``signoff`` of the
top ran again in that build folder on the same machine (15 AMD EPYC cores).

Causes
------

The route repair had hung ``due_data[66]``, placed at x 301 um, on two
``BUFx12f`` repeaters from its leaf buffer ``wire11900`` at x 158 um. In
the top's view of the final database the clock path read:

.. code-block:: text

   413.0 ^ u_retire.g_buffer[0].g_entry[0].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_R)
   456.1 ^ clkbuf_0_u_retire.g_buffer[0].entry_clk/Y (BUFx12f_ASAP7_75t_L)
   486.1 ^ clkbuf_3_5_0_u_retire.g_buffer[0].entry_clk/Y (BUFx12f_ASAP7_75t_L)
   505.3 ^ clkbuf_4_10__f_u_retire.g_buffer[0].entry_clk/Y (BUFx12f_ASAP7_75t_L)
   523.7 ^ wire11900/Y (BUFx16f_ASAP7_75t_SL)
   563.3 ^ wire11900_repeat_1/Y (BUFx12f_ASAP7_75t_L)
   596.4 ^ wire11900_repeat_2/Y (BUFx12f_ASAP7_75t_L)
   604.1 ^ u_retire.g_buffer[0].due_data[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The next latest flop read 566.1 ps, and the other 130 registers of that clock
gate 506.5 to 529.9 ps. The register's own paths had at least 80 ps of
hold and 362 ps of setup, so its clock could move.

``clock_root_lane_1_net`` carried 65.4 um of its vertical run on M3 and
12.9 fF of wire, against M5 and 8.3 fF on the same run of lane 0. The
global route of the route repair and of the ECO had both given it M3, since
the router takes no layer range for one net and the lane roots are left out
of the trunk's guides.

Fix
---

The route repair now walks up the far register's tree to the output pin
nearest to it, stopping at its clock gate, and adds ``BUFx2`` pads spread
on the line between them until the register's arrival, on placement
parasitics, reaches the mean arrival of the other registers on its old
leaf. The eight lane roots get guides on M4 and M5 only after the global
route.

.. code-block:: text

   Route repair: u_retire.g_buffer\[0\].due_data\[66\]$_DFF_P_, 147.7 um from
     wire11900, on u_retire.g_buffer\[0\].g_entry\[0\].u_gate.u_cell behind
     3 pads, 752.3 ps for a target of 761.2 ps
   Route repair: clock_root_lane_1_net laid on M4 and M5

The first start of the stage stopped before any change, because it took
only pins within 100 um of the register and the clock gate's output lies
101.4 um away. The stage now takes the nearest pin of the register's own
tree. Its full route took nine passes (17,556, 2,216, 1,458, 58, 17, 17, 1,
1 and 0 violations, 769,472 um of wire). The swap stage kept 30 of 30 SLVT
swaps and left setup +8.14 ps at SS and hold +3.33 ps at FF in every
mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, flat at SS unless named
     - second attempt
     - this run
     - limit
   * - arrival at ``due_data[66]`` (top's view)
     - 604.1 ps
     - 551.3 ps
     -
   * - insertion delay
     - 604.1 ps
     - 563.5 ps (``u_filter.out_data[67]``)
     - 600 ps
   * - skew, SS, TT and FF
     - 117.5, 101.2 and 91.5 ps
     - 77.9, 65.2 and 58.2 ps
     - 100 ps
   * - lane 1 flops
     - 548.9 to 560.9 ps
     - 534.3 to 546.3 ps
     -
   * - slew at ``clock_lane_pin_1/A``
     - 73.6 ps
     - 44.6 ps
     - 60 ps
   * - slew at ``clkbuf_1_1__f_u_filter.record_clk_split_1/A``
     - 64.1 ps
     - 69.7 ps (62.8 ps at TT, 61.1 ps at FF)
     - 60 ps

The clock-path slew check still fails, now at the input of one of the
split buffers of ``u_filter.record_clk``. Its driver
``clkbuf_0_u_filter.record_clk`` (``BUFx12f``) drives six ``BUFx16f``
inputs over 145 um of wire (90 um on M5). It read 64.1 ps on the second
attempt's database too, hidden there behind the lane pin. The tree
builder's slew repair splits the loads but keeps the driver's size, so the
next fix is at the clock tree stage or a stronger driver in the route
repair. No such change ran here.

Sign-off
--------

``signoff`` of this top (recorded, ``runs/signoff.csv``) gave SIGNOFF PASS,
29 passed, in 66 minutes. The lane's recorded run of the second attempt
stands, since the lane did not change.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3037 s
   PASS  routing      6 of 6 items passed, 3715 s
   PASS  clocks       21 of 21 items passed, 3934 s
   SIGNOFF PASS tbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second attempt
     - this run
   * - setup at SS, every mode but ``shift``
     - +10.79 ps
     - +8.14 ps
   * - hold at FF
     - +4.11 ps
     - +3.33 ps
   * - power, IR drop
     - 170.1 mW, 1.281%
     - 170.1 mW, 1.284%
   * - flat setup at SS, flat hold at FF
     - +6.2 ps, +4.1 ps
     - +3.7 ps, +3.3 ps
   * - lane boundary figures over the margin
     - 27
     - 24
   * - top's logic instances, hold buffers
     - 38,262, 3,895
     - 38,263, 3,895

Setup and hold lost 2.7 ps and 0.8 ps. The full route moves wires across
the whole top, and the worst paths are not those of the changed nets.
``make own-checks`` failed with 215 figures passing and 33 missing: the
clock-path slew (9 figures) and 24 lane boundary figures, up to 70.2 ps
on the scan outputs (setup, SS). ``make handoff``, ``make scan-shift``
(40 of 40 chains), ``make flat-ir`` (VDD 1.545%, VSS 1.387% at 1.25 times
the workload power), ``make ir-maps`` and ``make handoff-power`` passed.

What was not run
----------------

No ``make signoff`` ran from a clean checkout. The route repair's full
route of ``5b5a238`` ran once. The stronger driver for
``u_filter.record_clk`` was not tried.
