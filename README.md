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

![Routed lane: logic packed toward the pin edge at the bottom, M5 and M6 straps, the far quarter nearly empty](runs/lane_final.png)

The design is **not signed off**. The first complete `make signoff` ran
from a clean checkout (commit `f933c62`, resumed at the top's detailed
route after `e80ae48`; `runs/first_signoff.rst`). It built both levels to
GDS and the hand-off views and ran every check. The lane (`cull_lane`)
gives SIGNOFF PASS. The top (`tbr`) is routed with 226 router violations
left and fails timing, slew, IR drop, DRC and LVS by wide margins, each
listed in `signoff/pending` with its figure. Since that run the top's
floorplan keeps the east lane column inside the die and the top's
`[[allow]]` list names its constant outputs and unread inputs; the top has
not been rebuilt with them. RTL freeze is declared at
commit `5a1d193`: later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

Figures come from the first complete `make signoff` run
(`runs/first_signoff.rst`): `signoff` at both levels and the project's own
scripts, on the layouts of that run. Timing is at SS with 5% OCV and 27 ps
of setup uncertainty, and hold at FF and SS. Top paths into the SRAMs rest
on their typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,806 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| top's own size | about 15,000 instances | 44,543 after routing repair, 9,454 of them hold buffers (about 28,500 synthesized) | `runs/top_route.rst` |
| lane setup and hold, every mode and corner | met | setup +15.2 ps, hold +6.7 ps (FF) | `signoff` cull_lane |
| top setup and hold | met | setup -752.7 ps (1,562 endpoints), hold -814.8 ps at FF (4,330 endpoints), both worst at the SRAMs | `signoff` tbr |
| top slew and load | within Liberty limits | 289 pins over the 320 ps slew limit at SS (worst 1.642 ns), 4 over their load | `signoff` tbr |
| lane clock | insertion within 220 ps, skew | 146 ps, skew 11 ps, clock slew 32.6 ps | `signoff` cull_lane |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 998.4 ps at SS (741.5 at FF); lane flops 733 to 841 ps | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 430.3 ps at SS | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -752.7 ps, hold -814.8 ps, the same paths as `signoff`'s; 3,215 top drivers only partly annotated by the SPEF | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (RTL, `+test=workload`) | testbench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (RTL, `+test=boxes`) | testbench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 12.4%, top 5.6%, 11.4% flat, on the final layouts | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns on the final layouts of both levels, longest 1,151 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout | 49.7% (miss, in `signoff/pending`) | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | widest 6.26 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | 0.167% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 5.58%, VSS 5.07%, at the SRAM group's clock buffers | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 6.94%, VSS 6.38% (213.4 mW), between the SRAM stacks | `scripts/flat_ir.tcl`, maps `runs/ir_*_first.png` |
| DRC, LVS, routing | no violation | lane 0 and 0, LVS passes (metal traced to pins; ASAP7 has no LVS deck); top 226 router violations, 231 DRC markers in 9 rules on a sample of windows, 5 shorts, 1,040 untapped n-wells, lanes 6 and 7 over the die edge | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10), `abc bmc3`, 58 s. The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

Every `signoff` miss stands in `signoff/pending` with its figure. The main
causes, read from the first complete run (`runs/first_signoff.rst`,
`runs/top_route.rst`):

- The top's clock tree was balanced on an estimate with M6 wire values.
  With routed parasitics its groups arrive 300 to 400 ps later and far
  apart, the trunk has a 200 um gap without a repeater over the SRAM stacks,
  and the trees below the column roots have upper levels 300 um long. The
  tree must be balanced on global-route parasitics, with repeaters beside
  the SRAMs.
- The router put most long nets on M2 and M3, so 289 pins exceed the slew
  limit and the worst setup path has a 711 ps wire.
- The detailed router was stopped after passes 0 to 3 with 226 violations
  left (5 shorts), while the count was still falling fast.
- The trunk's non-default rule doubles the wire width, which the kit's
  W.3 rules forbid on M4 to M7. An odd multiple is needed.
- The top's IR drop of 5.6% is at the SRAM group in the west spine, where
  the grid over the macros has only M5 straps.
- The east lane column overhung the die by 0.162 um. `top_floorplan.tcl`
  is fixed, and the top has not been rebuilt since.
- The M1 and M2 followpins are joined by vias along every row, 7.8 million
  V1 shapes at the top, which makes the detailed router slow and large.
- The top carries 9,454 hold buffers, many of them on scan hops between
  differently padded clock groups.
- The lane's utilization is 49.7% against 60%: the lane grew less than the
  plan allowed, and a smaller outline changes the top's floorplan too.
- Both levels are larger than planned: no accepted `TILES` brings the lane
  to 24,000 instances, and the top's retire and fan-out registers take about
  twice the planned 15,000 (`runs/lane_size.rst`, `runs/top_place.rst`).
- The flow times `scan_en` at the core period because it leaves the input
  free for hold repair, and those paths to the lane pins miss by up to
  150 ps in the flow. Sign-off holds `scan_en` by case analysis in `func` and
  `mbist` and times it at 10 ns in `shift`.
- The merge's order and loss properties are checked only to 12 cycles
  after `mc_ready` rises, and the stale property to 10. The first record
  needs 7 cycles from the bus to its take and 9 to its credit on
  `mc_credit`, so the bound covers one record's whole path and the resync,
  but not a FIFO that holds more than a few records (filling one takes 64
  cycles). A full proof needs invariants on every valid word of the four
  FIFOs' SRAMs: each word in the window, and each of the owner's words
  below or above the tracked number by its place in the queue. With these
  added as assertions, the induction step did not finish in 15 minutes in
  z3, `abc pdr` did not converge, and a deeper `abc bmc3` run grows too
  slow past about 14 cycles.
- No SDC sets a clock-path slew limit, so the clock-tree slew check of
  `scripts/flat_clock.tcl` only reports the slews.
- Order holds only between core resets, and the merge waits (with
  `STATUS.STALL`) rather than skip when a number lost in a reset is followed
  by silence, so software must answer `STALL` with `COMMAND.SKIP` at the end
  of a stream (`doc/protocol_models.rst`).
- Figures that rest on the SRAMs' typical-only Liberty (their timing and
  the 1 mW each for IR) are estimates.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command,
which judges every check), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and
`rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench with coverage and mutants at both levels, the lane and top flows through placement, the early constraint checks, the floorplan and scan check, the four-state reset simulation, the lane unit bench and the bench's failure case |
| `make signoff` | both levels to GDS, the hand-off views, `signoff` at both levels, and the project's own checks (hours, outside CI) |
| `make lane-final`, `make top-final` | each level to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/`, each LEF and Liberty checked against its level's final database, then the check's bad cases |
| `make handoff-power` | the workload activity and the IR maps of the last sign-off run, into the hand-off (run by `make signoff`) |
| `make scan-shift` | the scan shift simulation through all 40 chains, and its broken-chain cases |
| `make own-checks` | lane utilization, channels, SLVT share, flat insertion delay and skew, flat timing, and their bad cases |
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
