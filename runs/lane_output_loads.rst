Lane output loads
=================

This run rebuilt the lane from the RTL with its output loads taken from the
ninth top layout and its output buffers sized for them. The top was not
rebuilt. The new lane was timed inside the ninth top, in the top's view and
flat, and the proposed top repeaters were tried on a copy of the ninth
top's final database.

Cause
-----

The lane SDCs loaded every output with 4 fF. The top's routed nets behind
the lane pins carry up to 25 fF and 3.9 kohm (``make lane-loads`` on the
ninth layout)::

   group       nets  cap med  cap max  res med  res max elmore max
   res_data    1048      7.3     17.8     1486     3019       37.7
   res_valid      8      6.9      9.2     1526     2424        9.8
   tri_ready      8     11.5     20.4     2789     3221       30.3
   scan_out      32     13.5     24.9     2380     3872       68.6

The ``scan_out`` ports had a second cause. The stitcher leaves each chain's
``scan_out`` buffer at the chain's tail, and on the closing lane the four
buffers sat near the lane's far edge, 93 to 153 um (Manhattan) from their
pins. The lane's own port net therefore carried 13.6 to 20.4 fF and 2.3 to
4.8 kohm, and the timing view lumped that net into the pin's capacitance
(20.41 fF on ``scan_out[0]``). Into 25 fF, ``scan_out[0]`` reached the
pin with 424 ps of slew. The 30.3 fF behind 4.05 kohm that the eighth record
gives for ``scan_out[28]`` is the reduced model of both parts together. On
the ninth layout the top's part of that net (``u_lane_5/scan_out[0]``) is
15.4 fF and 2.1 kohm.

Fix
---

``flow/scripts/lane_loads.py`` reads the top's final SPEF, adds the load
pins' capacitance from the SS Liberty, and writes
``constraints/cull_lane_loads.sdc`` with the largest load of each group.
Both lane SDCs read it in place of ``set_load 4``. The lane's placement
gives ``res_data`` ``BUFx6f`` and ``tri_ready`` ``BUFx12f`` output buffers,
keeps ``BUFx4f`` on ``res_valid``, and moves each ``scan_out`` buffer to its
pin as a ``BUFx12f``. Repair then buffers the chain's last net inside the
lane, where the lane's timing covers it::

   u_walk.g_slot[2].u_slot.value[36]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   94.5
   wire7204/Y (BUFx6f_ASAP7_75t_L)                                        39.5
   wire7203/Y (BUFx4f_ASAP7_75t_L)                                        40.9
   wire7202/Y (BUFx4f_ASAP7_75t_L)                                        35.9
   scan_out_buffer_0/Y (BUFx12f_ASAP7_75t_L)                              41.5
   scan_out[0] (out), 29.3 ps of slew at 25 fF

Every port buffer kept its size through repair (131 ``BUFx6f``, 5
``BUFx12f``, 1 ``BUFx4f`` in ``3_place.def``).

Results
-------

The lane passed sign-off (``signoff run signoff/cull_lane.toml -j 4``)::

   PASS  slack        30 of 30 items passed, 194 s
   PASS  sdc          20 of 20 items passed, 404 s
   SIGNOFF PASS cull_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - closing run
     - this run
   * - placement, worst setup slack at SS
     - +7.52 ps
     - +9.26 ps
   * - ``signoff`` setup, every mode and corner
     - +20.8 ps
     - +20.3 ps
   * - ``signoff`` hold, every mode and corner
     - +7.6 ps
     - +7.4 ps
   * - ``signoff`` utilization (target 60%, within one point)
     - 59.96%
     - 60.18%
   * - placed cells
     - 32,848
     - 33,029
   * - ``signoff`` power
     - 15.75 mW
     - 15.79 mW
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The views' clock to output was read in OpenSTA at the measured loads, with
a propagated clock and 15 ps of slew at ``clk``, as the latest pin of each
group at SS and the earliest at FF. The pin capacitance is the view's own,
which the top adds to its load.

.. list-table::
   :header-rows: 1

   * - group, load
     - closing view SS / FF
     - new view SS / FF
     - pin capacitance, closing / new
   * - ``res_data``, 17.8 fF
     - 297.4 / 147.1 ps
     - 313.4 / 144.8 ps
     - 5.26 / 1.99 fF
   * - ``res_valid``, 9.2 fF
     - 284.9 / 160.1 ps
     - 295.9 / 165.0 ps
     - 3.52 / 1.49 fF
   * - ``tri_ready``, 20.4 fF
     - 311.0 / 170.0 ps
     - 296.5 / 163.8 ps
     - 0.77 / 1.23 fF
   * - ``scan_out``, 25.0 fF
     - 315.9 / 170.5 ps
     - 372.2 / 190.4 ps
     - 20.41 / 0.21 fF

The closing view's ``scan_out`` arc was optimistic. The ninth top was timed
at SS in ``func`` with each lane's view and flat with each lane's netlist
and SPEF, as ``scripts/flat_design.tcl`` links them. On the 32 ports that
carry lane chains, the view read 24.1 to 96.6 ps more setup slack than flat
timing with the closing lane, and 1.4 to 3.2 ps more with the new lane.

.. list-table::
   :header-rows: 1

   * - setup slack at SS
     - view, closing lane
     - flat, closing lane
     - view, new lane
     - flat, new lane
   * - ``scan_out[28]``
     - +157.3 ps
     - +85.0 ps
     - +91.8 ps
     - +90.0 ps
   * - worst lane ``scan_out`` port
     - +102.7 ps
     - +51.2 ps (``scan_out[36]``)
     - +31.3 ps
     - +29.0 ps (``scan_out[30]``)
   * - worst path through ``res_data``
     - +174.1 ps
     - +170.1 ps
     - +162.3 ps
     - +158.1 ps

The top's repeaters (``flow/scripts/top_lane_repeaters.tcl``) were run on a
copy of the ninth top's final database, and nothing was saved::

   Lane repeaters: u_lane_0, 6 of 137 outputs
   Lane repeaters: u_lane_1, 133 of 137 outputs
   Lane repeaters: u_lane_2, 61 of 137 outputs
   Lane repeaters: u_lane_3, 136 of 137 outputs
   Lane repeaters: u_lane_4, 136 of 137 outputs
   Lane repeaters: u_lane_5, 136 of 137 outputs
   Lane repeaters: u_lane_6, 136 of 137 outputs
   Lane repeaters: u_lane_7, 137 of 137 outputs
   Lane repeaters: 881 inserted, loads up to 134.5 um from their lane pin

Each ``BUFx12f`` went 2.1 to 2.4 um from its pin, in the spine at
y = 216.97 um under the north lanes and y = 77.60 um over the south
lanes, and took all of the net's loads.

The script's reach was then raised to 100 um, at which the same database
holds 22 such outputs, most of them scan outputs, because the lane's sized
output buffers already drive the shorter nets. That setting was not run
on a database here.

What is left
------------

* The top was not rebuilt. The figures inside the ninth top come from a
  top that was repaired and swapped against the closing lane's views.
* The new lane's ``res_data`` arc is 16 ps slower at SS. On the worst pin,
  repair left the ``INVx1`` in front of the larger buffer, because the path
  meets its budget, and flat setup through ``res_data`` fell from
  +170.1 ps to +158.1 ps. The worst flat lane ``scan_out`` port fell from
  +51.2 ps to +29.0 ps, because each chain's last net now runs inside the
  lane from the tail to the pin.
* The repeaters were tried only on the final database, where the loads of
  a lane pin are the top's repair buffers. After global placement the loads
  are the retire and scan logic, usually farther away, so a top build may
  repeat more pins. Detailed placement of the 881 cells next to the lane
  edges was not run, so their final distance from the pins is not known.
* A top built with the repeaters gives the lanes loads of a stub and one
  ``BUFx12f`` input, and ``make lane-loads`` then lowers the loads. The
  port buffers chosen here were not revisited for that case.
* ``signoff/cull_lane.toml`` still requires at least 4 fF on every port, so
  sign-off does not hold the measured loads.
