IR sign-off
===========

``tbr`` has one power domain with the nets VDD and VSS at 0.7 V. Both are fed
from bumps on M9 over the whole block, and current reaches a lane cell
through the top's grid, the lane's M6 supply pins and the lane's own grid.
Static drop must be at most 3% on each rail, flat from the bumps to every
cell pin, at 1.25 times the power-virus power. The power virus is the
``+test=workload`` run, which keeps all eight lanes busy in every cycle.

How the figure is computed
--------------------------

The flat figure comes from ``scripts/flat_ir.tcl`` (``make flat-ir``), which
you run on the final databases of both levels after their sign-off runs. It
works as follows:

#. Every cell and supply shape of the lane is copied into the top at each
   lane's place and orientation, and the lane instances are removed, so one
   PDNSim solution runs from the bumps to every cell pin of both levels.
   Left as macros, the lanes would be joined to the top through one
   terminal node each, which shorts a lane's M6 straps together and reads
   low.
#. Each instance draws its total power from the power reports that
   ``signoff`` wrote (``build/signoff/LEVEL/power/instances.tsv``), that is
   Liberty power at the typical corner with the workload's activity and
   extracted parasitics. Every lane copy draws the lane report's power, and
   each SRAM draws the 1 mW that ``macro_mw`` sets under ``[power]`` in
   ``signoff/tbr.limits.toml``. Every power is multiplied by 1.25.
#. A voltage source sits at each M9 strap point under each bump.
   ``flow/scripts/top_bumps.tcl`` writes these points to
   ``build/tbr/power_sources.toml`` when the top's grid is built, and ``make
   bump-sources`` commits a copy as ``signoff/tbr_power_sources.toml``, the
   ``[power]`` sources that ``signoff`` reads. ``make floorplan-check`` fails
   while the two differ. Each 16 um bump pad covers three 1.6 um M9 straps of
   its net, and each strap is tapped at three points under the pad, so a bump
   feeds up to nine points.
#. Layer resistances are the platform's ``set_layer_rc`` values. M8 and M9
   get the extraction rules' values (8.4e-3 and 8.9e-3), since the platform
   gives those layers none.
#. VDD and VSS are solved separately. The figure for each rail is the worst
   drop over every cell pin, in percent of 0.7 V.

Drop is linear in current, so 3% at 1.25 times the power is 2.4% at the
workload's power, which is the power that ``signoff`` computes. Each level is
judged by ``signoff``'s ir check at that power against its own share, with its
own supply pins ideal. The top is fed at the same bump points (the
``[power]`` sources in ``signoff/tbr.toml``), and the lane over its 15 VDD
and 15 VSS pin shapes on M6. The limits are ``ir_drop_pct`` in
``signoff/tbr.limits.toml`` and ``signoff/cull_lane.limits.toml``.

Workload power
--------------

``signoff``'s power check computes each level's power at TT on the final
layout with the workload's activity. The flat figure uses the same powers
times 1.25. Figures from the second complete run (``d771e2f``):

.. list-table::
   :header-rows: 1

   * - part
     - workload power (mW)
     - 1.25 times (mW)
   * - one lane (of it, its clock tree 2.56 mW)
     - 15.75
     - 19.69
   * - eight lanes
     - 126.00
     - 157.50
   * - spine logic (the top's registers and logic)
     - 19.07
     - 23.84
   * - the top's clock tree
     - 6.18
     - 7.72
   * - SRAMs, the rest of the top's macro power (estimate)
     - 18.21
     - 22.76
   * - ``tbr`` flat
     - 169.46
     - 211.82

The SRAM line is the top's macro power (144.21 mW) less the eight lanes,
and rests on the macros' typical-only Liberty, so it is an estimate. The
flat IR analysis takes each SRAM at the 1 mW that ``[power]`` sets, 16 mW
in all, and so drew 209.1 mW at 1.25 times the power.

The split between the levels
----------------------------

The same current flows through the top's grid and then through a lane's
grid, so the two drops add at a lane cell, and the flat limit is split
between the levels.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - limit at workload power
   * - ``tbr``
     - bumps to lane pins and to the top's cell pins
     - 2.0%
   * - ``cull_lane``
     - lane M6 pins to lane cells
     - 0.4%
   * - flat
     - bumps to every cell pin
     - 2.4% (3% at 1.25 times the power)

A first split of 1.8% and 0.6% missed at the top. A lane drops about 0.2%
from its own pins, while the top's grid at the lanes' power density drops
about 1.7 to 2.1% (*Design review*, R8). The shares were moved to 2.0% and
0.4% and locked. The lane's own M5 straps are at 2.7 um, half the platform's
pitch, to keep it inside 0.4% (*Specification*, Power grid and IR drop).

Maps
----

``scripts/ir_maps.py`` (``make ir-maps``) draws the maps from the tables
that ``make flat-ir`` leaves in ``build/ir``. It writes them to
``build/tbr/reports`` and ``build/cull_lane/reports``, and ``make
handoff-power`` copies them into each level's ``power`` folder of the
hand-off.

.. list-table::
   :header-rows: 1

   * - map
     - what it shows
   * - ``tbr`` ``ir_VDD.png``, ``ir_VSS.png``
     - the flat drop of each rail over the whole block, the worst cell pin in
       each 2 um square, with a cross at the worst pin
   * - ``cull_lane`` ``ir_VDD.png``, ``ir_VSS.png``
     - the flat drop in the lane copy that holds the worst lane pin, in the
       lane's own coordinates in 0.75 um squares, so it includes the top's
       part
   * - ``tbr`` ``power_density.png``
     - the power at 1.25 times the workload, spread over each cell's box, in
       W/mm2 per 5 um square
   * - ``cull_lane`` ``power_density.png``
     - the same for one lane, per 2 um square

Each map's colour scale runs from zero to its own worst value, which is
printed in its title, so compare maps by their titles before their colours.

Grid changes
------------

Each row records one state of the power grid, from the first complete run
on. When you change the grid, run ``make flat-ir ir-maps`` on the new
layouts, copy the six maps to ``runs/`` with a suffix that names the change
(``runs/ir_VDD_tbr_NAME.png`` and so on), and add a row. The maps before a
change are those of the row above. The tracks taken are each signal layer's
routing tracks that a supply shape blocks, weighted by the length it blocks
and counted by ``scripts/grid_tracks.tcl``:

.. code-block:: text

   GRID_DB=build/tbr/6_final.odb openroad -no_init -exit scripts/grid_tracks.tcl

.. list-table:: Flat drop per rail
   :header-rows: 1

   * - state
     - grid
     - VDD
     - VSS
     - where
     - maps
   * - first complete run (``f933c62``)
     - top: followpins, M5 at 10.8 um and M6 at 4.32 um in the spine, M7 at
       5.4 um, M8 at 10 um, three M9 straps under each bump, SRAMs crossed
       by M5 only. Lane: followpins, M5 at 2.7 um, M6 at 5.4 um
     - 6.935% (48.54 mV)
     - 6.380% (44.66 mV)
     - both at ``clkbuf_2_0_0_clock_root_sram`` (81.2, 136.1 um), the SRAM
       group's clock buffers between the SRAM stacks in the west spine
     - ``runs/ir_VDD_tbr_first.png``, ``runs/ir_VSS_tbr_first.png``,
       ``runs/power_density_tbr_first.png``,
       ``runs/ir_VDD_cull_lane_first.png``,
       ``runs/ir_VSS_cull_lane_first.png``,
       ``runs/power_density_cull_lane_first.png``
   * - second complete run (``d771e2f``)
     - top: followpins joined by one V1 cut every 0.54 um, M5 at 5.4 um and
       M6 at 4.32 um in the spine, M6 carried over the SRAM stacks in their
       macro grid at three times that pitch, M7 at 5.4 um, M8 at 10 um,
       three M9 straps under each bump. Lane: followpins joined every
       0.54 um, M5 at 2.7 um, M6 at 5.4 um
     - 2.550% (17.85 mV)
     - 2.158% (15.11 mV)
     - both at ``clkbuf_1_0__f_clock_root_sram_2`` (79.8, 138.8 um), the SRAM
       group's clock buffer between the stacks, at 209.1 mW
     - ``runs/ir_VDD_tbr_second.png``, ``runs/ir_VSS_tbr_second.png``,
       ``runs/power_density_tbr_second.png``,
       ``runs/ir_VDD_cull_lane_second.png``,
       ``runs/ir_VSS_cull_lane_second.png``,
       ``runs/power_density_cull_lane_second.png``
   * - third top layout (``456f468``)
     - grid as in the second run; the SRAM groups' roots moved to their
       stacks' pin edges and the hold buffers fell from 5,025 to 2,985
     - 2.542% (17.80 mV)
     - 2.146% (15.02 mV)
     - both at ``clkbuf_1_0__f_clock_root_sram_2`` (79.8, 138.8 um), a
       buffer of the SRAM group's tree between the stacks, at 208.8 mW
     - ``runs/ir_VDD_tbr_third.png``, ``runs/ir_VSS_tbr_third.png``,
       ``runs/power_density_tbr_third.png``
   * - fourth top layout (``684ad0b``)
     - grid as in the second run; one ``BUFx6f`` beside each SRAM macro in
       place of the tree builder's cluster between the stacks
     - 1.488% (10.41 mV)
     - 1.653% (11.57 mV)
     - VDD at a filler by the first column's tap (107.2, 147.4 um), VSS at
       ``clock_root_gate_34`` (106.9, 147.7 um), at 209.0 mW
     - ``runs/ir_VDD_tbr_fourth.png``, ``runs/ir_VSS_tbr_fourth.png``,
       ``runs/power_density_tbr_fourth.png``
   * - fifth top layout (``d788196``)
     - grid as in the second run; a ``BUFx16f`` beside each SRAM macro and a
       buffer beside each lane pin
     - 1.674% (11.72 mV)
     - 1.769% (12.39 mV)
     - VDD at ``clock_leaf_u_fifo_2_u_sram_1_u_macro`` (79.9, 145.8 um),
       VSS at ``clock_root_gate_34`` (107.1, 147.7 um), at 209.6 mW
     - ``runs/ir_VDD_tbr_fifth.png``, ``runs/ir_VSS_tbr_fifth.png``,
       ``runs/power_density_tbr_fifth.png``
   * - closing run (``28b0ea5``), the ninth top layout rebuilt
     - grid as in the second run
     - 1.656% (11.59 mV)
     - 1.470% (10.29 mV)
     - VDD at ``clock_leaf_u_fifo_2_u_sram_1_u_macro`` (79.9, 145.8 um),
       VSS at ``clock_leaf_u_fifo_2_u_sram_0_u_macro`` (80.2, 116.9 um),
       both ``BUFx16f`` beside an SRAM macro, at 209.5 mW
     - ``runs/ir_VDD_tbr_closing.png``, ``runs/ir_VSS_tbr_closing.png``,
       ``runs/power_density_tbr_closing.png``,
       ``runs/ir_VDD_cull_lane_closing.png``,
       ``runs/ir_VSS_cull_lane_closing.png``

.. list-table:: Drop of each level against its share
   :header-rows: 1

   * - state
     - level
     - VDD
     - VSS
     - where
   * - first complete run (``f933c62``)
     - ``tbr``
     - 5.58% (39.1 mV)
     - 5.07% (35.5 mV)
     - ``clkbuf_2_0_0_clock_root_sram``, as flat
   * - first complete run (``f933c62``)
     - ``cull_lane``
     - 0.154% (1.08 mV)
     - 0.167% (1.17 mV)
     - lane clock buffers ``clkbuf_4_6_0_clk`` (44.3, 53.2 um) and
       ``clkbuf_4_2_0_clk`` (42.7, 16.2 um)
   * - lane at the 60% outline (``40ced7d``), followpin vias every
       0.54 um
     - ``cull_lane``
     - 0.288% (2.01 mV)
     - 0.188% (1.31 mV)
     - lane clock buffer ``clkbuf_4_1_0_clk`` (17.3, 17.0 um) and
       ``place5846`` (43.8, 16.7 um), near the pin edge
   * - second complete run (``d771e2f``)
     - ``tbr``
     - 2.079% (14.6 mV)
     - 1.68% (11.7 mV)
     - ``clkbuf_1_0__f_clock_root_sram_2`` (79.8, 138.8 um), as flat
   * - third top layout (``456f468``)
     - ``tbr``
     - 2.072% (14.5 mV)
     - 1.666% (11.7 mV)
     - ``clkbuf_1_0__f_clock_root_sram_2`` (79.8, 138.8 um), as flat
   * - fourth top layout (``684ad0b``)
     - ``tbr``
     - 1.223% (8.56 mV)
     - 1.333% (9.33 mV)
     - VDD at ``wire11649`` (90.8, 173.3 um), VSS at ``clock_root_gate_34``
       (106.9, 147.7 um)
   * - fifth top layout (``d788196``)
     - ``tbr``
     - 1.379% (9.65 mV)
     - 1.426% (9.98 mV)
     - VDD at ``clock_leaf_u_fifo_2_u_sram_1_u_macro`` (79.9, 145.8 um), a
       ``BUFx16f`` beside an SRAM macro, VSS at ``clock_root_gate_34``
       (107.1, 147.7 um)
   * - closing run (``28b0ea5``)
     - ``tbr``
     - 1.365% (9.55 mV)
     - 1.274% (8.92 mV)
     - VDD at ``clock_leaf_u_fifo_2_u_sram_1_u_macro`` (79.9, 145.8 um),
       VSS at the pins of ``u_lane_5`` (306.5, 38.1 um)
   * - second complete run (``d771e2f``)
     - ``cull_lane``
     - 0.288% (2.01 mV)
     - 0.188% (1.31 mV)
     - lane clock buffer ``clkbuf_4_1_0_clk`` (17.3, 17.0 um) and
       ``place5846`` (43.8, 16.7 um), as at the 60% outline
   * - first complete run (``f933c62``)
     - lane, flat
     - 0.73% (5.10 mV) in ``u_lane_7``
     - 0.50% (3.47 mV) in ``u_lane_5``
     - VDD in the east third of the lane, VSS near the pin edge
   * - second complete run (``d771e2f``)
     - lane, flat
     - 0.65% (4.53 mV) in ``u_lane_4``
     - 0.74% (5.18 mV) in ``u_lane_7``
     - both in the lane's far half, away from its pin edge (maps
       ``runs/ir_VDD_cull_lane_second.png``,
       ``runs/ir_VSS_cull_lane_second.png``)

.. list-table:: Tracks taken from signal routing
   :header-rows: 1

   * - state
     - level
     - M1
     - M2
     - M3
     - M5
     - M6
     - M7
   * - first complete run (``f933c62``)
     - ``tbr``
     - 3.1%
     - 13.0%
     - 0.1%
     - 2.6%
     - 9.4%
     - 23.7%
   * - first complete run (``f933c62``)
     - ``cull_lane``
     - 6.4%
     - 25.9%
     - 0.6%
     - 13.6%
     - 13.6%
     - not routed
   * - second complete run (``d771e2f``)
     - ``tbr``
     - 3.1%
     - 13.0%
     - 0.2%
     - 4.4%
     - 8.8%
     - 23.7%
   * - second complete run (``d771e2f``)
     - ``cull_lane``
     - 6.4%
     - 25.8%
     - 0.6%
     - 13.4%
     - 13.9%
     - not routed

M4 carries no supply shape at either level, and M8 and M9 carry power only.
The top's M1 and M2 figures count only its own rows, since the lanes are
macros in its database.

In the first complete run the flat analysis drew 213.4 mW, 1.25 times a
workload power of 170.7 mW (the top's own cells, sixteen SRAMs at 1 mW and
eight lanes at 15.7 mW). Its worst drop sat in the west spine between the SRAM stacks,
where the top's densest logic lies between macros whose grid carries only
M5, and where the spine's M5 and M6 straps stop at the macros
(``runs/first_signoff.rst``).

In the second complete run (``runs/second_signoff.rst``) the flat drop fell
to 2.550% on VDD and 2.158% on VSS at 209.1 mW, within the 3% limit but
over the 2.5% aim on VDD. The worst point is still the SRAM group's clock
buffers between the stacks, now with straps across the strip on M5 at
5.4 um and M6 carried over the stacks. The top alone reads 2.079% on VDD,
just over its 2.0% share, at the same buffer. A clock root with fewer
loads there, or one more M5 strap pair in that strip, is the next change
to try.
