Route size run
==============

This run started ``make signoff`` from a clean checkout of ``febac15``
with an empty ``build/``, on a machine of 15 AMD EPYC cores, and was moved
on to ``8c20f91`` as the route repair began. ``8c20f91`` changes only the
route repair (``flow/scripts/top_route_size.tcl``, two hold sessions of
``flow/scripts/top_eco.tcl`` and ``flow/scripts/top_route_fix.tcl``), so
every earlier stage is that of both commits. ``make`` was stopped once the
top's views were written. ``signoff`` of ``tbr`` then ran its timing group
alone (``--only timing``), beside the project's flat clock, flat timing
and lane boundary checks. ``signoff`` of ``cull_lane`` ran in full on this
build's lane, by hand, before the top was routed.

``make signoff`` was then run again in the same checkout, moved on to
``349c3dd``, whose changes after ``8c20f91`` touch only the bench, tests
and documents. It rebuilt no stage and ran every sign-off step on this
layout, from 23:27 to 01:09 (section *Sign-off steps*).

Causes
------

A ``make signoff`` of ``febac15`` failed ``signoff`` of ``tbr`` on two
items. The BIST expect net's leaf buffers read 354.5 ps of slew at SS at
``_19384__tree_0_15/A``, against the library's 320 ps, and hold at FF was
-3.04 ps into ``u_filter.clip_edges_q[137]`` in every mode.

The expect net leaves ``wire11804``, a ``BUFx16f`` at (50.1, 97.1) um, for
twelve ``BUFx4f`` leaf buffers at x 45 to 90 um and y 122 to 180 um, up to
114 um away across the SRAM stacks. On this build's first route the flow's
extraction read 298.6 ps at ``_19384__tree_0_14/A``. The ECO's
``repair_design`` then added a second ``BUFx16f`` (``wire16608``) 10 um
from the first, judged on its placement estimate of the new net, and the
ECO route still read 286.1 ps there. The wire, not the driver, sets that
slew.

The hold steps after the ECO route left +5.02 ps at FF in ``func``. The
route repair then upsized nine clock drivers after them, and their outputs
came 1.0 to 7.6 ps later on the same parasitics. Timed at FF with the new
sizes and repeaters, hold read -0.15 ps in ``func`` before any repair.

Fix
---

The route repair now starts with a sizing session on the ECO route's
extraction at SS. It upsizes the clock drivers as before, then lists every
signal net with a load over 280 ps and repairs only those with repeaters
at least every 60 um, every other net held as don't-touch:

.. code-block:: text

   Route repair: 9 clock drivers upsized, 7 nets to lay on M6 and M7
   Route repair: 2 signal nets with loads over 280 ps
   Route repair: _03927_ to be repeated
   Route repair: net16608 to be repeated
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.

Run on this build's first route beforehand, outside ``make``, the same
session listed 69 nets and gave the expect net a driver and two
``BUFx12f`` beside its east and north load groups, where the ECO's repair
had put its second buffer beside the first.

Hold at FF is then repaired again, in ``func`` and ``shift``, each in a
session of its own. In ``func`` 89 hold buffers took hold from -0.15 to
+5.02 ps, and in ``shift`` 3 took it from +4.91 to +5.10 ps. The route
session laid the seven listed clock nets on M6 and M7 and routed every net
again, clean after 12 passes (18,370, 2,193, 1,520, 66, 41, 40, 40, 4, 4,
4, 4 and 0 violations). The threshold swaps kept 18 register pairings for
hold and 208 SLVT swaps, and found no slew miss.

Results
-------

``signoff`` of ``tbr``, timing group only, took 33 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1298 s
   PASS  electrical   19 of 19 items passed, 1299 s
   PASS  slack        54 of 54 items passed, 1300 s
   PASS  corners      14 of 14 items passed, 1300 s
   PASS  constrained  26 of 26 items passed, 1987 s
   PASS  exceptions   3 of 3 items passed, 1988 s
   PASS  clocks       21 of 21 items passed, 1988 s
   PASS  sdc          32 of 32 items passed, 1988 s
   SIGNOFF PARTIAL tbr (not signed off): 8 passed; not run: lock, design, ...

``signoff`` of ``cull_lane`` gave SIGNOFF PASS, 26 passed (setup
+20.29 ps, hold +7.40 ps, 15.79 mW), and its figures equal those of
``runs/signoff.csv``. The project's own checks passed 237 of 240 figures
of the flat clock, flat timing and boundary checks, and every layout
target (lane utilization 60.18%, channels 6.05 um, SLVT 4.35% in the top
and 10.90% flat). The three misses are the boundary setup figure below, at
SS in each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - ``febac15``
     - this run
     - from
   * - slew at the expect net's leaf buffers, SS
     - 354.5 ps
     - met, 19 of 19 items; 49.8 ps at ``_19384__tree_0_15/A`` in the
       flow's extraction; worst pin 278.4 ps at
       ``u_fanout.g_column[2].data_q[126]/D``
     - ``signoff`` electrical
   * - hold, FF, every mode
     - -3.04 ps, 5 endpoints
     - +0.2 ps, ``u_filter.clip_edges_q[138]`` into
       ``u_filter.out_data[194]``
     - ``signoff`` slack
   * - setup, SS
     - not given
     - +9.6 ps, ``mc_data[70]`` into ``u_receiver.fifo_data[70]``
     - ``signoff`` slack
   * - flat insertion delay, skew, SS
     - not run
     - 582.7 ps, 73.0 ps
     - ``scripts/flat_clock.tcl``
   * - clock-path slew, SS, TT and FF
     - not run
     - 59.1, 49.6 and 48.9 ps, at ``clkbuf_0_u_filter.record_clk/A`` at SS
     - ``scripts/flat_clock.tcl``
   * - flat setup, SS, and hold, FF
     - not run
     - +5.0 ps and +0.2 ps
     - ``scripts/flat_timing.tcl``
   * - lane boundary, setup output at SS
     - not run
     - 10.3 ps at ``u_lane_1/tri_ready`` (margin 10 ps), every other
       figure within the margin
     - ``scripts/boundary_timing.tcl``
   * - hold buffers
     - not given
     - 4,349
     - flow's final report

The flat clock check passed in every mode at SS, TT and FF. The clip
clock's root, which read 66.1 ps in the clean run, read 54.5 ps on this
run's ECO route and 49.5 ps after its upsizing, so its net was not laid on
M6 and M7. This run's detailed routes differ from the clean run's (first
route 17,451 violations in its first pass against 17,496), so that part of
the change comes from the route and not from the flow.

Hold at FF ends at +0.2 ps flat (+0.15 ps in the flow's own timing),
against +5.02 ps before the last route: the route and the 208 SLVT swaps
take most of the margin that the new hold sessions give.

Sign-off steps
--------------

The second ``make signoff`` ran ``scripts/signoff_steps.sh`` on this
build's databases at eight ``signoff`` cores:

.. code-block:: text

   signoff: signoff-cull_lane passed at 23:36:11
   SIGNOFF PASS cull_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: handoff passed at 00:06:58
   signoff: scan-shift passed at 00:18:15
   signoff: signoff-tbr passed at 00:44:03
   SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: flat-ir passed at 00:57:19
   signoff: ir-maps passed at 00:58:17
   signoff: own-checks FAILED at 01:01:51
   signoff: formal passed at 01:08:47
   signoff: handoff-power passed at 01:08:47
   signoff: finished with status 1

``lock`` reads as not applicable because the clone's parent folder holds
no locked limits; ``signoff run --only lock`` in the working checkout
compared both levels' locked files and passed. ``--record`` rewrote
``runs/signoff.csv`` with this layout's figures (the top's cell area,
hold and setup slack, power and wire length changed; the lane's did not).

.. list-table::
   :header-rows: 1

   * - check
     - this layout
   * - ``signoff`` ``tbr`` slack
     - setup +9.6 ps at SS (``mc_data[70]`` into
       ``u_receiver.fifo_data[70]``), hold +0.15 ps at FF
       (``u_filter.clip_edges_q[138]`` into ``u_filter.out_data[194]``),
       54 of 54 items
   * - ``signoff`` ``tbr`` electrical
     - 19 of 19; worst slew 278.4 ps at SS, 263.0 ps at FF at
       ``_15008__tree_0_15/A``
   * - ``signoff`` ``tbr`` clocks
     - port skew 23.0 ps of 44.4 ps at SS, clock pin slew 44.6 ps at TT
   * - ``signoff`` ``tbr`` IR
     - VDD 1.316% at an SRAM clock leaf buffer, VSS 1.278% in
       ``u_lane_5``
   * - ``signoff`` ``tbr`` DRC, LVS, routing
     - 0 judged DRC markers (273,773 in the 18 rules that stock blocks
       break), LVS 7 of 7, routing 6 of 6
   * - ``signoff`` ``tbr`` power
     - 170.5 mW on the workload at TT
   * - hand-off views
     - both levels at SS, TT and FF passed ``scripts/check_views.tcl``, and
       its bad case failed as planted
   * - scan shift
     - 40 of 40 chains shift, longest 1,152 flops; lane 4 chains
   * - flat IR at 1.25 times the workload power
     - VDD 1.569%, VSS 1.402%, at SRAM clock leaf buffers
   * - formal
     - credit and merge proofs pass
   * - own checks
     - all but the three boundary setup figures above (10.3 ps against
       10 ps, at SS in ``func``, ``shift`` and ``mbist``)

``make signoff`` therefore ended with status 1 on the project's boundary
check alone, a miss listed in ``tb/pending``.

Repeat
------

A second ``make signoff`` from a clean checkout of ``349c3dd`` with an
empty ``build/`` ran on the same machine from 23:27 and was stopped at
03:05, once the route repair's sizing session had written its database.
The top's first detailed route and ECO route gave this run's violation
counts at every 10% step of every pass and at the end of each pass, the hold
sessions after the ECO route gave the same repairs, and the sizing
session listed the same nets and clock drivers: its lists of resized
cells and of nets to lay on M6 and M7 equal this run's byte for byte. The
rest of that run (the route repair's route, the final stages and every
sign-off step) was not made.
