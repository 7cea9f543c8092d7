Top clock tree balanced on routed clock nets
============================================

The first complete run balanced the top's clock groups on an estimate with
M6 wire values. Routed, the lane pins arrived at 646 to 729 ps instead of 466
to 474, and the flat insertion delay reached 998.4 ps. ``top_cts.tcl`` was
rewritten for the revised plan (*Specification*, Clock tree): a trunk on M6
and M7 with repeaters beside the SRAM stacks, every net above the leaves
routed on M6 and M7 with a double-spacing rule, an SRAM group per FIFO, and
the padding loop run on parasitics of global routes of the clock nets.
Five versions of the stage ran on the same placement of the new outline
(``3_place.odb`` of commit ``eceaf03``), each in a build folder of its own.
The figures below are mean arrivals at SS on those clock routes, taken in the
first round of the padding loop, before any padding.

.. list-table::
   :header-rows: 1

   * - version
     - change
     - lane pins (ps)
     - flop and gate groups (ps)
     - SRAM groups (ps)
   * - 2
     - lane roots by their pins, gate roots by their gates, one tap net per
       column
     - 394 to 437
     - 436 to 635
     - 491 to 501
   * - 3
     - lane, gate and SRAM roots at the tap, first tap east of the SRAMs,
       head flops in four groups
     - 389 to 427
     - 411 to 591
     - 497 to 539
   * - 4
     - trunk repeaters every 120 um instead of 80, repeater feeds to every
       group more than 60 um from its tap
     - 366 to 402
     - 389 to 614
     - 469 to 517
   * - 5
     - clock gates moved to the centroid of their registers, feeds only for
       flop and SRAM groups
     - 367 to 401
     - 390 to 557
     - 466 to 517

In version 2 the legalizer moved gate roots and their padding up to 65 um
from their gates, into the FIFO strips and the head column that placement
had filled, and the tap net of the first column carried about 35 roots. The
second call of ``global_route`` in the same session then stopped with
GRT-0226 and a failed assertion, and ``set_nets_to_route`` found none of the
nets whose names hold escaped brackets (STA-0361), so the gated trees went
unrouted. Version 3 routes the clock nets once, handed over as database
objects, and does not route again for the padding, since each pad stands on
its group root. The trunk stages measured there set the repeater spacing:

.. code-block:: text

   clock_trunk_root             at     4.0     3.0 um  arrival   28.2 ps  slew  20.3 ps
   clock_trunk_north_1          at     5.0    75.3 um  arrival   61.9 ps  slew  20.6 ps
   clock_trunk_north_2          at     6.0   147.2 um  arrival   96.2 ps  slew  23.2 ps
   clock_trunk_east_1           at    79.3   147.4 um  arrival  130.8 ps  slew  19.2 ps
   clock_trunk_east_2           at   128.2   147.4 um  arrival  160.3 ps  slew  21.5 ps
   clock_tap_0_1                at    82.7   147.4 um  arrival  345.0 ps  slew  46.4 ps

A stage took 29.5 ps over 49 um and 34 ps over 72 um, so the buffer's own
delay dominates. Version 4's 120 um stages brought the lane pins 23 ps
earlier. Its repeater feeds made the five slowest gated groups 20 to 40 ps
later, and version 5 drives gates straight from their roots again.

The gated groups were late because placement puts each clock gate by its
enable logic, up to 100 um from the 254 registers that it clocks. Version 5
moves the 41 gates to the centroid of their registers before the tree,
which brought the latest gated group from 614 to 557 ps. With the lane
target at 401 ps and the lane's own 135 ps, the flop target is 536 ps, and
three groups remain late: the AXI clock gate (557 ps, in the southwest
corner 200 um from its tap), one retire gate (550 ps) and the outer half of
the head column's south flops (557 ps). The SRAM groups arrive 20 to 70 ps
before the flop target instead of 90, so hold repair must cover the rest at
the SRAM inputs.

Global routing after the tree
-----------------------------

The first global route of every net after version 3 had not finished after
33 minutes. A short run with three congestion passes showed where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1106569        177098           16.00%             2 /  0 / 103
   M4             1960177        351800           17.95%             3 /  0 / 276
   M6             1378251        242257           17.58%             4 /  1 / 1501
   Total          9338408       1460885           15.64%            12 /  6 / 2023

Usage was low overall, and the overflow sat over and under the back-to-back
stacks of FIFOs 1 and 2 (x 50 to 80 um). Over a macro M6 is the only
horizontal layer left to signals, and the revised grid had carried the
spine's M6 straps over the stacks at their full pitch. The same short run
(three congestion passes, on the tree of version 5 unless stated) then
followed each change:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (M6)
     - total overflow
   * - macro grid's M6 straps at the spine's pitch, M2 0.55, M3 0.45, M4 to
       M7 0.2 (tree of version 3)
     - 1,501
     - 2,023
   * - M6 straps over the stacks at three times the pitch, M2 0.45, M3 0.4
     - 712
     - 918
   * - the first column's fan-out and retire registers pulled east of the
       stacks
     - 4,652
     - 9,715
   * - that move undone, M2 0.35, M3 0.3
     - 735
     - 884
   * - M6 and M7 at 0.1
     - 245
     - 330

Pulling the first column's registers east of the stacks made it far worse:
that column's lane pins lie above and below the stacks, so the buses then
ran along the 15 um channels between the stacks and the lanes, which
overflowed on M2, M4 and M6. The move was undone. In the last state the
global router found 7 M6 tracks where 8 were needed in 417 gcells over the
stacks, so M6 and M7 keep 90% of their capacity, since no pin needs access
room over a macro. The run that followed uses that last state.

Repair after global routing
---------------------------

With the last state the functional repair stage (``top_grt.tcl``) ran on the
tree of version 5. Its global route of every net took about 20 minutes and
ended without an error, so the 330 overflows of the short run were cleared.
On global-route parasitics, before repair:

.. code-block:: text

   Design area 73693 um^2 53% utilization.
   wns max -358.92
   worst slack max -358.92
   worst slack min -544.07
   test_mode_tree_0_3/A                  320.00 3884.35 -3564.35 (VIOLATED)

The worst setup path ran from the fan-out register of column 1 to that of
column 2 (112 um of unbuffered bus, and a capture clock 72 ps earlier than
the launch). ``repair_design`` then inserted 514 buffers on 252 nets and
``repair_timing -setup`` brought the worst setup slack to -33.0 ps with two
endpoints left, the worst at the scan input of lane 7.

Hold repair found 2,101 endpoints, the worst -544.5 ps at
``u_filter.clip_edges_q[93]`` SI, fed by the scan chain from
``u_fanout.g_column[0].data_q[145]``. The same path reads -6.6 ps on
placement parasitics, so one of the two clocks takes a long detour once every
net is routed: the nets above the leaves may use only M6 and M7, which the
signal nets over and beside the SRAM stacks fill, and the router dropped the
spacing rule on three of them to reduce congestion (GRT-0273). The hold
repair did not finish its first pass in 15 minutes: after each buffer the
parasitics
are updated by an incremental global route, and each such route ran the
router's overflow passes again (a stack trace showed
``FastRouteCore::getOverflow3D`` under ``RepairHold::makeHoldDelay``). The
run was stopped there, before the other modes and corners and before
detailed routing.

What follows from this run:

* Route the clock nets first and keep their routes while the signal nets
  are routed, or widen the clock nets' layer range to M4 to M7 for all but
  the trunk, so that no clock net takes a detour that the tree was not
  balanced for.
* Order the scan chains by clock group after the tree, so that scan hops
  do not cross groups, which leaves hold repair the real hold paths.
* Repair hold with parasitics that are not updated by a global route after
  each buffer, or reach zero overflow first, so that hold repair finishes.
* The mode and corner sessions each route every net again, 20 minutes each
  at this congestion. They need the routes of the previous session (written
  guides) or a faster router setting.

Scan order and hold repair
--------------------------

``top_cts.tcl`` now orders each scan chain by clock leaf once the tree is
built (``flow/scripts/scan_order.tcl``): a chain keeps its flops and
synchronizer pairs but visits them leaf by leaf. On the tree of version 5 it
cut the hops between leaves from 7,314 to 701, and the hold misses on
placement parasitics from 719 to 279 endpoints. Hold is now repaired on
placement parasitics inside an incremental global route.

The functional repair then ran again on the tree with ordered chains. On
global-route parasitics before repair:

.. code-block:: text

   wns max -266.72
   worst slack min -144.95

The worst hold slack went from -544.5 to -145.0 ps, so the detour that the
first repair saw was on the scan hops between groups. Setup repair reached
-37.1 ps (two endpoints, both scan inputs of lane 7), and hold repair found
402 endpoints and inserted 1,632 hold buffers, leaving -10.7 ps at
``axi_phase_q`` D. The legalizer then crashed the router
(``grt::GlobalRouter::addDirtyNet``, signal 11), because the incremental
route had been started only after the hold buffers were added.
``top_grt.tcl`` now starts it before the hold repair.

With that order the stage ran to its end and wrote ``5_1_grt.odb``. On
global-route parasitics after the functional repair:

.. code-block:: text

   Design area 73917 um^2 53% utilization.
   tns max -129.27
   wns max -37.07
   worst slack min -22.14
   scan_en_tree_2_1/A                    320.00 1828.34 -1508.34 (VIOLATED)
   test_mode_tree_0_3/A                  320.00 1739.41 -1419.41 (VIOLATED)
   hold_buffers     1632

.. list-table::
   :header-rows: 1

   * - figure (functional mode, SS, global routes)
     - first complete run
     - this run
   * - setup WNS after repair
     - -39.7 ps (flow's final report)
     - -37.1 ps
   * - hold WNS after repair
     - not reported at global route
     - -22.1 ps
   * - hold buffers
     - 9,454
     - 1,632
   * - top's own instances (logic)
     - 44,543
     - 34,550

The worst slews sit on the ``scan_en`` and ``test_mode`` trees, which
``repair_design`` leaves alone while case analysis holds the inputs.
``top_grt.tcl`` now repairs them with the inputs free and sets the case
analysis again; that change has not run yet. The other modes and the fast
corner were not repaired in this run, because each of their sessions routes
every net again for about 20 minutes.

Detailed routing
----------------

A detailed route of this database (functional repair only, 14 threads, the
stage script pointed at ``5_1_grt.odb``) ran all 30 passes:

.. code-block:: text

   violations after passes 0 to 4: 13,553  1,690  1,199  138  114
   passes 5 to 29: 114, then 113
   113 left: 68 Lef58EolKeepOut, 23 Short, 22 Metal Spacing, all on M4

.. list-table::
   :header-rows: 1

   * - figure
     - first complete run
     - this run
   * - violations after pass 0
     - 17,291
     - 13,553
   * - violations after pass 3
     - 226 (router stopped)
     - 138
   * - violations left
     - 226
     - 113 after 30 passes
   * - first pass
     - about 14 minutes
     - about 11 minutes
   * - peak memory
     - about 22 GB
     - about 14 GB

Every remaining violation lies on M4 at x 460 to 480 um and y 120 to 160 um,
at the east edge where the 258 rasterizer ports sit on M4 at the spine's
height. ``top_floorplan.tcl`` places pins two tracks apart, and the router
cannot reach pins that close without end-of-line and spacing faults. The
pins need a wider spacing on that edge. This route was not extracted or
signed off.


