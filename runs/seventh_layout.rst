Seventh top layout
==================

This run repeated the top's ECO on the sixth layout's first detailed
route (``5_route.odb``), with the ECO changed at the causes of the sixth
layout's last misses. Everything up to that route is the sixth layout's:
the lane, the synthesis, the floorplan, the placement, the clock tree and
the first detailed route.

Causes found on the sixth layout
--------------------------------

Sessions on the sixth layout's final database and SPEF, with the
sign-off SDC of each mode read after the SPEF, reproduced ``signoff``'s
figures to 0.01 ps (setup -15.888 ps at SS, hold -10.268 ps at FF in
``func``) and showed three causes.

* In ``shift`` the flow's sessions held only the AXI clock gate's ``SE``
  pin at 0. With ``SE`` held at 1 by ``test_mode``, OpenSTA passes no
  clock edge through the other gates, whose registers then went untimed
  and moved the budget reference: the session picked
  ``u_axi.timeout_q[8]`` and read +0.9 ps of hold at FF at the AXI
  inputs. With every gate's ``SE`` held at 0 it picked
  ``u_merge.out_data[56]``, as ``signoff`` does, and read -10.3 ps at
  ``axi_phase`` and -7.3 ps at ``s_axi_awaddr[3]``, ``signoff``'s figures.
  The ECO's shift session had therefore seen nothing to repair.
* The ``axi_phase`` register sat on a leaf of the head's southwest feed.
  Moving its clock pin to other leaves, in sessions at SS and FF, gave
  these slacks on its input (setup at SS, hold at FF):

  .. list-table::
     :header-rows: 1

     * - clock leaf
       - setup (ps)
       - hold, ``func`` (ps)
       - hold, ``shift`` (ps)
     * - ``clknet_leaf_11_clock_feed_head_south_outer_a_2`` (sixth layout)
       - 22.9
       - -10.3
       - -10.3
     * - ``clknet_leaf_4_clock_feed_head_south_outer_b_2``
       - 6.2
       - 11.7
       - 22.9
     * - ``clknet_4_0__leaf_clock_feed_column_0_south_1``
       - 12.7
       - 13.2
       - 24.4
     * - ``clknet_1_0__leaf_clock_feed_head_south_inner_1``
       - 12.8
       - 10.2
       - 21.5

* The read enables of four SRAMs missed by up to 15.9 ps. A ``BUFx6f``
  ahead of one macro's clock pin moved its ``rclk`` 49 ps later at SS and
  gave +22.4 ps on ``ren_in`` with 45.1 ps of read-port hold left at FF. A
  ``BUFx2`` there gave 117 ps of clock slew at SS, over the 60 ps limit.
  The read data had over 300 ps of setup.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
   * - ``27719fe``
     - ECO: the SDC is read after the routed SPEF, and in ``shift`` every
       clock gate's ``SE`` is held at 0; the ``axi_phase`` register is
       clocked from the nearest leaf of the ``column_0_south`` feed; the
       clock-delay step also takes the SRAM read enables, with the delay
       ahead of each macro's own leaf buffer; after each edit the
       unchanged nets are read from the routed SPEF again and the changed
       ones keep placement estimates; slew margin 20% in the repair
   * - ``5c1dbe6``
     - ECO: the nets that an earlier session changed are routed globally
       in the next session instead of loading the saved guides
   * - ``71cb4f5``
     - route repair: with no violation left in the ECO route, the route is
       kept as it is

Three tries were stopped on the way. The first ECO's clock-delay step
read the routed SPEF back over nets that its repairs had changed:
``repair_timing`` had ended at -1.3 ps, the step then delayed leaf nets by
up to four buffers, and the session ended at -22.6 ps. Changed nets now
keep placement estimates. Its second session, and the next try's, stopped
at ``estimate_parasitics -global_routing`` with ``map::at``, first with a
buffer on an SRAM's ``rclk`` pin and then with the delay ahead of the
macro's leaf buffer, so the sessions now route the changed nets globally
instead of loading the saved guides. The route repair stage, with nothing
to clear, started to route the whole top again and was stopped. The
database was built by ``5c1dbe6`` and ``71cb4f5``. After the run, two
comments in ``top_eco.tcl`` were reworded, and ``dc68792`` withdrew the
``axi_phase`` clock move (see below), so ``make`` would now rebuild the
ECO without it. That combination has not been built.

ECO
---

On the same first route, the ECO's first timing read -39.0 ps at the
``axi_phase`` input where the sixth layout's ECO, with the SDC read before
any parasitics, had read -64.6 ps: the budget reference now is the
register that ``signoff`` takes. The slew repair, at a 20% margin,
inserted 111 buffers in 94 nets and resized 28 cells. ``repair_timing``
then ended at +7.0 ps on its own estimates, and the same design read
-20.3 ps with the unchanged nets from the SPEF:

.. code-block:: text

   final |  0 |  23 |  0 |  0 |  0 | +0.0% |  7.012 | -23714.4 |  0.0 |  0 | u_merge.key_q\[30\]$_DFF_P_/D
   worst slack max -20.26
   ECO skew: 3 clock pins on clknet_leaf_9_u_fifo_3.slot0_clk delayed by 1 buffers
   ECO skew: 6 clock pins on clknet_leaf_4_clock_feed_head_south_outer_b_2 delayed by 1 buffers
   ECO skew: 2 clock pins on clock_root_sram_1_net delayed by 1 buffers
   ECO skew: 2 clock pins on clock_root_sram_3_net delayed by 1 buffers
   worst slack max -0.26

The clock delays went on seven nets, two of them ahead of the leaf
buffers of ``u_fifo_1``'s and ``u_fifo_3``'s third and fourth macros. The
fast session added 142 hold buffers and the shift session 39, at the AXI
inputs among others, which the sixth layout's shift session had not seen.
The ``axi_phase`` input, which the repair leaves alone, read -11.8 ps at
FF in ``func`` and -10.5 ps in ``shift``.

The ECO route ended clean after 8 passes in 57 minutes (15,868, 2,088,
1,467, 64, 14, 7, 7 and 0 violations), so the route repair had nothing to
do. The final report then read -17.4 ps of setup at SS, from
``u_fifo_3.head_data[6]`` to ``u_merge.key_q[31]``, whose clock comes
through the ``head_south_outer_b`` group, from which the ECO had taken
one padding buffer. The ECO times its own clock edits on placement
estimates, which use the M6 wire values, and the router lays those nets
on M4 and M5, so the ECO's -0.3 ps did not hold.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - instances
   * - first detailed route, extracted (sixth layout's)
     - -39.0 (``axi_phase`` input)
     - +13.1 (SS)
     - 0
     - 0
     - 37,448 logic
   * - ECO sessions
     - -0.3 (``u_fifo_2.head_valid`` to ``u_merge.expected[6]``)
     - +10.5 (SS); -11.8 (func, FF) at the ``axi_phase`` input
     - 0
     - not routed
     - 37,740 logic, 3,140 hold buffers
   * - ECO detailed route
     - not timed
     - not timed
     - 0
     - 0 after 8 passes (15,868 in the first), 57 min
     - 37,740 logic
   * - final report
     - -17.4 (``u_fifo_3.head_data[6]`` to ``u_merge.key_q[31]``)
     - +15.4 (SS)
     - 0
     - 0
     - 37,740 logic, 3,140 hold buffers

AXI phase register
------------------

The move of the ``axi_phase`` register's clock pin to the
``column_0_south`` feed did not work. The leaf's driver stands at
(36.5, 85.3) um and the register at (4.8, 0.8) um, by the port, and the
routed wire between them gave 117.4 ps of clock-path slew at SS at the
register's clock pin, against the 60 ps limit, and 603.9 ps of insertion
delay, against 600 ps. The sessions that chose the leaf had read about
20 ps of slew there on placement estimates. The move was withdrawn from
the ECO after this run. A register beside its leaf, with the input wire
from the port carrying the delay, remains the next step.

Sign-off
--------

``signoff run --record`` on ``tbr`` gave SIGNOFF FAIL, 25 passed; failed
routing, clocks and electrical; open slack. Routing and electrical failed
only on the sixth layout's pending rows, which no longer match anything:
the M6 spacing fault beside the head tap and the slew pin are gone. DRC,
LVS, IR and the port skews pass.

.. code-block:: text

   FAIL  routing      fail pending/rules/*: nothing fails under the pending row tbr:routing:rules/*: remove the row
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row tbr:electrical:slew/*: remove the row
   OPEN  slack        fail setup/func/SS: -0.017447 ns, u_fifo_3.head_data[6]$_DFF_P_/QN to u_merge.key_q[31]$_DFF_P_/D; 15 of 21794 endpoints miss
                      fail hold/func/FF: -0.012946 ns, axi_phase to axi_phase_q$_DFF_P_/D; 1 of 21792 endpoints miss
                      fail hold/shift/FF: -0.012672 ns, axi_phase to axi_phase_q$_DFF_P_/D; 1 of 21792 endpoints miss
   FAIL  clocks       fail slew/func/TT: 112.85 ps (at most 60), axi_phase_q$_DFF_P_/CLK; 1 of 9209 pins over
   PASS  ir           drop/VDD: 1.3626 % (at most 2), 9.54 mV at clock_leaf_u_fifo_2_u_sram_1_u_macro
                      drop/VSS: 1.2744 % (at most 2), 8.92 mV at u_lane_5

The setup misses are 15 endpoints: ``u_merge.key_q[31]`` at -17.4 ps,
and the rest from ``u_fifo_2.head_valid`` by up to 7.1 ps into the
merge's ``expected`` register, two FIFO heads and the read enables of the
two SRAMs that the ECO did not delay (-3.3 and -1.2 ps). The hold misses
are the ``axi_phase`` input alone: the AXI inputs in ``shift``, which
missed at 31 endpoints on the sixth layout, now pass. ``signoff/pending``
was rewritten from this run, and ``runs/signoff.csv`` holds its figures.

Own checks
----------

``scripts/flat_clock.tcl`` fails at one register: 117.4 ps of clock-path
slew and 603.9 ps of insertion at SS at ``axi_phase_q``. Every other pin
is within both limits. The skew is 69.1 ps at SS and 63.4 ps at FF, the
top's other flops arrive at 534.8 ps and later and the lanes' at 546.0 to
582.1 ps. ``scripts/flat_timing.tcl`` reads -17.4 ps of setup at SS (16
endpoints) and -3.5 ps of hold at FF at the ``axi_phase`` input. Scan
shift passes through all 40 chains, and the SLVT share is 10.76% flat and
3.40% in the top. The flat IR drop at 1.25 times the workload power is
1.654% on VDD and 1.468% on VSS, both at SRAM clock leaf buffers.

.. code-block:: text

   INFO clock network: 45734 pins, worst slew 117.4 ps at axi_phase_q$_DFF_P_/CLK
   FIGURE insertion_delay_ps_func_ss 603.9 600 FAIL
   FIGURE skew_ps_func_ss 69.1 100 PASS
   FIGURE setup_wns_ps_func_ss -17.4 0 FAIL
   FIGURE hold_wns_ps_func_ff -3.5 0 FAIL
   own_checks: 141 figures passed, 17 failed, 0 errors

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - sixth layout
     - seventh layout
   * - setup, SS (``signoff``)
     - -15.9 ps, 6 endpoints (SRAM read enables)
     - -17.4 ps, 15 endpoints (``u_merge.key_q[31]``); SRAM read enables
       -3.3 ps
   * - hold, every mode and corner (``signoff``)
     - -10.3 ps at ``axi_phase`` (FF), 32 endpoints in shift
     - -12.9 ps at ``axi_phase`` (FF), 1 endpoint in each mode
   * - clock-path slew (``signoff``, TT)
     - met
     - 112.85 ps at ``axi_phase_q``
   * - slew, Liberty limit (``signoff``)
     - 1 pin, 323.2 ps against 320
     - none over
   * - router faults (``signoff``)
     - 1 (M6 spacing)
     - 0
   * - top IR, VDD / VSS
     - 1.359% / 1.274%
     - 1.363% / 1.274%
   * - flat insertion, skew, clock slew at SS
     - 596.4 ps, 60.1 ps, 57.5 ps
     - 603.9 ps, 69.1 ps, 117.4 ps (all at ``axi_phase_q``)
   * - flat IR at 1.25 times, VDD / VSS
     - 1.649% / 1.470%
     - 1.654% / 1.468%
   * - hold buffers, top logic
     - 3,260, 37,789
     - 3,140, 37,740

What this run leaves
--------------------

The ECO now reads the timing that ``signoff`` reads (checked to 0.01 ps
at SS and FF in ``func`` and at FF in ``shift``), and the shift-mode AXI
inputs, the slew pin and the router's last fault are
closed. Two misses remain, both from the ECO itself. Its clock edits are
balanced on placement estimates, and after the route a register of one
group that it changed missed by 17.4 ps where the ECO had read -0.3 ps at
its worst endpoint. The next step is to time those edits on the wire
values of the layers that the router gives clock nets, or to run the
clock-delay step once more on the routed result. The ``axi_phase`` register needs a
clock from a leaf beside it, with its input wire carrying the delay.
