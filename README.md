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

![Routed top: the eight lanes in two rows, the spine between them with the SRAM stacks at its west end](runs/top_final_second_small.png)

The design is **not signed off**. The second complete run
(`runs/second_signoff.rst`) rebuilt both levels in a clean clone, and its
databases are those that `make` builds from commit `d771e2f`. `signoff`
gave SIGNOFF PASS for `cull_lane` and SIGNOFF FAIL for `tbr`, and the
project's flat clock checks fail at the top. Every miss stands in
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

Figures come from the second complete run (`runs/second_signoff.rst`,
commit `d771e2f`): `signoff` at both levels and the project's own scripts
on the final layouts. Timing is at SS with 5% OCV and 27 ps of setup
uncertainty, and hold at FF and SS. Top paths into the SRAMs rest on their
typical-only view and are estimates.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 32,848 placed cells at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst`, `signoff` |
| lane outline | at most 8,100 um2 (goal) | 105.84 x 75.60 um, 8,001.5 um2 | `signoff` cull_lane |
| top outline | at most 141,000 um2 (goal) | 471.37 x 294.84 um, 138,978 um2 | `signoff` tbr |
| top's own size | about 15,000 instances | 38,820 logic instances, 5,025 of them hold buffers (first complete run: 44,543 and 9,454) | flow report, `runs/second_signoff.rst` |
| lane setup and hold, every mode and corner | met | setup +20.8 ps, hold +7.6 ps | `signoff` cull_lane |
| top setup and hold | met | setup -222.9 ps at SS from the `axi_phase` input (221 of 21,794 endpoints); hold -10.1 ps at FF into SRAM write data (95 endpoints) and -52.8 ps in shift at the AXI inputs (145). First complete run: -752.7 and -814.8 ps | `signoff` tbr |
| top slew and load | within Liberty limits | 138 pins over the 320 ps slew limit at SS, worst 417.9 ps; no load over its limit (first complete run: 289 pins, worst 1.642 ns, and 4 loads) | `signoff` tbr |
| insertion delay, flat from `clk` | at most 600 ps at every flop | 619.4 ps at SS (latest `u_filter.out_data[75]`), 397.4 ps at FF; lane flops 501.6 to 543.7 ps | `scripts/flat_clock.tcl` |
| skew, flat | at most 100 ps | 117.8 ps at SS, 77.5 ps at FF | `scripts/flat_clock.tcl` |
| clock-path slew | at most 60 ps at every pin of the tree | 153.9 ps at SS, at a leaf buffer of the fan-out's column-0 gate | `scripts/flat_clock.tcl` |
| flat setup and hold | met in every mode at SS and FF | setup -202.1 ps at SS (`axi_phase`), hold -10.1 ps at FF and -63.4 ps in shift at SS | `scripts/flat_timing.tcl` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (`+test=workload`) | `signoff` bench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (`+test=boxes`) | `signoff` bench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| SLVT share | at most 25% of instances | lane 11.85%, top 3.45%, 10.75% flat | `scripts/check_layout_targets.tcl` |
| scan chains | every chain shifts, synchronizers paired | 40 of 40 chains shift at 10 ns, longest 1,152 flops | `scripts/scan_shift.sh` |
| lane utilization | 60% on the final layout, within one point | 59.96% | `scripts/check_layout_targets.tcl` |
| channels between lanes | at most 12 um | 6.05 um | `scripts/check_layout_targets.tcl` |
| lane IR drop | 0.4% (the lane's share) | VDD 0.288%, VSS 0.188% | `signoff` cull_lane |
| top IR drop | 2.0% (the top's share) | VDD 2.079%, VSS 1.68%, at the SRAM group's clock buffers (first complete run: 5.58% and 5.07%) | `signoff` tbr |
| flat IR drop | 3% per rail at 1.25 times the workload power | VDD 2.550%, VSS 2.158% at 209.1 mW, both at the SRAM group's clock buffer `clkbuf_1_0__f_clock_root_sram_2` (first complete run: 6.94% and 6.38%) | `scripts/flat_ir.tcl` |
| DRC, LVS, routing | no violation | lane: none. Top: 354 routing rule faults, 137 shorts and 26 DRC markers, all but one over the westmost SRAM of FIFO 0, and 1,088 n-wells without a tap (first complete run: 209, 8, 225 and 1,040) | `signoff` |
| credit return | at most 4 cycles after the pop | proved by k-induction (`formal/credit.sby`), and a bench assertion | `make formal` |
| merge order, no loss | records leave in order, none lost, none discarded as stale | not proved: bounded check to 12 cycles after `mc_ready` rises (stale to 10). The first record needs 9 cycles from the bus to its credit | `make formal` |

## Open items and known weaknesses

- The top's clock tree misses its flat targets. The clock nets above the
  leaves were moved from M6 and M7 to M4 to M7, because on M6 and M7 they
  detoured around the crowded head column once every signal was routed
  (`runs/top_repair_routes.rst`). Global routing then ends without overflow,
  but the trunk is about 35 ps slower, four groups without padding arrive
  late, the SRAM groups lead the flops by only 20 to 70 ps instead of
  90 ps, and tap 0 drives 29 loads. A review of that change gave rows P8 to
  P13 of `doc/design_review.rst`, which are open.
- All but one of the remaining routing faults lie over the westmost SRAM
  of FIFO 0 (`u_fifo_0.u_sram_0`, x 33 to 42 um, y 94 to 110 um), whose
  pins face away from the receiver, so its nets cross the macro on M5 and
  M6. The router stalled there (345 faults after nine passes, 277 after
  eleven), so `top_route.tcl` stops after six passes until that SRAM's
  pins face the receiver or signals are kept off the macro.
- The `axi_phase` input carries 15 hold buffers (about 400 ps at SS) and
  misses setup by 222.9 ps, and the AXI inputs miss hold in `shift` by up
  to 52.8 ps. The hold requirement that the flow repaired on `axi_phase`
  has not been traced.
- The top's VDD drop is 2.079% against its 2.0% share, at the SRAM
  group's clock buffers. The flat figure at 1.25 times the power is within
  3% (VDD 2.550%, VSS 2.158%).
- 1,088 n-wells reach no tap in the top's layout, at the same places in
  the north lanes' area. The lane alone passes, and the cause has not been
  found.
- Hold repair adds 5,025 buffers, about 3,300 of them in the FF session,
  whose worst endpoints were SRAM inputs, since the SRAM groups lead too
  little (row P10). The top's own logic is 38,820 instances against the
  planned 15,000.
- The flow's final report predicts `signoff`'s worst setup at SS within
  18.4 ps (-241.3 against -222.9 ps, the same path), but reads hold at SS
  50.7 ps worse (-46.7 against +4.0 ps). No margin is stated in
  `doc/constraints.rst` yet, and the cause of the hold difference has not
  been traced.
- The flat scripts find 16 unannotated and 3,199 partly annotated
  drivers, the same counts as in the first complete run on a different
  layout. The count is close to the 8 x 403 lane signal pins, which
  suggests the nets that cross a lane's boundary, whose parasitics are
  split between the top's and the lane's SPEF. This has not been traced,
  and the figures stay as failures.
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
