Design review
=============

Before design work began, the plan was checked against the requirements by
working concrete cases through it. Each row below is a fault shown with such
a case. Rows R and M come from the first design review, rows C from a
second one of the corrected plan, and rows P from a review of the revised
outline, clock tree and power grid that followed the first complete layout.
Rows P8 to P13 come from a review of the move of the upper clock nets from
M6 and M7 to M4 to M7, read against the clock tree that it built, and rows
P14 to P17 from a review of the revised tree of the third layout. Rows Q1
to Q6 come from a review of release 2.0 as an integration team reads it:
its rebuild on another machine, its margins and its views. Rows Q7 to Q9
come from a reading of the slave, the test inputs' constraints and CI
against the requirements. Each fix
is now part of the specification, apart from the rows marked open. The last column names the test or run that shows
each fix. When a later change
to the architecture goes through the same review, you add its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Lanes that walk the box in 4 x 4 blocks take 9 cycles for a 9 x 9 box
       (81 tiles) and 32 for a 1 x 128 sliver, so throughput falls to 0.89
       and 0.25 triangle per clock. Slots past the box edge also report tiles
       outside the scissor rectangle.
     - serious
     - Raster-order walk of ``TILES`` owned tiles per cycle, with running
       edge values, stay and wrap steps, setup overlapping the previous walk,
       and an in-box test on each slot.
     - ``+test=workload`` (8 x 8, 5 x 12, 7 x 9 and 1 x 64 boxes at one
       triangle per clock, the shapes at ``TILES`` = 8) and ``+test=boxes``
       (the 16 x 8, 9 x 9, 11 x 11 and 1 x 128 boxes as two-result cases).
   * - R2
     - A divider for ``axi_clk`` started by the core reset takes either
       parity after the synchronizer. In half the cases the master's 800 ps
       leave 62 ps inside the block, while static timing checks the intended
       phase and passes. A core reset alone also stops or doubles ``axi_clk``
       under an AXI transfer.
     - serious
     - ``axi_phase`` comes in from the die divider that clocks the master and
       is registered to enable ``u_axi_clock_gate``. No reset of the block
       touches the divider.
     - ``+test=axi_reset``, ``+test=core_reset`` and ``+test=domain_resets``
       with ``axi_phase`` from the bench's master, and the four-state reset
       simulation.
   * - R3
     - Counters on ``axi_clk`` see only every second core-rate event, so
       1,000 retired triangles read 500.
     - serious
     - Counters and sticky status bits on ``clk`` under the core reset, read
       over the synchronous path. A counter clear is a one-cycle ``clk``
       pulse.
     - ``+test=traffic`` and ``+test=registers``, counters against the
       reference model after full-rate runs.
   * - R4
     - A core reset alone restarts the merge at sequence 0 while the other
       dies go on near 5,000. No head matches, the FIFOs fill and all four
       dies stall.
     - serious
     - Resync from the oldest head once every source holds one or
       ``TIMEOUT`` expires. In running state the merge skips when all four
       heads are present and none matches, or on ``COMMAND.SKIP`` (see C1).
     - ``+test=core_reset`` (reset at random points of a stream that goes
       on), ``+test=merge_gaps`` and the message model.
   * - R5
     - A registered ``rast_ready`` loses a result when ready falls and sends
       one twice when it rises. The same holds at the lane's ``res_ready``.
     - serious
     - Ready inputs drive the enables of the output register that they
       qualify. A skid buffer registers only the ready passed upstream.
     - ``+test=backpressure``.
   * - R6
     - The SRAM Liberty charges 1.345 pJ per clock edge, so sign-off adds
       about 6 mW per macro to the 1 mW of the limits, about 115 mW for the
       sixteen macros instead of 16 mW.
     - serious
     - Sign-off reads a build-time copy of the macro Liberty with its power
       tables removed and its timing untouched.
     - The ``signoff`` power run of ``tbr`` in the first full sign-off pass,
       with ``macro_power_mw`` reading 16.
   * - R7
     - A lane sized at 60% from its synthesis area grows 11 to 13% with scan
       and another 8 to 24% up to routing, and ends at 72 to 83%.
     - serious
     - Lane outline from the measured synthesis area times 1.3 over 60%,
       9,156 um2 (core 113.4 x 81.0 um at ``TILES`` = 8). Top 510.25 x
       319.14 um.
     - The project's utilization script on the final lane layout (60%).
   * - R8
     - An IR split of 1.8% for the top and 0.6% for a lane misses. A lane
       drops about 0.2% from its pins, while the top at the lanes' power
       density drops about 1.7 to 2.1%.
     - serious
     - Locked limits of 2.0% for the top and 0.4% for a lane at workload
       power, 2.4% flat.
     - ``signoff`` ir at both levels and the flat IR script at 1.25 times
       power, in the first full sign-off pass.
   * - R9
     - 2,272 SRAM inputs need 50 ps of hold at every corner, so hold repair
       adds 7,000 to 11,000 buffers to a top of 15,000 instances.
     - serious
     - Macro clock pins on an earlier tap than the register leaves.
       ``wmask_in`` tied high in ``sram_2p_64x64``.
     - Hold-buffer count and SRAM input hold slack, recorded in ``runs/``
       after the clock tree.
   * - M1
     - The 600 ps insertion delay has no split. 330 ps of trunk to the far
       lane pin plus a lane tree of 230 to 260 ps reaches 630 ps. The trunk
       also runs east on M7, which is vertical in ASAP7.
     - minor
     - At most 330 ps to the lane pins and 220 ps inside a lane, LVT clock
       buffers, horizontal trunk runs on M6 and vertical runs on M7.
     - The flat insertion and skew script, in the first full sign-off pass.
   * - M2
     - The lane's 18 x 10-bit multiply, 31-bit add, tile add and sign test in
       one cycle take about 900 ps against 817 ps.
     - minor
     - The multiplies move to the lane's setup stage, which is needed at most
       once per 8 cycles.
     - Placed timing of ``cull_lane`` at SS.
   * - M3
     - Back-to-back pops give one long credit pulse, which an edge-counting
       sender reads as one credit.
     - minor
     - One credit for each cycle in which ``mc_credit[s]`` is high.
     - ``+test=credits`` (long single-source runs with a cycle-counting
       sender).
   * - M4
     - With ``mbist_en`` high the bus stays live, so BIST patterns can leave
       as records.
     - minor
     - The core domain is held in reset while ``mbist_en`` is high.
     - ``+test=mbist`` with traffic offered on the bus.
   * - M5
     - A scissor change takes two 32-bit writes, so the triangles filtered
       between them are clipped by a mixed rectangle.
     - minor
     - Shadow registers and a ``COMMIT`` write. The lane record carries the
       clipped box.
     - ``+test=config_commit``.
   * - M6
     - Scan stitching by location can end a chain on the first stage of a
       synchronizer, which the crossings check fails.
     - minor
     - Each synchronizer is stitched as an adjacent first-then-second pair.
       The reset crossing entry has ``modes = ["func"]``.
     - The CI scan script checks the pairs, and ``signoff`` crossings.
   * - C1
     - Ordinary back-pressure from another die trips the merge timeout and
       breaks API order. Die 1's rasterizer stalls, so source 0 cannot send
       record 100 although source 1 sends 101. A running-state timeout skip
       on die 0 skips 100, which later arrives and leaves out of order.
     - serious
     - The running timeout only sets ``STATUS.STALL``. The merge skips only
       when all four FIFOs hold non-matching heads or on ``COMMAND.SKIP``.
       Records behind the expected number are discarded, credited and
       counted.
     - ``+test=merge_gaps`` and the message model.
   * - C2
     - Flits in flight when ``mc_ready`` rises are not charged to the new 64
       credits and overflow the FIFO.
     - serious
     - Senders stop from seeing ``mc_ready`` fall until they see it rise.
       ``mc_ready`` stays low for at least 32 cycles after the core reset
       ends, which covers an adapter round trip of up to 32 cycles however
       short the reset.
     - ``+test=credits``, ``+test=core_reset`` and the message model.
   * - C3
     - A registered ``axi_phase`` can enable the wrong ``clk`` edge and put
       ``axi_clk`` half an AXI period out.
     - serious
     - ``axi_phase`` is defined as high when sampled at the ``clk`` edge
       immediately before each AXI edge. The bench's AXI master runs on a
       clock generated apart from the block's gated clock.
     - ``+test=registers`` and ``+test=axi_reset``.
   * - C4
     - After a reset the bus can stay idle for longer than ``TIMEOUT``. If
       the resync timeout counted from the reset, record 1 arriving one
       cycle before record 0 would be taken as the oldest head, and record 0
       would then be discarded as stale.
     - minor
     - None needed. The interface counts the timeout only over cycles with a
       head present, from the ``COMMIT``, so both records are heads when it
       can expire and the merge resyncs to 0.
     - ``+test=merge_gaps`` sends record 1 one, five and twelve cycles before
       record 0 on a bus idle for longer than ``TIMEOUT``, and checks that 0
       and 1 leave in order with no stale record and no skip.
   * - C5
     - ``s_axi_aresetn`` alone returned the working set (``DIE``, the
       scissor, ``TIMEOUT``) to its reset values while traffic went on, so
       die 3 silently culled with die 0's tiles. A directed simulation of the
       old RTL culled 287 of 400 triangles meant for die 3 after such a
       reset.
     - serious
     - The working set is held on ``clk`` under the core reset and loaded
       only by ``COMMIT``. An AXI reset leaves it in force, and after a core
       reset the merge takes nothing until the first ``COMMIT``
       (``STATUS.COMMITTED``). This changed the RTL after freeze
       (``axi_regs``, ``reset_ctrl``, ``tbr``).
     - ``+test=domain_resets`` (each domain reset alone and both together
       in mid-traffic, every result checked against the committed set),
       ``+test=axi_reset``, ``+test=core_reset``, and the four-state reset
       simulation, which now commits before traffic.
   * - C6
     - Sequence numbers are 16 bits and compared with wrap, so a record more
       than 32,766 behind the expected number is taken for a newer one and
       leaves out of order.
     - minor
     - None in the RTL. The interface states the sender rule that every
       record in flight lies within 32,766 of the expected number.
     - The bench's sender checks the rule on every record, and
       ``make bench-bad`` runs ``+test=sequence_alias``, which breaks it and
       must fail.
   * - P1
     - The SRAM clock pins hung on the trunk's corner tap while the receiver
       and FIFO flops that write them hung on the column taps, so 620 to
       960 ps of clock path was unshared. At 5% variation that takes 31 to
       48 ps of the 60 ps hold offset at SS, and the offset, built from
       padding buffers, shrinks further at FF while the macro's 55 ps hold
       does not.
     - serious
     - The SRAM groups and the head flops hang on the first column's tap with
       the FIFO logic, so only the group trees are unshared. The SRAM groups
       arrive 90 ps early at SS, about 55 ps at FF.
     - SRAM input hold slack at SS and FF and the hold-buffer count after the
       tree, recorded in ``runs/``.
   * - P2
     - A clock-path slew limit of 80 ps in the SDC passes a clock pin at
       70 ps at TT, which sign-off's 60 ps clock-pin limit fails.
     - serious
     - ``set_max_transition -clock_path 60`` in every SDC, which binds at
       every corner, so the tree is built to 60 ps at SS.
     - ``scripts/flat_clock.tcl`` on the final layout at every corner and
       mode, and ``signoff`` clocks.
   * - P3
     - A trunk target of 420 ps broke the plan's 330 ps trunk share, and a
       lane tree at its 220 ps share then gives 640 ps flat.
     - minor
     - The split is 420 ps of trunk and 180 ps of lane tree, adding up to
       the 600 ps limit. The lane's tree takes 140 ps at SS.
     - ``scripts/flat_clock.tcl`` (insertion delay per level).
   * - P4
     - The plan targets 80 ps of skew but not sign-off's port-register
       window. AXI port registers behind the clock gate at 600 ps against
       521 bus and rasterizer port registers at 520 ps sit 67 ps from the
       mean, inside the skew target and outside the 44.4 ps window.
     - minor
     - Build target of 35 ps from the mean for the port registers. The clock
       gates' groups are balanced to the same flop target as the rest.
     - ``signoff`` clocks (port skew).
   * - P5
     - The split of 2.0% for the top and 0.4% for a lane leaves the top
       little room over the lanes, which the plan estimated at 1.7 to 2.1%.
     - minor
     - None. The shares are the locked limits, and the first layout's top
       map shows its worst drop in the SRAM strip, not over the lanes. The
       flat figure at 1.25 times power is also measured.
     - ``signoff`` ir of ``tbr`` and ``scripts/flat_ir.tcl``.
   * - P6
     - Two straps of each rail per strip between SRAM stacks are certain
       only in a strip of at least 10.9 um of rows at 5.4 um pitch.
     - minor
     - The strips hold 12 um of rows (an 18 um strip less two 3 um halos),
       which the floorplan keeps.
     - The IR map of ``tbr``.
   * - P7
     - The plan claimed more than three bumps per rail over each lane. With
       columns at 30, 141.84, 253.68 and 365.52 um against a 50 um bump
       pitch, several lanes get only two bumps of one rail.
     - minor
     - The plan states at least two per rail.
     - The IR map of ``tbr`` and ``scripts/flat_ir.tcl``.
   * - P8
     - With the clock nets above the leaves on M4 to M7, the lane pins
       arrive at 434.8 to 441.7 ps at SS on the clock routes, over the
       420 ps trunk share, so the lane flops arrive at up to 576.8 ps. The
       north trunk stages take 39.9 and 40.6 ps over 72 um against 34 ps on
       M6 and M7.
     - serious
     - Fixed in the clock stage, open on the routed layout. The trunk,
       tap and root nets take three times the minimum width on M4 to M7,
       and the taps arrive at 290 to 301 ps on global routes (was 353 to
       358). The lane pins are padded to the flop target less the lane's
       delay (P15). The wide wires leave 48 RECTONLY faults and 18 bends on
       M4 and M5 (``runs/third_layout.rst``), and 60 RECTONLY faults on the
       fourth layout. The trunk itself runs on M4 (200 um of the split
       buffer's net on the third layout), and the global router has no
       per-net layer range to hold it on M6 and M7. On the fifth layout the
       wide rule covers M6 and M7 only, M5 is held back along the climb
       (which then routes on M7), and the RECTONLY faults and M4 and M5
       bends are gone; the taps arrive at 307.5 to 332.7 ps, and the group
       roots' wide M6 wires crowd beside the head tap, where the router
       left 5 shorts and the deck 8 M6 bends (``runs/fifth_layout.rst``).
     - ``scripts/flat_clock.tcl`` on the final layout; the group report of
       ``top_cts.tcl``.
   * - P9
     - Four groups have no padding and arrive late at SS: the retire gate
       ``u_retire.g_buffer[0].g_entry[0]`` at 622.6 ps, the AXI gate at
       614.8, the filter's record gate at 610.0 and the southern head flops
       (548 sinks) at 606.1, over the 600 ps limit.
     - serious
     - Fixed in the clock stage. The flop target is the latest unpadded
       top group (553.8 ps on the third layout), so no group is left late,
       and flop groups over 300 sinks are split (the southern head group in
       two of 274). On the routed layout the flops arrive up to 625.1 ps
       (P14).
     - The group report of ``top_cts.tcl`` (every group at most 570 ps) and
       ``scripts/flat_clock.tcl``.
   * - P10
     - The SRAM groups lead the flops by 19.9 to 70.3 ps instead of 90 ps,
       about 12 to 43 ps at FF, under the 55 ps that the macro inputs need,
       so hold repair reaches the macro inputs (about 3,300 buffers in the
       FF session). Their path from tap 0 takes 149 to 199 ps where 129 ps
       is needed.
     - serious
     - Fixed in the clock stage. Each SRAM group's root stands at its
       stack's pin edge on the head tap, and the groups arrive 91.5 to
       98.6 ps ahead of the flop target. FF hold repair found no SRAM input
       among its endpoints. The leaf that drove several macros read
       140.9 ps of slew at SS on the third layout; each macro now has a
       ``BUFx6f`` of its own, and on the fourth layout the worst clock-path
       slew is no longer at an SRAM pin (``runs/fourth_layout.rst``). That
       ``BUFx6f`` still gave 112 ps, and the fifth layout has a ``BUFx16f``
       per macro.
     - The group report of ``top_cts.tcl`` and the hold-buffer count of the
       FF session.
   * - P11
     - Tap 0 drives 29 loads at 63.3 ps of slew, over the 60 ps clock-path
       limit.
     - serious
     - Fixed. A head tap beside tap 0 drives the head and SRAM roots, and
       tap 0 drives at 51.7 ps.
     - ``scripts/flat_clock.tcl`` and ``signoff`` clocks.
   * - P12
     - The trunk's double-spacing rule is defined on M6 and M7 only, while
       the trunk may now run on M4 and M5.
     - minor
     - Fixed. The rule covers M4 to M7.
     - The trunk's routed layers, reported after detailed routing.
   * - P13
     - The head column's fourth flop group (north, outer) does not appear in
       the group report.
     - minor
     - Fixed. ``top_cts.tcl`` prints every planned group, empty ones too
       (``head_north_outer`` is empty), and fails when the groups' sinks do
       not add up to the clock sinks (935 of 935).
     - The group report of ``top_cts.tcl``.
   * - P14
     - The padding buffers stand on their group roots and their nets are
       not routed while the groups are measured, so each pad reads as no
       wire. The lane pins read 413 to 428 ps in the clock stage and 416
       to 451 ps once every net is globally routed; on the routed layout
       the flops arrive at up to 625.1 ps at SS against the 600 ps limit.
     - serious
     - Partly fixed. Routing the pads inside the clock stage crashed the
       router, and a balance round on the full global route left the
       ``axi_phase`` input at -89 ps of hold (``runs/third_layout.rst``).
       The ECO stage now measures every group on the routed layout's
       extraction and takes padding off the late ones (43 pads on the
       fourth layout, flop target 566.3 ps). The whole top is then routed
       again, which moves groups by up to 20 ps, and one gated group's own
       tree (``u_filter.clip_clk``, a 191 um net at 164.7 ps of slew) ends
       at 620.6 ps (``runs/fourth_layout.rst``). On the fifth layout the
       ECO also pads early groups, under a 560 ps ceiling: the lanes' flops
       arrive at 554.9 to 573.1 ps, skew is 92.8 ps, and the same clip
       group ends at 628.5 ps behind nets that route longer than the clock
       stage saw (``runs/fifth_layout.rst``). Open.
     - ``scripts/flat_clock.tcl``; the group report.
   * - P15
     - With the flop target set by the latest top group, the lane pins go to
       the target less 135 ps, 419 ps on the third layout and up to 425 ps
       at the 560 ps ceiling, plus up to half a pad, so the 420 ps trunk
       limit cannot hold.
     - minor
     - Fixed in the plan. The lane pin limit is 600 ps less the lane's own
       135 ps, 465 ps.
     - ``scripts/flat_clock.tcl`` (lane flops within 600 ps).
   * - P16
     - Flops that write the SRAMs and sit in the strips east of x 27 um are
       grouped under tap 0, not the head tap, so their clock path and the
       SRAM's share only the west branch. About 290 ps at FF are unshared,
       15 ps of 5% variation, and the 90 ps lead at SS gives 49 to 55 ps at
       FF, under the 55 ps plus uncertainty that the macro inputs need.
     - serious
     - Open. Group each FIFO's write flops on the head tap and measure the
       lead against the earliest group that writes each FIFO. On the third
       layout the hold report of ``signoff`` at FF shows no SRAM input.
     - ``signoff`` hold at FF; the FF session's endpoints.
   * - P17
     - The lanes are padded 85 to 95 ps with ``BUFx2`` cells to meet the
       target that the latest top group sets. Padding shrinks to about 60%
       at FF and wire does not, so paths between lanes and ``u_retire`` or
       ``u_fanout`` lose about 35 ps of hold margin at FF, which matches
       the 800 hold endpoints between groups at FF.
     - serious
     - Open. Bring the slowest top groups earlier (repeaters on the far
       gate roots) so that the lanes need less padding, and check every
       group's arrival at FF in the clock stage.
     - Hold buffers after the FF session (2,985 on the third layout).
   * - Q1
     - ``make signoff`` of release 2.0 in a clean checkout on another
       machine of the same kind rebuilt the lane and the top's placement and
       global route exactly (850,814 um of wire), but the top's first
       detailed route pass left 15,783 violations against 15,609, so every
       later stage worked on another database. Its ``make handoff`` then
       failed (Q2), and ``make signoff``, which named the hand-off as a
       prerequisite, ran no ``signoff`` and no project check. By hand the
       same databases gave SIGNOFF PASS at both levels, with hold +0.5 ps at
       FF where the closing run had +2.3 ps.
     - serious
     - ``make signoff`` now builds both levels, then runs the hand-off,
       ``signoff`` and every project check whatever fails, and exits
       non-zero at the end. Where the project's runs are made, a route of
       the closing run's database before detailed routing gave the closing
       run's violation counts at every step of the first pass and of the
       second pass to 70%, under about twice the cores' load, and the
       closing run rebuilt the ninth layout exactly. The flow pins the router's thread count and passes
       it no time or memory limit. The cause of the other machine's
       difference is not found, so sign-off must rest on margin (Q6).
     - ``runs/release_2_1_first_run.rst``
   * - Q2
     - The FF view of that rebuild read ``max_clock_tree_path`` fall
       287.98 ps against 376.54 ps from STA. ``write_timing_model`` keeps
       the clock path whose latency is worst counting the lanes' own
       clock-tree arcs, and writes only its delay to the lane pin, so the
       view gave a lane pin's arrival whenever a lane's flops were the
       latest sinks.
     - serious
     - The writer puts ``report_clock_latency -include_internal_latency``
       in place of the four clock-tree figures, the latency to every
       register with the lanes' flops, and ``check_views`` compares
       against the same. A lane view raised by 100 ps reproduces the fault,
       and the check catches it.
     - ``make handoff`` (``scripts/check_views.tcl``) and its bad cases
   * - Q3
     - The top's worst setup path (+2.6 ps at SS, +0.3 ps flat) was the
       ``axi_phase`` input on a 600 ps budget with no derivation, closed by
       hold buffers taken off at SS, the register moved to another clock
       leaf after the route and a synchronizer stage swapped to another
       threshold to repair the hold miss that the move made.
     - serious
     - A register beside the pin captures ``axi_phase`` and two more
       stages carry it to the clock gate, which keeps the gate's phase
       because the input toggles every cycle (with one added stage the
       locked testbench fails). The budget (180 ps, at least -5 ps) is
       derived in ``doc/constraints.rst``. The move, the ``dont_touch``
       and the trim stages are removed.
     - ``signoff`` bench, ``make reset-x``, ``signoff`` setup and hold
   * - Q4
     - ``scan_out[28]`` read +61.4 ps in the top's view and -11.7 ps flat
       on the eighth layout, because the lane's ``BUFx4f`` drove its own
       long port net and the top's wire, which the lane's model does not
       see. ``check_views`` compared the views at no load, so it could not
       catch this. On the ninth layout 25 boundary figures read more than
       10 ps better in the view than flat, up to 96.6 ps.
     - serious
     - The lane's output buffers are sized for the top's measured loads,
       which the lane SDCs now carry, every lane output buffer stands
       beside its pin, and the top repeats lane outputs with loads beyond
       100 um.
       ``make own-checks`` compares every boundary net between the view and
       flat timing and fails above 10 ps. The lane's input checks are
       tabulated over the input's slew with the SDC's derates, and each
       lane output has an earliest clock-to-output arc beside the latest.
       The check passes on the lane output buffer run's layout (at most
       8.7 ps).
     - ``scripts/boundary_timing.tcl``; ``runs/lane_output_loads.rst``;
       ``runs/lane_output_buffer_run.rst``
   * - Q5
     - The ``tbr`` model had no arc on any AXI4-Lite port, because
       ``axi_clk`` is defined on the gate's output. An integrator reading the
       hand-off shift SDC with the installed OpenSTA left 8,355 of 9,233
       register clock pins without a rising edge, because ``test_mode``
       holds every clock gate's ``SE`` at 1.
     - serious
     - The views are written and checked with ``axi_clk`` deleted, so the
       AXI ports have arcs against ``clk`` at the ``axi_clk`` edges, and
       ``check_views`` fails on a signal port without an arc.
       ``tbr_shift_integration.sdc`` holds ``SE`` at 0 and leaves no
       register unclocked.
     - ``make handoff``; ``doc/integration.rst``
   * - Q6
     - Release 2.0 met its limits by thin margins: flat insertion 590.1 ps
       against 600, clock-path slew 59.3 ps against 60, setup +2.6 ps and
       hold +2.3 ps, with most trunk runs on M4 at the minimum width and
       3,148 hold buffers. A rebuild that routes differently (Q1) can fail.
     - serious
     - Every trunk, tap and feed net is laid on M6 and M7 by guides after
       the global route (89% of their wire there on the first route towards
       release 2.1, 27% before). The group roots stay on the router's
       layers, since laid on M6 they crowded beside the head tap. On the
       lane output buffer run skew (58.9 ps against 70 ps) and clock-path
       slew (53.4 ps against 54 ps) meet their margin targets, and setup
       (+6.7 ps against +15 ps), hold (+2.3 ps against +5 ps), hold
       buffers (3,445 against 1,500) and insertion (576.3 ps against
       570 ps) do not.
     - ``runs/release_2_1_first_run.rst``;
       ``runs/lane_output_buffer_run.rst``
   * - Q7
     - With ``s_axi_aresetn`` high, ``rst_n`` low (or ``mbist_en`` high) and
       the core domain in reset for 8 cycles, a write of 1 to ``COMMIT`` was
       answered ``OKAY`` and then dropped by the reset, as were ``COMMAND``
       and ``STATUS`` writes. Reads of ``STATUS``, ``WORK_*``, ``EXPECTED``
       and the counters returned reset values with ``OKAY``. After the
       reset the merge took nothing, the senders filled each FIFO and the
       bus stopped until software wrote ``COMMIT`` again.
     - serious
     - The slave refuses each such access with ``SLVERR``, no effect and
       read data 0 while the working set is in reset at the ``clk`` edge
       before, at or after the one that decides the response, so a
       ``COMMIT`` answered ``OKAY`` always loads the working set.
     - bench ``core_reset``, ``domain_resets`` and ``mbist`` (they fail on
       the previous RTL)
   * - Q8
     - ``mbist_en`` was held by case analysis in every mode, so its path to
       the BIST request register had no setup or hold check, although BIST
       starts and ends with ``clk`` running. A late edge at SS or an early one
       at FF could leave the core units leaving reset in different cycles.
     - serious
     - ``func`` leaves ``mbist_en`` free and times it against its 100 ps
       budget, in the flow's repairs and in sign-off. ``test_mode`` and
       ``scan_en`` are stated static, changed only with ``clk`` stopped.
     - ``signoff`` timing in ``func`` at SS and FF
   * - Q9
     - CI's early check of the top read the synthesized netlist, where the
       chains are not stitched, so a constraint fault of the stitched top
       reached only ``make signoff``.
     - minor
     - CI runs the top's early check on the placed database that it builds.
     - ``make ci`` (``early-tbr``)
