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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_fourth_small.png)

The design is **not signed off**. `signoff` gives SIGNOFF PASS for
`cull_lane` (second complete run, `runs/second_signoff.rst`) and not for
`tbr`. The top's latest layout is the fourth (`runs/fourth_layout.rst`),
built by `make` from commit `684ad0b` on the second run's lane, with an ECO
stage on the routed database. `signoff run --record` on it gives SIGNOFF
OPEN (25 passed, open routing, drc, slack and clocks). Its misses are one setup endpoint (-13.0 ps),
one hold endpoint (-7.4 ps at FF), two clock pins over the slew limit, and
the DRC and routing faults of the clock tree's wide wires on M4 and M5. IR
drop now passes at the top's share. The flat clock targets still fail on
insertion delay (620.6 ps) and clock-path slew. Every miss stands in
`signoff/pending` with its figure and cause.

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
commit `d771e2f`) and top and flat figures from the fourth layout
(`runs/fourth_layout.rst`, commit `684ad0b`): `signoff` at each level and
the project's own scripts on the final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 38,179 logic instances, 3,651 of them hold buffers (third layout: 37,525 and 2,985) | flow report, `runs/fourth_layout.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -13.0 ps at SS (`mc_valid` to the enable of `u_receiver.u_flit_gate`, 1 of 21,794 endpoints); hold -7.3 ps at FF and -7.4 ps in shift at FF, both at the `axi_phase` input (1 endpoint). Third layout: -26.1, -8.4 and -35.3 ps | `signoff` tbr |
| top slew and load | within Liberty limits | no pin over its limit (third layout: 20 pins over 320 ps at SS) | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 620.6 ps at SS (latest `u_filter.clip_edges_q[134]`), 415.8 ps at FF; lane flops up to 600.4 ps, in lane 2 (third layout: 625.1 ps) | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 98.7 ps at SS, 90.8 ps at TT, 84.2 ps at FF (third layout: 86.3 ps at SS) | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 164.7 ps at SS at `clkbuf_leaf_6_u_filter.clip_clk/A`, below a 191 um net of the clip gate's tree; the SRAM pins are no longer the worst (third layout: 140.9 ps at an SRAM `wclk`) | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -31.1 ps at SS (lane 5 to `scan_out[29]`); hold met, worst +1.7 ps at FF | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.53%, 10.77% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 1.223%, VSS 1.333% (third layout: 2.072% and 1.666%; first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 1.488%, VSS 1.653% at 209.0 mW, both by the first column's clock tap (third layout: 2.542% and 2.146%; first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: LVS clean; 24 DRC markers, all bends of the wide clock wires on M4 and M5, and 60 routing faults, all RECTONLY at the same wires. Third layout: 20 markers (2 at the `rst_n` pin) and 52 faults | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10). The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

- The clock tree's trunk, tap and root nets take three times the minimum
  width on M4 to M7. Where those wires meet their vias on M4 and M5 they
  leave 60 RECTONLY routing faults and 24 bends in the DRC deck. The
  trunk's horizontal runs lie on M4, and the global router has no per-net
  layer range that would hold them on M6 and M7 (`runs/fourth_layout.rst`).
- The upper levels of the tree builder's trees behind some clock gates run
  long: the filter's clip group has a 191 um net that gives 164.7 ps of
  clock-path slew at SS and sets the flat insertion delay (620.6 ps against
  600) and most of the 98.7 ps skew.
- The ECO stage (`flow/scripts/top_eco.tcl`) repairs the routed top on its
  extracted parasitics and then routes every net again, because a detailed
  route that kept the unchanged wires did not work. The new route moves
  timing: setup read +5.4 ps in the ECO and -13.0 ps at sign-off. It
  leaves the `axi_phase` input without hold buffers, 7.4 ps short of hold
  at FF, because the buffers that FF wants cost its setup at SS, which a
  one-corner session cannot weigh.
- Two clock pins in the retire buffer read 90.9 ps of slew at TT against
  sign-off's 60 ps.
- Hold repair adds 3,651 buffers. The top's own logic is 38,179 instances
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
