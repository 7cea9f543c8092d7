Specification
=============

The triangle broadcast receiver and tile cull unit (``tbr``) is the receiving
end of the setup broadcast on one die of a four-die GPU. Each die's setup unit
multicasts triangle records on a 256-bit credit-flow bus. This block takes the
records of all four dies, restores global API order, drops the triangles that
touch none of this die's screen tiles, and finds for each survivor which of
this die's tiles it touches. The results leave in sequence order on a 256-bit
valid/ready bus to the rasterizer. Configuration and counters sit behind a
32-bit AXI4-Lite port.

The block is built in the ASAP7 PDK for a core clock of 1.125 GHz (888.9 ps).
It has two levels. ``cull_lane`` is a hardened partition that is placed eight
times, and ``tbr`` is the top, which contains the spine logic, the sixteen
SRAMs and the eight lanes. These names are also the module names and the
sign-off level names.

You will find the ports, the record and result formats, the registers and the
outcome of each request in *Interface*. This document gives the plan behind
them and does not repeat them.

Data flow
---------

A flit moves through eight stages from the west edge to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 10 48

   * - stage
     - unit
     - instance
     - level
     - function
   * - 1
     - ``mc_receiver``
     - ``u_receiver``
     - tbr
     - Registers ``mc_valid``, ``mc_source`` and ``mc_data`` at the west
       edge, writes the record into the FIFO of its source, and drives
       ``mc_ready`` and ``mc_credit``.
   * - 2
     - ``record_fifo``
     - ``u_fifo_0`` to ``u_fifo_3``
     - tbr
     - Holds 64 records of one source die in four ``sram_2p_64x64`` macros,
       with the head record and the one behind it in registers.
   * - 3
     - ``seq_merge``
     - ``u_merge``
     - tbr
     - Takes the head that carries the expected sequence number, discards
       stale heads, and hands each popped record's credit back.
   * - 4
     - ``tile_filter``
     - ``u_filter``
     - tbr
     - Clips the box to the scissor rectangle, drops the triangle when the
       clipped box holds none of this die's tiles, and forms the lane record.
   * - 5
     - ``dispatcher``
     - ``u_dispatcher``
     - tbr
     - Sends the survivors to lanes 0 to 7 in strict round-robin order and
       waits while the next lane is full.
   * - 6
     - ``lane_fanout``
     - ``u_fanout``
     - tbr
     - Registers the lane record once per lane column on its way east.
   * - 7
     - ``cull_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - cull_lane
     - Tests ``TILES`` owned tiles of the box per cycle against the three
       edges and packs the coverage masks into results.
   * - 8
     - ``retire``
     - ``u_retire``
     - tbr
     - Collects the lane results in dispatch order and drives ``rast_valid``
       and ``rast_data``.

The other units of the top stand beside the data path.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - instance
     - function
   * - ``reset_ctrl``
     - ``u_reset``
     - Synchronizes both resets and pipelines the core reset, with one
       register for each spine unit and a chain of column registers to the
       lanes, so that no reset net spans the spine.
   * - ``clock_gate``
     - ``u_axi_clock_gate``
     - Forms ``axi_clk`` from ``clk`` with the registered ``axi_phase`` as
       enable.
   * - ``axi_regs``
     - ``u_axi``
     - AXI4-Lite slave with the shadow registers, and the working set on
       ``clk`` under the core reset.
   * - ``status_counters``
     - ``u_counters``
     - Counters, sticky status bits and the ``EXPECTED`` readout, on ``clk``.
   * - ``mbist``
     - ``u_mbist``
     - March C- test of the sixteen macros at the core clock.

The SRAMs, the clock gate and the synchronizers sit behind the wrappers
``sram_2p_64x64``, ``clock_gate`` and ``sync_2ff``. The ports of the top are
registered at the port, apart from the clock, the resets, the test inputs
and the ready inputs. A ready input (``rast_ready``, and ``tri_ready`` and
``res_ready`` across the lane boundary) drives the enables of the output
register that it qualifies, and a skid buffer registers only the ready that
goes further upstream. No transfer is then lost or repeated,
whatever the ready pattern.

Records and the lane walk
-------------------------

A flit carries one triangle: a 16-bit global sequence number, a bounding box
of four 10-bit screen-tile coordinates, and three edge equations in tile
units. Die ``d`` owns the screen tiles whose ``(X mod 2, Y mod 2)`` equals
``(d[0], d[1])``, which is a 2 x 2 checkerboard over the four dies. The tile
filter clips the box, moves its corners onto owned tiles, and writes the owned
box ``(u0, v0, w, h)`` and the die index into the lane record. Later stages
therefore do not read live configuration. The bit layouts and the clipping
arithmetic are in *Interface* (Triangle record, Ownership and clipping, Lane
record).

A lane numbers the ``w·h`` owned tiles of its box in raster order and tests
``TILES`` of them per cycle. A tile is touched when each of its three edge
values, taken at the corner of the tile that maximizes that edge, is zero or
more (*Interface*, Coverage test). The lane packs eight cycles of masks into one result of ``8·TILES``
mask bits, so a box of ``N`` owned tiles gives ``ceil(N / (8·TILES))``
results.

Sequence merge and credits
--------------------------

Each source sends its records in increasing sequence order. In normal running
the next record in API order is therefore at the head of one FIFO or not yet
received. The merge takes that head in one cycle. Its four 16-bit compares are
formed a cycle early against the expected number and its successor, so the
loop that must close in one cycle is a 4:1 select and the counter update.
Each FIFO keeps two heads in registers, so one source can be taken on
consecutive cycles. Resync, stale discard and skip are rare and may take extra
cycles.

*Interface* (Multicast bus and credits, Sequence merge) states the rules.
Their reasons are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - reason
   * - After a core reset the merge loads the expected number from the
       oldest head.
     - The other dies go on sending through a reset of this block, near
       sequence 5,000 for example. A merge that restarted at 0 would find no
       matching head, and all four dies would stall once the FIFOs filled.
   * - In running state a timeout only sets ``STATUS.STALL``. The merge never
       skips on it.
     - Ordinary back-pressure at another die can hold a record up for any
       time. When die 1's rasterizer stalls, source 0 runs out of credits at
       die 1 and cannot multicast record 100, while source 1 has already sent
       101. A skip on a timeout
       would give up 100, which arrives later and can then only be discarded
       or sent out of order.
   * - The merge skips when all four FIFOs hold a head and none matches, or
       on ``COMMAND.SKIP``.
     - Each source sends in increasing order. When all four sources show a
       later number, the expected one can no longer arrive. Software can give
       up a number that a silent source was to send.
   * - A head behind the expected number is discarded and its credit is
       returned.
     - Such a record cannot be taken in order, and at the head of its FIFO
       it would block that source for good. Its sender spent a credit on it,
       and without the return the sender's 64 credits would run down.
   * - ``mc_ready`` stays low for 32 cycles after the core reset ends.
     - A sender stops only once it sees ``mc_ready`` low, so flits sent under
       the old credits arrive for up to one adapter round trip (at most 32
       cycles) after ``mc_ready`` fell. If ``mc_ready`` rose sooner, after an
       8-cycle reset for example, those flits would land in the emptied FIFOs
       on top of the 64 new credits and overflow them. Holding ``mc_ready``
       low for 32 cycles after the reset, however short the reset, drops them
       all.
   * - One credit is returned in each cycle in which ``mc_credit[s]`` is high.
     - Back-to-back pops give a pulse several cycles long, which an
       edge-counting sender would read as one credit.

A credit must leave at most 4 cycles after the merge pops the record, which
the bus's credit loop requires. The cycles are counted from the ``clk`` edge
at which the FIFO pops the record.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - use
   * - 0
     - The FIFO pops the record, and the merge registers the pop strobe and
       its source at the same edge.
   * - 1
     - The ``mc_credit`` port register in the receiver shows the credit.
   * - 2 to 4
     - Spare, for up to three register stages between the merge and the west
       edge if placement needs them.

With this bound the credit loop of one source is about 40 cycles long: an
adapter round trip of at most 32 cycles, 1 cycle in the receiver's port
register, 3 cycles from the FIFO write to the earliest take, and 4 cycles to
the credit. This is less than the 64 credits of a source, so one source alone
can send one flit per cycle without running out of credits.

Lane
----

The lane has four parts, in this order.

* A two-entry input queue samples ``tri_valid`` and ``tri_data``, and
  ``tri_ready`` is a register output that says the queue is not full. The
  dispatcher can therefore send the next triangle while the lane walks the
  current one.
* A setup stage, pipelined over several cycles, forms for each triangle the
  base edge values at the first owned tile (two multiplies per edge), the start value and column of each of the ``TILES`` slots, and two
  steps per edge. The setup overlaps the walk of the previous triangle. This
  is possible because round-robin dispatch gives a lane at most one triangle
  every 8 cycles. The results are held in registers and loaded in the cycle
  in which the current walk ends, so walks follow each other with no idle
  cycle.
* The walk has ``TILES`` slots. Slot ``i`` starts at owned tile ``n = i``
  and keeps one 32-bit signed running value per edge. Each cycle each slot
  adds either its stay step or its wrap step to each value and moves on by
  ``TILES`` tiles. A slot's tile is touched when ``n < w·h`` and all three
  values are zero or more.
* A packer collects eight cycles of masks, with the sequence number, the box,
  the chunk index and the last flag, into the result register. ``res_ready``
  drives the enable of that register, and the walk stalls while the result
  cannot leave.

One owned tile is two screen tiles wide and tall. With ``q = TILES div w``
and ``r = TILES mod w``, the steps of an edge with coefficients ``a`` and
``b`` are:

.. code-block:: text

   stay = 2a·r + 2b·q               column + r <  w
   wrap = 2a·(r - w) + 2b·(q + 1)   column + r >= w

For ``w >= TILES`` this gives ``q = 0`` and ``r = TILES``. The corner at
which an edge is evaluated depends only on the signs of ``a`` and ``b``, so it
is the same for all tiles of the triangle and the steps stay constant over
the walk. The multiplies sit in the setup stage because a multiply, a 31-bit
add, the tile add and the sign test in one cycle came to about 900 ps against
the 817 ps that remain of the period.

Sizing and throughput
---------------------

``TILES`` sets the size of the block. It was planned at 16, and any value
from 8 to 16 is accepted. The plan put a lane at about 24,000 placed
instances and the top's own logic at about 15,000, about 207,000 in all. The
first synthesis showed that the part of the lane that does not scale with
``TILES`` (queue, setup, walk control and result packing) already comes to
about 23,600 cells, so no accepted value reaches 24,000. ``TILES`` is 8, the
value that comes nearest. At 8 a lane synthesizes to 33,266 cells and places
31,630 cells plus 1,208 taps, and the top's own logic places about 30,000
instances. The block is therefore about 293,000 instances, and the sizes
below are derived from these measured figures (runs *Lane size and the
choice of TILES* and *Top placement*).

The dispatcher sends at most one triangle per cycle in strict round-robin
order, so each lane receives at most one triangle every 8 cycles. A lane walks
a box of ``N`` owned tiles in ``ceil(N / TILES)`` cycles. Because the walk
runs in raster order over owned tiles rather than in fixed blocks, a box of
at most ``8·TILES`` owned tiles takes at most 8 cycles whatever its shape.
Such a box also gives one result, and retire sends one result per cycle. With the setup overlapping the walk, eight lanes therefore sustain one
triangle per clock.

.. list-table::
   :header-rows: 1

   * - ``TILES``
     - largest box at one triangle per clock
     - ``res_data`` width
   * - 16
     - 128 owned tiles
     - 195 bits
   * - 12
     - 96 owned tiles
     - 163 bits
   * - 8
     - 64 owned tiles
     - 131 bits

At ``TILES`` = 8 the bound holds for an 8 x 8 box, a 5 x 12 or 7 x 9 box
(rows that wrap within a cycle) and a 1 x 64 sliver alike, which are the
shapes of the workload run. The planned cases at 16 (16 x 8, 9 x 9, 11 x 11
and 1 x 128) give two results each at 8. A larger box gives one result per 8
cycles in its lane, and the other lanes wait for it in retire order. The
workload run measures the sustained rate, which must be at least 990
triangles per 1,000 cycles.

Floorplan
---------

The top is a rectangle of aspect 1:1.6, wider than tall. A spine runs west
to east along the centerline and follows the data flow. The lanes sit in four
columns of two, north and south of the spine. A head column on the west side
contains the bus receiver at the west end of the spine, and the clock entry,
the reset synchronizers and the AXI slave in the southwest corner.

Sizes
~~~~~

The main sizes follow from the lane outline, which follows from the lane's
measured synthesis area at ``TILES`` = 8 and the growth measured from
synthesis to the final layout. The plan's first estimates are given beside
them. ``flow/scripts/lane_floorplan.tcl`` and ``flow/scripts/top_floorplan.tcl``
compute the same figures from the databases they read.

.. list-table::
   :header-rows: 1
   :widths: 15 40 25 20

   * - item
     - derivation
     - value
     - plan's estimate
   * - lane area
     - synthesis area (4,092.3 um2) x 1.115 / 0.60
     - 7,605 um2
     - 5,900 um2
   * - lane outline
     - height = (area / 1.4) ^ 0.5 rounded to a row pair (0.54 um), width =
       area / height rounded up to ten sites (0.54 um), plus a 1.08 um ring
     - core 103.68 x 73.44 um, die 105.84 x 75.60 um (8,001 um2)
     - 91 x 65 um
   * - top width
     - 30 um (head column) + 4 x 105.84 um (lanes) + 3 x 6 um (channels)
     - 471.37 um
     - 414 um
   * - top height
     - width / 1.6, rounded up to rows
     - 294.84 um
     - 259 um
   * - top area
     - width x height
     - 138,980 um2
     - 107,000 um2
   * - spine height
     - top height less two lane rows
     - 143.6 um
     - 129 um
   * - SRAM macro
     - ``fakeregfile_64x64``
     - 8.36 x 28 um, 16 macros, 3,745 um2 in all
     -

The growth of 1.115 is the one measured on the first complete layout: the
lane grew from 4,092.3 um2 synthesized to 4,562.9 um2 of cells and taps on the
final layout. The plan's first factor of 1.3 left that lane at 49.7%. The
outline is snapped to row pairs, so the rails of a mirrored south lane meet
the top's rails, and to ten sites. Lane utilization must be 60% on the final
layout, within one point, counted by the project's utilization script. The
locked goals on ``die_area_um2`` (8,100 um2 for ``cull_lane`` and 141,000 um2
for ``tbr``) bound the same outline.

The spine is far larger than its logic, because the lane shape and the top's
aspect fix it. The room is used by the 256-bit fan-out and retire buses, the
clock trunk and the routing around the SRAM groups.

Placement
~~~~~~~~~

* Lane ``k`` is placed in column ``k div 2``, north of the spine when ``k``
  is even. North lanes are placed R0 with their pins on their south edge.
  South lanes are mirrored (MX), so their pins face north. All lane ports are
  on the lane's spine-facing long edge.
* Channels between lane columns are at most 12 um wide (6 um as placed).
* The sixteen SRAMs form four FIFO groups of four macros in the west part of
  the spine, next to the receiver and the merge. All signal pins of a macro
  lie on one long edge on M4, and each group is placed with those edges
  facing its FIFO logic and free to route. Placed end to end, a group is
  a column of 8.36 x 112 um, which fits in the 143.6 um spine. Groups are
  mirrored in pairs (MY and R0) so that two groups face one shared strip of
  FIFO logic.
* The spine logic is kept in a band along the centerline. The fan-out and
  retire registers of each column are placed under that column.

The multicast bus and the credit ports are on the west edge, and the
rasterizer ports on the east edge. The clock, the resets, AXI4-Lite and the
test ports are on the south edge by the southwest corner, where the clock
arrives (*Integration guide*, Pins by side and layer).

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk`` at the southwest corner
     - 888.9 ps (``func``, ``mbist``), 10 ns (``shift``)
     - everything except the AXI slave and the configuration registers
   * - ``axi_clk``
     - ``clk`` through ``u_axi_clock_gate``, enabled by the registered
       ``axi_phase``
     - 1,777.8 ps
     - AXI slave and shadow registers

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk`` period
     - levels
   * - ``func``
     - 0
     - 0
     - 0
     - 888.9 ps
     - ``tbr``, ``cull_lane``
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns
     - ``tbr``, ``cull_lane``
   * - ``mbist``
     - 0
     - 0
     - 1
     - 888.9 ps
     - ``tbr``

Paths between ``clk`` and ``axi_clk`` are synchronous and are timed in one
core period. The counters and sticky status bits count on ``clk`` under the
core reset, because on ``axi_clk`` they would see only every second
core-rate event. A counter clear from the AXI side becomes a one-cycle pulse
on ``clk``.

``axi_phase`` comes from the die clock divider that also clocks the AXI
master, and the block never resets or restarts that divider. The AXI clock
therefore keeps its phase through any reset of this block. A register
beside the pin captures ``axi_phase``, and two more registers, none of them
reset, carry it to the enable of the clock gate. The gate latches its
enable while ``clk`` is low. Because ``axi_phase`` toggles every cycle, a
value three edges old equals the value one edge old, so ``axi_clk`` rises
at a ``clk`` edge when, and only when, ``axi_phase`` was high at the edge
before it. With one stage added instead of two the phase would be inverted,
and the locked testbench then fails (``domain_resets``, ``registers``). The
capture register stands at the pin because a register near the gate left
the input's own route most of its budget (design review Q3). This is why ``axi_phase`` is defined as high when sampled
at the ``clk`` edge immediately before each AXI edge. Had it been defined as
high in the AXI cycle itself, the register would enable the following
``clk`` edge, and ``axi_clk`` would run half an AXI period away from the
master's clock while static timing still checked the intended phase. In
``shift`` mode the gate passes ``clk`` unchanged.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. A trunk runs north in the head column
to the spine centerline and then east along the centerline. It
splits in the middle of the spine into a west and an east branch, and each
branch ends in the taps of its two lane columns, so the four taps have nearly
equal wire length from the root. Each tap feeds both lane pins of its column
and the top's flops of that column. A head tap beside the first column's tap,
on the same branch, feeds the head column's flops and the SRAM groups,
because the receiver and the FIFO logic that write the SRAMs sit there, and
a common branch keeps the clock path that launching flop and macro do not
share short. Both taps stand just east of the SRAM stacks, where the spine
has room for the group roots and their padding.

The path from the port to the farthest lane pin is about 640 um in the
placed outline: 147 um north to the centerline, 418 um east to the tap of
column 3, and 70 um to the lane pin at the spine's edge. The targets apply
flat, from the ``clk`` port to every flop of both levels.

.. list-table::
   :header-rows: 1

   * - segment
     - limit
     - build target at SS
   * - port to lane clock pins (trunk)
     - 465 ps (600 ps less the lane's own 135 ps)
     - the flop target less 135 ps (415.8 ps on the fifth layout)
   * - lane clock pin to lane flops, gating included
     - 180 ps
     - 140 ps (the lane's slow view)
   * - port to any flop (insertion delay)
     - 600 ps
     - 570 ps
   * - any two flops of the block (skew)
     - 100 ps
     - 80 ps
   * - port registers of ``tbr``
     - within 44.4 ps of their mean arrival (5% of the period)
     - within 35 ps
   * - slew at any pin of the tree
     - 60 ps at TT (sign-off's clock-pin limit)
     - 60 ps at every corner (``set_max_transition -clock_path`` in every
       SDC)

The first plan split the 600 ps as 330 ps of trunk and 220 ps of lane tree.
The lane's own tree takes 135 ps at SS, and the routed trunk to the far
column needs close to 400 ps, so the lane pins may take up to 465 ps. Their
build target follows the flop target, as described below. All lane pins see equal arrival, and the
top's flops are balanced to the lane pin arrival plus the lane's own
insertion delay, or the lane pins are padded later where a top group
arrives later than that. The clock-path slew limit is sign-off's 60 ps typical
figure applied at every corner, so a stage that meets it at SS cannot fail
at TT.

The SRAM inputs need 50 ps of hold, 55 ps with the macro's 10% derate. If
the macro clock pins were on the same leaves as the registers, hold repair
would add thousands of buffers to the 2,272 macro inputs. The SRAM groups
are therefore padded less than the flop groups of the same tap and arrive
90 ps before them at SS. Padding shrinks with cell delay, so the offset is
about 55 ps at FF, where hold binds, and the unshared part of the clock path
is only the group trees below the common tap (about 150 ps, 8 ps of 5%
variation). Hold repair covers what the launching flop's clock-to-output
does not. The macros are not flops, so this offset is not counted in the
skew.

The top's tree is built by ``flow/scripts/top_cts.tcl`` in these steps:

#. The trunk buffers (``BUFx12f``, LVT) are placed along the trunk every
   120 um, a spacing set from the stage delay and slew measured on routed
   trunk segments (29.5 ps over 49 um and 34 ps over 72 um at SS, slews
   under 35 ps, so longer stages cost less per um). Where a buffer would fall on an SRAM stack or its halo, it is
   moved to the nearer side of the stack, so that no stage is longer than
   the spacing plus the stack's width. The buffers are spread along the
   trunk rather than clustered, because clusters show up as hot spots in the
   IR map. At the split, each branch is driven by a buffer of its own. On
   the fourth layout one ``BUFx16f`` drove both branches, 224 um of wire,
   and the first buffers of the branches saw 100 and 120 ps of slew at SS.
   Each branch runs in two stages of about 56 um, because in one stage of
   111 um the branch buffers saw 77.5 and 82.3 ps on the routed fifth
   layout.
#. Every net above the leaves (trunk, taps, group roots and the upper levels
   of each group's tree) is routed on M4 to M7. The trunk, tap, feed and
   group root nets get double spacing on all four layers and three times the
   minimum width on M6 and M7. ASAP7 forbids even multiples of the minimum
   width (W.3), and the first layout's double-width trunk broke that rule.
   On global routes the wide rule brought the column taps from 354 ps to
   296 ps at SS. On M4 and M5 the wide wires met their vias in RECTONLY
   faults and bends (60 and 24 on the fourth layout), while M6 and M7 had
   none, so M4 and M5 keep the minimum width. The first revision of this
   plan held the upper nets to M6 and M7. Once every signal was routed, the
   global router then ran all its overflow passes, and nets between clock
   buffers detoured around the crowded head column
   (``runs/top_repair_routes.rst``), so the range starts at M4 and the
   router chooses each net's layers. Most of M5 is held back along the
   trunk's climb from the port, which then takes M7. A like strip of M4
   along the centerline drove the router's derated M4 resources to 3.5
   times the original and was dropped. Instead, once the full global route
   and its repair are done (``flow/scripts/top_grt.tcl``), every trunk, tap
   and feed net is given new global-route guides
   (``flow/scripts/trunk_layers.tcl``): a stack from each pin up to M6, one
   M6 run along the driver's row across all its pins, and M7 drops to pins
   in other rows. The repair sessions and the detailed router read these
   guides, so these nets take M6 and M7 at the trunk's three-times width
   (89% of their wire on the first route towards release 2.1, 27% in
   release 2.0, where only a trunk net over the slew limit was laid so
   after the ECO route and the taps came 20 to 45 ps late). The group
   roots keep the router's layers: laid on M6 too, the clock gate groups'
   roots crowded where they leave the head tap, and the first detailed
   route ended at 71 violations instead of none.
#. Each clock gate is moved to the centroid of the registers that it
   clocks, since placement puts it by its enable logic, up to 100 um away.
#. The clock sinks are sorted into groups: each lane pin, each clock gate
   (judged by the flops behind it), the top's flops of each column split
   into a north and a south half, the flops of the head column in four
   groups by height, and the SRAM clock pins of each FIFO. A flop group of
   more than 300 sinks is split in two at its median. Every planned group is
   reported, empty ones too, and the stage fails if the groups do not hold
   every clock sink. Each group gets a root buffer near its tap, at the
   height of its sinks but at most 20 um from the tap, so the tap nets stay
   short and the roots' wide wires leave the tap at different heights. On
   the fifth layout the head tap's 20 roots stood within 4 um of the
   centerline, beside the trunk, and the router left 14 faults and three
   shorts among their wires. A flop group whose sinks lie more than 60 um from
   the tap is fed through a repeater run that ends at its sinks' centroid.
   Each SRAM group's root stands at its stack's pin edge, halfway up the
   stack, and drives one ``BUFx16f`` beside each macro's two clock pins of
   25 fF. On the third layout one leaf of the tree builder drove several
   macros and gave 140.9 ps of slew at SS, and a ``BUFx6f`` for each macro
   still gave 112 ps on the fourth. Each lane root drives a buffer beside
   its lane pin, so the root's net is an upper clock net. Driven straight
   from the tap, the first column's lane pins, 93 um away on M3, saw 110 ps.
   The clock tree builder makes the tree below each flop group root and
   each gated clock, with clusters of at most 24 sinks within 40 um.
#. The clock nets are routed globally, and every clock driver whose loads
   see more than 50 ps at SS on those routes is given the next size
   (``BUFx4f`` to ``BUFx16f``, ``ICGx1`` to ``ICGx8DC``). A tree or tap
   buffer that is already the largest hands the far half of its loads to a
   copy of itself on the same input net, halfway to those loads (a tap's
   copy stands beside the tap, so that the trunk net does not grow). Up to
   four rounds are run, and any driver left over 50 ps is reported. The
   tree builder takes its slew limit from the buffers' Liberty (320 ps), so
   on the fourth layout one gated tree kept a 191 um net of 165 ps at SS,
   and 246 pins of the top's tree were over 60 ps. The same repair runs
   again after the full global route (``flow/scripts/top_grt.tcl``, up to
   three rounds), because among the other nets the upper nets of the
   filter's and merge's gated trees took 190 um for loads 60 by 50 um
   apart and read up to 177.5 ps on the fifth layout, and once more in the
   ECO on the extracted parasitics, with a goal of 55 ps.
#. Each group's arrival is then measured on the parasitics of the clock
   nets' global routes, not on an estimate. Padding
   buffers (``BUFx2``) are put between each tap and group root. The flop
   target is the later of two arrivals measured before any padding: the
   latest lane pin plus the lane's own insertion delay (read from the lane's
   slow timing view), and the latest flop or gate group of the top, under a
   ceiling of 560 ps. Every flop group is padded to that target, every lane
   pin to the target less the lane's insertion delay, and each SRAM group
   to 90 ps before the target. A group that cannot be padded earlier, such
   as a far clock gate, thus sets the target instead of adding to the skew.
   The measurement and padding repeat until no group moves by more than
   one padding step.
#. After detailed routing, the ECO stage (``flow/scripts/top_eco.tcl``)
   measures every group again at SS on the extracted parasitics of the
   routed layout. The clock stage measures with the padding buffers' nets
   unrouted, and on the third layout the padded groups arrived 20 to 40 ps
   later once routed. The ECO sets a new flop target, the latest arrival
   that any flop or gate group reaches with all its padding taken off,
   under the clock stage's 560 ps ceiling. It takes padding off each group
   above the target and adds padding ahead of each group more than half a
   step below it, with the SRAM groups 90 ps earlier. After timing repair,
   a register that still misses setup gets a ``BUFx2`` ahead of its clock
   pin, one for each leaf net that such registers share, where its own
   outputs have the added delay plus 25 ps to spare and its input hold the
   delay plus 10 ps. An SRAM whose read enable or read address still
   misses gets the delay ahead of its own leaf buffer, which moves both of
   its clock pins, where its read data and all its inputs' hold allow. The
   fast corner's hold is repaired in the next ECO session. The ECO's timing
   repair may size the scan flops (``SDFHx1`` to ``SDFHx4``). Every net is
   then routed again. After the hold steps, the route repair times the
   ECO route's extraction at SS, and every clock buffer or gate whose loads
   read over 52 ps takes the next size in place (up to ``BUFx24`` and
   ``ICGx8DC``), in up to four rounds on the same parasitics. No driver is
   split or moved, so each gated group keeps its place in the tree, and
   only the upsized drivers are legalized (they keep their old sizes if
   they find no room). The same session then repairs slew on every other
   net with a 20% margin on the same parasitics and legalizes only the new
   and resized cells, and hold at FF is repaired again in ``func`` and
   ``shift``, each in a session of its own, so that the drivers' new
   delays and the new buffers are timed at the fast corner before the last
   route (``flow/scripts/top_route_size.tcl``). A driver still over 52 ps
   has its net laid like a trunk net, at the trunk's width with its pins' stacks up to M6, one M6
   run along the driver's row and M7 drops. Each register clock pin more
   than 100 um from its clock driver is moved to the pin of its own tree
   nearest to it, up to its clock gate, through ``BUFx2`` pads spread on
   the line between them. Pads are added until the register's arrival
   reaches the mean of the other registers on its old leaf. The eight lane
   clock roots get global-route guides on M4 and M5 only, and every net is
   routed once more from the global routes, with up to 20 passes
   (``flow/scripts/top_route_fix.tcl``).
#. Last, ``flow/scripts/top_vt_swap.tcl`` changes threshold voltages only,
   which keeps every footprint and pin, so no net is routed again. A
   session at FF times each hold miss with its launching and capturing
   registers in their own and in higher threshold voltages. A flat session
   (``flow/scripts/top_vt_flat.tcl``, on the flat design of the project's
   flat timing check) lists the top's cells on every path with less than
   5 ps of setup at SS in ``func`` with both levels' netlists and SPEF,
   because the lane's timing view drives the lane's output nets far
   harder than the lane's own buffers do. The next session, at SS, keeps
   for each hold miss the pairing whose smaller margin (hold at FF, setup
   at SS at the two registers' inputs) is largest, swaps the R and L logic
   cells of the flat list for their SLVT twins, and then swaps every R and
   L logic cell on the worst path to each endpoint with less than 5 ps of
   setup in the top's view. The driver of each pin over the slew limit
   then gets its SLVT twin, registers included, since a register that
   drives a long net cannot be resized in place. A last session at FF
   takes back each such
   swap through whose output a path has less than 3 ps of hold. The
   swapped design is then timed in ``func``, ``mbist`` and ``shift`` at SS
   and FF before the final database is written.

The settings of the repair and ECO stages are these. Each is also set
beside its first use in the scripts.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - stages
     - reason
   * - flop target ceiling
     - 560 ps
     - clock stage, ECO
     - keeps the flops 40 ps under the 600 ps insertion limit, room for a
       routed group's spread (20 to 40 ps on the third layout)
   * - SRAM clock advance
     - 90 ps at SS
     - clock stage, ECO
     - the macro inputs need 55 ps of hold with their 10% derate, and
       padding shrinks to about 60% at FF, so 90 ps at SS leaves about 55 ps
       at FF
   * - padding step
     - 20 ps
     - clock stage, ECO
     - a first estimate of one ``BUFx2``, replaced by what the group's own
       pads give once measured
   * - clock slew goal
     - 50 ps (global routes), 55 ps (ECO)
     - clock stage, global route, ECO
     - 10 ps and 5 ps under the 60 ps clock-path limit, for the wire that
       the detailed routes add
   * - setup margin of repair
     - 5 ps
     - global route, ``mbist`` at SS, ECO
     - a small guard against the change between the repair's parasitics and
       the next stage's
   * - hold margin of repair
     - 10 ps on placement parasitics, 5 ps on global routes and in the ECO
     - global route, repair sessions, ECO
     - placement parasitics read paths between clock groups up to 32 ps
       better than global routes, and the ECO's extraction is within
       0.01 ps of sign-off's
   * - setup headroom of an ECO clock delay
     - 25 ps at the register's outputs, 10 ps of its input hold
     - ECO
     - the delay must not move a miss to the next register, and the FF
       session repairs the hold that it costs
   * - repair's buffer share
     - 30% on global routes, 5% in the ECO, 10% on routed estimates
     - global route, repair sessions, ECO
     - bounds the hold buffers that one session may add, so that a
       misjudged parasitic cannot fill the top
   * - displacement of legalization
     - 150 by 100 um before routing, 20 by 10 um in the ECO
     - every stage
     - repair drops buffers over the lanes, up to 100 rows from a free
       site, while the ECO moves only new and resized cells near their
       routed neighbours
   * - slew margin of repair
     - 10% before routing, 25% on global routes, 20% in the ECO and the
       route repair
     - every stage
     - sign-off read 138 pins up to 418 ps against the 320 ps limit where
       the flow had none (second run), and at 10% the ECO kept a fan-out
       register at 323.2 ps after the route (sixth layout)
   * - detailed-route passes
     - 8 (first route, ECO route), 6 (route repair)
     - route stages
     - the fifth layout's first route went from 22 to 22 to 1 violations in
       its fifth to seventh passes; the router stops early at none
   * - clock slew rounds
     - 4 (clock stage), 3 (global route)
     - clock stage, global route
     - the rounds stop as soon as one changes no driver
   * - SLVT swap margin
     - 5 ps of setup at SS, 3 ps of hold at FF
     - swap stage
     - the SS session cannot see the fast corner, so a swap through whose
       output a path keeps less than 3 ps of hold at FF is taken back

The flat figures on the routed layout come from ``scripts/flat_clock.tcl``,
which also reads the slew at every pin of the tree (buffers, clock gates,
macro and flop clock pins) at every corner and mode against the SDC's
clock-path limit.

Reproducibility
---------------

Every stage runs at a fixed thread count (the detailed routes at 14, the
other top stages at 6, the lane's at 6), and no stage has a time or memory
limit. Where the project's runs are made, a rebuild from the same sources
has been exact: the closing run rebuilt the ninth layout's DEF, SPEF and
GDS apart from dates, and a detailed route of the closing run's database,
repeated in a later session under about twice the cores' load, gave the
same violation count at every 10% step of its first pass and of its second
pass up to 70%, where the out-of-memory killer stopped it.

Across machines of the same kind this does not hold for the detailed
router. On another 15-core machine the lane, the top's placement and its
global route rebuilt exactly (850,814 um of wire), but the top's first
detailed pass left 15,783 violations against 15,609, and every later stage
worked on a different database. The router's settings here are its pass
count, its report file and its thread count; none of them depends on time,
memory or the machine, and the cause was not found. You must therefore
expect a rebuilt top to differ after detailed routing by a few picoseconds
at any path, and a sign-off is only as good as its margin. The targets of
release 2.1 (setup +15 ps and hold +5 ps) are set for that reason.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` (core domain) and ``s_axi_aresetn`` (AXI domain)
each pass a two-flop synchronizer behind ``sync_2ff``. The core reset is then
pipelined by one stage, and one more stage drives each lane's ``rst_n``.
While ``mbist_en`` is high the core domain is held in reset, apart from the
BIST controller and the SRAM wrappers. What each reset clears and what the
ports show during it are in *Interface* (Resets). Both resets have a minimum
length of 8 ``clk`` cycles, for the following reasons.

The AXI slave judges core-domain accesses from the working set's own reset
(``work_rst_n``), its next value (the request into the stage) and its value
one cycle earlier. It refuses an access when any of the three shows reset at
the edge that decides the response. The next value covers the ``COMMIT``
load one ``clk`` edge later, so a ``COMMIT`` answered ``OKAY`` is never
dropped. The earlier value covers the end of a BIST reset, which reaches the
working set one cycle sooner than a ``rst_n`` reset held as long.

The core reset passes four register stages on its way to a lane flop: two
synchronizer stages, the pipeline stage and the stage in front of the lane.
Eight cycles are twice that depth. The four stages are flushed from any start
state, and the top and all lanes are held in reset together for at least
six cycles, even when the synchronizer misses the first edge. Eight ``clk``
cycles also hold four ``axi_clk`` edges, so the AXI domain is reset on at
least two of them whichever phase the reset starts in.

Power grid and IR drop
----------------------

Static IR drop must be at most 3% per rail, on VDD and VSS separately, at
1.25 times the power-virus power, flat through the hierarchy. Drop is linear
in current, so this is 3% / 1.25 = 2.4% at the workload's power, which is
the power that sign-off computes.

A lane cell is fed from a bump through the top's grid to the lane's M6 pins
and then through the lane's grid to the cell. The same current flows
through both parts in series, so their drops add. The 2.4% is therefore split
between the levels, and each level is signed off against its part with its
supply pins taken as ideal.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - limit at workload power
   * - ``tbr``
     - bumps to lane pins and to the spine's cell pins
     - 2.0%
   * - ``cull_lane``
     - lane M6 pins to lane cells
     - 0.4%
   * - flat
     - bumps to every cell pin
     - 2.4% (3% at 1.25 times power)

An earlier split of 1.8% and 0.6% missed at the top, where the lanes' power
density gives about 1.7 to 2.1%, while a lane drops only about 0.2% from its
pins.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - ``cull_lane``
     - M1 and M2 followpins joined every 0.54 um, M5 straps at 2.7 um and M6
       straps at 5.4 um
     - VDD and VSS on M6 across the lane
   * - ``tbr``
     - M1 and M2 followpins joined every 0.54 um, M5 straps at 5.4 um and M6
       straps at 4.32 um in the spine, M7 straps at 5.4 um over the whole
       block, M8 and M9 mesh
     - VDD and VSS bumps on M9
   * - SRAM
     - M4 stripes inside the macro, crossed by M5 straps at 2.16 um in a
       macro grid, with the spine's M6 straps carried on over the stacks
     -

The VDD and VSS bumps each lie on a 50 um pitch over the whole block, the
VSS array offset by 25 um in x and y from the VDD array. That is one bump per
rail for every 2,500 um2, about 56 of each over the top's 139,000 um2. A
lane of 105.84 x 75.60 um lies under at least two bumps of each rail, and
under four only where its position on the bump grid allows. The sign-off sources are the M9
strap points under each bump. The M7 straps cross the lanes' M6 supply pins
and connect to them there.

The followpin rails are joined by one V1 cut every 0.54 um (ten sites). The
stock array puts a cut every 36 nm, which gave 7.8 million V1 shapes in the
first top and slowed the router, while a rail segment of 0.54 um carries too
little current to matter.

Rows are cut around each SRAM, so the rows in the strip between two facing
SRAM stacks are fed only by the straps that cross the strip. The first
layout had its worst drop there (48.5 mV), at the SRAM group's clock
buffers, where the spine's M5 straps at 10.8 um left the strip with at most
one. The spine's M5 pitch is therefore 5.4 um, so every strip of logic
between stacks (12 um of rows between the 3 um halos of an 18 um strip) is
crossed by at least two pairs of straps, and the M6 straps
run on over the stacks through the macro grid, so the M7 and M8 straps above
reach the macros' M4 stripes through M5 and M6. No standard cell is placed
where no strap crosses its row.

The hot spots are the lanes far from the clock corner, the clock trunk
buffers and the SRAM groups. Each SRAM draws 1 mW for IR analysis, 16 mW in
all. The macro's Liberty also charges 1.345 pJ per clock edge, which would
add about 6 mW per macro and bring the sixteen to about 115 mW. Sign-off
therefore reads a build-time copy of that Liberty with its power tables
removed and its timing untouched, and ``macro_power_mw`` must read 16.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - SS, 0.63 V, 100 C
   * - hold
     - SS and FF
   * - on-chip variation
     - 5% early and late on cells and nets
   * - SRAM timing derate
     - 10%, since the macro Liberty is typical only
   * - uncertainty
     - setup 27 ps, hold 8 ps
   * - SLVT cells
     - at most 25% of the instances
   * - port budgets
     - see *Constraints*

Port budgets count from the mean clock arrival at the registers. The lane's
budgets are derived from the top's floorplan, and the derivation is in
*Constraints*. A figure on a path through an SRAM rests on a typical-only
view and is an estimate. The SLVT share is counted at each level, so the
block as a whole meets it as well.

Verification
------------

The testbench of the top is self-checking and is written from this
specification and *Interface* by an engineer who did not write the RTL. Its reference model gives the expected
results, counters and status. Each run passes when its last line is
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``+test=traffic``
     - Random traffic from four sources with interleaved sequence numbers,
       ownership and scissor culls, and each result checked by sequence
       number, chunk and mask.
   * - ``+test=backpressure``
     - ``rast_ready`` low for one cycle, in random patterns and for hundreds
       of cycles, with no result lost or repeated.
   * - ``+test=workload``
     - The power virus. All eight lanes are busy in each cycle with random-sign
       coefficients, on boxes of 8 x 8, 5 x 12, 7 x 9 and 1 x 64 owned
       tiles (the shapes at ``TILES`` = 8 of the planned 16 x 8, 9 x 9,
       11 x 11 and 1 x 128) at one flit per cycle. It prints
       ``FIGURE triangles_per_kilocycle N`` over a sustained window and
       gives the activity for power. Over the same window it prints each
       lane's occupancy, which fails the run below 99%, and the toggle rates
       of the lanes' edge values and of the results. The sustained window
       lasts about 2,700 cycles (338 to 2,736 ns of simulated time in the
       run that ``signoff`` made for the lane's power at the 60% outline).
       ``signoff`` annotates the activity of the whole run, start-up
       included.
   * - ``+test=boxes``
     - The partial last cycle of a box, slots past the box end, boxes of
       several chunks, 1 x N and N x 1 boxes, widths below and above
       ``TILES``, each die index and clipping at each scissor edge.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic and at its minimum length, an access in
       the first cycle after it, the working set at its reset values and no
       record merged until ``COMMIT``, resync of the merge, and flits in
       flight when ``mc_ready`` rises.
   * - ``+test=axi_reset``
     - ``s_axi_aresetn`` alone during AXI transfers at both ``axi_clk``
       phases, an access in the first cycle after it, and the committed
       working set still in force.
   * - ``+test=domain_resets``
     - Each reset alone and both together at their minimum length in
       traffic, with a non-default working set committed. Results use the
       committed set through an AXI reset, nothing is merged after a core
       reset until ``COMMIT``, a ``COMMIT`` at the edge of a core reset is
       refused or lost, ``COMMIT``, ``COMMAND`` and ``STATUS`` writes and a
       ``WORK_DIE`` read eight cycles into a core reset are refused with
       ``SLVERR``, and the shadows, ``WORK_*`` and ``STATUS.COMMITTED`` are
       read back after each. It also meets each cycle of an AXI transfer at both
       ``axi_clk`` phases.
   * - ``+test=registers``
     - The register map, ``SLVERR``, byte strobes, a read and write of one
       address at one edge, AW and W in either order, a counter clear while
       counting and write-one-to-clear. The AXI master runs on a clock
       generated apart from the block's gated clock.
   * - ``+test=config_commit``
     - Shadow writes and commits during traffic, each result checked against
       the working set in force when its triangle was filtered.
   * - ``+test=merge_gaps``
     - Gaps, repeats and stale records, ``COMMAND.SKIP``, four non-matching
       heads, and a long silence of one source that must set
       ``STATUS.STALL`` and cause no skip. The resync timeout counts from a
       late ``COMMIT``, and on a bus idle for longer than ``TIMEOUT`` record
       1 sent before record 0 resyncs to 0, with both taken in order.
   * - ``+test=credits``
     - A cycle-counting sender with adapter latency that never has more than
       64 flits outstanding, credits against pops, long single-source runs,
       and a core reset shorter than the adapter round trip.
   * - ``+test=mbist``
     - A March C- run with traffic offered on the bus, ``mbist_done`` no
       sooner than the 384 cycles of March C- on 64 words, ``mbist_fail``, a
       quiet bus during the run, and runs with a stuck-at 0, stuck-at 1 and
       coupling fault.

The credit loop and the sequence merge are the block's ordering rules, so they
are model-checked in Murphi at the smallest size at which requests collide.
The message model contains the sources, the adapter latency both ways, the
FIFOs, the merge and a core reset at any point. The pipeline model follows
the FIFO prefetch, the early compares and the credit pipeline cycle by cycle.
Both check ownership, data, order and deadlock. ``make model`` runs them
outside CI. Their sizes, results, the decisions they settled and what they
leave out are in *Protocol models*, and each counterexample is replayed as a
testbench test.

The bench's sender checks the rule of *Order* on every record that reaches a
FIFO. It follows each source's numbers without wrap, and a record that lies
more than 32,766 from the expected number fails the run. ``make bench-bad``
runs ``+test=sequence_alias``, which breaks the rule, and passes only when the
bench fails on it.

The bench's BIST run asks only that ``mbist_done`` come no sooner than March
C- needs, so ``make mbist-latency`` checks the BIST's timing of *Memory BIST*
at the top's ports in Icarus (``tests/mbist/tbr_mbist_tb.sv``): ``mbist_done``
rises exactly 396 cycles after ``mbist_en`` in runs that start 20 cycles after
reset, 11 cycles after the previous run, and 18 cycles after a run aborted at
100 cycles; both results hold while ``mbist_en`` stays high, are low again
within 8 cycles after it falls, and stay low while it is low; ``mbist_fail``
stays low with fault-free SRAMs. ``tests/cases/mbist_latency_bad.sh`` runs it
on broken copies of the controller: a walk flag that resets high, which shows
at the ports only as ``mbist_done`` (and a miscompare's ``mbist_fail``) two
cycles early, ``mbist_done`` reset high, and March elements one step short.

SVA assertions in the RTL are checked in each bench run. They state that each
pop's credit leaves on ``mc_credit`` within 4 cycles, that no source has more
than 64 records outstanding, and that no FIFO reads a word of its SRAM in the
cycle in which that word is written. The credit accounting and the merge suit
formal property checking (*Verification methods: what each answers*, sections
4 and 5), and the same assertions can serve a proof.

``make formal`` proves both by k-induction. The merge proof
(``formal/merge.sby``) follows one tracked sequence number through its
owner's FIFO, the merge and the output register. The SRAM macros keep no
data in it. A read returns any value of the class that the word's place in
the queue gives (before the tracked number, the number itself, after it, or
in another FIFO any number but it). One watched address in each FIFO, chosen
freely, keeps the class of the word last written there, and
``watched_word_kept`` checks that the two agree, so the class holds at every
address. The proof is split into 11 tasks. Each proves its own checks and
assumes the others one solver step late, that is, at earlier clock edges
only, and three lemma tasks split the 16-bit arithmetic of a take and a skip
in a fixed order. The order, loss and stale properties are proved only when
all 11 tasks pass. The harness keeps the window at 32,766 numbers from its
base, gives the tracked number a single owner, applies no core reset after
the first cycle and leaves ``COMMAND.SKIP`` unused, which is narrower than
*Order* allows. ``tests/cases/formal_bad.sh`` runs broken copies of the merge
and the FIFO against it.

The ``signoff`` command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, the layout, power and IR. The
project's scripts cover the targets that it does not measure.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - script checks
     - runs
   * - floorplan and scan targets (utilization, keep-outs, pin sides, macro
       orientation, channel width, routing layers and scan chains)
     - in CI, on the placed databases and the flow settings
   * - lane utilization and channel width on the final layout
     - ``make signoff``
   * - SLVT share
     - ``make signoff``
   * - flat insertion delay and skew
     - ``make signoff``
   * - flat IR drop at 1.25 times power
     - ``make signoff``
   * - flat timing across the two levels
     - ``make signoff``
   * - scan shift simulation through every chain
     - ``make signoff``
   * - four-state simulation in Icarus, with no control output unknown after
       reset
     - ``make signoff``
   * - BIST latency and results at the top's ports
     - in CI (``make mbist-latency``)

CI runs ``signoff`` on the design and the bench, with mutants once the bench
first passes and coverage from RTL freeze. It also runs the flow of the main
partition, ``cull_lane``, through global placement, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and ``signoff`` in its early form on each level. A target that is not met yet
is listed in ``tb/pending`` with its figure.
