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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_seventh_small.png)

The design is **not signed off**. `signoff` gives SIGNOFF PASS for
`cull_lane` (second complete run, `runs/second_signoff.rst`) and not for
`tbr`. The top's latest layout is the seventh (`runs/seventh_layout.rst`),
an ECO on the sixth layout's first route (`runs/sixth_layout.rst`) built
from commits `5c1dbe6` and `71cb4f5`. Its ECO now times every mode as
`signoff` does, and `signoff` on it passes DRC, LVS, routing, slew and IR.
Its misses are setup at SS (-17.4 ps at 15 endpoints, into the merge's
key and sequence registers), hold at the `axi_phase` input at FF
(-12.9 ps), and the clock-path slew and insertion delay at that one
register (117.4 ps and 603.9 ps at SS). The sixth layout met the flat
clock targets, and its misses were setup into the SRAM read enables
(-15.9 ps), hold at `axi_phase` and the AXI inputs in shift (-10.3 ps),
one slew pin and one routing fault. Every miss of the seventh layout
stands in `signoff/pending` with its figure and cause.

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
stale, and which is now removed. The rest are the misses in the table
below and in `signoff/pending`. The release is therefore **not signed
off**: the lane is, the top and the flat clock targets are not.

## Targets and results

Lane figures come from the second complete run (`runs/second_signoff.rst`,
commit `d771e2f`) and top and flat figures from the seventh layout
(`runs/seventh_layout.rst`), with the sixth layout's in parentheses where
they differ: `signoff` at each level and the project's own scripts on the
final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 37,740 logic instances, 3,140 of them hold buffers (sixth layout: 37,789 and 3,260) | flow report, `runs/seventh_layout.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -17.4 ps at SS (`u_fifo_3.head_data[6]` to `u_merge.key_q[31]`, 15 of 21,794 endpoints); hold -12.9 ps at FF at the `axi_phase` input, 1 endpoint in each mode (sixth layout: setup -15.9 ps into SRAM read enables, hold -10.3 ps and 32 endpoints in shift) | `signoff` tbr |
| top slew and load | within Liberty limits | met (sixth layout: 1 pin at 323.2 ps against 320 ps) | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 603.9 ps at SS at `axi_phase_q`, every other flop 582.1 ps or less; 400.5 ps at FF; lane flops 546.0 to 582.1 ps (sixth layout: 596.4 ps) | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 69.1 ps at SS, 63.4 ps at FF (sixth layout: 60.1 ps at SS) | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 117.4 ps at SS, 112.9 ps at TT and 111.3 ps at FF at `axi_phase_q`'s clock pin, every other pin within 60 ps (sixth layout: 57.5 ps at SS) | `scripts/flat_clock.tcl`, `signoff` clocks |
| flat setup and hold | met in every mode at SS and FF | setup -17.4 ps at SS (16 endpoints); hold -3.5 ps at FF at the `axi_phase` input (sixth layout: -15.9 ps and -2.0 ps) | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.40%, 10.76% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 1.363%, VSS 1.274% (sixth layout: 1.359% and 1.274%; first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.654% at an SRAM macro's clock buffer, VSS 1.468% at the next macro's, at 1.25 times the workload power (sixth layout: 1.649% and 1.470%; first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: DRC, LVS and routing clean (sixth layout: 1 M6 spacing fault beside a clock tap wire; fifth layout: 13 DRC markers, 3 LVS shorts, 21 routing faults) | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | proved by k-induction (`formal/merge.sby`, 11 tasks, smtbmc yices, depth 4 solver steps), 89 s; SRAM words abstracted to their class around one tracked number, within the harness scope below | `make formal` |

## Open items and known weaknesses

- The top's setup misses by 17.4 ps at SS at 15 endpoints, from the FIFO
  heads into the merge's key and sequence registers. The ECO balances its
  clock edits (padding taken off or added, clock delays) on placement
  estimates with M6 wire values, and the routed result differs: it read
  -0.3 ps before its route. Its clock-delay step now also delays the SRAM
  read clocks, which took the read enables from -15.9 ps to -3.3 ps, so
  the one-cycle select into the read enable has not been split in the RTL
  (`runs/seventh_layout.rst`).
- The `axi_phase` input's window (0 to 600 ps of input delay) is not met:
  `signoff` reads -12.9 ps of hold at FF. On the sixth layout its register
  was clocked at the end of the southwest feed run, mostly wire, so it came
  39 ps before the budget reference at SS and 55 ps after it at FF, and
  hold buffers, which are 2.7 times faster at FF, cannot meet both
  corners. The seventh layout's ECO moved the register's clock pin to a
  leaf of the `column_0_south` feed whose driver stands 117 um away, and
  the routed clock wire gave 117.4 ps of clock-path slew at the register.
  That move was withdrawn from the ECO. The register needs a clock leaf
  beside it, with the input wire carrying the delay.
- The global router has no layer range for one net: the trunk's climb is
  held on M7 by a strip of M5 held back, but its east run takes M4 at the
  minimum width, so the taps arrive 20 to 45 ps later than with the whole
  trunk on M6 and M7 (`runs/fifth_layout.rst`).
- The ECO stage (`flow/scripts/top_eco.tcl`) repairs the routed top on its
  extracted parasitics and then routes every net again, because a detailed
  route that kept the unchanged wires did not work. On the seventh layout
  that route ended clean after 8 passes (57 minutes). The route repair
  stage (`flow/scripts/top_route_fix.tcl`) routes again the nets that the
  router names in its last violations, and keeps the route when there are
  none.
- The ECO as committed (without the `axi_phase` clock move, `dc68792`)
  has not been built: the seventh layout was built with the move.
- Hold repair adds 3,140 buffers. The top's own logic is 37,740 instances
  against the planned 15,000.
- The flow's final report and the ECO read their own SPEF back and read
  the SDC after it. Sessions so set up on the sixth layout matched
  `signoff` to 0.01 ps at SS and FF in `func` and at FF in `shift`
  (`doc/constraints.rst`); `mbist` was not compared. In shift mode the ECO holds every clock gate's
  `SE` pin at 0 in its own sessions, since OpenSTA passes no edge through
  an ICG whose `SE` is held at 1. The repair sessions on global routes
  (`top_hold.tcl`) still hold only the AXI gate's pin.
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
