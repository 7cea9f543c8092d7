Lane output buffer run
======================

This run is one ``make signoff`` from a clean checkout of ``90095f8`` with
an empty ``build/``, on a machine of 15 AMD EPYC cores, from 04:19 to
10:22. The checkout's parent folder holds the locked limits, so ``lock`` was
compared at both levels within the run. No stage was resumed or edited by
hand.

Cause
-----

The route size run (``runs/route_size_run.rst``) missed one figure of the
lane boundary check: setup at SS at ``u_lane_1/tri_ready`` read 356.3 ps in
the top's view and 345.9 ps flat, 10.3 ps of view optimism against the
10 ps margin, in every mode. The two paths agree to 1 ps up to the lane
pin. The difference lies in the next stage, the top's ``OA21x2`` that feeds
the lane's fan-out clock gate:

.. code-block:: text

          pin                              load      slew      wire      arrival
   flat   u_lane_1/output391/Y (BUFx12f)   18.58 fF  31.18 ps            704.66 ps
          _28542_/A2 (OA21x2)                        55.98 ps  15.82 ps  720.49 ps
   view   u_lane_1/tri_ready (cull_lane)   18.60 fF  30.97 ps            703.66 ps
          _28542_/A2 (OA21x2)                        42.32 ps  10.13 ps  713.79 ps

``write_timing_model`` gives a lane output the delay and slew of its driving
cell into the top's load. A lane wire between that cell and the pin is not
in the model, while flat timing sees its resistance drive the whole top
net. The placer had left ``output391`` 8.6 um above its pin, behind 384 ohm
of lane wire, and ``res_data[0]``'s buffer 16.7 um beside its pin, behind
422 ohm. Every one of the 1,064 lane outputs read more than 3 ps better in
the view, 91 of them more than 5 ps, and the largest differences follow
that resistance: ``res_data[0]`` 8.2 ps, ``res_data[48]`` 7.6 ps,
``res_data[12]`` 7.3 ps. The pin's load (18.6 fF) lies inside the view's
load index (5.76 to 368.6 fF), and the path agrees to 1 ps up to the pin
with the lane's derates applied, so neither the load nor the derates
explain the difference.

Fix
---

The lane's placement (``flow/scripts/lane_place.tcl``) now packs every
output buffer (``res_data``, ``res_valid``, ``tri_ready`` and ``scan_out``)
in pin order into the first row with room at its pin's x, after global
placement and before repair. Only the ``scan_out`` buffers were moved
before.

.. code-block:: text

   Placed 137 output buffers in 4 rows beside their pins

Placement slack, area and cell count did not change (setup +9.26 ps,
4,487 um2, 32,131 cells). The lane's routed output nets now carry at most
126 ohm of lane wire (median 90 ohm, ``tri_ready`` 93 ohm), against 422 ohm
(median 116 ohm) before.

Before the top was built, this run's lane was timed against the route size
run's top, whose lane pins and nets are the same, with
``scripts/boundary_timing.tcl`` in ``func``:

.. list-table::
   :header-rows: 1

   * - figure, ``func``
     - route size run's lane
     - this run's lane
   * - setup, lane outputs, SS
     - +10.3 ps, ``u_lane_1/tri_ready``
     - +5.1 ps, ``u_lane_1/tri_ready``
   * - setup, lane outputs, FF
     - +8.1 ps
     - +3.0 ps
   * - hold, scan pins, FF
     - +8.2 ps
     - +8.4 ps, ``u_lane_7/scan_out[1]``

The scan figure at FF is not a model error. The path leaves the lane for
the top's ``scan_out[37]`` port, and its arrival agrees to 1.1 ps in both
sessions. The rest is the difference between the two sessions' budget
references (286.1 ps in the view at a FIFO register, 295.5 ps flat at a
lane register), which the port's output delay counts from.

Results
-------

The lane was routed clean after five passes and ``signoff`` of
``cull_lane`` gave SIGNOFF PASS, 27 passed (setup +24.1 ps, hold +8.3 ps,
15.8 mW; +20.3 ps and +7.4 ps on the route size run's lane). The top's
first detailed route ended clean after nine passes (17,503 violations after
the first), the ECO at SS set the flop target at 540.3 ps and left setup at
+2.06 ps, and the ECO route ended with one violation after nine passes. The
hold sessions after it left +5.02 ps at FF in ``func`` and ``shift``. The
route repair upsized 11 clock drivers, laid eight clock nets on M6 and M7,
repeated five signal nets, repaired hold again and routed every net, clean
after twelve passes. Hold at FF then read -0.38 ps, and the threshold
swaps kept one register pairing for it (``u_filter.out_data[193]`` to RVT,
``u_filter.clip_edges_q[137]`` to LVT) and needed no SLVT swap. The flow's
final report gives setup +6.72 ps and 3,445 hold buffers.

``scripts/signoff_steps.sh`` ran every sign-off step:

.. code-block:: text

   signoff: signoff-cull_lane passed at 09:04:01
   SIGNOFF PASS cull_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: handoff passed at 09:24:21
   signoff: scan-shift passed at 09:36:00
   signoff: signoff-tbr passed at 09:59:56
   SIGNOFF PASS tbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-ir passed at 10:12:31
   signoff: ir-maps passed at 10:13:18
   signoff: own-checks passed at 10:16:05
   signoff: formal passed at 10:21:47
   signoff: handoff-power passed at 10:21:48
   signoff: finished with status 0

``make signoff`` therefore ended with status 0, and the design is signed
off at ``90095f8``. ``lock`` passed at both levels (3 of 3 items).
``--record`` rewrote ``runs/signoff.csv`` with this run's figures. The
hand-off's view check passed at both levels and corners, all 40 scan
chains shifted (longest 1,152 flops), flat IR read 1.620% on VDD and
1.389% on VSS, and the credit and merge proofs passed. The bad cases of
the hand-off, scan shift, own checks, flat IR and formal steps failed as
planted.

.. list-table::
   :header-rows: 1

   * - figure
     - route size run
     - this run
     - from
   * - lane boundary, setup at lane outputs, SS
     - 10.3 ps at ``u_lane_1/tri_ready`` (missed)
     - 5.0 ps at ``u_lane_1/tri_ready``
     - ``scripts/boundary_timing.tcl``
   * - lane boundary, worst figure of any class
     - 10.3 ps
     - 8.7 ps, setup at FF at ``u_lane_7/scan_in[0]``
     - ``scripts/boundary_timing.tcl``
   * - top setup, SS
     - +9.6 ps
     - +6.7 ps, ``u_filter.clip_y0_q[1]`` into the filter's record clock
       gate
     - ``signoff`` slack
   * - top hold, FF
     - +0.15 ps
     - +2.3 ps, ``u_fanout.g_column[0].lane_q[0]`` into the scan input of
       ``u_filter.clip_edges_q[6]``
     - ``signoff`` slack
   * - worst signal slew, SS
     - 278.4 ps
     - 272.7 ps
     - ``signoff`` electrical
   * - flat insertion delay and skew, SS
     - 582.7 ps, 73.0 ps
     - 576.3 ps, 58.9 ps
     - ``scripts/flat_clock.tcl``
   * - clock-path slew, SS
     - 59.1 ps
     - 53.4 ps at ``clock_leaf_u_fifo_2_u_sram_0_u_macro/Y``
     - ``scripts/flat_clock.tcl``
   * - flat setup at SS, hold at FF
     - +5.0 ps, +0.2 ps
     - +6.7 ps, +2.3 ps
     - ``scripts/flat_timing.tcl``
   * - top IR drop, VDD and VSS
     - 1.316%, 1.278%
     - 1.339%, 1.278%
     - ``signoff`` ir
   * - flat IR drop at 1.25 times the workload power
     - 1.569%, 1.402%
     - 1.620%, 1.389%
     - ``scripts/flat_ir.tcl``
   * - hold buffers
     - 4,349
     - 3,445
     - flow's final report
   * - lane utilization, SLVT share flat
     - 60.18%, 10.90%
     - 60.16%, 11.01%
     - ``scripts/check_layout_targets.tcl``

The flat clock, flat timing and boundary checks passed in all 21 sessions,
every mode at SS and FF (and TT for the clock). The clock-path slew now
meets the 54 ps target of ``tb/pending``, whose row is removed, and so is
the boundary row. Setup (+6.7 ps against +15 ps), hold (+2.3 ps against
+5 ps), the hold buffers (3,445 against 1,500) and the flat insertion
delay (576.3 ps against the spec's build target of 570 ps) still miss
their targets; the last is now listed in ``tb/pending`` as well.

The largest boundary figure is now at a scan input at FF, 8.7 ps within
the 10 ps margin (6.6 ps on the route size run). The path starts at the
top's ``scan_in`` port, whose input delay counts from each session's budget
reference, as at the scan output above; that was not traced further.

