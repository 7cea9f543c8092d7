# Milarite-TBR: triangle broadcast receiver and tile cull unit

`tbr` is the receiving end of the setup broadcast on one die of a four-die
GPU. It takes triangle records from a 256-bit credit-flow bus, restores the
global API order across the four source dies, drops the triangles that touch
none of this die's screen tiles, and finds for each survivor which of its
tiles the triangle touches. Eight hardened cull lanes (`cull_lane`) test
`TILES` = 8 owned tiles per cycle each, and results leave in sequence order
on a 256-bit valid/ready bus to the rasterizer. Configuration and counters sit
behind an AXI4-Lite port. The process is ASAP7 and the core clock is
1.125 GHz (888.9 ps).

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_clock_pad_small.png)

Release 2.0 is the signed-off release. One `make signoff` in a clean
checkout of commit `28b0ea5` with an empty `build/` built both levels from
the RTL to GDS, ECO stages included, and gave SIGNOFF PASS for `cull_lane`
(26 checks passed) and `tbr` (28 passed), and every project script passed
(`runs/closing_run.rst`). The targets table below gives that run's figures.

Release 2.0 has three faults that main mends (`doc/design_review.rst`,
rows Q7 to Q9): its AXI slave answers `OKAY` to core-domain accesses while
the core domain is in reset and the reset then drops them (a `COMMIT`
among them), its `mbist_en` is timed in no mode, and CI's early check of
its top reads the synthesized netlist.

Main is not signed off, and no release has been cut from it. It differs from release 2.0 as follows
(`doc/design_review.rst`, rows Q1 to Q9):

- The slave refuses core-domain accesses with `SLVERR` while the core
  domain is in reset (*Interface*, Requests that meet), and `func` times
  `mbist_en` against its 100 ps budget. CI's early check of the top reads
  its placed database.
- The top's hold at FF is repaired after the ECO route on the routed
  parasitics of every net. The route repair then moves any register clock
  pin more than 100 um from its driver onto padding buffers from the
  nearest pin of its own tree, lays the lane clock roots on M4 and M5, and
  routes every net again, and the swap stage gives the driver of each slew
  miss its SLVT twin.

- `axi_phase` is captured by a register beside its pin and carried to the
  clock gate by two more stages, on a budget derived from the divider, the
  route and the skew between trees (180 ps, at least -5 ps). This RTL
  change after the freeze replaces the register move, the `dont_touch`
  and the threshold swap that closed the old path.
- Every trunk, tap and feed net is laid on M6 and M7 by guides after the
  global route (89% of their wire there, against 27% in release 2.0), and
  the swapped top is timed in every mode at SS and FF.
- The lane's output buffers are sized for the loads that the top's routed
  nets present, which the lane SDCs now carry, and the top repeats lane
  outputs whose loads lie beyond 100 um.
- The top's views give the AXI4-Lite ports arcs and the clock-tree arcs the
  latency to every register, and the hand-off adds a shift SDC that times
  every gated register. `make own-checks` compares every lane-boundary net
  between the top's view and flat timing.
- `make signoff` runs `signoff` and every project check even when the
  hand-off's view check fails (`scripts/signoff_steps.sh`, one log per
  step).
- Each lane view gives every output an earliest clock-to-output arc beside
  the latest, and tabulates every input check over the input's slew.
- The route repair upsizes in place every clock driver whose loads read
  over 52 ps on the ECO route's extraction, and lays the nets still over it
  on M6 and M7 at the trunk's width. On the same extraction it repeats
  every signal net whose loads read over 280 ps, at least every 60 um, and
  hold at FF is then repaired again in `func` and `shift` before every net
  is routed once more.

A first run of these changes (`runs/release_2_1_first_run.rst`) took the
top to its ECO. With the group roots laid on M6 as well, the first detailed
route ended at 71 violations, 69 of them among the clock gate groups' roots
beside the head tap. With the trunk, tap and feed nets alone, as the flow
now does, it ended clean after seven passes, and the ECO at SS set the flop
target at 545.6 ps (558.3 ps in release 2.0) and left setup at +2.98 ps
after its repair, with no clock delays (-20.26 ps and seven clock delays in
release 2.0). Its ECO route also ended clean, but after it the top's view
missed hold by 42.72 ps at FF at ten filter registers, whose capture clock
came 111.5 ps late once the ECO's new padding was routed. Neither top
reached `signoff`. Release 2.1 has not been cut, and its open targets stand
in `tb/pending`.

A run of main with the slave's refusal and the hold repair after the ECO
route (`runs/core_reset_refusal_run.rst`) gave SIGNOFF PASS at both levels,
`cull_lane` with 27 passed (setup +20.29 ps, hold +7.40 ps). Its top was
then carried on from the route repair with commit `5b5a238`
(`runs/clock_pad_run.rst`), and `signoff` of that top gave SIGNOFF PASS,
29 passed (setup +8.14 ps at SS, hold +3.33 ps at FF, 170.1 mW). The
hand-off's view check and the scan shift simulation passed. The project's
own checks did not: clock-path slew 69.7 ps at SS at a split buffer's
input in the filter's clock tree, and 24 lane boundary figures over their
margin (`tb/pending`). That layout is therefore not signed off, and it is
the one pictured above.

A `make signoff` of main from a clean checkout with an empty `build/`
(`runs/route_size_run.rst`) was started at `febac15`, moved on to
`8c20f91` as the route repair began, and stopped once the top's views were
written. It was then run again in the same checkout at `349c3dd`, whose
changes after `8c20f91` touch only the bench, tests and documents, so it
rebuilt no stage and ran every sign-off step on that layout. `signoff`
gave SIGNOFF PASS for `cull_lane` (26 passed) and for `tbr` (28 passed:
setup +9.6 ps at SS, hold +0.15 ps at FF, IR 1.316% and 1.278%, DRC 0
judged markers, LVS and routing clean). The hand-off and its view check,
the scan shift simulation, flat IR (1.569% and 1.402%), the IR maps,
formal and the hand-off power passed. The flat clock check passed in every
mode and corner (insertion 582.7 ps, skew 73.0 ps and clock-path slew
59.1 ps at SS), and so did flat timing (setup +5.0 ps, hold +0.2 ps). The
lane boundary check missed one figure, setup at SS at
`u_lane_1/tri_ready` (10.3 ps against its 10 ps margin, in every mode), so
`make signoff` ended with status 1. No release was cut from this layout:
its hold margin and clock-path slew stand on one route, and the targets in
`tb/pending` are missed. A second clean `make signoff` of `349c3dd` on
the same machine, stopped after the route repair's sizing session, gave
the same first route, ECO route, hold repairs and sizing lists. Release
2.0 at `28b0ea5`, which still accepts a
`COMMIT` write during a core reset and then loses it, remains the last
release.
The clock pad run's figures, where they differ from release
2.0's in the table below:

| target | limit | main (clock pad run) | from |
|---|---|---|---|
| top setup and hold | met | setup +8.14 ps at SS, hold +3.33 ps at FF | `signoff` tbr |
| top slew, load, clock-pin slew | within limits | met | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps | 563.5 ps at SS | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 77.9 ps at SS | `scripts/flat_clock.tcl` |
| clock-path slew, every pin of the tree | at most 60 ps | 69.7 ps at SS (missed) | `scripts/flat_clock.tcl` |
| flat setup and hold | met | setup +3.7 ps at SS, hold +3.3 ps at FF | `scripts/flat_timing.tcl` |
| top IR drop | 2.0% | 1.284% | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.545%, VSS 1.387% | `scripts/flat_ir.tcl` |
| SLVT share | at most 25% | lane 11.89%, top 3.96%, 10.86% flat | `scripts/check_layout_targets.tcl` |
| lane utilization | 60% within one point | 60.18% | `scripts/check_layout_targets.tcl` |
| top's own size | about 15,000 instances | 38,263 logic instances, 3,895 of them hold buffers | flow's final report |
| DRC, LVS, routing, scan chains | clean, 40 chains | clean, 40 of 40 chains shift | `signoff`, `scripts/scan_shift.sh` |

## Release 2.0

Release 2.0 is the commit that adds this section. Its design sources are
those of `28b0ea5`, from which the closing run (`runs/closing_run.rst`)
built both levels, and it carries that run's records and maps. `signoff
run --release` ran at both levels on the closing run's databases, from a
checkout of `317960d`, whose design sources and limits are those of
`28b0ea5`:

| level | release verdict |
|---|---|
| `cull_lane` | SIGNOFF PASS, 28 passed |
| `tbr` | SIGNOFF PASS, 30 passed |

Release 2.0 is **signed off** at both levels, on the closing run's
databases.

A `make signoff` of release 2.0 (`f8153f2`) in a clean checkout with an
empty `build/`, on another machine of the same kind with 15 cores, did not
rebuild the top exactly and did not finish:

- The lane rebuilt exactly (`signoff` setup +20.82 ps, hold +7.61 ps,
  15.75 mW), and so did the top's placement and global route (850,814 um
  of wire). The top's detailed routes did not: the first pass left 15,783
  violations against the closing run's 15,609, the ECO route 16,204
  against 15,779 and the second route 16,191 against 15,933.
- `make handoff` failed on the FF view of `tbr`
  (`max_clock_tree_path` fall: view 287.98 ps, STA 376.54 ps), and since
  `make signoff` then named the hand-off as a prerequisite, no `signoff`
  and no project check ran.
- On those databases, run by hand: `signoff` gave SIGNOFF PASS for both
  levels (28 and 30 passed, `lock` compared), with the top's setup +7.3 ps
  at SS, hold +0.5 ps at FF and 169.78 mW. The project's checks passed 158
  of 158 (flat insertion 586.6 ps, skew 60.9 ps, clock-path slew 59.1 ps,
  flat hold +0.5 ps at FF), flat IR read 1.660% and 1.469%, and all 40
  scan chains shifted.

Where the project's runs are made (AMD EPYC, family 25, 15 cores) the top
has rebuilt bit for bit: the closing run rebuilt the ninth layout's DEF,
SPEF and GDS exactly, and a detailed route of the closing run's database
before detailed routing, run again in a later session at the flow's 14
threads under about twice the cores' load, gave the closing run's violation
count at every 10% step of its first pass and of its second pass up to 70%,
where the kernel's out-of-memory killer stopped it. The flow gives the router a fixed thread
count, a fixed number of passes and no time or memory limit. Why the other
machine's first pass differed was not found, so a sign-off must not rest on
a margin that one route gives and another takes: a hold margin of 0.5 ps
on one route and 2.3 ps on another is not one (`doc/spec.rst`,
reproducibility).

## Release 1.0

Release 1.0 is the commit that adds this section. Its design sources (RTL,
testbench, constraints, flow scripts and sign-off configuration) are those
of `d771e2f`, which built the second complete run, and it carries that
run's records, maps and documents. `make handoff` builds the hand-off views
of both levels from those sources (GDS, LEF, Liberty per corner, netlist,
SPEF and SDC by mode, each checked against its database), and `make
signoff` adds the workload activity and the IR maps (`doc/integration.rst`).

`signoff run --release` ran at both levels on the second run's databases:

| level | release verdict |
|---|---|
| `cull_lane` | SIGNOFF PASS, 28 passed |
| `tbr` | SIGNOFF FAIL, 22 passed; failed: macros, routing, ir, drc, lvs, slack, clocks, electrical |

The top's `macros` check failed only on a pending row that this run made
stale, and which is now removed. The rest were the second run's misses,
which the later top layouts removed. Release 1.0 is therefore **not
signed off**: its lane is, its top and flat clock targets are not.

`signoff run --release` ran again at both levels on the ninth layout's
databases (commit `a752142`, the lane still the second run's):

| level | release verdict |
|---|---|
| `cull_lane` | SIGNOFF PASS, 28 passed |
| `tbr` | SIGNOFF PASS, 30 passed |

No release was cut from them.

## Targets and results

Figures come from the closing run of release 2.0 (`runs/closing_run.rst`,
commit `28b0ea5`): `signoff` at each level and the project's own scripts on the
final layouts. Figures of the first complete run, where given, stand in
parentheses. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 37,748 logic instances, 3,148 of them hold buffers (`signoff`'s `cells` figure, 28,293, counts the synthesized top) | flow's final report |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | met in every mode and corner: setup +2.6 ps at SS at the `axi_phase` input, hold +2.3 ps at FF at a fan-out register's scan input (first complete run: -752.7 ps and -814.8 ps) | `signoff` tbr |
| top slew and load | within Liberty limits | met | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 590.1 ps at SS, 384.8 ps at FF (first complete run: 998.4 ps at SS) | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 54.8 ps at SS, 46.8 ps at FF (first complete run: 430.3 ps at SS) | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 59.3 ps at SS, 55.1 ps at TT and 56.0 ps at FF, at the inputs of the head tap's split buffers, in every mode (first complete run: no limit in the SDC, 2,004.5 ps at the SRAM clock pins) | `scripts/flat_clock.tcl`, `signoff` clocks |
| flat setup and hold | met in every mode at SS and FF | setup +0.3 ps at SS in `func` and `mbist` at the `axi_phase` input; hold +4.2 ps at FF, a fan-out register's scan input (first complete run: -752.7 ps and -814.8 ps) | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | at `TILES` = 8, one result per 16 cycles per lane, 500 per 1,000 cycles for the block | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.62%, 10.79% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 1.365%, VSS 1.274% (first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.656% at an SRAM macro's clock buffer, VSS 1.470% at the next macro's, at 1.25 times the workload power (first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: DRC (0 judged markers), LVS and routing clean (first complete run: 231 DRC markers in 9 rules, 5 LVS shorts and 1,040 untapped n-wells, 8 routing shorts) | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | proved by k-induction (`formal/merge.sby`, 11 tasks, smtbmc yices, depth 4 solver steps), 36 s in the closing run; SRAM words abstracted to their class around one tracked number, within the harness scope below | `make formal` |

## Open items and known weaknesses

- Release 2.0 meets its limits by thin margins: setup +2.6 ps at SS at the
  `axi_phase` input (+0.3 ps flat), hold +2.3 ps at FF, clock-path slew
  59.3 ps against 60 ps, flat insertion 590.1 ps against 600 ps, with 3,148
  hold buffers. A rebuild on another machine routed the top differently and
  read hold +0.5 ps (above). The targets for release 2.1 (setup +15 ps and
  hold +5 ps in the top's view and flat, insertion 570 ps, clock-path slew
  54 ps, at most 1,500 hold buffers) are not met yet and stand in
  `tb/pending`. No MTBF figure was computed for the synchronizers.
- The group roots keep the router's layers. Laid on M6 at the trunk's
  width, the roots beside the head tap left 71 detailed-route violations
  (`runs/release_2_1_first_run.rst`). One tap net (`clock_tap_2_1`) still
  routed on M4 and M5 despite its guides.
- On the latest top the clock-path slew meets 60 ps by 0.9 ps (59.1 ps
  at SS at the filter's record clock root), and hold at FF by 0.15 ps: the
  route repair's hold sessions leave +5.0 ps, and its last route and the
  threshold swaps take the rest (`tb/pending`,
  `runs/route_size_run.rst`). The clean run before it read 66.1 ps of
  clock-path slew at the clip clock root, so a route of another machine
  may miss the limit again.
- The lane boundary check misses by 0.3 ps in setup at SS at
  `u_lane_1/tri_ready` on the latest layout (`scripts/boundary_timing.tcl`,
  `doc/constraints.rst`).
- The SRAM-writing flops are not yet grouped on the head tap (review row
  P16), and the lanes are still padded 85 to 95 ps (P17).
- The ECO stage (`flow/scripts/top_eco.tcl`) repairs the routed top on its
  extracted parasitics and then routes every net again, because a detailed
  route that kept the unchanged wires did not work. After the hold steps
  the route repair stage (`flow/scripts/top_route_fix.tcl`) routes every
  net again for the same reason. Routing only the nets that the router
  names in its last violations stopped with DRT-1231 on this design.
- In shift mode the flow's sessions hold every clock gate's `SE` pin at 0,
  since OpenSTA passes no edge through an ICG whose `SE` is held at 1; the
  hand-off's `tbr_shift_integration.sdc` does the same for an integrator.
- Both levels are larger than planned: no accepted `TILES` brings the lane
  to 24,000 instances, and the top's retire and fan-out registers take about
  twice the planned 15,000 (`runs/lane_size.rst`, `runs/top_place.rst`).
- The merge proof's harness is narrower than the interface: it keeps the
  window at 32,766 numbers from its base rather than from the moving
  expected number, gives the tracked number a single owner although two
  heads may carry the same number, applies no core reset after the first
  cycle and leaves `COMMAND.SKIP` unused. `never_stale` is seen failing
  only on the earlier bounded harness (`tests/cases/formal_merge_bad.sby`),
  and most of the proof's helper invariants are not each seen failing on a
  broken copy (`doc/spec.rst`).
- Order holds only between core resets, and the merge waits (with
  `STATUS.STALL`) rather than skip when a number lost in a reset is followed
  by silence, so software must answer `STALL` with `COMMAND.SKIP` at the end
  of a stream (`doc/protocol_models.rst`).
- The working set (`DIE`, the scissor, `TIMEOUT`) moved to the core domain
  after the RTL freeze at `5a1d193`, because the second review's case 5
  showed that an AXI reset alone made the die cull with die 0's tiles
  (`axi_regs`, `reset_ctrl`, `tbr`; rows C4 to C6 of
  `doc/design_review.rst`, `+test=domain_resets`).
- Figures that rest on the SRAMs' typical-only Liberty (their timing and
  the 1 mW each for IR) are estimates.
## Using the repository

You need the installed tools: `signoff` (the project's sign-off command,
which judges every check), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and
`rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench with coverage and mutants at both levels, the lane and top flows through placement, the early constraint checks, the floorplan and scan check, the four-state reset simulation, the BIST latency bench at the top's ports, the lane unit bench and the failure cases (a stimulus that breaks the sender's sequence window, broken copies of the BIST controller against the bench and the BIST latency bench) |
| `make signoff` | both levels to GDS, the hand-off views, `signoff` at both levels, and the project's own checks (hours, outside CI) |
| `make lane-final`, `make top-final` | each level to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/`, each LEF and Liberty checked against its level's final database, then the check's bad cases |
| `make handoff-power` | the workload activity and the IR maps of the last sign-off run, into the hand-off (run by `make signoff`) |
| `make scan-shift` | the scan shift simulation through all 40 chains, and its broken-chain cases |
| `make own-checks` | lane utilization, channels, SLVT share, flat insertion delay and skew, flat timing, every lane-boundary net in the top's view against flat timing, and their bad cases |
| `make flat-ir`, `make ir-maps` | the flat IR figure per rail at 1.25 times the workload power, and the IR and power maps |
| `make formal` | the SBY checks of the credit accounting and the merge (outside CI) |
| `make model` | the Murphi protocol models (outside CI) |

`.ci/run` calls `make ci`. Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derived sizes
- `doc/interface.rst`: ports, formats, registers and the outcome wherever
  requests meet
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/protocol_models.rst`: the Murphi models of the credit loop and merge
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/integration.rst`: the integration guide, with the hand-off views,
  outline, pins, clocks, resets, bumps, scan, BIST and port timing of both
  levels
- `doc/ir.rst`: the IR sign-off, its split between the levels, the maps,
  and a record of each power-grid change
- `runs/`: the run table and records
