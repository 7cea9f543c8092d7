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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_sixth_small.png)

The design is **not signed off**. `signoff` gives SIGNOFF PASS for
`cull_lane` (second complete run, `runs/second_signoff.rst`) and not for
`tbr`. The top's latest layout is the sixth (`runs/sixth_layout.rst`),
built by `make` from commit `e98fe66` on the second run's lane. Its clock
stage repairs clock slew after the full global route and in the ECO as
well, and a last stage routes the nets of the ECO route's remaining
violations again. `signoff` on it passes DRC and LVS, and the flat clock
targets pass (insertion 596.4 ps, skew 60.1 ps, clock-path slew
57.5 ps at SS). Its misses are setup into the SRAM read enables (-15.9 ps
at 6 endpoints), hold at the `axi_phase` input (-10.3 ps at FF), one
pin 3.2 ps over its slew limit, and one M6 spacing fault beside a clock
tap wire. Every miss stands in `signoff/pending` with
its figure and cause.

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
commit `d771e2f`) and top and flat figures from the sixth layout
(`runs/sixth_layout.rst`, commit `e98fe66`): `signoff` at each level and
the project's own scripts on the final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 37,789 logic instances, 3,260 of them hold buffers (fifth layout: 38,410 and 3,911) | flow report, `runs/sixth_layout.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -15.9 ps at SS (`u_fifo_2.head_valid` to `u_fifo_1.u_sram_3`'s read enable, 6 of 21,794 endpoints); hold -10.3 ps at FF at the `axi_phase` input (32 endpoints in shift, by a few ps at the AXI inputs). Fifth layout: setup -14.2 ps, hold met | `signoff` tbr |
| top slew and load | within Liberty limits | 1 pin at 323.2 ps against 320 ps at SS (fifth layout: none) | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 596.4 ps at SS (latest `u_fifo_2.head_data[244]`), 385.7 ps at FF; lane flops 546.3 to 581.0 ps (fifth layout: 628.5 ps) | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 60.1 ps at SS, 50.0 ps at TT, 47.7 ps at FF (fifth layout: 92.8 ps at SS) | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 57.5 ps at SS at `clock_tap_head_1_split_1/A`, 53.0 ps at TT, 53.7 ps at FF (fifth layout: 177.5 ps at SS) | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -15.9 ps at SS (8 endpoints into SRAM read enables); hold -2.0 ps at FF at the `axi_phase` input (fifth layout: -14.2 ps and +3.2 ps) | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.5%, 10.76% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 1.359%, VSS 1.274% (fifth layout: 1.379% and 1.426%; first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.649% at an SRAM macro's clock buffer, VSS 1.470% at the next macro's, at 1.25 times the workload power (fifth layout: 1.674% and 1.769%; first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: DRC and LVS clean; 1 routing fault, an M6 spacing between `clock_tap_head_1_net` and a signal net at (67.7, 165.0) um, which the router's own check did not report. Fifth layout: 13 DRC markers, 3 LVS shorts, 21 routing faults | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10). The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

- The top's setup misses by 15.9 ps at SS into the SRAM read enables: the
  one-cycle select from a FIFO head's valid register into the read enable
  takes about 715 ps, and the SRAM clock pins come 90 ps ahead of the flops
  for the macros' input hold. With the clock, slew and routing now met,
  this is the case in which the select is to be split in the RTL, which
  has not been done (`runs/sixth_layout.rst`).
- The `axi_phase` input's window (0 to 600 ps of input delay) is not met:
  `signoff` reads -10.3 ps of hold at FF. Its register is clocked at the
  end of the southwest feed run, mostly wire, so it comes 39 ps before the
  budget reference at SS and 55 ps after it at FF, and hold buffers, which
  are 2.7 times faster at FF, cannot meet both corners. The register needs
  a clock from a branch built like the reference's, a padded group near
  the tap, with the input wire carrying the delay. The AXI inputs in shift
  mode miss hold at FF by a few ps for the same reason.
- The global router has no layer range for one net: the trunk's climb is
  held on M7 by a strip of M5 held back, but its east run takes M4 at the
  minimum width, so the taps arrive 20 to 45 ps later than with the whole
  trunk on M6 and M7 (`runs/fifth_layout.rst`).
- The ECO stage (`flow/scripts/top_eco.tcl`) repairs the routed top on its
  extracted parasitics and then routes every net again, because a detailed
  route that kept the unchanged wires did not work. That route left 22
  violations on the sixth layout, which the route repair stage
  (`flow/scripts/top_route_fix.tcl`) cleared in 44 minutes by routing the
  14 nets that the router named again.
- Hold repair adds 3,260 buffers. The top's own logic is 37,789 instances
  against the planned 15,000.
- The flow's final report and the ECO read their own SPEF back, and match
  `signoff` at SS (`doc/constraints.rst`). In shift mode the flow sets the
  AXI clock gate's `SE` pin to 0 in its own sessions, since OpenSTA passes
  no edge through an ICG whose `SE` is held at 1, so the flow now times the
  AXI registers as `signoff` does.
- Both levels are larger than planned: no accepted `TILES` brings the lane
  to 24,000 instances, and the top's retire and fan-out registers take about
  twice the planned 15,000 (`runs/lane_size.rst`, `runs/top_place.rst`).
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
