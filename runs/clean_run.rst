Clean run
=========

This run started ``make signoff`` from a clean checkout of main with an
empty ``build/``, on a machine of 15 AMD EPYC cores, to sign off a layout
with the lane views' earliest clock-to-output arcs and a new clock slew
step in the route repair. It reached ``signoff`` of the lane, and was
stopped during ``signoff`` of the top, which could not finish within the
session.

The first start, at ``f2533e3``, was stopped in the lane's view stage,
because its earliest arcs were wrong (below). The run was started again at
``ba755cf`` in the same build folder, where ``make`` kept the lane's stages,
whose inputs had not changed, and wrote the views again. Before the route
repair began, the checkout was moved on to ``661b86b``, whose changes to
the flow touch ``flow/scripts/top_route_fix.tcl`` alone, so every stage of
the run is that of ``661b86b``.

Lane views
----------

The first view stage gave each output an earliest arc measured with
``set_load`` on the port at each load of the writer's table. At the loads
below the SDC's own load the timer kept the SDC's load, and above it
dropped the port's wire, so the earliest table of ``res_valid`` was flat at
its two smallest loads. ``ba755cf`` measures the max and min paths from the
register clock pins at the port's own load instead and writes the writer's
table less their difference. At SS the earliest arc of ``res_valid`` is
20.3 ps earlier than the latest at every load:

.. code-block:: text

   mode(arrival, "latest");    values("285.08234,289.33249,297.02469,311.88699,...
   mode(arrival, "earliest");  values("264.75491, 269.00506, 276.69726, 291.55956, ...

The hand-off view check of the lane passed at every corner (274 latest and
274 earliest clock-to-output figures, worst difference 0.092 ps at SS), and
``tests/cases/check_views_bad.sh`` caught every planted fault, among them
the earliest rise of ``res_valid`` made 20 ps late. Both were run by hand
on this run's lane, outside ``make signoff``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - lane, synthesis to final database
     - router 0 violations
     - 24 min
   * - lane views, three corners
     - 524 input checks tabulated, 137 outputs with an earliest arc
     - 23 min
   * - top, synthesis to clock tree
     - clock tree built
     - 4 min
   * - top, global route and its repair
     - setup -741.7 ps before the repair and -137.0 ps after it at SS,
       hold +4.70 ps
     - 13 min
   * - top, repair sessions (FF and test modes)
     - hold +3.87 ps (``func``, FF) to +6.11 ps (``shift``, FF)
     - 4 min
   * - top, first detailed route
     - 17,496, 1,927, 1,392, 65, 24, 15, 15, 4 and 1 violations
     - 55 min
   * - top, ECO on the route's extraction (``func``, SS)
     - setup -7.13 ps before and +9.69 ps after, hold +5.30 ps; clock
       slew 4 drivers upsized and 6 split; flop target 534.2 ps
     - 2 min
   * - top, ECO route
     - 17,760, 2,068, 1,519, 63, 23, 23, 1, 1 and 0 violations
     - 56 min
   * - top, hold on the ECO route (``func`` and ``shift``, FF)
     - hold +1.03 ps (``func``) and +5.05 ps (``shift``), 3,738 hold
       buffers
     - 3 min

The global route's repair ends worse than on the clock pad run (-85.7 ps),
since this is the first top built with the lane's input checks tabulated
over slew. The ECO's repair on routed parasitics met setup.

Route repair
------------

Extracted from the ECO route, the clock drivers over the 52 ps goal read
as follows at SS, before and after their new sizes (output arrival is the
driver's own output, on the same parasitics):

.. code-block:: text

   clock_root_gate_15                          BUFx16f to BUFx24  59.8 to  58.0 ps  +4.5 ps
   clkbuf_0_u_fanout.g_column[0].u_gate.gated_clk  BUFx12f to BUFx24 201.7 to 193.4 ps  +5.6 ps
   clkbuf_0_u_filter.clip_clk                  BUFx12f to BUFx24  60.8 to  53.2 ps  +4.9 ps
   clkbuf_0_u_filter.record_clk                BUFx12f to BUFx24  61.2 to  54.7 ps  +5.8 ps
   clkbuf_1_1__f_u_merge.out_clk               BUFx16f to BUFx24  52.7 to  51.2 ps  +4.0 ps
   clkbuf_0_u_retire.g_buffer[0].entry_clk     BUFx12f to BUFx24  75.2 to  66.6 ps  +7.8 ps
   clkbuf_0_clock_feed_column_0_south_1        BUFx12f to BUFx24  59.6 to  54.1 ps  +3.9 ps
   clkbuf_4_10__f_clock_feed_column_0_south_1  BUFx16f to BUFx24  74.6 to  72.3 ps  +6.0 ps
   clkbuf_4_12__f_clock_feed_column_0_south_1  BUFx16f to BUFx24  65.6 to  63.5 ps  +6.0 ps

The nine drivers were legalized in place, and the eight nets still over
the goal were laid on M6 and M7 at the trunk's width (26 to 87 um along
their drivers' rows). A larger size took at most 8.6 ps off these nets,
because their wire, not their driver, sets most of the slew, and every
upsized driver's output came 4 to 8 ps later on the same parasitics.

The full route of the route repair ended clean after seven passes (18,734,
2,114, 1,508, 97, 34, 23 and 0 violations, 70 min for the stage). The
threshold swaps, the final database, the GDS and the views followed.
``signoff`` of ``cull_lane`` then gave SIGNOFF PASS with 26 passed (setup
+20.29 ps at SS, hold +7.40 ps at FF, 15.79 mW, IR 0.280%), recorded in
``runs/signoff.csv``. ``signoff`` of ``tbr`` and the hand-off's view check
had started, and were stopped unfinished at 03:58 so that the session
could land.

Results
-------

These figures come from the project's own scripts, run by hand beside
``make signoff``: the flat clock check in ``func`` at SS, TT and FF on the
route repair's netlist and SPEF (``build/tbr/eco/vt_route.*``, before the
threshold swaps) and at SS on the final database, and the lane boundary
check in every mode at SS and FF on the final database.

.. list-table::
   :header-rows: 1

   * - figure, ``func``
     - clock pad run
     - this run
     - limit
   * - worst clock-path slew, SS, TT and FF
     - 69.7, 62.8 and 61.1 ps
     - 66.1, 60.4 and 58.9 ps at
       ``clkbuf_1_1__f_u_filter.clip_clk_split_1/A``
     - 60 ps
   * - insertion delay, flat, SS
     - 563.5 ps
     - 581.5 ps
     - 600 ps
   * - skew, flat, SS
     - 77.9 ps
     - 70.9 ps
     - 100 ps
   * - boundary, lane output hold, SS and FF
     - 17.5 ps better in the view
     - -2.6 and -1.0 ps
     - 10 ps
   * - boundary, scan output hold, SS and FF
     - 22.6 ps better in the view
     - 1.6 and 8.1 ps
     - 10 ps
   * - boundary, lane output setup, SS
     - not read in ``func`` alone
     - 10.3 ps at ``u_lane_1/tri_ready`` (view 354.2 ps, flat 343.8 ps)
     - 10 ps

Only four clock pins read over 55 ps at SS on the route repair's netlist:

.. code-block:: text

   OVER 66.1 clkbuf_1_1__f_u_filter.clip_clk_split_1/A
   OVER 63.2 clkbuf_1_1__f_u_filter.clip_clk_split_2/A
   OVER 57.9 clkbuf_0_u_filter.record_clk/A
   OVER 57.9 u_filter.u_record_gate.u_cell/GCLK

Seven of the eight nets laid on M6 and M7 came under the limit, among them
the fan-out column gate's root net at 201.7 ps on the ECO route. The
filter's clip clock root net did not: it read 60.8 ps on the ECO route,
53.2 ps there with its ``BUFx24``, and 66.1 ps once laid on M6 and M7 and
routed again. Why its new route is slower than its old one was not found
before the session ended. The ECO stage made the cause of all of these
nets: it splits tree buffers on the first route, judging the parent nets
that gain a copy on placement estimates, and the ECO route then gives
those nets long wires (the filter's record clock root on the clock pad
run, the fan-out column gate's root here).

The flow's own timing of the swapped design (``top_vt_swap.tcl``, every
mode at SS and FF on its extraction) read setup +5.69 ps and hold +10.52 ps
at SS in ``func``, but hold -3.04 ps at FF in ``func`` and ``mbist``, into
``u_filter.clip_edges_q[137]`` from ``u_fanout.g_column[1].data_q[248]``
(-3.0 ps) and ``u_merge.out_data[193]`` (-2.6 ps). Those registers hang on
the filter's clip clock, whose root this stage upsized and laid again, so
their clock now arrives later than when the hold steps repaired them.
``signoff`` would have failed on it.

The lane views' earliest arcs removed the hold misses at the lane outputs
and scan outputs. ``mbist`` reads as ``func`` does, ``shift`` differs only at
the scan pins (+0.6 to +4.9 ps), and every figure at FF is within the
margin. The
last figure over it is the setup of ``u_lane_1/tri_ready`` at SS, 10.3 ps
in every mode, 0.3 ps over.

What was not run
----------------

``signoff`` of the top did not finish, and neither did ``make handoff``.
The scan shift simulation, flat IR, the IR maps and ``make formal`` did not
run. The flat clock check ran in ``func`` only (three corners on the route
repair's netlist, SS on the final one). Flat timing was not run. No figure of the top's
setup and hold after the route repair comes from ``signoff``.

The final layout is pictured in ``top_final_clean_run.png``, drawn by the
flow's final stage.
