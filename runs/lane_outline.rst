Lane at the 60% outline
=======================

The first complete run left ``cull_lane`` at 49.7% utilization, because its
outline was sized for a growth of 1.3 from synthesis and the lane grew only
1.115 (4,092.3 um2 synthesized, 4,562.9 um2 of cells and taps routed).
``lane_floorplan.tcl`` now sizes the core from the measured growth, rounds
the height to a row pair and the width to ten sites, and joins the followpin
rails with one V1 cut every 0.54 um. The lane was rebuilt with ``make
lane-final lane-views`` and checked with ``signoff`` in two runs: the whole
configuration, and then the checks that read the testbench once the bench
had been updated for the working-set change (``--only
bench,coverage,mutants,gatesim,power,ir``).

.. code-block:: text

   Core target 7604.9 um2, core 103.68 x 73.44 um, die 105.84 x 75.60 um
   PASS  routing      6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   PASS  ir           2 of 2 items passed
   figures: die_area_um2=8001.5 setup_slack_ns=0.02082 hold_slack_ns=0.007613
   FIGURE lane_utilization_pct 59.96 60 PASS

The first run of the whole configuration failed only the bench-based checks
(bench, coverage, mutants, gatesim, power, ir and record), because its bench
expected ``STATUS`` bit 9 clear. The second run passed all six of them.

The stock followpin array put 3,150 V1 cuts on each 113 um rail of the old
lane, 948,000 in all. At a pitch of 0.54 um a rail of the new lane has 192.
The lane's IR drop rose from 0.167% to 0.288% against its 0.4% share, with
the denser cells and the sparser cuts together.

.. list-table::
   :header-rows: 1

   * - figure
     - first complete run
     - 60% outline
   * - die
     - 115.56 x 83.16 um (9,610 um2)
     - 105.84 x 75.60 um (8,001 um2, goal at most 8,100)
   * - utilization (project's script)
     - 49.7%
     - 59.96%
   * - setup / hold slack
     - +15.2 / +6.7 ps
     - +20.8 / +7.6 ps
   * - IR drop (0.4% share)
     - 0.167%
     - 0.288%
   * - clock latency at SS (flops)
     - 146 ps
     - 126 to 161 ps, skew 35 ps
   * - cells
     - 32,806
     - 32,848
   * - SLVT share
     - 12.4%
     - 11.85%

The lane's clock tree meets the new 60 ps clock-path slew limit at SS with
no violator (``report_check_types -max_slew`` with the limit applied to the
routed lane and its SPEF). The lane's SDCs now carry that limit. The lane
has not been rebuilt with them, and since its tree already meets the limit
the rebuild in the next complete run is expected to give the same lane.

The growth from placement to the routed lane was 1.5% of cell area (4,466 to
4,534 um2), so the floorplan check now holds the placed lane to 57% to 61%
instead of the 48% to 56% that the first plan's growth gave.
