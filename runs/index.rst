Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at the slow corner with 5% OCV and 27 ps of uncertainty, on placement
parasitics with ideal clocks. Hold is the worst hold slack with ideal clocks,
before any hold repair. Nothing has been routed yet, so overflow and DRC
counts do not exist.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - cull_lane
     - TILES = 16, first placement (*Lane placement timing*)
     - placement
     - -363.7
     - -828,548
     - -9.1
     - not routed
     - not routed
     - 6,232 cells
   * - cull_lane
     - TILES = 16, adder split
     - placement
     - -18.3
     - -107.1
     - -8.7
     - not routed
     - not routed
     - 6,395 cells
   * - cull_lane
     - TILES = 8, committed (*Lane size and the choice of TILES*)
     - placement
     - -1.1
     - -2.2
     - -8.8
     - not routed
     - not routed
     - 4,462 cells, die 9,610
   * - tbr
     - first RTL, TILES = 16 lane views
     - placement
     - -1,007.2
     - -4,965,654
     - -7.7
     - not routed
     - not routed
     - 56,365 with macros
   * - tbr
     - TILES = 8 lane views (*Top placement*)
     - placement
     - -142.3 (scan_en only; register paths +0.1)
     - -1,012
     - -7.5
     - not routed
     - not routed
     - 86,111 with macros, die 162,840
   * - tbr
     - retire buffers of c+1 entries
     - placement
     - -218.9 (register paths -178.9, reset fan-out)
     - -2,655
     - -7.7
     - not routed
     - not routed
     - 86,424 with macros
   * - tbr
     - a reset register per unit (*Top placement*)
     - placement
     - -181.5 (scan_en only; register paths +3.6)
     - -1,267
     - -9.9
     - not routed
     - not routed
     - 86,448 with macros, die 162,840

The records are ``lane_size.rst``, ``lane_place.rst`` and ``top_place.rst``
in this folder.
