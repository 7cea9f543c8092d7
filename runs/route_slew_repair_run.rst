Route slew repair run
=====================

This run aimed at the last flat clock-path slew miss of the clock pad run:
69.7 ps at SS at ``clkbuf_1_1__f_u_filter.record_clk_split_1/A``, against
the SDC's 60 ps. It carried the clock pad run on from
``5_5_hold_shift_ff.odb`` with commit ``e485ebd``, in the same build folder
and on the same machine (15 AMD EPYC cores), with the tabulated lane views
of ``7cb2378``. The change was reverted in ``5662375``, and the clock pad
run's database stands.

Cause
-----

The ECO stage repairs clock slew to 55 ps on the first detailed route, but
the ECO route and the route repair each route every net again. Extracted
from the ECO route (``5_5_hold_shift_ff.odb``), the clock pins read at SS:

.. code-block:: text

   clkbuf_1_1__f_u_filter.record_clk_split_1/A                       69.1
   clkbuf_1_1__f_u_filter.record_clk_split_2/A                       65.1
   clkbuf_0_u_retire.g_buffer[1].g_entry[0].u_gate.gated_clk_split_3/A  61.2
   u_filter.out_data[67]$_DFF_P_/CLK                                 61.1

The filter's record clock root ``clkbuf_0_u_filter.record_clk`` (a
``BUFx12f``) drove six ``BUFx16f`` inputs over 145 um (90 um on M5). On
the clock pad run's final database its output read 43.7 ps and the wire
added 26 ps. The retire entry gate
``u_retire.g_buffer[1].g_entry[0].u_gate.u_cell`` (an ``ICGx8DC``, the
largest) stood at x 248 um beside its enable logic, 47 um east of its clock
driver, and drove four ``BUFx16f`` inputs 25 to 38 um back west. Global-route
parasitics could not serve here: on the routed database they gave 20.6 ps
at the filter's split buffers, since the global router left the routed nets
without wire estimates.

Change
------

The route repair extracted the ECO route, ran the clock slew repair of the
earlier stages to 55 ps in up to three rounds (nets that a round changed
took placement estimates at M5 values), moved an ``ICGx8DC`` still over the
goal to the mean position of its clock driver and loads, and legalized the
changed cells only:

.. code-block:: text

   Route repair: clock slew round 1: 2 clock drivers upsized, 2 split, 3 left over 55.0 ps
   Route repair: clock slew round 2: 0 clock drivers upsized, 2 split, 3 left over 55.0 ps
   Route repair: clock slew round 3: 1 clock drivers upsized, 0 split, 3 left over 55.0 ps
   Route repair: moved u_retire.g_buffer\[1\].g_entry\[0\].u_gate.u_cell from (248.2, 149.3)
     to (215.0, 150.4), 61.2 ps at its loads

The full route took ten passes (17,345, 2,174, 1,582, 64, 19, 17, 17, 1,
1 and 0 violations, 769,459 um of wire).

Results
-------

The final stage, the views and the project's flat checks ran. ``signoff``
was started and stopped once the flat checks had failed.

.. list-table::
   :header-rows: 1

   * - figure, flat at SS unless named
     - clock pad run
     - this run
     - limit
   * - slew at ``clkbuf_1_1__f_u_filter.record_clk_split_1/A``
     - 69.7 ps
     - 38.5 ps
     - 60 ps
   * - worst clock-path slew, SS, TT and FF
     - 69.7, 62.8 and 61.1 ps
     - 68.6, 65.2 and 65.4 ps (``clkbuf_leaf_7_u_filter.record_clk_split_1/A``)
     - 60 ps
   * - insertion delay
     - 563.5 ps
     - 572.3 ps
     - 600 ps
   * - skew
     - 77.9 ps
     - 93.4 ps
     - 100 ps
   * - flat setup
     - +3.7 ps
     - -1.3 ps
     - 0
   * - flat hold, SS and FF
     - +3.3 ps (FF)
     - -3.6 and -16.1 ps
     - 0

The repair mended the root, but its second round split
``clkbuf_leaf_7_u_filter.record_clk`` twice on placement estimates, and
the two copies and the leaf itself hung three ``BUFx16f`` inputs 25 um east
and 20 um south of their driver ``clkbuf_1_0__f_u_filter.record_clk_split_1``.
After the retire gate moved, its entry's registers were clocked at 415.0 ps
at SS against 530.1 ps for the next entry (260.6 and 333.2 ps at FF), so
hold from ``g_entry[0].data_q`` into ``g_entry[1].data_q`` failed. The
swap stage could not mend either. In the top's view it also read setup
-4.02 ps at SS from ``u_retire.res_ready[1]`` into ``u_lane_1/res_ready``,
where the tabulated lane view now charges 294.0 ps of setup at the pin's
60.9 ps of slew.

This is the second attempt at the clock-path slew miss, after the ECO
stage's repair to 55 ps on the first detailed route. A further attempt
needs a repair that measures each round on routed parasitics and keeps
every gated group's arrival, or a tree that places the filter's record
clock root and the retire entry gates with their loads at the clock stage.
Not run: ``signoff`` to its end, the view check, the scan shift simulation
and the IR checks of this database.
