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

![Placed top: eight lanes in two rows beside the spine, SRAM groups at the west end](runs/top_place.png)

The design is **not signed off**. Both levels are placed from the committed
scripts. Clock trees, routing, GDS and the full `signoff` run are not done
yet, so every layout target below is open.

## Targets and results

Figures come from commit `cc4dfd8` and the runs named in `runs/index.rst`.
Timing is at placement, with ideal clocks.

| target | limit | result | from |
|---|---|---|---|
| lane size | about 24,000 placed instances, `TILES` 8 to 16 | 31,630 cells + 1,208 taps at `TILES` = 8 (no accepted value reaches 24,000) | `runs/lane_size.rst` |
| top's own size | about 15,000 instances | 32,104 placed (about 28,530 synthesized) | `runs/top_place.rst` |
| setup WNS, lane, SS, 5% OCV, 27 ps | no worse than -44 ps at placement | -1.1 ps | `runs/lane_place.rst` |
| setup WNS, top | no worse than -44 ps at placement | +3.6 ps on register paths; -181 ps on at-speed `scan_en` paths that only the flow times | `runs/top_place.rst` |
| throughput, boxes up to 64 owned tiles | at least 990 triangles per 1,000 cycles | 1,000 (RTL, `+test=workload`) | testbench |
| throughput, boxes of 128 owned tiles | one result per 8 cycles per lane (500) | 500 (RTL, `+test=boxes`) | testbench |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 19 of 20, lane 30 of 30 and 20 of 20 | `signoff` mutants |
| SLVT share | at most 25% of instances | lane 15.9%, top 3.3% at placement | `runs/` |
| lane utilization | 60% on the final layout | 48.6% at placement | `scripts/check_floorplan.tcl` |
| channels between lanes | at most 12 um | 5.8 to 6.3 um | `scripts/check_floorplan.tcl` |
| credit return | at most 4 cycles after the pop | assertion in `rtl/tbr/tbr.sv`, 2 cycles by design | RTL assertion |
| hold, insertion delay, skew, port budgets, IR drop, DRC, LVS | the specification's | not run (no clock tree or routing yet) | |

## Open items and known weaknesses

- Both levels are larger than planned: no accepted `TILES` brings the lane
  to 24,000 instances, and the top's retire and fan-out registers take about
  twice the planned 15,000 (`runs/lane_size.rst`, `runs/top_place.rst`).
- The flow times `scan_en` at the core period because it leaves the input
  free for hold repair, and those paths to the lane pins miss by up to
  181 ps. Sign-off holds `scan_en` by case analysis in `func` and `mbist` and
  times it at 10 ns in `shift`. No scan shift simulation of the chains exists
  yet.
- One control mutant survives at the top: the BIST read enable stuck off in
  the last March step. Only a faulty SRAM shows it, and the testbench cannot
  inject one.
- Order holds only between core resets, and the merge waits (with
  `STATUS.STALL`) rather than skip when a number lost in a reset is followed
  by silence, so software must answer `STALL` with `COMMAND.SKIP` at the end
  of a stream (`doc/protocol_models.rst`).
- Placement leaves hold unrepaired and a few slew misses on placement
  buffers; both belong to the clock tree and repair stages still to come.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command,
which judges every check), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and
`rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench with mutants at both levels, the lane and top flows through placement, the early constraint checks, the floorplan and scan check, and the four-state reset simulation |
| `make model` | the Murphi protocol models (outside CI) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-views` | the lane's LEF and slow and fast Liberty views |

`.ci/run` calls `make ci`. Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derived sizes
- `doc/interface.rst`: ports, formats, registers and the outcome wherever
  requests meet
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/protocol_models.rst`: the Murphi models of the credit loop and merge
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
