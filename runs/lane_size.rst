Lane size and the choice of TILES
=================================

The plan sized the lane at about 24,000 placed instances with ``TILES`` = 16.
The first synthesis of the lane showed that no value of ``TILES`` in the
accepted range reaches that size, so ``TILES`` was set to 8, the value that
comes nearest, and the plan was corrected.

Runs
----

All runs are ORFS synthesis (``make -f flow/flow.mk lane-synth``, flat,
``CORNER=WC``, LVT, RVT and SLVT) and the project's placement stages on four
threads. The RTL changed between runs, as the table says.

.. list-table::
   :header-rows: 1

   * - run
     - TILES
     - RTL
     - synthesized cells
     - synthesis area (um2)
     - placed instances
     - WNS at placement (ps)
   * - first synthesis
     - 16
     - first complete lane
     - 67,134
     - 8,649
     - not placed
     -
   * - first placement
     - 16
     - setup rewritten smaller
     - 41,865
     -
     - 46,210
     - -363.7
   * - 16 after the adder split
     - 16
     - 16-bit halves with a registered carry
     - 46,223
     - 5,920
     - 45,511 + 1,629 taps
     - -18.3
   * - 8, committed setting
     - 8
     - same as above
     - 33,266
     - 4,226
     - 31,630 + 1,208 taps
     - -1.1

From the synthesis report of the last run::

       33266 4.23E+03 cells
       Chip area for module '\cull_lane': 4225.808880

Diagnosis
---------

The slot values and the double-buffered start values, one 32-bit value per
edge and slot each, grow with ``TILES``. The queue, setup, walk control and
result packing do not, and they alone come to about 23,600 cells. So no
``TILES`` from 8 to 16 gives 24,000 placed instances, and 8 comes nearest.

Outcome
-------

``TILES`` defaults to 8 in ``rtl/cull_lane/cull_lane.sv`` and in
``flow/cull_lane/config.mk``. A lane sustains one triangle per 8 cycles for
boxes of at most 64 owned tiles, so the block sustains one triangle per cycle
up to 64 owned tiles. The lane is planned at about 33,000 placed instances
(plus taps), which is within the 48,000-cell ceiling of its limits. The block
is then about 8 x 33,000 + the top's own cells, well above the first estimate
of 207,000. The specification carries the corrected sizes.

Not checked here: clock tree, hold repair and routing, which add buffers.
