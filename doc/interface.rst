Interface
=========

This is what the block shows at its ports and registers. You can verify the
block from this document alone. The plan, the derivations and the floorplan
are in the specification (``spec.rst``).

The block has two levels. ``tbr`` is the top and ``cull_lane`` is the
hardened cull lane, placed eight times. Both have one parameter-free port
list. ``cull_lane`` has the parameter ``TILES`` (owned tiles tested per cycle).
All eight lanes use its default, 8, which is the value in the accepted range
of 8 to 16 that comes nearest the planned lane size.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - port ``clk``
     - 888.9 ps (``func``, ``mbist``), 10 ns (``shift``)
     - everything except the AXI4-Lite slave and the shadow registers
   * - ``axi_clk``
     - ``clk`` gated by the registered ``axi_phase`` input
     - 1,777.8 ps
     - AXI4-Lite slave and shadow registers

``axi_phase`` comes from the die clock divider that also clocks the AXI4-Lite
master. It must be high when sampled at the ``clk`` edge immediately before
each AXI edge, and low when sampled at the edge immediately before every other
``clk`` edge. The block captures it in a register beside its pin and passes it
through two more registers to the enable of a clock gate. Because
``axi_phase`` toggles every cycle, the enable then equals the captured value
of the edge before, so ``axi_clk`` rises on exactly the ``clk`` edges on which
the master's clock rises. None of the three registers has a reset, so no
reset of either domain moves or stops ``axi_clk``, and every cycle after a
reset ends has the same AXI edges as before it. After power-up ``axi_clk``
is unknown until the third ``clk`` edge has filled the three registers,
which the minimum reset length of 8 cycles covers. For example, when the master's clock rises on ``clk``
edges 0, 2, 4 and so on, ``axi_phase`` is high at edges 1, 3, 5 and low at
edges 0, 2, 4. The block never resets the divider, so ``axi_clk`` keeps its
phase through every reset. With ``test_mode`` high the gate passes ``clk``
unchanged.

Ports of ``tbr``
----------------

All outputs are driven from a register, except ``scan_out`` in ``shift`` mode.
All inputs are sampled by a register, except the clock, the resets, the test
inputs and the ready inputs (``rast_ready``, ``s_axi_bready``,
``s_axi_rready``), which drive the enable of the output register that they
qualify.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - marks the AXI edges (see Clocks)
   * - ``mc_valid``
     - in
     - 1
     - ``clk``
     - a flit is on ``mc_data``
   * - ``mc_source``
     - in
     - 2
     - ``clk``
     - source die of the flit
   * - ``mc_data``
     - in
     - 256
     - ``clk``
     - triangle record
   * - ``mc_credit``
     - out
     - 4
     - ``clk``
     - one credit to source s in each cycle that bit s is high
   * - ``mc_ready``
     - out
     - 1
     - ``clk``
     - the receiver accepts flits
   * - ``rast_valid``
     - out
     - 1
     - ``clk``
     - a result is on ``rast_data``
   * - ``rast_data``
     - out
     - 256
     - ``clk``
     - result
   * - ``rast_ready``
     - in
     - 1
     - ``clk``
     - the rasterizer takes the result
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode: clock gates pass ``clk``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - ``clk``
     - chain inputs: bits 0 to 7 are the top's own chains, bits 8+4k to 11+4k are lane k's
   * - ``scan_out``
     - out
     - 40
     - ``clk``
     - chain outputs, numbered as ``scan_in``
   * - ``mbist_en``
     - in
     - 1
     - static
     - memory BIST: runs the test and holds the core domain in reset
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - the BIST has finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - the BIST found a miscompare

``awprot`` and ``arprot`` are ignored. In ``func`` mode ``test_mode``,
``scan_en`` and ``mbist_en`` are low. Each ``scan_out`` bit follows the last
flop of its chain in every mode and carries no function outside ``shift``
mode. The RTL has no chains, since scan insertion stitches them, so there
``scan_out`` is low.

Ports of ``cull_lane``
----------------------

Every port sits on the lane's spine-facing edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the lane's four scan chains
   * - ``tri_valid``
     - in
     - 1
     - a lane record is on ``tri_data``
   * - ``tri_data``
     - in
     - 256
     - lane record
   * - ``tri_ready``
     - out
     - 1
     - the lane takes the record at this edge if ``tri_valid`` is high
   * - ``res_valid``
     - out
     - 1
     - a lane result is on ``res_data``
   * - ``res_data``
     - out
     - 67 + 8·TILES (131)
     - lane result
   * - ``res_ready``
     - in
     - 1
     - the top takes the result at this edge if ``res_valid`` is high

``tri_valid`` and ``tri_data`` are sampled by the lane's input queue, and
``tri_ready`` comes from a register (the queue is not full). ``res_ready``
drives the enable of the lane's result output register and is not registered
inside the lane. A transfer happens at each edge at which valid and ready are
both high. ``tri_valid`` must not be withdrawn and ``tri_data`` must not change
while ``tri_valid`` is high and ``tri_ready`` is low, and the same holds for
``res_valid`` and ``res_data``.

Triangle record (flit)
----------------------

One flit on ``mc_data`` carries one triangle. Screen coordinates are in tiles,
0 to 1023. Edge ``e`` (0, 1 or 2) starts at bit ``56 + 66·e``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - ``seq``
     - global sequence number, unsigned, wraps at 65,536
   * - 25:16
     - ``x0``
     - box left column, unsigned
   * - 35:26
     - ``y0``
     - box top row, unsigned
   * - 45:36
     - ``x1``
     - box right column, inclusive
   * - 55:46
     - ``y1``
     - box bottom row, inclusive
   * - 56+66e+17 : 56+66e
     - ``a[e]``
     - signed 18-bit, two's complement
   * - 56+66e+35 : 56+66e+18
     - ``b[e]``
     - signed 18-bit
   * - 56+66e+65 : 56+66e+36
     - ``c[e]``
     - signed 30-bit
   * - 255:254
     - reserved
     - sent as zero and ignored

Edge ``e`` of the triangle is ``E = a·X + b·Y + c`` over screen tile
coordinates. A box with ``x0 > x1`` or ``y0 > y1`` is empty.

Ownership and clipping
----------------------

Die ``d`` (register ``DIE``) owns tile ``(X, Y)`` when ``X mod 2 = d[0]`` and
``Y mod 2 = d[1]``. Owned tiles are numbered by ``u = X >> 1`` and
``v = Y >> 1``.

``tile_filter`` clips the box to the scissor rectangle of the working set:

.. code-block:: text

   cx0 = max(x0, SCISSOR_X0)    cx1 = min(x1, SCISSOR_X1)
   cy0 = max(y0, SCISSOR_Y0)    cy1 = min(y1, SCISSOR_Y1)
   first owned column  X0 = cx0 + ((cx0 mod 2) xor d[0])
   last owned column   X1 = cx1 - ((cx1 mod 2) xor d[0])
   first owned row     Y0 = cy0 + ((cy0 mod 2) xor d[1])
   last owned row      Y1 = cy1 - ((cy1 mod 2) xor d[1])

The arithmetic is signed and 12 bits wide, so ``X1`` is -1 for ``cx1 = 0`` and
``d[0] = 1``. The triangle is dropped (culled) when ``X0 > X1`` or
``Y0 > Y1``. Otherwise the owned box is ``u0 = X0 >> 1``, ``v0 = Y0 >> 1``,
``w = (X1 - X0) / 2 + 1`` and ``h = (Y1 - Y0) / 2 + 1``, each from 1 to 512.
Every surviving triangle gives ``w·h`` owned tiles, numbered in raster order
``n = (v - v0)·w + (u - u0)``.

Lane record
-----------

``tile_filter`` turns each survivor into a lane record, which is what
``tri_data`` carries.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - ``seq``
     - as in the flit
   * - 24:16
     - ``u0``
     - first owned column index, 0 to 511
   * - 33:25
     - ``v0``
     - first owned row index, 0 to 511
   * - 43:34
     - ``w``
     - owned columns, 1 to 512
   * - 53:44
     - ``h``
     - owned rows, 1 to 512
   * - 55:54
     - ``die``
     - die index of the working set when the triangle was filtered
   * - 253:56
     - ``a``, ``b``, ``c``
     - the three edges, exactly as in the flit
   * - 255:254
     - zero
     -

Coverage test
-------------

Owned tile ``(u, v)`` is the screen tile ``X = 2u + die[0]``,
``Y = 2v + die[1]``, which covers the square from ``(X, Y)`` to
``(X + 1, Y + 1)``. Each edge is evaluated at the corner of that square that
maximizes it:

.. code-block:: text

   sa = 1 if a >= 0 else 0        sb = 1 if b >= 0 else 0
   E  = a·(X + sa) + b·(Y + sb) + c

The tile is touched when ``E >= 0`` for all three edges. ``|E|`` stays below
2^30, so the lane's 32-bit signed edge values are exact for every tile in
the box.

Lane result
-----------

The lane walks the owned box in raster order, ``TILES`` tiles per cycle, and
packs eight cycles into one result. A triangle of ``N = w·h`` owned tiles gives
``ceil(N / (8·TILES))`` results, numbered by ``chunk`` from 0, the last with
``last`` set. Mask bit ``i`` of chunk ``k`` is owned tile
``n = k·8·TILES + i``, and bits with ``n >= N`` are zero. Every chunk is sent,
even one whose mask is all zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``seq``
   * - 24:16
     - ``u0``
   * - 33:25
     - ``v0``
   * - 43:34
     - ``w``
   * - 53:44
     - ``h``
   * - 65:54
     - ``chunk``, 0 to 4,095
   * - 66
     - ``last``
   * - 66+8·TILES : 67
     - ``mask``

``rast_data`` carries the lane result in its low bits and zero above it
(bits 255:131 at ``TILES`` = 8).

Order
-----

The sequence merge decides the order of triangles. Results leave on
``rast_data`` in that order, and each triangle's chunks leave in increasing
``chunk`` order, with nothing of another triangle in between. Culled
triangles give no result.

Order holds from each resync to the next core reset. A record that a resync
by timeout or a skip passed over before a core reset can arrive after that
reset and leave after records with higher numbers, since the merge keeps no
state through the reset. Every record in flight must lie within 32,766 of the
expected number, or it is taken for a newer one. Survivors go to the lanes in strict round-robin
order: the k-th survivor after a core reset goes to lane ``k mod 8``.

Multicast bus and credits
-------------------------

A flit is presented by holding ``mc_valid`` high for one cycle with
``mc_source`` and ``mc_data``. There is no ready on the bus. The receiver
takes a flit when ``mc_ready`` is high in the same cycle and writes it to the
FIFO of ``mc_source``.

Each source owns 64 credits per receiver, equal to the FIFO depth. A sender
spends one credit on each flit. The receiver returns one credit to source
``s`` in each cycle in which ``mc_credit[s]`` is high, so a run of pops gives a
pulse several cycles long. A credit is returned for every record that leaves
a FIFO, whether the merge takes it or discards it as stale. It leaves at most
4 cycles after the merge pops the record (a bench assertion checks the bound).

``mc_ready`` is low while the core domain is in reset and for 32 cycles after
it leaves reset, and the FIFOs are empty when it rises. A sender must stop
sending from the cycle in which it sees ``mc_ready`` low until it sees it
high again, and then loads 64 credits. The 32 cycles cover an adapter round
trip of up to 32 cycles, so no flit sent under the old credits arrives after
``mc_ready`` has risen. A flit that arrives while ``mc_ready`` is low is
dropped, returns no credit, and is counted in ``CNT_DROPPED`` when the core
domain is out of reset. A flit for a full FIFO breaks the credit protocol. It
is dropped, returns no credit, sets ``STATUS.OVERFLOW`` and counts in
``CNT_OVERFLOW``.

Sequence merge
--------------

Each source sends its records in increasing sequence order, with gaps. Age is
compared with wrap: ``p`` is behind ``q`` when ``(q - p) mod 65536`` lies
between 1 and 32,767.

After a core reset the merge takes nothing until a ``COMMIT`` has loaded the
working set (``STATUS.COMMITTED`` reads 1), so that no triangle is filtered
with a working set that software did not commit. It is then in resync, and
takes nothing until every source's FIFO holds a head, or until ``TIMEOUT``
cycles have passed with at least one head present. Those cycles are the
cycles with at least one head present, counted from the first ``COMMIT`` after
the core reset. A later ``COMMIT`` does not restart them. It then loads the
expected number from the oldest
head: the head ``h`` for which ``(h - r + 32768) mod 65536`` is least, where
``r`` is the head of the lowest-numbered source that holds one. The merge is
then in running state, and ``STATUS.SYNCED`` reads 1.

In running state the merge does one of the following each cycle, in this order
of priority:

1. A head equals the expected number. The merge takes it (the lowest source
   on a tie), pops it, counts it in ``CNT_MERGED`` and passes it to the tile
   filter. The expected number increments with wrap.
2. A head is behind the expected number (a repeat, or a record older than
   the point where the merge resynchronized or skipped). The merge discards
   it (the lowest such source), pops it, returns its credit, counts it in
   ``CNT_STALE`` and sets ``STATUS.STALE``.
3. All four FIFOs hold a head and none equals the expected number. The number
   is lost, since no source can still send it. The expected number becomes
   the oldest head, the head ``h`` with the least ``(h - expected) mod 65536``,
   which counts in ``CNT_SKIPS`` and sets ``STATUS.SKIPPED``.
4. Software wrote ``COMMAND.SKIP``, at least one head is present, and none
   equals the expected number. The expected number becomes the oldest present
   head, as in 3, and the skip counts as in 3. A skip command in any other
   cycle has no effect.

While a matching head waits for the tile filter, the merge discards no stale
head and makes no skip.

A skip takes effect one or more cycles after its condition appears, and the
take of the new expected number follows it. When a source's head is present,
none matches and the merge takes nothing for ``TIMEOUT`` cycles in a row,
counted from the first cycle in which a head is present and none matches, the
merge sets ``STATUS.STALL`` and goes on waiting. It never skips on a timeout in
running state, because the missing record may still arrive after a
back-pressure stall at another die. ``TIMEOUT`` = 0 disables both timeouts,
so resync then waits for all four heads.

The merge pops at most one record per cycle. It can take one source on
consecutive cycles, so one source alone sustains one triangle per cycle.

Dispatch, lanes and retire
--------------------------

The dispatcher issues survivors to the lanes in round-robin order and waits
while the next lane's input queue is full. Each lane has a two-entry input
queue, so it can accept the next triangle while it walks the current one.
Retire visits lanes 0 to 7 in the same order and forwards every result of
the current triangle, up to ``last``, before it moves to the next lane.

With ``rast_ready`` held high, the block sustains one triangle per cycle
when every owned box holds at most 8·TILES tiles (64 at ``TILES`` = 8, 128 at
16), for every box shape. A larger box gives one result per 8 cycles in its
lane.

``rast_ready`` low holds the output register. The result on ``rast_data``
stays until the cycle after the edge at which ``rast_ready`` is high, and no
result is lost or repeated whatever the pattern of ``rast_ready``.
Back-pressure fills the lanes, the dispatcher and the FIFOs in turn, and
credits stop returning.

Configuration and status registers
----------------------------------

Registers are 32 bits wide and word-aligned. ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored. Unused bits read as zero. An access to an address
not listed gets ``SLVERR`` (response ``0b10``). A write there changes nothing
and a read returns zero. While the core domain is in reset, a write of
``COMMIT``, ``COMMAND`` or ``STATUS`` and a read of ``STATUS``, a ``WORK_*``
register, ``EXPECTED`` or a counter get ``SLVERR`` in the same way (see
Resets). Every other access gets ``OKAY``. Writes honour
``wstrb`` byte by byte on the RW registers. ``COMMIT``, ``COMMAND`` and
``STATUS`` act on ``wdata`` whatever ``wstrb`` holds.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 0x54425231
     - 0x54425231
   * - 0x04
     - ``DIE``
     - RW, shadow
     - [1:0] die index
     - 0
   * - 0x08
     - ``SCISSOR_X``
     - RW, shadow
     - [9:0] ``X0``, [25:16] ``X1``
     - ``X0`` = 0, ``X1`` = 1023
   * - 0x0C
     - ``SCISSOR_Y``
     - RW, shadow
     - [9:0] ``Y0``, [25:16] ``Y1``
     - ``Y0`` = 0, ``Y1`` = 1023
   * - 0x10
     - ``TIMEOUT``
     - RW, shadow
     - [15:0] cycles of ``clk``
     - 256
   * - 0x14
     - ``COMMIT``
     - WO
     - [0]: 1 copies every shadow register into the working set and sets
       ``STATUS.COMMITTED``
     - reads 0
   * - 0x18
     - ``COMMAND``
     - WO
     - [0] ``SKIP``, [1] ``CLEAR_COUNTERS``
     - reads 0
   * - 0x1C
     - ``STATUS``
     - RW1C, [9:8] RO
     - [0] ``SKIPPED``, set by a skip (rule 3 or 4), [1] ``STALE``, by a
       stale discard, [2] ``STALL``, by the running timeout, [3] ``DROPPED``,
       by a flit counted in ``CNT_DROPPED``, [4] ``OVERFLOW``, by a flit
       counted in ``CNT_OVERFLOW``, [8] ``SYNCED``, [9] ``COMMITTED``
     - 0
   * - 0x20
     - ``WORK_DIE``
     - RO
     - working set of ``DIE``
     - 0
   * - 0x24
     - ``WORK_SCISSOR_X``
     - RO
     - working set of ``SCISSOR_X``
     - as ``SCISSOR_X``
   * - 0x28
     - ``WORK_SCISSOR_Y``
     - RO
     - working set of ``SCISSOR_Y``
     - as ``SCISSOR_Y``
   * - 0x2C
     - ``WORK_TIMEOUT``
     - RO
     - working set of ``TIMEOUT``
     - 256
   * - 0x30
     - ``EXPECTED``
     - RO
     - [15:0] the merge's expected sequence number
     - 0
   * - 0x40
     - ``CNT_RECEIVED``
     - RO
     - flits written to a FIFO
     - 0
   * - 0x44
     - ``CNT_DROPPED``
     - RO
     - flits that arrived while ``mc_ready`` was low
     - 0
   * - 0x48
     - ``CNT_OVERFLOW``
     - RO
     - flits for a full FIFO
     - 0
   * - 0x4C
     - ``CNT_MERGED``
     - RO
     - records taken in order
     - 0
   * - 0x50
     - ``CNT_STALE``
     - RO
     - records discarded as stale
     - 0
   * - 0x54
     - ``CNT_SKIPS``
     - RO
     - skips of the expected number
     - 0
   * - 0x58
     - ``CNT_CULLED``
     - RO
     - triangles dropped by the tile filter
     - 0
   * - 0x5C
     - ``CNT_DISPATCHED``
     - RO
     - triangles issued to a lane
     - 0
   * - 0x60
     - ``CNT_RETIRED``
     - RO
     - triangles completed on ``rast_data`` (results with ``last``)
     - 0
   * - 0x64
     - ``CNT_RESULTS``
     - RO
     - results sent on ``rast_data``
     - 0

The shadow registers and the AXI slave are in the ``axi_clk`` domain and
reset by ``s_axi_aresetn``. The working set, ``STATUS.COMMITTED``, the
counters, the other status bits and ``EXPECTED`` are in the ``clk`` domain and
reset by ``rst_n`` (and by ``mbist_en``). A ``COMMIT`` is the only way into
the working set, and an AXI reset leaves it unchanged. Counters are 32 bits and wrap. Each counts one per event at
the full core rate.

The tile filter samples the working set once per triangle, when it takes the
triangle from the merge. The die index travels with the lane record, so no
later stage reads live configuration.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write, then a read of the same register
     - A write takes effect at the ``axi_clk`` edge at which ``s_axi_bvalid``
       rises, one edge after the slave holds both AW and W. A read whose
       address is accepted at that edge or later returns the new value, and
       one accepted earlier returns the old value.
   * - AXI read and write of one address accepted at the same ``axi_clk``
       edge
     - The read returns the value from before the write.
   * - AW before W, W before AW, or both together
     - All are accepted. The write takes place when both have arrived. The
       slave holds one write and one read at a time.
   * - Counter read while it counts
     - The value read holds every event up to two ``clk`` cycles before the
       ``axi_clk`` edge at which the read address is accepted, and no event
       after that edge. Events are registered once before they are counted,
       so an event in the last cycle before the edge may or may not be in it.
       At the ports, a flit counts at the second ``clk`` edge after its cycle
       on ``mc_valid``, and a pop at the ``clk`` edge before the one at which
       its credit shows on ``mc_credit``.
   * - ``CLEAR_COUNTERS`` while a counter counts
     - The clear acts in one ``clk`` cycle, at most four ``clk`` cycles after
       the edge at which the write takes effect. An event in the clear cycle
       or shortly before it is lost, and the counter holds the events after
       it. ``STATUS`` clears follow the same timing.
   * - ``STATUS`` write-one-to-clear while the bit is set again
     - Setting wins: the bit stays 1.
   * - ``COMMIT`` while triangles are in flight
     - The working set changes at the first ``clk`` edge after the
       ``axi_clk`` edge at which the write takes effect, all fields together. A triangle taken by the tile filter before that edge uses the
       old set and every later one the new set. The bench checks each result
       against the set in force when its triangle was filtered, within one
       ``clk`` cycle of the edge either way.
   * - Shadow write without ``COMMIT``
     - Changes nothing that the core uses. The shadow value reads back.
   * - ``WORK_*`` read around a ``COMMIT``
     - A read whose address is accepted at the ``axi_clk`` edge at which the
       ``COMMIT`` takes effect returns the old set, because the set changes
       one ``clk`` edge later. A read accepted at the next ``axi_clk`` edge or
       later returns the new set.
   * - Write of ``COMMIT``, ``COMMAND`` or ``STATUS``, or read of
       ``STATUS``, ``WORK_*``, ``EXPECTED`` or a counter, around a core reset
     - Let E be the ``clk`` edge at which the slave decides the response
       (for a write the edge at which ``s_axi_bvalid`` rises, for a read the
       edge that accepts the address). The access is refused with
       ``SLVERR``, no effect and read data 0 when the block sampled
       ``rst_n`` low or ``mbist_en`` high at each of the edges 6 to 3 before
       E, and gets ``OKAY`` when it sampled neither at any of the 8 edges
       before E. Between the two it gets either. A ``COMMIT`` answered
       ``OKAY`` always loads the working set.
   * - ``COMMIT`` after an AXI reset without new shadow writes
     - Copies the shadows' reset values into the working set.
   * - Push and pop of one FIFO in one cycle
     - Both happen. A record written into an empty FIFO can be taken at
       the earliest three cycles after the write.
   * - SRAM read and write of one word at one edge
     - The read returns the word from before the write. The FIFO never reads
       a word in the cycle in which it is written.
   * - Flit for a source whose FIFO is full
     - Dropped, counted in ``CNT_OVERFLOW``, ``STATUS.OVERFLOW`` set.
   * - Two heads with the same sequence number
     - The lower source is taken. The other is then stale and is discarded.
   * - ``COMMAND.SKIP`` while a head matches
     - No effect.
   * - ``COMMAND.SKIP`` while a stale head is discarded
     - The command is held until it acts, a head matches, or no head is
       left.
   * - ``mbist_en`` rises during traffic
     - The core reset acts at the third ``clk`` edge after the cycle in which
       ``mbist_en`` rises, one edge sooner than for ``rst_n``. Records
       in the FIFOs and lanes are lost, ``mc_ready`` falls, ``rast_valid``
       falls, and no flit is taken until ``mc_ready`` rises again after
       ``mbist_en`` falls.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs. Each passes a
two-flop synchronizer, and every flop in the block has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - ports during reset
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - the receiver, FIFOs, merge, filter, dispatcher, lanes, retire,
       counters, status bits and the working set, which returns to its reset
       values with ``STATUS.COMMITTED`` at 0. It leaves the shadow registers
       and the AXI slave alone.
     - ``mc_ready`` low, ``mc_credit`` 0, ``rast_valid`` low. Flits are not
       taken. Core-domain accesses are refused with ``SLVERR`` (Requests
       that meet). Accesses to the shadow registers, reads of ``ID`` and
       reads of the write-only words answer ``OKAY``. After the reset the merge takes nothing until
       software writes ``COMMIT``.
   * - ``s_axi_aresetn`` low
     - 8 ``clk`` cycles
     - the AXI slave and the shadow registers, which return to their reset
       values. Traffic goes on, and the working set that software last
       committed stays in force.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` low. No AXI transfer is taken.
   * - ``mbist_en`` high
     - the BIST run
     - as ``rst_n``, except the BIST controller and the SRAM wrappers
     - as ``rst_n``. ``mbist_done`` and ``mbist_fail`` report the BIST.

At the ports the core reset acts at the fourth ``clk`` edge after the cycle
in which ``rst_n`` falls, and the third after the cycle in which ``mbist_en``
rises. It ends at the fourth edge after the cycle in which ``rst_n`` rises
(the third for ``mbist_en``), and ``mc_ready`` rises 32 cycles later. The
synchronizer and one pipeline stage stand between ``rst_n`` and the flops. The lane resets follow the top's
core reset by one to four more cycles, column by column from west to east. The AXI reset synchronizer runs on ``axi_clk``,
so the AXI reset reaches the slave at the third ``axi_clk`` edge after
``s_axi_aresetn`` falls (6 ``clk`` cycles) and leaves it at the third
``axi_clk`` edge after it rises. The slave's ready and valid outputs are low
after the first of those edges until after the second.
The minimum lengths leave room for that delay and for two ``axi_clk`` edges
inside every AXI reset. A transfer in the first cycle after a reset ends is
either taken whole or not at all. The AXI slave shows ``ready`` low until its
reset has ended, and the bus shows ``mc_ready`` low until 32 cycles after the
core reset has ended.

An AXI transfer under way when ``rst_n`` falls completes normally. An AXI
transfer under way when ``s_axi_aresetn`` falls is abandoned, and the master
must reset with it.

Memory BIST
-----------

While ``mbist_en`` is high the BIST controller runs a March C- test on all
sixteen SRAMs in parallel at the core clock: write 0 up, read 0 and write 1
up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0 down,
read 0 down, with each word all zeros or all ones. ``mbist_done`` rises when
the test ends, and ``mbist_fail`` is high from the first miscompare. Both hold
until ``mbist_en`` falls, and then return to 0. ``mbist_done`` rises 396
``clk`` cycles after ``mbist_en``, counted from the first cycle in which
``mbist_en`` is high to the first in which ``mbist_done`` is high.
``mbist_en`` must stay low in ``func`` and ``shift`` modes.

The SRAM
--------

Each FIFO word is 256 bits in four ``fakeregfile_64x64`` macros side by side,
behind the wrapper ``sram_2p_64x64``. The project's macro model follows the
macro's LEF and Liberty pins:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - function
   * - ``wclk``, ``rclk``
     - in
     - write and read clocks, both ``clk``
   * - ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``
     - in
     - at a rising ``wclk`` with ``wen_in`` high, the bits of
       ``waddr_in`` selected by ``wmask_in`` take ``wdata_in``
   * - ``ren_in``, ``raddr_in[5:0]``
     - in
     - at a rising ``rclk`` with ``ren_in`` high, ``rdata_out`` takes the
       word at ``raddr_in``
   * - ``rdata_out[63:0]``
     - out
     - read data, held until the next read

The wrapper ties ``wmask_in`` high, since every write is a whole word, and
holds the multiplexers that give the BIST controller the ports while
``mbist_en`` is high.
