Integration notes
=================

``tbr`` is placed on each compute die as one hard block of 510.25 x 319.14 um.
It receives the setup broadcast of all four dies on the multicast bus at its
west edge, and sends coverage results to the die's rasterizer at its east
edge. Inside it are eight copies of the hardened lane ``cull_lane`` and
sixteen SRAM macros, which you do not handle separately. The ports, the
formats, the registers and the outcome of each request are given in
*Interface*, and the plan behind them in *Specification*.

Views
-----

The Makefile builds the hand-off views of both levels from a clean checkout.
You need the ``tbr`` views to place and time the block. The ``cull_lane``
views are needed only for a flat timing or IR run across the hierarchy.

.. list-table::
   :header-rows: 1

   * - view
     - ``tbr``
     - ``cull_lane``
   * - GDS
     - yes, with the lanes merged in
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, SS and FF
     - yes
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, by mode
     - ``func``, ``shift``, ``mbist``
     - ``func``, ``shift``

Each Liberty model holds one corner. The SRAM Liberty is typical only, so a
figure on a path through an SRAM is an estimate. The SRAM macro of the PDK
has a LEF and no layout, so each SRAM is an empty cell in the GDS of
``tbr``. With the views come the power-virus activity and the IR maps before
and after each change of the power grid, with the worst drop on each rail. A
view taken from a database that has not passed sign-off at both levels is
marked so in the README.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
   * - multicast bus
     - ``mc_valid``, ``mc_source[1:0]``, ``mc_data[255:0]``
     - west
   * - credits
     - ``mc_credit[3:0]``, ``mc_ready``
     - west
   * - rasterizer
     - ``rast_valid``, ``rast_data[255:0]``, ``rast_ready``
     - east
   * - clock and resets
     - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``axi_phase``
     - southwest corner
   * - AXI4-Lite
     - ``s_axi_*`` (32-bit data, 8-bit address)
     - south, by the southwest corner
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - south, by the southwest corner

The LEF gives the layer and position of each pin. The port budgets, the
driver and the load that the block was signed off with are in *Constraints*,
and you must meet them outside the block. Outputs are driven from registers,
and inputs are sampled by registers, apart from the clock, the resets, the
test inputs and the ready inputs. ``rast_ready``, ``s_axi_bready`` and
``s_axi_rready`` drive the enables of the output registers that they qualify
directly.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh,
so you cannot route chip signals over it.

Clocks and axi_phase
--------------------

``clk`` comes from the die clock spine at the southwest corner, at 888.9 ps in
``func`` and ``mbist`` and at 10 ns in ``shift``. The insertion delay inside
the block is set to match the rasterizer, and its limit and the skew limit
are given in *Specification* (Clock tree).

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
from one divider, they cannot drift apart. A divider inside the block,
restarted by its reset, could come back on the other parity and put the AXI
timing half a period out while static timing still passed. Paths between the
master and the block are timed against ``axi_clk``.

Resets and bring-up
-------------------

``rst_n`` resets the core domain, the working set included, and
``s_axi_aresetn`` the AXI slave and the shadow registers. Both are
asynchronous at the pins and are synchronized inside. Every flop has a
synchronous reset, so ``clk`` must run while a reset is held.

Bring the block up in this order:

#. Start ``clk`` and the divider, with ``axi_phase`` following the rule
   above.
#. Hold ``rst_n`` and ``s_axi_aresetn`` low for at least 8 ``clk`` cycles.
#. Release both resets. The AXI slave shows ``ready`` low until its reset has
   ended, and ``mc_ready`` rises 32 cycles after the core reset has ended.
   Each sender loads 64 credits when it sees it rise. Records are received
   into the FIFOs, but the merge takes nothing yet.
#. Write ``DIE``, ``SCISSOR_X``, ``SCISSOR_Y`` and ``TIMEOUT``, then write 1
   to ``COMMIT``. ``STATUS.COMMITTED`` reads 1, and the ``WORK_*`` registers
   show the set in force.
#. ``STATUS.SYNCED`` reads 1 once the merge has found its first expected
   number.

No triangle is filtered before the first ``COMMIT`` after a core reset, so
the block never culls with a working set that software did not commit.

Each reset can also be used alone. A core reset in mid-traffic loses the
records in the block and the working set. ``mc_ready`` falls, and the other
dies see only a gap in the sequence. AXI accesses complete normally, and the
shadow registers keep their values, so a write of 1 to ``COMMIT`` after the
reset restarts the merge with the same set. The merge then resynchronizes to
the oldest record it holds. An AXI reset returns the shadow registers to
their reset values while traffic goes on with the committed working set.
Write the shadows again before the next ``COMMIT``. An AXI transfer under way
when ``s_axi_aresetn`` falls is abandoned, and the master must be reset with
it.

Configuration and commit
------------------------

Writes to ``DIE``, ``SCISSOR_X``, ``SCISSOR_Y`` and ``TIMEOUT`` go to shadow
registers and change nothing that the core uses. A write of 1 to ``COMMIT``
copies all of them into the working set at one ``clk`` edge, the first after
the ``axi_clk`` edge at which the write takes effect. The tile
filter reads the working set once per triangle, so a commit in mid-traffic
applies from one triangle on, with no triangle clipped by a half-written
rectangle. The ``WORK_*`` registers show the set in force.

``TIMEOUT`` (256 cycles after reset) limits how long the merge waits after a
core reset before it starts from the heads present. In running state it only
sets ``STATUS.STALL``. A value of 0 disables both uses, and the merge then
waits after a reset until all four sources have sent a record. Do not use 0
if a source die can be absent.

Counters and status
-------------------

The counters are 32 bits, count at the full core rate, wrap, and are cleared
by the core reset, by a BIST run or by ``COMMAND.CLEAR_COUNTERS``. When the
block is idle and the counters were last cleared while it was idle, they
balance as follows, modulo 2^32.

.. code-block:: text

   CNT_RECEIVED   = CNT_MERGED + CNT_STALE
   CNT_MERGED     = CNT_CULLED + CNT_DISPATCHED
   CNT_DISPATCHED = CNT_RETIRED

.. list-table::
   :header-rows: 1

   * - status bit
     - what it tells you
   * - ``SKIPPED``
     - A sequence number was given up. Its triangle was lost before this
       block, or software skipped it.
   * - ``STALE``
     - A record behind the expected number was discarded and credited. A
       source repeated a number, or sent one older than a skip or resync
       point.
   * - ``STALL``
     - A head was present but none matched for ``TIMEOUT`` cycles. A source
       is held up by back-pressure elsewhere, or is silent.
   * - ``DROPPED``
     - Flits arrived while ``mc_ready`` was low. This is expected just after
       a core reset.
   * - ``OVERFLOW``
     - A flit arrived for a full FIFO. A sender broke the credit protocol.
   * - ``SYNCED``
     - The merge has left resync (read only).

The other bits stay set until you write 1 to them.

The merge does not skip on a timeout by itself. If ``STALL`` stays set and
you know that the expected number will not arrive, from a source die that
has stopped for example, write ``COMMAND.SKIP``. The merge then moves to the
oldest head present, counts the skip and sets ``SKIPPED``.

Memory BIST
-----------

To test the sixteen SRAMs, set ``mbist_en`` high with ``test_mode`` and
``scan_en`` low and ``clk`` at 888.9 ps. The core domain is held in reset for
the whole run, so ``mc_ready`` and ``rast_valid`` are low and the bus takes
no flit. The AXI slave and the configuration are not affected. Wait for
``mbist_done``, then read ``mbist_fail``. Both hold until ``mbist_en`` falls.
After that the core domain leaves reset, and ``mc_ready`` rises as after a
core reset. Keep ``mbist_en`` low in ``func`` and ``shift``.

Scan
----

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. With
``test_mode`` high the AXI clock gate passes ``clk``, so the AXI domain
shifts with the rest.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
   * - 0 to 7
     - the top's own flops
   * - 8 + 4k to 11 + 4k
     - the four chains of lane ``k`` (k = 0 to 7)

No chain crosses from the top into a lane. The two stages of each
synchronizer sit next to each other in their chain. The chain order and
lengths are fixed by stitching and are given by the final netlist. In the
RTL, before stitching, ``scan_out`` is low.

Power and IR drop
-----------------

The block has a single power domain with the nets VDD and VSS. It is fed by bumps on M9 over its
whole area, VDD and VSS each on a 50 um pitch, with the VSS array offset by
25 um in x and y from the VDD array. The top's power-grid stage writes the
bump positions, and the chip's bump map must match them.

The figures below come from the full sign-off run of each level. ``signoff``
computes power on the final netlist with extracted parasitics, at the
typical corner and the signed-off period, from the activity of the ``+test=workload`` run, which
keeps all eight lanes busy in each cycle. Each SRAM is counted at 1 mW. The
runs and their figures are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - source
   * - block power (``power_mw``)
     - none
     - ``signoff`` power run of ``tbr``
   * - SRAM power (``macro_power_mw``)
     - 16 mW
     - ``signoff`` power run of ``tbr``
   * - static drop of the top, per rail
     - 2.0% at workload power
     - ``signoff`` ir of ``tbr``
   * - static drop of a lane, per rail
     - 0.4% at workload power
     - ``signoff`` ir of ``cull_lane``
   * - flat static drop, per rail
     - 3% at 1.25 times workload power
     - the project's flat IR script

The drop of a lane adds to the drop of the top at the lane's pins. If your
chip grid adds drop above the bumps, it comes on top of these figures.
