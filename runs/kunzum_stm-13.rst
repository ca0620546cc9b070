kunzum_stm-13: outline at 2:3, AXI reference from the partitions, and the ECO's repair
======================================================================================

The top was rebuilt from synthesis with a new floorplan and constraints. The
outline is sized at the aspect of the specification's goal, and the SRAMs
stand east of the logic column in a north and a south cluster of three rows
(a back-to-back pair in each row, and a single macro at the east edge in the
two outer rows), with the ATB pins at mid height. M8 and M9 run at 10.8 um
with a pair over the east SRAM column, and each SRAM has straps of its own from its M4 stripes up to
M8. The AXI budgets count from the partition's clk_clus pin plus the mean
insertion of its timing view, and the shift constraints follow the tester
(the plan, Scan). The partition was read by the views of the stm_port-13
database before its ECO's final route. The run took 8 threads and was
stopped in the ECO's detailed route, so it has no final database and no
sign-off run.

.. image:: kunzum_stm-13.png
   :width: 50%

Placement view of the run: the partitions (blue) along the west edge, the
SRAMs (orange) in a north and a south cluster east of the logic column.

What was run
------------

``make top-eco`` from synthesis. Three ECO attempts stopped early: one on the
router's seed variable, which the top does not set, and two in the
parasitics estimator (segmentation fault in
``computeAverageCutResistance``) on the clock nets of a clk_fab balancing
edit, which was then taken out of the flow. The fourth was stopped in its
detailed route for lack of time.

.. code-block:: text

   outline: die 167.616 x 252.720 um, 42360 um2, aspect 0.663
   outline: top region 16643 um2, utilization 45.0% at synthesis, 51.6% after growth
   cts: before balancing, top clk_fab 397.2 to 457.5 ps, mean 429.3, partition flops at 424.7 ps
   cts: 1326 hold buffers for the functional mode
   [INFO DRT-0199]   Number of violations = 0.
   kunzum_stm eco: before func  slow setup worst  -113.7 ps,    1 failing endpoints
   kunzum_stm eco: before func  fast hold  worst   -96.5 ps,  285 failing endpoints
   kunzum_stm eco: clk_fab windows, top middle 390.3 ps, partitions' middle 400.1 ps, 104.8 ps skew (slow)
   kunzum_stm eco: repair func  slow setup worst     7.8 ps,    0 failing endpoints
   kunzum_stm eco: repair func  fast hold  worst    10.0 ps,    0 failing endpoints
   kunzum_stm eco: 3127 cells new, resized or moved, 4388 nets to route again

Results
-------

Figures of the ECO are the timer's in the ECO session, on the router's
extracted wires with placement estimates for the ECO's new nets, before the
ECO's own route. None is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-12
     - kunzum_stm-13
   * - Die
     - 179.712 x 235.440 um, 0.763
     - 167.616 x 252.720 um, 0.663
   * - die_area_um2
     - 42,311
     - 42,360
   * - Functional hold buffers after the tree
     - 1,903
     - 1,326
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Routed, before the ECO: setup, slow
     - +16.4 ps (sign-off)
     - -113.7 ps on 1 endpoint
   * - Routed, before the ECO: hold, fast
     - +0.7 ps (sign-off)
     - -96.5 ps on 285 endpoints
   * - Shift hold, before the ECO
     - -36.6 ps (sign-off)
     - +3.4 ps (fast), +29.1 ps (slow)
   * - Slew over the limit, before the ECO
     - 22 pins (sign-off)
     - 19 pins (slow), 10 (fast)
   * - After the ECO's repair, not routed
     -
     - setup +7.8 ps, hold +14.0 ps (slow) and +10.0 ps (fast), shift hold met, no slew over

Not done in this run: the ECO's route, the final stage, the GDS, sign-off,
the static drop of the new grid, flat timing and the clock measurement.
