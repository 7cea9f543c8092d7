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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_third_small.png)

The design is **not signed off**. `signoff` gives SIGNOFF PASS for
`cull_lane` (second complete run, `runs/second_signoff.rst`) and SIGNOFF
FAIL for `tbr`. The top's latest layout is the third
(`runs/third_layout.rst`), built by `make` from commit `456f468` on the
second run's lane: its misses are small (setup -26.1 ps, hold -35.3 ps in
shift, 20 slew pins, VDD drop 2.072%), and its DRC and routing faults come
from the clock tree's wide wires on M4 and M5 and from one pin. The flat
clock targets still fail on insertion delay and clock-path slew. Every miss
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
commit `d771e2f`) and top and flat figures from the third layout
(`runs/third_layout.rst`, commit `456f468`): `signoff` at each level and
the project's own scripts on the final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 37,525 logic instances, 2,985 of them hold buffers (second run: 38,820 and 5,025) | flow report, `runs/third_layout.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -26.1 ps at SS (`u_axi.committed` to `u_fifo_3.head_data[10]`, 12 of 21,794 endpoints); hold -8.4 ps at FF (75 endpoints) and -35.3 ps in shift at FF at the AXI inputs (124). Second run: -222.9 and -52.8 ps | `signoff` tbr |
| top slew and load | within Liberty limits | 20 pins over the 320 ps slew limit at SS, worst 356.1 ps; no load over its limit (second run: 138 pins, worst 417.9 ps) | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 625.1 ps at SS (latest `u_fanout.g_column[0].data_q[81]`), 409.8 ps at FF; lane flops 579.8 to 621.1 ps | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 86.3 ps at SS, 78.9 ps at TT, 75.3 ps at FF (second run: 117.8 ps at SS) | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 140.9 ps at SS, at an SRAM `wclk` pin behind a leaf that drives several macros | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -26.1 ps at SS, hold -8.4 ps at FF and -14.6 ps in shift at FF | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.64%, 10.80% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 2.072%, VSS 1.666%, at a buffer of the SRAM group's clock tree (second run: 2.079% and 1.68%; first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 2.542%, VSS 2.146% at 208.8 mW, both at the SRAM group's clock buffer `clkbuf_1_0__f_clock_root_sram_2` (second run: 2.550% and 2.158%; first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: LVS clean; 20 DRC markers (18 bends of the wide clock wires on M4 and M5, 2 at the `rst_n` pin) and 52 routing faults (48 RECTONLY at the same wires). Second run: 354 routing faults, 137 shorts, 26 DRC markers and 1,088 untapped n-wells | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10). The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

- The clock tree's trunk, tap and root nets take three times the minimum
  width on M4 to M7. Where those wires meet their vias on M4 and M5 they
  leave 48 RECTONLY routing faults and 18 bends in the DRC deck. With the
  wide rule on M6 and M7 only, the far clock gates arrived 50 ps later, so
  that version was not routed (`runs/third_layout.rst`).
- The routed clock tree arrives 30 to 60 ps later than the clock stage
  measured, because the padding buffers' nets are not routed while the
  groups are balanced (row P14 of `doc/design_review.rst`). The flat
  insertion delay is 625.1 ps against 600. The lanes carry 85 to 95 ps of
  padding to meet the latest top group, which costs hold margin at FF
  (P17), and the SRAM groups' leaves drive several macros, 140.9 ps of
  clock-path slew at SS.
- The AXI inputs miss hold in `shift` by up to 35.3 ps at FF in `signoff`,
  where the flow's repair session, on the same SPEF and SDC, reads -0.6 ps.
  That difference is not traced.
- The `rst_n` pin at x 1.48 um touches the first VSS M5 strap (2 DRC
  markers, 1 routing fault). Starting the clock and reset pins at x 2.2 um
  clears it; that change is not built yet.
- The top's VDD drop is 2.072% against its 2.0% share, at a buffer of the
  SRAM group's clock tree between the stacks.
- Hold repair adds 2,985 buffers (second run: 5,025). The top's own logic is
  37,525 instances against the planned 15,000.
- The flow's final report now reads its own SPEF back and matches
  `signoff` at SS to 0.01 ps (`doc/constraints.rst`). Timing on the
  parasitics that `extract_parasitics` leaves in the session was about
  half the clock latency.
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
