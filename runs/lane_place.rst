Lane placement timing
=====================

The first placement of the lane missed 888.9 ps by 364 ps at the slow corner.
The worst paths ran from a slot's column margin through the wrap select into
a 32-bit ripple add, 31 logic levels::

   slack_ps  cells  logic startpoint                             endpoint
   -363.7    35     31    u_walk.g_slot[6].u_slot.margin[9]/QN     u_walk.g_slot[6].u_slot.value[0][31]/D
   -353.5    35     31    u_start.next_header[40]/QN               u_start.next_value[59]/D

Synthesis with the default ABC script maps adders that do not look critical
to it as ripple chains, and ``ABC_AREA = 1`` or hierarchical synthesis broke
the cell ceiling or the SLVT share. So the fix went into the RTL. Each slot's
edge value became two 16-bit halves with the carry out of the low half
registered and added into the high half at the next step, the start chain
took the same form with its row decisions registered a pair ahead, and the
setup's multiplies became radix-4 Booth steps in carry-save form. A placed
three-level tree by location was built for ``scan_en``, since plain repair
strung its buffers into chains.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - logic levels on the worst path
     - utilization
   * - TILES = 16, before the split
     - -363.7
     - -828,548
     - -9.1
     - 31
     - 52%
   * - TILES = 16, after
     - -18.3
     - -107.1
     - -8.7
     - 18
     - 49%
   * - TILES = 8, after (committed)
     - -1.1
     - -2.2
     - -8.8
     - 17
     - 49%

From the committed run's report (``build/cull_lane/reports/lane_place.rpt``)::

   Design area 4462 um^2 49% utilization.
   wns max -1.14
   placed_instances 31630
   scan_flops 3879
   slvt_instances 5026 (15.9%)

The timing is with ideal clocks and placement parasitics. Hold is not yet
repaired, since that follows the clock tree. The worst path is still a slot's
margin to its value (20 cells, 17 of logic), within 44 ps of the period.

.. image:: lane_place.png
   :width: 600
