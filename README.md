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
from a clean checkout (commit `f933c62`; `runs/first_signoff.rst`) and gave
SIGNOFF PASS for `cull_lane` and SIGNOFF FAIL for `tbr`. Since then:

- The lane was resized from its measured growth to 60% utilization
  (105.84 x 75.60 um, 8,001 um2 against the 8,100 um2 goal) and passes
  every `signoff` check at the new outline (`runs/lane_outline.rst`).
- The working set (`DIE`, the scissor, `TIMEOUT`) moved to the core domain
  and is loaded only by `COMMIT`, after the second review's case 5 showed
  that an AXI reset alone made the die cull with die 0's tiles. This is an
  RTL change after the freeze at `5a1d193` (`axi_regs`, `reset_ctrl`,
  `tbr`), with `+test=domain_resets` and the review rows C4 to C6 in
  `doc/design_review.rst`.
- The top's outline, clock tree, power grid and routing settings were
  revised and reviewed (rows P1 to P7). The top has been rebuilt through
  global routing and functional repair only: the clock tree now balances on
  routed clock nets (lane pins 396 to 409 ps, flop groups 527 to 557 ps at
  SS on those routes), but hold repair stalled and the top was not routed
  in detail (`runs/top_clock_tree.rst`). No `signoff` run of `tbr` has
  been made since the first complete run, so the top's figures below are
  that run's.

## Targets and results

Top and flat figures come from the first complete `make signoff` run
(`runs/first_signoff.rst`, commit `f933c62`): `signoff` at both levels and
the project's own scripts, on the layouts of that run. Lane figures come
from the lane rebuilt at the 60% outline (`runs/lane_outline.rst`, commit
`40ced7d` with the working-set RTL), checked by `signoff` and
`scripts/check_layout_targets.tcl`. Timing is at SS with 5% OCV and 27 ps
of setup uncertainty, and hold at FF and SS. Top paths into the SRAMs rest
on their typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top's own size | about 15,000 instances | 34,550 logic instances at global route after the functional repair, 1,632 of them hold buffers (first complete run: 44,543 after routing, 9,454 hold buffers) | `runs/top_clock_tree.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -752.7 ps (1,562 endpoints), hold -814.8 ps at FF (4,330 endpoints), both worst at the SRAMs | `signoff` tbr |
| top slew and load | within Liberty limits | 289 pins over the 320 ps slew limit at SS (worst 1.642 ns), 4 over their load | `signoff` tbr |
| lane clock | insertion within 180 ps (the revised split), clock-path slew 60 ps | 126 to 161 ps at SS, skew 35 ps, no clock pin over 60 ps at SS | `runs/lane_outline.rst` |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 998.4 ps at SS (741.5 at FF); lane flops 733 to 841 ps | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 430.3 ps at SS | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -752.7 ps, hold -814.8 ps, the same paths as `signoff`'s; 3,215 top drivers only partly annotated by the SPEF | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (RTL, `+test=workload`) | testbench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (RTL, `+test=boxes`) | testbench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 12.4%, top 5.6%, 11.4% flat, on the final layouts | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns on the final layouts of both levels, longest 1,151 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | widest 6.26 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | 0.288% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 5.58%, VSS 5.07%, at the SRAM group's clock buffers | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 6.94%, VSS 6.38% (213.4 mW), between the SRAM stacks | `scripts/flat_ir.tcl`, maps `runs/ir_*_first.png` |
| DRC, LVS, routing | no violation | lane 0 and 0, LVS passes (metal traced to pins; ASAP7 has no LVS deck); top 226 router violations, 231 DRC markers in 9 rules on a sample of windows, 5 shorts, 1,040 untapped n-wells, lanes 6 and 7 over the die edge | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10), `abc bmc3`, 58 s. The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

Every `signoff` miss stands in `signoff/pending` with its figure. The top's
state after the revision (`runs/top_clock_tree.rst`):

- The top's clock tree is built on the revised plan and balanced on global
  routes of the clock nets. Lane pins arrive at 396 to 409 ps and the flop
  and gate groups at 527 to 557 ps at SS on those routes, against a flop
  target of 536 ps. The AXI clock gate, one retire gate and part of the head
  column stay 13 to 21 ps late, and the SRAM groups arrive only 20 to 70 ps
  before the flops instead of 90 ps. These are figures of the clock routes
  before the signal nets are routed.
- The scan chains are now ordered by clock leaf after the tree (hops
  between leaves from 7,314 to 701), and the worst hold slack on
  global-route parasitics before repair went from -544.5 to -145.0 ps.
  Hold is repaired on placement parasitics, because on global-route
  parasitics each buffer starts an incremental global route and the repair
  stalled. The clock nets above the leaves may use only M6 and M7, which the
  signal nets over the SRAM stacks fill, so their routed delay is not yet
  checked against the balance.
- Each mode and corner session routes every net again, about 20 minutes at
  this congestion, so the complete flow is slow.
- A detailed route of the functional repair (not of the complete flow)
  converged in 30 passes to 113 violations, all on M4 at the east edge,
  where the 258 rasterizer pins stand two tracks apart. The first complete
  run's router was stopped at 226. The east pins need a wider spacing.
- Global routing overflowed over and beside the back-to-back SRAM stacks of
  FIFOs 1 and 2, where M6 is the only horizontal layer over the macros. M6
  and M7 now keep 90% of their capacity, and the grid's M6 straps over the
  stacks stand at three times the spine's pitch.
- The power grid changes (M5 straps every 5.4 um in the spine, M6 over the
  stacks, followpin vias every 0.54 um) and the spacing-only rule on the
  clock nets are not yet routed or signed off, so the IR, DRC and W.3
  figures of the first run stand.
- After the functional repair on global routes, setup is -37.1 ps (the scan
  inputs of lane 7) and hold -22.1 ps, with 1,632 hold buffers. The other
  modes and the fast corner were not repaired in that run.
- Both levels are larger than planned: no accepted `TILES` brings the lane
  to 24,000 instances, and the top's retire and fan-out registers take about
  twice the planned 15,000 (`runs/lane_size.rst`, `runs/top_place.rst`).
- The flow's functional repair now holds `test_mode`, `scan_en` and
  `mbist_en` by case analysis, as sign-off does, and the test modes and the
  fast corner are repaired in sessions of their own.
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
- Every SDC now sets a 60 ps clock-path slew limit, which
  `scripts/flat_clock.tcl` checks at every pin of the tree and fails on;
  the lane has not been rebuilt since its SDCs gained the limit, although
  its routed tree meets it.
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
