First run towards release 2.1
=============================

This run built the top with the changes that follow release 2.0, up to the
stage named below, to judge them before a release run. It ran
``make signoff`` in a clean checkout beside the locked limits, with an empty
``build/``, and was restarted three times on the way (below). Its final
commit is ``0b922f1``. The lane is the closing run's lane (its sources did
not change until after that commit), rebuilt by the run's first start. The
lane's output loads, its sized output buffers and the top's lane repeaters,
which came later on the main branch, were not part of it.

Repeated route of release 2.0
-----------------------------

Before this run, ``flow/scripts/top_route.tcl`` routed the closing run's
``5_2_shift_ff.odb`` again at the flow's 14 threads, while the lane of this
run and other sessions loaded the 15 cores with 20 to 30 threads. Its pin
access and track assignment logs equal the closing run's apart from times,
and its violation counts equal the closing run's at every 10% step:

.. code-block:: text

   pass 0:  ... 11283, 11575 at 100%   Number of violations = 15609
   pass 1:  15609, 12566, 11434, 8889, 7902, 7725, 5422 at 70%

The kernel's out-of-memory killer stopped it at 70% of the second pass, at
14.4 GB, while other runs held the rest of the 48 GB. It was not started
again.

What the run tried
------------------

* ``axi_phase`` captured by a register beside its pin and carried to the
  clock gate by two more stages, with the derived budget of 180 ps and at
  least -5 ps. The register move after the route, the ``dont_touch`` of the
  input, the hold-buffer trim and the second full route that served the old
  register are gone.
* Every net with the trunk's rule (83 trunk, tap, feed and group root nets)
  laid on M6 and M7 by guides at the end of the global-route stage, in place
  of the one trunk net over the slew limit that release 2.0 laid after its
  ECO route.
* The swapped top timed in ``func``, ``mbist`` and ``shift`` at SS and FF
  before the final database.

Restarts
--------

* The first start stopped in the global-route stage with ``GRT-0116``
  (global routing finished with congestion) after the first clock slew
  round. The incremental routes only reroute the nets that the round
  touched, and could not clear the overflow on the new placement. A full
  route after the rounds cleared it in ten passes, and the stage now ends
  its slew rounds so (``8a9d150``).
* The second start stopped at the end of the same stage:
  ``no pin cell of net clock_root_gate_22 holds its driver``. The driver of
  that root lay just outside its own guide cell. The trunk script now takes
  the driver's row from the nearest pin cell (``d31fa98``).
* The third start pulled commits that change the lane, and was stopped
  during the lane's synthesis. The checkout was set back to ``d31fa98``, the
  dates of the sources that the set-back had rewritten with their old
  content were set back by hand, and ``make signoff`` resumed at the top's
  global route. ``signoff/tbr.toml`` then took the new ``axi_phase``
  budget (``0b922f1``), which no build stage reads.

Stages
------

Times are wall-clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - closing run (release 2.0)
   * - global route, first pass
     - 857,377 um, no overflow after 12 passes
     - 850,814 um, no overflow
   * - global-route stage, end (``func`` SS)
     - setup -105.9 ps (``scan_in[33]`` into lane 6), hold +4.50 ps
     - setup -17.9 ps, hold +5.01 ps
   * - hold buffers after the repair sessions
     - 3,363
     - 2,956
   * - first detailed route
     - 19,443 violations after the first pass, 71 after the last of nine
       (about 70 min)
     - 15,609, then 0 after eight (41 min)
   * - ECO at SS: flop target on the routed layout
     - 549.4 ps, 15 pads taken off, 49 added
     - 558.3 ps, 29 taken off, 18 added
   * - ECO at SS: setup after repair
     - +3.46 ps, no clock delays needed
     - -20.26 ps, then clock delays on 7 leaves
   * - ECO at SS: clock drivers over the 55 ps goal
     - 3 (``clock_trunk_west_2`` 64.7 ps)
     - 1 (``clock_trunk_west_2`` 57.7 ps)
   * - hold buffers after the ECO
     - 3,579
     - 3,148 in the final layout

Of the first route's 71 violations, 63 lie on M6: 24 shorts, 39 metal
spacing faults, 5 end-of-line keep-outs and 3 cut spacing faults in all.
69 of the 71 involve the roots of the clock gate groups beside the head tap
(``clock_root_gate_17`` to ``_27`` and ``_39``), all within x 65.5 to
103.5 um and y 134.0 to 137.8 um. Laid at three times the
minimum width on M6, these roots crowd where they leave the tap, as the
fifth layout's did when the router put them there (``fifth_layout.rst``).
The trunk and tap nets themselves route clean.

Trunk and taps alone
--------------------

A second top was then built from the first one's clock-tree database, with
the group roots left to the router and only the trunk, tap and feed nets
laid on M6 and M7 (26 nets), in a checkout of ``0b922f1`` with that one
change to ``flow/scripts/trunk_layers.tcl``, which later became
``6ae2e4d``. It ran the flow's rules from the global-route stage through
the swap stage and its timing in every mode, and was stopped before the
final database.

.. list-table::
   :header-rows: 1

   * - stage
     - trunk and taps alone
     - all 83 nets laid (above)
   * - hold buffers after the repair sessions
     - 3,457
     - 3,363
   * - first detailed route, violations per pass
     - 16,622, 2,125, 1,279, 66, 4, 4, 0 (38 min)
     - 19,443 to 71 after nine
   * - ECO at SS: flop target
     - 545.6 ps, 21 pads taken off, 39 added
     - 549.4 ps
   * - ECO at SS: setup after repair, hold
     - +2.98 ps, +12.32 ps
     - +3.46 ps
   * - ECO at SS: clock drivers over 55 ps
     - 3 (``clock_trunk_west_2`` 60.8 ps)
     - 3 (``clock_trunk_west_2`` 64.7 ps)
   * - hold buffers after the ECO
     - 3,534
     - 3,579
   * - ECO route, violations per pass
     - 16,746, 2,035, 1,448, 26, 1, 1, 0
     - not run
   * - swap stage: SLVT swaps
     - 23 cells on flat setup misses, none from the top's view, 23 kept
     - not run
   * - swap stage, top's view, ``func`` and ``mbist``
     - setup +7.18 ps at SS; hold -42.72 ps at FF, -20.56 ps at SS
     - not run
   * - swap stage, top's view, ``shift``
     - setup +842.40 ps at SS, hold +6.40 ps at FF
     - not run

``scripts/trunk_layers_report.py`` on that first route's DEF reads the
laid nets' wire on M6 and M7:

.. code-block:: text

   net                                       M1      M2      M3      M4      M5      M6      M7   M6+M7
   clock_tap_2_1                            0.0     1.8     2.2    20.9    14.1     0.0     0.0      0%
   clock_trunk_east_2                       0.0     0.1     0.2     0.8     0.1    79.9     0.0     99%
   clock_trunk_east_branch_2                0.0     0.4     0.1     0.1     0.0   111.7     0.0     99%
   clock_trunk_west_2                       0.0     6.6     5.8    19.3     3.0    63.9     1.0     65%

Of the trunk, tap and feed nets' 1,870.6 um of wire, 1,666.1 um (89%) lie
on M6 and M7, against 479.2 of 1,760.1 um (27%) in release 2.0's final
layout. ``clock_tap_2_1`` kept M4 and M5 although it was laid, most likely
because a repair session's incremental route rerouted it; this was not
traced.


What is left
------------

* The group roots stay on the router's layers, so the plan's wish to lay
  every root net on M6 and M7 is open (``tb/pending``).
* Neither top reached its final database before this record: no
  ``signoff``, boundary comparison, flat clock or timing check, flat IR or
  scan shift ran on them. The margin, hold-buffer and clock targets of
  release 2.1 are therefore not measured (``tb/pending``).
* Hold buffers rose from 2,956 to about 3,460 after the repair sessions,
  against the target of 1,500. The cause was not traced.
* After the ECO route the top's view misses hold at FF by up to 42.72 ps
  at 10 endpoints, all from ``u_filter.clip_edges_q`` into
  ``u_filter.out_data``, whose capture clock arrives 111.5 ps after the
  launch clock (405.6 against 294.1 ps). The ECO at SS added 39 padding
  buffers and timed their nets on placement estimates, and its FF session
  read hold +5.02 ps before the route; the routed padding nets are the
  likely cause, which was not traced. The swap stage reports this miss in
  every mode but repairs no hold, so the next run needs a hold repair on
  the routed parasitics after the ECO route, or padding timed on routes.
