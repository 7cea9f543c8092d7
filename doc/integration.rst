Integration guide
=================

``tbr`` is placed on each compute die as one hard block. It receives the
setup broadcast of all four dies on the multicast bus at its west edge and
sends coverage results to the die's rasterizer at its east edge. Inside it
are eight copies of the hardened lane ``cull_lane`` and sixteen SRAM macros.
You place and time ``tbr`` as a block. You need the ``cull_lane`` views only
for a flat timing or IR run across the hierarchy. The ports, formats and
registers are given in *Interface*, and the plan behind them in
*Specification*.

Figures of ``tbr`` in this guide come from the ninth layout (commit
``fd887e3``, ``runs/ninth_layout.rst``), and those of ``cull_lane`` from the
second complete run (commit ``d771e2f``, ``runs/second_signoff.rst``). The
later layouts rebuilt only the top, so the lane views that ``make handoff``
hands over are still those of the second run. Both levels' views passed
``signoff`` and the view checks. The closing run (``runs/closing_run.rst``)
built both levels again from a clean checkout of ``28b0ea5`` and wrote
the same views.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, writes their views and copies them
to ``build/handoff/tbr`` and ``build/handoff/cull_lane``. It then checks every
view against the level's own final database (see `Checking the views`_).
Once the IR maps are drawn, ``make signoff`` runs ``make handoff-power``,
which adds the workload activity and the maps of its sign-off run to each
level's ``power`` folder.

.. list-table::
   :header-rows: 1

   * - file
     - ``tbr``
     - ``cull_lane``
   * - GDS
     - ``tbr.gds``, lanes merged in, SRAMs empty
     - ``cull_lane.gds``
   * - LEF abstract
     - ``tbr.lef``
     - ``cull_lane.lef``
   * - Liberty timing model, one corner each
     - ``tbr_ss.lib``, ``tbr_tt.lib``, ``tbr_ff.lib``
     - ``cull_lane_ss.lib``, ``cull_lane_tt.lib``, ``cull_lane_ff.lib``
   * - netlist
     - ``tbr.v``
     - ``cull_lane.v``
   * - SPEF
     - ``tbr.spef``
     - ``cull_lane.spef``
   * - SDC, by mode
     - ``tbr_func.sdc``, ``tbr_shift.sdc``, ``tbr_mbist.sdc``, and
       ``tbr_shift_integration.sdc`` for chip timing in ``shift``
     - ``cull_lane_func.sdc``, ``cull_lane_shift.sdc``, and the output
       loads that both read, ``cull_lane_loads.sdc``
   * - workload activity
     - ``power/tbr_activity.tcl``
     - ``power/cull_lane_activity.tcl``
   * - IR and power-density maps
     - ``power/ir_VDD.png``, ``power/ir_VSS.png``, ``power/power_density.png``
     - the same names

Each level has one SPEF. The flow extracts with the platform's
``rcx_patterns.rules``, which holds a single RC model, so there is one
extraction corner and its SPEF serves the SS, TT and FF views alike.
``signoff`` extracts the same model for each of its corners.

The activity file is the one that ``signoff``'s power check annotated. It
gives each net's toggle rate and duty from the ``+test=workload`` run on the
final netlist at the signed-off period, which keeps all eight lanes busy in
each cycle. The SRAM macro of the PDK has a LEF and no layout, so each SRAM
is an empty cell in the GDS of ``tbr``. A view taken from a database that has
not passed sign-off at both levels is marked so in the README.

Outline
-------

The planned outlines are the ``die_area_um2`` goals of
``signoff/cull_lane.limits.toml`` and ``signoff/tbr.limits.toml``. The lane is
sized at 60% utilization from its routed cell area, and the top from that lane
(a 30 um head column, four lane columns, three 6 um channels and two lane rows
around the spine at 1:1.6).

.. list-table::
   :header-rows: 1

   * - level
     - planned outline
     - as built
   * - ``cull_lane``
     - at most 8,100 um2, about 105 x 76 um
     - 105.84 x 75.60 um (8,001.5 um2)
   * - ``tbr``
     - at most 141,000 um2, about 474 x 296 um
     - 471.366 x 294.84 um (138,978 um2)

Both abstracts have their origin at the lower left corner of the die.

Pins by side and layer
----------------------

The LEF gives the exact shape of each pin. The tables give the sides, the
layers and the order along each edge.

.. list-table:: ``tbr``
   :header-rows: 1

   * - edge
     - layer
     - ports, in order along the edge
     - pins
   * - west
     - M4
     - ``mc_source``, ``mc_valid``, ``mc_ready``, ``mc_data``,
       ``mc_credit`` (y = 136.4 to 161.6 um, at the spine)
     - 264
   * - east
     - M4
     - ``rast_valid``, ``rast_ready``, then ``rast_data[255]`` down to
       ``rast_data[0]``, four tracks (0.192 um) apart (y = 122.7 to
       172.1 um, about the spine's centerline)
     - 258
   * - south, by the southwest corner
     - M5
     - ``clk``, ``rst_n``, ``s_axi_*`` with ``s_axi_aresetn``,
       ``axi_phase``, then the test ports (x = 1.0 to 28.0 um)
     - 193
   * - supply
     - M1, M2, M6, M8, M9
     - ``VDD``, ``VSS``
     - 2

.. list-table:: ``cull_lane``
   :header-rows: 1

   * - edge
     - layer
     - ports, in order along the edge
     - pins
   * - south (spine-facing)
     - M5
     - ``tri_valid``, ``tri_ready``, ``tri_data``, ``rst_n``, ``clk``,
       ``res_valid``, ``res_ready``, ``res_data``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 403
   * - supply
     - M6
     - ``VDD``, ``VSS``, straps across the whole lane
     - 2

North lanes are placed R0 and south lanes MX, so every lane's pins face the
spine. The top routes signals on M1 to M7 and uses M8 and M9 for its power
mesh, and its abstract obstructs M1 to M9, so you cannot route chip signals
over it. A lane routes on M1 to M6.

Clocks
------

``clk`` enters at the south edge by the southwest corner, at 888.9 ps in
``func`` and ``mbist`` and at 10 ns in ``shift``. Inside the top a trunk
carries it to one tap per lane column. The targets are flat from the ``clk``
port: at most 465 ps to the lane pins, at most 180 ps from a lane pin to its
flops, at most 600 ps to any flop and at most 100 ps of skew.

Each Liberty model gives the insertion delay behind its clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and the
latest register over the level.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - latency, rising edge
   * - ``tbr`` ``clk``
     - SS
     - 409.5 to 550.9 ps
   * - ``tbr`` ``clk``
     - TT
     - 322.2 to 428.9 ps
   * - ``tbr`` ``clk``
     - FF
     - 273.0 to 361.5 ps
   * - ``cull_lane`` ``clk``
     - SS
     - 115.3 to 135.1 ps
   * - ``cull_lane`` ``clk``
     - TT
     - 87.8 to 103.7 ps
   * - ``cull_lane`` ``clk``
     - FF
     - 72.1 to 86.5 ps

The flat insertion delay and skew from the ``clk`` port to every flop of
both levels are in the README.

``axi_clk`` is made inside the block by gating ``clk``, and it must rise on
the same ``clk`` edges as the clock of the AXI master. You drive ``axi_phase``
from the die clock divider that also clocks the master. It must be high when
sampled at the ``clk`` edge immediately before each AXI edge, and low at the
others.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - master's clock
     - ``axi_phase`` sampled
     - ``axi_clk``
   * - 0
     - rises
     - 0
     - rises
   * - 1
     -
     - 1
     -
   * - 2
     - rises
     - 0
     - rises
   * - 3
     -
     - 1
     -

The block never resets the divider, so ``axi_clk`` keeps its phase through
any reset of this block. Because ``axi_phase`` and the master's clock come
from one divider, they cannot drift apart.

Resets
------

Both reset pins of ``tbr`` are asynchronous and pass a two-flop synchronizer
inside. Every flop has a synchronous reset, so ``clk`` must run while a reset
is held. The working set is in the core domain, so the core reset clears it
and only a ``COMMIT`` loads it again. An AXI reset leaves it in force.

.. list-table::
   :header-rows: 1

   * - level
     - reset
     - minimum length
     - clears
   * - ``tbr``
     - ``rst_n`` low
     - 8 ``clk`` cycles
     - the core domain: receiver, FIFOs, merge, filter, lanes, retire,
       counters, status and the working set (``STATUS.COMMITTED`` reads 0)
   * - ``tbr``
     - ``s_axi_aresetn`` low
     - 8 ``clk`` cycles
     - the AXI slave and the shadow registers
   * - ``tbr``
     - ``mbist_en`` high
     - the BIST run
     - as ``rst_n``, apart from the BIST controller and the SRAM wrappers
   * - ``cull_lane``
     - ``rst_n`` low
     - 6 ``clk`` cycles
     - the whole lane

The core reset acts at the fourth ``clk`` edge after the cycle in which
``rst_n`` falls (*Interface*, Resets), and the lane resets follow by one to four more cycles, column by column from
west to east. The lane's ``rst_n`` is synchronous and is driven by the top's
reset register under each column, which holds every lane in reset for at least
six cycles. If you use the lane outside ``tbr``, drive ``rst_n`` from a
register on ``clk`` and keep it low as long.

Bring the block up in this order:

#. Start ``clk`` and the divider, with ``axi_phase`` following the rule
   above.
#. Hold ``rst_n`` and ``s_axi_aresetn`` low for at least 8 ``clk`` cycles.
#. Release both resets. ``mc_ready`` rises 32 cycles after the core reset has
   ended, and each sender loads 64 credits when it sees it rise.
#. Write ``DIE``, ``SCISSOR_X``, ``SCISSOR_Y`` and ``TIMEOUT``, then write 1
   to ``COMMIT``. ``STATUS.COMMITTED`` reads 1.
#. ``STATUS.SYNCED`` reads 1 once the merge has found its first expected
   number.

No triangle is filtered before the first ``COMMIT`` after a core reset. The
shadow registers keep their values through a core reset, so after one a
write of 1 to ``COMMIT`` restarts the merge with the same set. While the core
domain is in reset the slave refuses ``COMMIT``, ``COMMAND`` and ``STATUS``
writes and the reads of core-domain registers with ``SLVERR``, so a driver
that sees ``SLVERR`` on ``COMMIT`` writes it again once the reset has ended.
Writes to the shadow registers are taken during a core reset. What the ports
show during each reset is given in *Interface* (Resets).

Bumps and supply
----------------

The block has one power domain with the nets VDD and VSS, fed by bumps on M9
over its whole area. The grid stage of the top (``flow/scripts/top_pdn.tcl``
with ``flow/scripts/top_bumps.tcl``) places the bumps and writes the points
that feed them, and the chip's bump map must match it.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - pitch, in x and y
     - 50 um
     - 50 um
   * - first bump centre
     - (12.5, 12.5) um
     - (37.5, 37.5) um
   * - pad
     - 16 um square
     - 16 um square
   * - M9 straps under each pad
     - three of 1.6 um, at -6, 0 and +6 um in x
     - the same
   * - bumps and source points
     - 60 bumps, 540 points
     - 54 bumps, 486 points

Below M9 the top has an M8 mesh, M7 straps over the whole block, M5 and M6
straps in the spine, and M1 and M2 followpins. The M7 straps cross each lane's
M6 supply pins and are joined to them there, which is the only supply hookup
of a lane. Each SRAM's M4 stripes are crossed by M5 straps in a macro grid.

IR drop
-------

Each level takes a share of the static drop, judged per rail at the workload
power with its own supply pins ideal. The flat figure runs from the bumps to
every cell at 1.25 times that power. *IR sign-off* gives the method, the
reasons for the split and the maps.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - result
   * - ``tbr``
     - 2.0% at workload power
     - VDD 1.365%, VSS 1.274%
   * - ``cull_lane``
     - 0.4% at workload power
     - VDD 0.288%, VSS 0.188%
   * - flat
     - 3% at 1.25 times workload power
     - VDD 1.656%, VSS 1.470% at 209.5 mW

The drop of a lane adds to that of the top at the lane's pins. If your chip
grid adds drop above the bumps, it comes on top of these figures.

Scan
----

Scan shift runs at 10 ns with ``test_mode`` and ``scan_en`` high and
``mbist_en`` low. With ``test_mode`` high the AXI clock gate passes ``clk``,
so the AXI domain shifts with the rest. ASAP7's scan flop has only an
inverted output, so a chain with an odd number of flops inverts.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits of ``tbr``
     - chain
     - length and polarity
   * - 0 to 6
     - the top's own flops
     - 1,152 flops each, true
   * - 7
     - the top's own flops
     - 1,145 flops, inverted
   * - 8 + 4k to 10 + 4k
     - chains 0 to 2 of lane ``k`` (k = 0 to 7)
     - 970 flops each, true
   * - 11 + 4k
     - chain 3 of lane ``k``
     - 969 flops, inverted

A lane's ``scan_in[3:0]`` and ``scan_out[3:0]`` carry its four chains. No
chain crosses from the top into a lane, and the two stages of each
synchronizer sit next to each other in their chain. The order is fixed by
stitching and given by the final netlist. In the RTL, before stitching,
``scan_out`` is low. ``make scan-shift`` shifts every chain of the final
layouts.

To time shift from ``tbr.v``, ``tbr.spef`` and the lane models, read
``tbr_shift_integration.sdc`` in place of ``tbr_shift.sdc``. It holds the
``SE`` pin of every clock gate at 0 and then reads ``tbr_shift.sdc`` from its
own folder. In shift, ``test_mode`` holds ``SE`` at 1, which makes the
condition of the gate's falling-only ``CLK`` to ``GCLK`` arc true, and
OpenSTA then disables the gate's other arc, so no rising edge of ``clk``
passes the gate. The gate passes every edge in shift, so holding ``SE`` at 0
only lets OpenSTA follow them. Expect one warning for each of the 41 gates
that the case value differs from the propagated one.

.. list-table:: ``tbr`` in ``shift``, timed with the hand-off files at SS and FF
   :header-rows: 1

   * - SDC
     - register clock pins without a rising ``clk`` edge
     - unconstrained endpoints
   * - ``tbr_shift.sdc``
     - 8,355 of 9,233
     - 14,419
   * - ``tbr_shift_integration.sdc``
     - 0 of 9,233
     - 0

Note that ``check_setup -no_clock`` reports neither case, because the falling
edge of ``clk`` still reaches every register. The unconstrained endpoints show
the difference.

Memory BIST
-----------

To test the sixteen SRAMs, set ``mbist_en`` high with ``test_mode`` and
``scan_en`` low and ``clk`` at 888.9 ps. The controller runs March C- on all
macros in parallel, and the core domain is held in reset, so ``mc_ready`` and
``rast_valid`` stay low. The AXI slave and the shadow registers are not
affected, but the slave refuses core-domain accesses with ``SLVERR`` as in a
core reset, so write ``COMMIT`` after ``mbist_en`` falls. ``mbist_done`` rises when the test ends, 396 cycles after
``mbist_en`` in the RTL bench (``+test=mbist``), and ``mbist_fail`` is high
from the first miscompare. Both hold until ``mbist_en`` falls, and the core
domain then leaves reset as after a core reset. Keep ``mbist_en`` low in
``func`` and ``shift``.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. An
input budget is the time you may take outside before the pin, and an output
budget the time left to you after it. Every minimum delay is 0, and the block
was signed off with a ``BUFx4`` driving each input and 4 fF on each output.
*Constraints* derives each budget.

The model figures are the worst over the port group in each Liberty view,
relative to the clock pin: setup at SS, hold at FF, and clock to output at
4 fF (the load that the block was signed off with), for the latest pin at SS
and the earliest pin at FF. A negative setup means that the port's
registers are clocked that much later than the pin. They come from the
views of the final database of the core reset refusal run
(``runs/core_reset_refusal_run.rst``).

.. list-table:: ``tbr``, ``func`` and ``mbist``
   :header-rows: 1

   * - ports
     - clock
     - budget
     - model
   * - ``mc_valid``, ``mc_source``, ``mc_data``
     - ``clk``
     - input 480 ps
     - setup -192.4 ps, hold 232.3 ps
   * - ``mc_credit``, ``mc_ready``
     - ``clk``
     - output 480 ps
     - 721.6 ps (SS), 374.9 ps (FF)
   * - ``rast_ready``
     - ``clk``
     - input 320 ps
     - setup -83.9 ps, hold 234.0 ps
   * - ``rast_valid``, ``rast_data``
     - ``clk``
     - output 320 ps
     - 692.2 ps (SS), 349.7 ps (FF)
   * - ``s_axi_*`` inputs
     - ``clk``, at ``axi_clk`` edges
     - input 800 ps
     - setup 239.7 ps, hold 248.5 ps
   * - ``s_axi_*`` outputs
     - ``clk``, at ``axi_clk`` edges
     - output 800 ps
     - 686.1 ps (SS), 383.3 ps (FF)
   * - ``axi_phase``
     - ``clk``
     - input 180 ps, at least -5 ps (release 2.0: 600 ps)
     - setup -190.0 ps, hold 215.2 ps
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - static, changed only while ``clk`` is stopped
     - none (held by case analysis)
   * - ``mbist_en``
     - ``clk``
     - input 100 ps
     - setup -230.8 ps, hold 230.1 ps
   * - ``scan_in``
     - ``clk``
     - input 100 ps
     - setup 126.4 ps, hold 259.5 ps
   * - ``scan_out``
     - ``clk``
     - output 100 ps
     - 1,204.9 ps (SS), 471.4 ps (FF)
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - output 440 ps
     - 723.5 ps (SS), 406.8 ps (FF)
   * - ``rst_n``
     - none
     - at most 888.9 ps to the synchronizer
     - setup -432.1 ps, no hold
   * - ``s_axi_aresetn``
     - none
     - at most 888.9 ps to the synchronizer
     - setup -434.4 ps, no hold

In ``shift`` every port but the clock and the resets has 4,000 ps outside.

``axi_clk`` is made inside the block and has no pin of its own, so the AXI
arcs are given against ``clk``. The views are written with ``axi_clk``
deleted, and ``clk`` then reaches the AXI registers through the clock gate.
Apply the AXI arcs only at the ``clk`` edges that are ``axi_clk`` edges, the
rising edges on which the gate passes (every second edge). A setup check on an
AXI port thus spans the AXI period of 1,777.8 ps, of which the budget is
800 ps. ``s_axi_aresetn`` enters a synchronizer on ``axi_clk`` and, like
``rst_n``, has a setup arc from its 888.9 ps limit and no hold arc, because
the SDC cuts its hold check.

The budgets count from the mean ``axi_clk`` arrival, 516.7 ps after the
``clk`` pin at SS and 345.7 ps at FF. At SS an input that takes its whole
budget meets the setup of 149.0 ps with about 285 ps to spare, and an output
leaves about 690 ps. At FF the hold of the inputs is met by about 67 ps and
that of the outputs by about 52 ps. These margins allow for the 27 ps setup
and 8 ps hold uncertainties.

.. list-table:: ``cull_lane``, ``func``
   :header-rows: 1

   * - ports
     - budget
     - model
   * - ``tri_valid``, ``tri_data``
     - input 400 ps
     - setup 260.5 ps, hold 53.7 ps
   * - ``tri_ready``
     - output 550 ps
     - 288.2 ps (SS), 159.5 ps (FF)
   * - ``res_valid``, ``res_data``
     - output 600 ps
     - 279.0 ps (SS), 138.6 ps (FF)
   * - ``res_ready``
     - input 400 ps
     - setup 244.3 ps, hold 50.4 ps
   * - ``rst_n``
     - input 400 ps
     - setup 176.0 ps, hold 42.9 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - input 440 ps
     - setup 124.1 ps, hold 55.3 ps
   * - ``scan_out``
     - output 440 ps
     - 265.2 ps (SS), 151.3 ps (FF)

Every lane port has 5,000 ps outside in ``shift``.

Using the abstracts
-------------------

Read each Liberty file alone for its corner, with the LEF, and time the
block with your chip SDC. The models were written in one OpenROAD session per
corner from an SDC without ``set_driving_cell``, so they leave the driver in
front of each input to your timing. In the ``tbr`` views each setup and hold
figure is a scalar, taken with an ideal input slew and without derates. In
the ``cull_lane`` views each is a table over the input's slew (5 to 320 ps),
measured with the lane SDC's derates on the paths inside the lane. Clock to
output is a table over the load on the pin. The clock-tree arcs of ``tbr`` give the latency to every register,
the lanes' own flops included. ``write_timing_model`` gives only the delay to
a lane pin when a lane's flops are the latest, so the writer puts the latency
from ``report_clock_latency -include_internal_latency`` in their place. The
arcs carry no on-chip-variation derate, because ``write_timing_model`` sets
derates aside while it measures, so apply your own derates to the block as to
any cell. The 10% derate that the top's SDC
puts on the SRAMs, whose Liberty is typical only, is left out in the same
way. In the ``tbr`` views each clock-to-output arc holds the latest path to
its pin, at FF too, so a hold check on the receiving side against it is
optimistic by the spread between that pin's earliest and latest paths. Each
``cull_lane`` output has two clock-to-output arcs, the latest marked
``mode(arrival, "latest")`` and the earliest ``mode(arrival, "earliest")``,
so your timer takes the later one for setup and the earlier one for hold.

For a flat run, read ``tbr.v`` and ``cull_lane.v``, link ``tbr``, read
``tbr.spef``, and read ``cull_lane.spef`` once for each lane with
``-path u_lane_0`` to ``-path u_lane_7``. Give the SRAMs the build's copy of
the ``fakeregfile_64x64`` Liberty (``build/tbr/macro_lib``).

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff`` runs ``scripts/check_views.sh``, which opens one OpenROAD
session for each level and corner and compares the hand-off views with the
level's final database and SPEF:

* the LEF outline with the die, and each LEF pin with the database pin of
  that name, by layer, edge and position within 5 nm, supply pins shape by
  shape;
* each setup and hold arc of the Liberty with OpenSTA's worst margin from
  that input to the registers of its clock, each clock-to-output arc at the
  pin's own load with OpenSTA's latest arrival (a lane's earliest arc with
  the earliest arrival from a register clock pin), and the clock-tree arcs with
  ``report_clock_latency -include_internal_latency``, all at the view's
  corner without port drivers, loads or port delays, and with ``axi_clk``
  deleted, as the views were written. A check tabulated over the input's
  slew is compared at each slew of its table with the SDC's derates, and
  every other figure without derates and, for a scalar check, at an ideal
  slew;
* the arcs of every signal port of the database, which needs setup and hold
  at an input and clock to output at an output.

The check finds the ports that need no arc by query in each session and
prints them with the reason.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - arcs not needed
     - reason
   * - ``tbr``
     - ``test_mode``, ``scan_en``
     - all
     - held at 0 by ``set_case_analysis``
   * - ``tbr``
     - ``rast_data[255:131]``, ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - all
     - driven by a ``TIELO`` cell
   * - ``tbr``
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``,
       ``s_axi_awprot``, ``s_axi_wdata[31:26]``
     - all
     - connected to no cell
   * - ``tbr``
     - ``rst_n``, ``s_axi_aresetn``
     - hold
     - hold check cut by ``set_false_path -hold``
   * - ``cull_lane``
     - ``test_mode``, ``tri_data[255:254]``
     - all
     - connected to no cell

A Liberty figure may differ by 1% or 0.5 ps, whichever is larger, which is
``signoff``'s bar for a committed view against a rebuilt one. The check fails
on any mismatch, a missing file, pin or arc, and any line of a view that it
cannot parse. ``tests/cases/check_views_bad.sh`` then moves a lane pin to M4
and another one track along, delays a setup arc by 50 ps, makes the latest
clock latency and one earliest clock-to-output arc 20 ps late, adds a line that no parser knows, drops every arc
of one input and one output and removes a Liberty file, and each of these
must fail the check.

The ``cull_lane`` row below is from the clean run's lane
(``runs/clean_run.rst``) and the ``tbr`` row from an earlier layout's views.

.. list-table::
   :header-rows: 1

   * - level
     - figures compared per corner
     - worst difference
   * - ``tbr``
     - 717 pins, 1,396 setup and hold, 436 clock to output, 4 latency
     - below 0.001 ps at every corner
   * - ``cull_lane``
     - 405 pins, 5,240 setup and hold (1,048 checks at five slews), 274
       latest and 274 earliest clock to output, 4 latency
     - 0.092 ps (SS, earliest fall at ``res_data[78]``), below 0.001 ps
       for every other kind of figure

To check another build's views without rebuilding it, run
``make handoff-copy HANDOFF_LANE=DIR HANDOFF_TOP=DIR``.
