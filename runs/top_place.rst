Top placement
=============

The top was placed with the lane views of the committed lane (``TILES`` = 8,
placed, ideal clocks) and the sixteen SRAMs, in a 510.25 x 319.14 um outline
derived in ``flow/scripts/top_floorplan.tcl``. Its own logic synthesizes to
26,662 cells (8,906 flops and 39 clock gates), against a plan of about
15,000. The retire stage (about 6,600 cells) and the fan-out registers are
most of the difference, and both come from the 131-bit result and the
256-bit record held once per lane column.

From ``build/tbr/reports/top_place.rpt``::

   Design area 86111 um^2 53% utilization.
   tns max -1012.14
   wns max -142.33
   worst slack min -7.46
   placed_instances 30024
   scan_flops 8906
   slvt_instances 1024 (3.4%)

Every violating path runs from the ``scan_en`` port to a lane's ``scan_en``
pin or from a lane's ``scan_out`` to the port. The flow leaves ``scan_en``
free, so that the shift paths get hold repair, and so it times these paths
at the core period. They cross up to 715 um from the southwest corner and
then meet the lane's own ``scan_en`` tree, about 300 ps by its Liberty
view. Sign-off holds ``scan_en`` by case analysis in ``func`` and ``mbist``,
and times it at 10 ns in ``shift``. The register paths all meet:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cells / logic levels
   * - ``scan_en`` to ``u_lane_6/scan_en``
     - -142.3
     - 8 / 0
   * - merge select, ``u_merge.key_q[3]`` to ``u_merge.expected[12]``
     - +0.1
     - 16 / 14
   * - ``u_fifo_2.head_valid`` to ``u_merge.key_q[31]``
     - +9.3
     - 14 / 13
   * - retire stall to the column stage enables
     - +13.4
     - 10 to 13 / 4 to 5
   * - core reset to ``u_fanout.lane_accept[7]``
     - +58.1
     - 10 / 1

Before the test ports' budget in ``func`` was cut from 440 ps to 100 ps
outside, the same placement missed by 378 ps on the east lanes' ``scan_out``
paths. An earlier run with the ``TILES`` = 16 lane views and the first RTL
missed by 1,007 ps, mostly on ``scan_en`` fan-out to the fan-out registers,
before the scan enable got a placed buffer tree.

Open after this run: the merge select has no margin for the clock tree, the
core reset register drives the whole spine, hold is not repaired (ideal
clocks), and the ``shift`` and ``mbist`` modes were not timed in the flow.

Reset fan-out and retire
------------------------

A change that gave each retire column a buffer of c+1 entries (for 128-tile
boxes at 500 triangles per 1,000 cycles) made the single core reset register
the worst path, since it drives about 9,000 synchronous-reset flops::

   -178.9   19   2   20.7   1273.2   u_reset.core_rst_n/QN   u_counters.events_q[8]/D
   -28.0    15   8   111.8  327.3    u_dispatcher.issue_lane[1]/QN   u_fifo_3.head_data[3]/D

Each spine unit now takes its own ``reset_stage`` copy, fed in parallel so
the reset latency stays at 3 cycles, and kept apart from its twins by
``SYNTH_KEEP_MODULES``, because Yosys merges equal registers. The dispatcher
registers the next lane's free place a cycle ahead, retire forms its slot
arithmetic from registers, and the FIFO forms both stored counts ahead of
the late read enable.

.. list-table::
   :header-rows: 1

   * - path group
     - before (ps)
     - after (ps)
   * - all register paths, WNS / TNS
     - -178.9 / -1,176
     - +3.6 / 0
   * - into ``u_counters.events_q``
     - -178.9
     - +49.6
   * - ``u_dispatcher`` to a FIFO head
     - -28.0
     - +65.7
   * - merge select, ``u_merge.key_q`` to ``u_merge.expected``
     - -6.9
     - +79.1
   * - ``scan_en`` to the lane pins (flow only)
     - -218.9
     - -181.5

From the final report::

   Design area 86448 um^2 53% utilization.
   wns max -181.46
   worst slack min -9.93
   placed_instances 32104
   scan_flops 9206
   slvt_instances 1067 (3.3%)

The worst register path is now a merge head compare,
``u_fifo_1.head_valid`` to ``u_merge.key_q[59]`` (+3.6 ps, 13 levels). Still
open: the flow's at-speed ``scan_en`` and ``scan_out`` paths, hold with ideal
clocks (-9.9 ps, on a scan input), and a few slew misses of up to 272 ps on
placement buffers that repair has not cleared.

.. image:: top_place.png
   :width: 800
