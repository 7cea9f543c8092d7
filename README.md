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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_lane_output_buffer_run_small.png)

## Status

Main is signed off at commit `90095f8`. One `make signoff` in a clean
checkout of that commit, with an empty `build/` and the locked limits
compared, built both levels from the RTL to GDS, ECO stages included, and
gave SIGNOFF PASS for `cull_lane` (27 checks passed) and `tbr` (29
passed), and every project script passed (`runs/lane_output_buffer_run.rst`).
The table below gives that run's figures. Later commits change only
documents, run records and the list of open items (`tb/pending`). No release has been cut from main yet.

Release 2.0 (commit `f8153f2`, design sources of `28b0ea5`) is the last
signed-off release. Its AXI slave answers `OKAY` to core-domain accesses
while the core domain is in reset, and the reset then drops them, so a
`COMMIT` written during a core reset is lost and every FIFO later fills.
The locked bench's `+test=core_reset`, `+test=domain_resets` and
`+test=mbist` fail on its RTL. Its `mbist_en` is also timed in no mode, and CI's
early check of its top reads the synthesized netlist
(`doc/design_review.rst`, rows Q7 to Q9).

Main differs from release 2.0 as follows (`doc/design_review.rst`, rows Q1
to Q9):

- The slave answers `SLVERR` to core-domain accesses while the core domain
  is in reset (*Interface*, Requests that meet), and `func` times
  `mbist_en` against its 100 ps budget. CI's early check of the top reads
  its placed database.
- `axi_phase` is captured by a register beside its pin and carried to the
  clock gate by two more stages, on a budget derived from the divider, the
  route and the skew between trees (180 ps, at least -5 ps).
- Every trunk, tap and feed net is laid on M6 and M7 by guides after the
  global route, and the swapped top is timed in every mode at SS and FF.
- Each lane output buffer is sized for the load that the top's routed nets
  present and stands beside its pin, and the top repeats lane outputs whose
  loads lie beyond 100 um.
- Each lane view gives every output an earliest clock-to-output arc beside
  the latest and tabulates every input check over the input's slew. The
  top's views give the AXI4-Lite ports arcs and the clock-tree arcs the
  latency to every register, and the hand-off adds a shift SDC that times
  every gated register.
- The top's hold at FF is repaired after the ECO route on the routed
  parasitics of every net. The route repair then upsizes clock drivers and
  repeats slow signal nets on that extraction, repairs hold at FF again,
  and routes every net once more. The swap stage gives the driver of each
  slew miss its SLVT twin.
- `make own-checks` compares every lane-boundary net between the top's
  view and flat timing, and `make signoff` runs `signoff` and every
  project check even when one step fails (`scripts/signoff_steps.sh`).

## Targets and results

Figures come from the lane output buffer run (`runs/lane_output_buffer_run.rst`,
commit `90095f8`): `signoff` at each level and the project's own scripts on
the final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 33,022 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 37,713 logic instances, 3,445 of them hold buffers | flow's final report |
| lane setup and hold, every mode and corner | met | setup +24.1 ps, hold +8.3 ps | `signoff` cull_lane |
| top setup and hold, every mode and corner | met | setup +6.7 ps at SS (`u_filter.clip_y0_q[1]` into the filter's record clock gate), hold +2.3 ps at FF (`u_fanout.g_column[0].lane_q[0]` into a filter register's scan input) | `signoff` tbr |
| top slew and load | within Liberty limits | met, worst slew 272.7 ps at SS against 320 ps | `signoff` tbr |
| port skew | at most 44.4 ps at the port registers | 18.8 ps at SS, 27.1 ps at FF | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 576.3 ps at SS, 443.9 ps at TT, 369.4 ps at FF, in every mode | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 58.9 ps at SS, 55.2 ps at TT, 53.9 ps at FF | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 53.4 ps at SS at an SRAM clock leaf buffer, 48.6 ps at TT, 48.5 ps at FF, in every mode | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup +6.7 ps at SS, hold +2.3 ps at FF | `scripts/flat_timing.tcl` |
| lane views against flat timing | at most 10 ps better in the view | lane outputs at most 5.0 ps (`u_lane_1/tri_ready`, setup at SS), lane inputs 6.4 ps, scan pins 8.7 ps (setup at FF), in every mode | `scripts/boundary_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | at `TILES` = 8, one result per 16 cycles per lane, 500 per 1,000 cycles for the block | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 12.03%, top 4.10%, 11.01% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 60.16% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.281%, VSS 0.269% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 1.339%, VSS 1.278% | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.620% at a filler cell beside an SRAM, VSS 1.389% at a fan-out clock leaf buffer | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | both levels: 0 judged DRC markers (274,793 stock markers at the top), LVS 7 of 7, routing 6 of 6 | `signoff` |
| workload power | none | top 170.1 mW at TT, lane 15.8 mW | `signoff` power |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`, smtbmc z3), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | proved by k-induction (`formal/merge.sby`, 11 tasks, smtbmc yices); SRAM words abstracted to their class around one tracked number, within the harness scope below | `make formal` |

## Open items and known weaknesses

- The signed-off layout meets its limits by thin margins: setup +6.7 ps
  at SS, hold +2.3 ps at FF, with 3,445 hold buffers. The targets of
  `tb/pending` (setup +15 ps and hold +5 ps in the top's view and flat, at
  most 1,500 hold buffers, flat insertion 570 ps, group roots on M6 and
  M7) are not met.
- Detailed routes have rebuilt bit for bit on this machine (AMD EPYC,
  family 25, 15 cores), but a rebuild of release 2.0 on another machine of
  the same kind routed the top differently and lost 1.8 ps of hold
  (`doc/spec.rst`, reproducibility). A margin of a few ps may therefore not
  hold on another machine's route.
- The SRAM-writing flops are not yet grouped on the head tap (review row
  P16), and the lanes are still padded 85 to 95 ps (P17).
- The ECO stage (`flow/scripts/top_eco.tcl`) and the route repair
  (`flow/scripts/top_route_fix.tcl`) route every net again after their
  edits, because a detailed route that kept the unchanged wires did not
  work on this design. The ECO stage's `repair_design` judges the buffers
  it adds on placement estimates, which the route repair then checks on
  the routed extraction.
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
- No MTBF figure was computed for the synchronizers.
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

## Releases

Release 2.0 is commit `f8153f2`. Its design sources are those of
`28b0ea5`, from which one `make signoff` in a clean checkout built both
levels and gave SIGNOFF PASS for `cull_lane` (26 checks passed) and `tbr`
(28 passed), with every project script passing (`runs/closing_run.rst`).
`signoff run --release` then gave SIGNOFF PASS at both levels on those
databases (28 and 30 passed). Its margins were thin: setup +2.6 ps at SS at
the `axi_phase` input (+0.3 ps flat), hold +2.3 ps at FF and clock-path slew
59.3 ps against 60 ps, with 3,148 hold buffers. A `make signoff` of
`f8153f2` on another machine of the same kind routed the top differently
(hold +0.5 ps at FF) and stopped at the hand-off's check of the FF view
of `tbr` (clock-tree arc 287.98 ps against 376.54 ps in STA), a fault of
the view writer's use that main mends.

Release 1.0 is commit `6fb8766`, whose design sources are those of
`d771e2f`. `signoff run --release` gave SIGNOFF PASS for `cull_lane` and
SIGNOFF FAIL for `tbr` (macros, routing, IR, DRC, LVS, slack, clocks and
electrical), so release 1.0 is not signed off.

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
