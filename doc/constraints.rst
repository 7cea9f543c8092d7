Constraints
===========

The block is timed at two levels, ``tbr`` and the hardened ``cull_lane``, in
the modes of *Specification* (Clocks and modes). Each level has one SDC for
each of its modes under ``constraints/``. Times in the SDC are in ps and loads
in fF, the units of the ASAP7 Liberty. The sign-off configuration
(``signoff/tbr.toml`` and ``signoff/cull_lane.toml``) gives the same budgets
in ns.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``constraints/tbr_func.sdc``
     - ``tbr``
     - ``func``
   * - ``constraints/tbr_shift.sdc``
     - ``tbr``
     - ``shift``
   * - ``constraints/tbr_mbist.sdc``
     - ``tbr``
     - ``mbist``
   * - ``constraints/cull_lane_func.sdc``
     - ``cull_lane``
     - ``func``
   * - ``constraints/cull_lane_shift.sdc``
     - ``cull_lane``
     - ``shift``
   * - ``constraints/cull_lane_loads.sdc``
     - ``cull_lane``
     - output loads, read by both lane files

Every file stands alone except for the lane's output loads, which both lane
files read from ``cull_lane_loads.sdc`` in their own folder. Keep the three
files together when you copy them. The flow copies the functional file into
its results folder before synthesis reads it, so it copies the loads there
too, and the view scripts point their copies of the SDC back at
``constraints/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - ``axi_clk``
     - levels
   * - ``func``
     - 0
     - 0
     - free
     - 888.9 ps
     - 1,777.8 ps
     - both
   * - ``shift``
     - 1
     - 1
     - 0
     - 10,000 ps
     - none, the gate passes ``clk``
     - both
   * - ``mbist``
     - 0
     - 0
     - 1
     - 888.9 ps
     - 1,777.8 ps
     - ``tbr``

``clk`` is created on the port ``clk``. ``axi_clk`` is a generated clock on
the ``GCLK`` pin of the ICG cell ``u_cell`` inside ``u_axi_clock_gate``, with
``-edges {1 2 5}`` of ``clk``. The gate output rises on every second ``clk``
edge and is high only while ``clk`` is high, and these edges describe exactly
that pulse. A ``-divide_by 2`` clock would give a high phase of a whole
``clk`` period. The ICG has no timing arc from ``ENA`` to ``GCLK``, so OpenSTA
takes the latency of ``axi_clk`` through ``CLK`` alone and never through the
``axi_phase`` register. A combinational clock in front of the generated one
is therefore not needed. The pin is found by the pattern
``u_axi_clock_gate?u_cell/GCLK``, which matches a flat netlist whether it
keeps ``/`` or ``.`` between the names, and by the hierarchical path as a
fallback. The SDC stops with an error unless exactly one pin is found.

Paths between ``clk`` and ``axi_clk`` are synchronous and are timed with one
core period, which is what OpenSTA gives for these edges. No clock groups are
set. In ``shift`` the gate passes ``clk`` and no ``axi_clk`` exists. The AXI
registers then shift on ``clk``.

These settings are the same in every mode of both levels:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - clock uncertainty
     - setup 27 ps, hold 8 ps, on every clock
   * - on-chip variation
     - 0.95 early and 1.05 late on cells and nets, clock and data
   * - ``fakeregfile_64x64`` cell delay
     - 0.90 early and 1.10 late, because its Liberty is typical only
   * - port driver
     - ``BUFx4_ASAP7_75t_R`` on every input, the clock included
   * - port load
     - 4 fF on every output of ``tbr``, and the measured loads below on
       those of ``cull_lane``

The SDC sets no fanout limit and no maximum transition on data paths, so
the Liberty limits apply there. Clock paths are held to 60 ps by
``set_max_transition -clock_path`` (exceptions below).

Port budgets of tbr
-------------------

Every budget counts from the mean clock arrival at the registers, which
``at_mean_arrival`` from ``/opt/signoff/sdc.tcl`` gives as a reference pin
once the tree is built. An input budget is the time taken outside the block
before the port, and an output budget is the time left outside after it.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input
     - output
     - modes
   * - ``mc_valid``, ``mc_source``, ``mc_data``
     - west
     - ``clk``
     - 480 ps
     -
     - ``func``, ``mbist``
   * - ``mc_credit``, ``mc_ready``
     - west
     - ``clk``
     -
     - 480 ps
     - ``func``, ``mbist``
   * - ``rast_ready``
     - east
     - ``clk``
     - 320 ps
     -
     - ``func``, ``mbist``
   * - ``rast_valid``, ``rast_data``
     - east
     - ``clk``
     -
     - 320 ps
     - ``func``, ``mbist``
   * - ``s_axi_*``
     - south
     - ``axi_clk``
     - 800 ps
     - 800 ps
     - ``func``, ``mbist``
   * - ``axi_phase``
     - southwest
     - ``clk``
     - 180 ps, at least -5 ps
     -
     - ``func``, ``mbist``
   * - ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in``
     - south
     - ``clk``
     - 100 ps
     -
     - ``func``, ``mbist``
   * - ``scan_out``
     - south
     - ``clk``
     -
     - 100 ps
     - ``func``, ``mbist``
   * - ``mbist_done``, ``mbist_fail``
     - south
     - ``clk``
     -
     - 440 ps
     - ``func``, ``mbist``
   * - every port but the clock and the resets
     -
     - ``clk``
     - 4,000 ps
     - 4,000 ps
     - ``shift``
   * - ``rst_n``, ``s_axi_aresetn``
     - southwest
     - none
     - at most 888.9 ps to the synchronizer
     -
     - all

The multicast bus, rasterizer and AXI4-Lite budgets are the specification's.
The others are derived below from the figures of the next section. A period
of 888.9 ps less 27 ps of uncertainty leaves 861.9 ps for both sides of a
port together.

``axi_phase`` comes from the die clock divider beside the clock entry, and
a register placed beside the pin captures it. Like every port budget it
counts from the mean clock arrival at the block's registers. The outside
path has three parts, taken at SS for the maximum and at FF for the
minimum:

.. list-table::
   :header-rows: 1

   * - Part
     - Maximum (SS)
     - Minimum (FF)
     - Reason
   * - divider clock-to-output
     - 76 ps
     - 26 ps
     - ``DFFHQNx1`` (LVT) of the block's own library, at SS with 40 ps of
       clock slew into 2.9 fF, at FF with 5 ps into 0.72 fF
   * - route from the clock corner
     - 50 ps
     - 8 ps
     - one buffer and at most 100 um of wire from the divider to the pin at
       SS, the buffer alone at FF
   * - skew between the two trees
     - 50 ps
     - -35 ps
     - the die builds the divider's tree to the block's insertion target, so
       it may arrive half the block's 100 ps skew limit either side of the
       mean at SS, and 0.65 times that at FF (the block's own insertion at
       FF over SS, 384.8 over 590.1 ps in the closing run)
   * - sum
     - 176 ps
     - -1 ps
     -

The budget is 180 ps at most and -5 ps at least, each rounded outwards to
5 ps. Both figures apply at every corner, which is pessimistic at the other
one: at SS the minimum would be +15 ps (50 ps of clock-to-output, 15 ps of
route, -50 ps of skew). The die must place the divider and its buffer to
these figures.

Inside, the input passes its port buffer and a short wire to the capture
register. The period of 888.9 ps less 27 ps of uncertainty, the 180 ps
budget, about 30 ps of setup time and about 50 ps of buffer and wire leaves
about 600 ps of setup margin at SS. The capture
register's hold at FF is repaired with buffers like any other input's,
since each picosecond of hold buffer costs only about two of that margin.
Two more register stages carry the phase to the clock gate, and since
``axi_phase`` toggles every cycle, the gate sees the same phase as with a
single register (*Specification*, clocks).

The BIST flags are registers in the spine that reach the south edge over up
to 130 um, about 215 ps with their clock-to-output. The die's test controller
samples them at the next edge. A budget of 440 ps, about half the period,
leaves 207 ps of margin inside.

Scan data shifts at 10 ns, so the scan ports carry nothing at speed.
``test_mode`` and ``scan_en`` are static: they must change only while ``clk``
is stopped, and they are held by case analysis in every mode of the top, in
the flow as in sign-off. Their 100 ps binds only the flow's repair of their
trees. ``mbist_en`` starts and ends BIST with ``clk`` running, so ``func``
leaves it free and times its path into ``reset_ctrl``'s BIST request
register against the same 100 ps, setup at SS and hold at FF, in the flow's
repairs as in sign-off. That register is the only load of the pin, so the
mode's other paths are the same as with the pin held at 0. The top's flow repairs ``func`` at SS first and then each
other mode and corner (``func`` at FF, ``mbist`` at SS and FF, ``shift`` at
SS and FF) in a session of its own, so the scan paths get their hold repair
in ``shift`` at 10 ns rather than at the core period. The lane's flow still
leaves its test inputs free, so it also repairs its scan paths at the core
period.

In ``func`` and ``mbist`` each scan output still carries its chain's last
flop at the core period. The east lanes' chains reach the south edge
through the top's repeaters. While the lane's ``scan_out`` buffer sat at
the tail of its chain, the top's view of a lane drove that wire far harder
than the lane's own buffer did, and the view read these ports up to 97 ps
better than flat timing on the ninth layout. With the buffer beside its pin
(`Output loads of cull_lane`_) the two agree within 3.2 ps. The swap stage
still times the top flat with both levels' netlists and SPEF, and swaps
the top's cells on every flat path with less than 5 ps of setup to SLVT
(*Specification*, clock tree).

In ``shift`` the die's scan access sets the outside paths at 100 MHz. Inside,
no port path is longer than about 0.5 ns at the slow corner, so 40% of the
period goes to the outside on each side, and more than 5.9 ns remain inside.

The reset pins are asynchronous. Each reaches only the first stage of its
``sync_2ff`` pair, and that wire is bounded to one core period so that each
reset acts at the edge that *Interface* (Resets) states.

Port budgets of cull_lane
-------------------------

The lane's budgets split the period between the top's side of each lane port
and the lane's own side. The top's per-lane output register drives
``tri_valid`` and ``tri_data`` across the spine edge and the channel. The
lane's registered ``tri_ready`` drives the enables of that 256-bit register.
``res_ready`` comes from a register in the retire and drives the enables of
the lane's result register. ``res_valid`` and ``res_data`` are registered in
the lane, and the retire collects them from all eight lanes.

The estimates use the following figures, read from the RVT Liberty at SS with
a small netlist in OpenSTA. Wire is counted as one buffer stage for each
100 um. The flat skew limit of 100 ps is charged once, to the top's side.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flop clock-to-output (``DFFHQNx1``)
     - 65 ps
   * - flop setup
     - 28 ps
   * - buffer stage (``BUFx4`` into about 10 fF)
     - 50 ps
   * - two-input gate or mux
     - 30 ps
   * - skew between the levels
     - 100 ps

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - top's side
     - estimate
     - lane's side
     - estimate
     - budget
     - margin top
     - margin lane
   * - ``tri_valid``, ``tri_data``
     - in
     - output register, two stages to the pin
     - 265 ps
     - queue write enables of 508 flops (four stages), mux, setup
     - 258 ps
     - 400 ps
     - 135 ps
     - 204 ps
   * - ``tri_ready``
     - out
     - one stage from the pin, enables of 256 flops (four stages), mux, setup
     - 408 ps
     - queue register, two stages to the pin
     - 165 ps
     - 550 ps
     - 142 ps
     - 147 ps
   * - ``res_ready``
     - in
     - retire register under the column, two stages to the pin
     - 265 ps
     - enables of the 196-bit result register (four stages), mux, setup
     - 258 ps
     - 400 ps
     - 135 ps
     - 204 ps
   * - ``res_valid``, ``res_data``
     - out
     - up to 350 um to the retire token logic (four stages), eight-way select and token update, setup
     - 488 ps
     - result register, two stages to the pin
     - 165 ps
     - 600 ps
     - 112 ps
     - 97 ps
   * - ``rst_n``
     - in
     - lane reset register under the column, two stages to the pin
     - 265 ps
     - reset of 5,703 flops (six stages), reset gate, setup
     - 358 ps
     - 400 ps
     - 135 ps
     - 104 ps

The top's margin is the budget less the top's estimate. The lane's margin is
861.9 ps less the budget and the lane's estimate. Every minimum delay is 0.
The lane's test ports take 440 ps in ``func``, as at the top, and every lane
port takes 5,000 ps in ``shift``. That is the top's 4,000 ps plus up to 1 ns
for the top's own route between its scan port and the lane pin.

The lane budgets hold only if the top keeps one reset register and one
output register for each lane, placed under that lane's column. A single
reset register for all eight lanes adds about four buffer stages (200 ps) to
the top's side of ``rst_n`` and breaks its 400 ps budget. Note that synthesis
merges equal registers unless they are kept.

Output loads of cull_lane
-------------------------

Each lane output is loaded with the largest capacitance, wire and pins, that
the top hangs on any pin of its group in any of the eight lanes. The figures
come from the top's final SPEF, with the load pins' capacitance from the SS
Liberty. The SPEF carries no pin capacitance, and coupling is counted as
grounded. The table gives the measurement on the ninth layout, which
``cull_lane_loads.sdc`` holds. Resistance is the sum of the net's resistors,
and the Elmore delay is taken from the lane pin to the farthest load.

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - median load
     - load set
     - largest resistance
     - largest Elmore delay
     - lane output buffer
   * - ``res_data``
     - 1,048
     - 7.3 fF
     - 17.8 fF
     - 3.0 kohm
     - 37.7 ps
     - ``BUFx6f``
   * - ``res_valid``
     - 8
     - 6.9 fF
     - 9.2 fF
     - 2.4 kohm
     - 9.8 ps
     - ``BUFx4f``
   * - ``tri_ready``
     - 8
     - 11.5 fF
     - 20.4 fF
     - 3.2 kohm
     - 30.3 ps
     - ``BUFx12f``
   * - ``scan_out``
     - 32
     - 13.5 fF
     - 25.0 fF
     - 3.9 kohm
     - 68.6 ps
     - ``BUFx12f``

The lane's placement sizes each output buffer for its group's load, and
packs every output buffer into the rows beside its pin, in pin order, before
repair. The view has no place for a lane wire between the buffer and the
pin (see *Lane views against flat timing*).

``make lane-loads`` measures a finished top and writes the file, and ``make
lane-loads-check`` fails when the committed file differs from what the top
gives, then expects a copy with a lowered ``scan_out`` load to fail as well.
Neither rule builds anything. Both read the top's ``6_final.spef`` and
macro Liberty from ``LOADS_TOP`` (``build/tbr`` by default) and the lane's SS
view from ``LOADS_LANE_VIEWS``, so you can measure a build in another folder
where it stands. Because the file names the layout it was measured on, a
rebuilt top makes it stale even when the loads do not move. The lane is then
built again with the new loads.

The top's placement puts a ``BUFx12f`` repeater 2 um outside each lane
output pin whose loads lie more than 100 um away, before repair
(``flow/scripts/top_lane_repeaters.tcl``). On the ninth layout that held 22
outputs, most of them scan outputs, and a reach of 60 um took 881 of the
1,096. A top built with the repeaters leaves each such pin a short stub,
so its measured loads will be lower than those above.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``, and on
       ``mbist_en`` in ``mbist`` and ``shift``
     - every mode of both levels (the lane's ``func`` only in sign-off)
     - defines the mode. The lane's flow leaves its test inputs free, so that
       it also repairs the scan paths at speed.
   * - ``set_max_transition -clock_path 60``
     - every mode of both levels
     - sign-off's clock-pin slew limit at TT, held at every corner so that a
       tree built to it at SS meets it at TT
   * - ``set_max_delay -ignore_clock_latency 888.9`` from ``rst_n`` and
       ``s_axi_aresetn``
     - ``tbr``, every mode
     - bounds the asynchronous reset wire to its synchronizer
   * - ``set_false_path -hold`` from ``rst_n`` and ``s_axi_aresetn``
     - ``tbr``, every mode
     - the pins have no clock, so a hold check has no meaning
   * - ``set_input_delay 0`` on ``rst_n`` and ``s_axi_aresetn``
     - ``tbr``, every mode
     - gives OpenROAD's ``check_setup`` a clocked arrival at the first
       synchronizer stage. The bound and the cut hold check override it.

There are no multicycle paths, clock groups or disabled arcs.

The reset pins are listed in ``signoff/tbr.toml`` as ``[[crossing]]`` entries
of the scheme ``synchroniser``, one for ``func`` and one for the test modes.
The resets pass the same synchronizers in every mode, because no reset
bypass exists. The scan ports are listed under ``[[inserted]]`` with
``scan_en`` held at 0, because the chains are stitched after synthesis.

How the flow reads the SDC
--------------------------

The flow reads ``constraints/LEVEL_func.sdc`` for each level, and the top's
repair sessions read ``constraints/tbr_MODE.sdc``. The line ``set clk_period
888.9`` gives synthesis the period. ``SIGNOFF_MODE`` is not set in the flow,
so the lane's test inputs stay free and take their at-speed budgets, while
the top's are held in every mode.

Before the clock tree, ``at_mean_arrival`` gives ``-clock clk`` alone and the
clocks are ideal. After clock tree synthesis you must set
``::clock_tree_built`` to 1 and source the same file again, ahead of timing
repair (in ORFS, ``SKIP_CTS_REPAIR_TIMING = 1`` and ``POST_CTS_TCL``). The port
delays then take the register nearest the mean arrival as their reference
pin. Source the file only once after the tree, because ``sdc.tcl`` refuses to
move an input delay to another reference pin.

The top's stages from placement on also source
``flow/scripts/top_limits.tcl``, which sets the libraries' 320 ps as a
design slew limit. The lane's timing views carry no ``max_transition``, so
without it nothing limits the slew at a lane pin, and lane 7's scan inputs
reached 1.2 ns at global route (``runs/top_repair_routes.rst``). The limit is
a repair setting and is not in the SDC.

When you write the lane's timing views, set ``::writing_timing_model`` to 1
before you read ``cull_lane_func.sdc``, and load one corner per session. The
clock port then has no driver, because ``write_timing_model`` would add that
driver to every arc while the top drives the pin from its own tree.
``write_timing_model`` gives each input one setup and one hold figure, at an
ideal input slew and without the SDC's derates. Because no timer derates a
check, and the top drives the lane inputs with up to 235 ps of slew,
``flow/scripts/lane_abstract.tcl`` replaces them. It measures each input's
worst setup and hold margin with the derates in place, at input slews of 5,
40, 80, 160 and 320 ps, and writes them as tables over the input's slew.

The writer's clock-to-output arc of each output holds the latest path only.
The min analysis reads each register clock pin at the low end of its
capacitance range, so the lane's outputs switch earlier there (about 20 ps
at SS on ``res_valid``). The script therefore gives each output a second,
earliest arc. It times the max and min paths from the register clock pins
at the port's own load and writes the writer's table less their difference,
with the transitions scaled by the ratio of the min and max slews. The two
arcs carry ``mode(arrival, "latest")`` and ``mode(arrival, "earliest")``
under a ``mode_definition`` of the cell, so a timer takes the later one for
setup and the earlier one for hold. Neither arc carries the derates,
because the top derates the lane's cell arcs itself.

Sign-off reads each mode's file from the project root, in one session for
each mode and corner, with ``SIGNOFF_MODE`` set. You can check the SDC of a
level before routing with ``signoff run signoff/LEVEL.toml --early`` on its
placed database (``build/LEVEL/3_place.odb``), where the scan chains are
stitched and every port drives or is driven. CI does this at both levels.

Flow and sign-off figures
-------------------------

The flow's last report (``top_final.tcl``) reads the functional SDC at SS
on the flow's own extraction. ``signoff`` extracts again and times every
mode and corner. The SPEF that the flow writes equals the one that
``signoff`` extracts, apart from its date and hierarchy divider. Timing on
the parasitics that ``extract_parasitics`` leaves in the session does not:
it put the top's flops at about 330 ps at SS where the written SPEF gives
about 600 ps. The final report therefore reads its own SPEF back before it
times anything (``runs/third_layout.rst``).

.. list-table::
   :header-rows: 1

   * - figure at SS, ``func``
     - second run, in-session parasitics
     - third layout, SPEF read back
     - ``signoff``, third layout
   * - setup
     - -241.3 ps (``signoff`` -222.9 ps)
     - -26.11 ps
     - -26.11 ps, ``u_axi.committed`` to ``u_fifo_3.head_data[10]``
   * - hold
     - -46.7 ps (``signoff`` +4.0 ps)
     - +8.51 ps
     - +8.5 ps

With the SPEF read back, the flow's final report and ``signoff`` agree to
0.01 ps at SS, so the margin between them is that figure for the
functional mode. Two further causes made the flow's own sessions read
differently from ``signoff``, and both are now handled in the flow:

* Nets that share a name with an instance (the flow's own clock and
  scan-enable buffers name their output nets after themselves) lose their
  parasitics when a SPEF is read back, because the SPEF reader takes their
  nodes for instance pins. ``rename_clashing_nets`` renames them before any
  extraction. On the routed third layout the ECO stage read -13.9 ps of
  setup without it and -26.1 ps, ``signoff``'s figure, with it.
* In ``shift`` the SDC holds ``test_mode`` at 1, and with it the ``SE``
  pin of every clock gate. The library conditions the ICG's clock arc on
  ``ENA`` or ``SE``, and OpenSTA then passes no clock edge through the
  gates, so the registers behind them go untimed. ``signoff`` reads a
  build-time copy of the library without that condition and times them.
  The untimed registers also move the budget reference that
  ``at_mean_arrival`` picks: on the sixth layout a session that held only
  the AXI gate's ``SE`` at 0 read +0.9 ps of hold at FF at the AXI inputs,
  where ``signoff`` read -10.3 ps. The ECO sessions in ``shift`` hold the
  ``SE`` pin of every gate at 0, which leaves the arc under ``ENA`` and
  passes every edge, and they read the SDC after the routed SPEF, as
  ``signoff`` does. A session set up so on the sixth layout read
  ``signoff``'s reference register and its -10.3 ps. The repair sessions
  on global routes (``top_hold.tcl``) still hold only the AXI gate's pin.
* ``repair_timing`` times the nets that it has touched on its own
  estimates. On the seventh layout it ended at +7.0 ps at SS, and the same
  design read -20.3 ps once the nets whose pins and cells had not moved
  were read from the routed SPEF again. The ECO now does that after each
  of its edits (``flow/scripts/spef_drop_nets.py`` drops the changed nets
  from a copy of the SPEF), so its clock delays answer the routed figures.

Lane views against flat timing
------------------------------

Sign-off times the top with each lane as the Liberty model that
``write_timing_model`` wrote for the corner (``cull_lane_ss.lib``,
``cull_lane_ff.lib``) and the top's own SPEF. ``scripts/boundary_timing.tcl``
checks that this view reads no net at a lane boundary better than flat timing
does. For one mode and corner it loads the flat design as
``scripts/flat_timing.tcl`` does, then times the top's view in a second
session with the same cells, SDC and top SPEF, and compares the two for
every net on a pin of ``u_lane_0`` to ``u_lane_7``. You run it for every mode
at SS and FF with ``scripts/own_checks.sh boundary``, which ``make
own-checks`` includes. A session takes about three minutes with two threads.
``LANE_VIEWS`` names the folder of lane views (``build/cull_lane/views`` by
default), and the other inputs are those of the flat checks.

The slack of a boundary net is the worst slack over its loads on the far
side of the lane pin, that is the top's cells and ports for a lane output
and the lane's cells for a lane input. Each of these loads has the net as
its only fan-in, so the figure is the worst path across the pin in either
view. Both sessions time without clock reconvergence pessimism removal,
because OpenSTA's pin slack with it can read better than the worst path
through the pin (198.1 ps against 163.4 ps for the path, in hold at SS on
``u_lane_5/tri_ready`` in the view). The credit is the same in both views
wherever the launch and capture clocks part in the top's tree. Only a path
that leaves a lane and comes back into the same lane gets more credit flat,
and there the check errs towards failing.

The check fails when any of the following holds in a mode and corner:

* a boundary net's setup or hold slack is more than 10 ps better in the
  view than flat
* flat timing finds a path across a lane pin that the view does not time
* the two sessions do not list the same lane pins on the same nets, or one
  of the classes (lane outputs, lane inputs, scan pins) has no net timed in
  both views
* either session stops, or the view's table cannot be read

A net that reads more than 10 ps worse in the view is listed but passes.
Such a net hides no miss and only costs margin.

The margin of 10 ps is a little more than the 8 ps hold uncertainty and
equal to the hold margin with which the lane's flow repairs
(``repair_timing -hold_margin 10``). An error of that size in the view is
about all that the hold uncertainty can absorb, while it stays well inside
the 27 ps setup uncertainty. A model from ``write_timing_model`` is expected
to match the lane's netlist to within a few ps while the lane pin sees what
the model was written for, namely a capacitive load and an input slew
inside its tables and the lane's own derates. On an earlier layout the
lane outputs read 3.8 ps better in the view at the median, in setup at SS.
A difference above 10 ps therefore means that one of these conditions has
broken down.

The model gives a lane output the delay and slew of its driving cell into
the top's load, so a lane wire between that cell and the pin is not in it.
Flat timing sees that wire's resistance drive the top's whole net, with
more delay and a slower edge at every top load. Left to the placer, the
buffers sat up to 17 um from their pins behind up to 420 ohm of lane wire,
and every lane output read 3 ps or more better in the view, up to 10.3 ps.
The lane's placement therefore packs every output buffer into the rows
beside its pin.

The check leaves out the following:

* the lanes' clock pins, which the flat clock check covers
* nets with no timed path in either view, which are the nets held by case
  analysis and the unused ``tri_data`` inputs (32 pins in every mode)
* the TT corner, recovery and removal checks, pulse width, and slew and
  capacitance limits
* paths that stay inside a lane, which the lane's own sign-off covers

Each session picks its own budget reference. The flat design counts the
lanes' registers in the mean clock arrival, so its reference can be a lane
register, and the port paths carry the difference between the two
references (in ``func`` at SS, ``u_fifo_0.slot1_q[139]`` in the view and a
register of ``u_lane_3`` flat). Where one top net reaches several lanes, each
lane pin is compared on its own.

The worst nets of each class on the lane output buffer run's top
(``runs/lane_output_buffer_run.rst``) in ``func`` are listed below, as the
view's slack less the flat slack, so a positive figure is the view's
optimism. ``mbist`` reads the same. ``shift`` reads the same at the lane
outputs and inputs, and at the scan pins between +1.4 ps and +4.3 ps.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - SS
     - FF
   * - lane outputs
     - setup
     - +5.0 ps, ``u_lane_1/tri_ready``
     - +2.9 ps
   * - lane outputs
     - hold
     - -2.5 ps, ``u_lane_2/res_data[10]``
     - -0.9 ps
   * - lane inputs
     - setup
     - -2.2 ps, ``u_lane_4/res_ready``
     - -0.1 ps
   * - lane inputs
     - hold
     - +6.4 ps, ``u_lane_0/tri_data[2]``
     - +2.0 ps
   * - scan pins
     - setup
     - +2.7 ps, ``u_lane_5/scan_out[2]``
     - +8.7 ps, ``u_lane_7/scan_in[0]``
   * - scan pins
     - hold
     - +2.4 ps, ``u_lane_6/scan_out[1]``
     - +6.9 ps

Two faults of the writer's views gave differences of up to 62 ps on
earlier layouts, and the view script now mends both. The writer's single
setup and hold figure of each input assumed a sharp transition, where the
top drives some lane inputs at over 200 ps of slew, so the checks are
tabulated over slew. Its single clock-to-output arc held the latest path,
which at SS put ``res_valid`` about 20 ps late in hold, so each output has
an earliest arc as well.
