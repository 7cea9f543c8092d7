Top repair on saved global routes
=================================

These runs took the top from the functional repair of
``runs/top_clock_tree.rst`` to a flow that repairs every mode and corner
in minutes and routes globally without overflow. Each change below was
judged at global route, on the database of the run before it.

Mode sessions on saved routes
-----------------------------

Each mode and corner session routed every net again (about 20 minutes),
so the chain of five sessions took about 100 minutes. The database keeps
the global routes as guides, and the router reloads them when parasitics
are estimated. A session that only read ``5_1_grt.odb`` gave the saved
report's figures exactly:

.. code-block:: text

   PROBE nets with guides: 38191 after 11 s
   PROBE estimate done after 15 s
   worst slack max -37.24
   worst slack min -22.14

``top_hold.tcl`` now starts from those routes. The five sessions of the
next run took 4 minutes in all (``5_2_func_ff`` to ``5_2_shift_ff``,
22:41 to 22:45).

Hold on global-route parasitics
-------------------------------

Hold was repaired on placement parasitics, which estimate the clock nets,
and the saved database still read -22.1 ps on global routes. The worst
paths were scan hops between clock groups (``u_fifo_1.slot1_q[176]`` to
``u_fifo_0.slot1_q[146]``, launch clock 465.7 ps, capture 592.6 ps). A
second pass on global-route parasitics inside an incremental route
(``top_hold_routed.tcl``) fixed them:

.. code-block:: text

   [INFO RSZ-0046] Found 33 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   PROBE incremental done after 32 s
   worst slack min 10.07

Every repair session now ends with that pass.

Pins and ports
--------------

- The lane's timing views carry no ``max_transition``, so nothing checked
  the slew at a lane pin. With the libraries' 320 ps as a design limit,
  26 lane pins were over it, worst ``u_lane_7/scan_in[0]`` at 1,198.5 ps,
  which also gave the worst setup path (-37.1 ps, ``scan_in[36]`` to lane
  7). ``top_limits.tcl`` sets that limit in every stage from placement on.
- The rasterizer pins were placed two M4 tracks apart, where the detailed
  router left 113 violations. ``top_floorplan.tcl`` now places them four
  tracks apart about the centerline (122.7 to 172.1 um).
- Placement repairs the ``scan_en`` and ``test_mode`` trees with their case
  analysis lifted, as global route already did.
- The first run with these changes read 2,397.9 ps of slew at
  ``scan_out[7]`` and -141.0 ps on its output path. The stitcher had left
  each top chain's output buffer at the chain's tail, up to 420 um from the
  port (``scan_out_buffer_7`` at 436.2, 162.4 um, port at 21.1, 0.0 um),
  and ``repair_design`` never buffered that port net. The buffers now
  stand beside their ports.

Clock layers
------------

The same run showed that the clock nets above the leaves, held to M6 and
M7, detoured around the crowded head column once every signal was routed.
The net from ``clkbuf_1_0__f_u_merge.out_clk`` to six leaf buffers spread
over 55 by 53 um had guides from y = 80.9 to 208.6 um, 80.2 fF of wire and
229.8 ps from that buffer to the far leaf's output. The merge's output
registers were clocked about 210 ps after the FIFO heads at FF, and hold
repair at FF added 3,196 buffers (5,020 in all). The first global route
ran all 50 overflow passes in about 15 minutes.

A global route of the same clock tree with the clock range on M4 to M7
ended without overflow after 11 passes:

.. code-block:: text

   M6             1575332        237939           15.10%             0 /  0 /  0
   M7             1415341         22253            1.57%             0 /  0 /  0
   Total         10881672       1346154           12.37%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:06

The tree is now built and balanced with that range, so that the balance
rests on the layers that the full route gives. The plan's trunk on M6 and
M7 only is no longer held: the router chooses the trunk's layers within
M4 to M7.

.. list-table::
   :header-rows: 1

   * - figure at global route, after the functional repair
     - clock range M6 to M7 (run with the port changes)
     - same tree, clock range M4 to M7
   * - first global route
     - 50 overflow passes, about 15 minutes
     - no overflow after 11 passes, 1 min 6 s
   * - setup WNS
     - -141.0 ps (``scan_out[7]``)
     - -63.2 ps (``u_filter.clip_x1_q[1]`` to the record clock gate's enable)
   * - hold WNS
     - +5.2 ps
     - +5.4 ps
   * - hold buffers after the functional repair
     - 1,815
     - 1,577
   * - hold buffers after every mode and corner
     - 5,020
     - not run

The M4 to M7 route used a tree built for M6 and M7 and the old port
buffers, so its timing is only a guide. The run with both changes is the
closing run (``runs/second_signoff.rst``).
