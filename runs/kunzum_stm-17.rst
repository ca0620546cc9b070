kunzum_stm-17: partition views at the measured pin slews
========================================================

The partition's timing views were written again from the database of run
stm_port-14, with the slews that flat timing of runs kunzum_stm-16 and
stm_port-14 reads at the first loads behind the partition's pins. The views
of runs 12 to 16 took the slews of runs kunzum_stm-12 and stm_port-12, when
about 330 ps of hold cells sat on every AXI input and slowed its edges. The
clock pins' slews were within 1 ps of the old figures, but the median AXI
input had fallen from 36 to 12 ps at the slow corner and from 17 to 6 ps at
the fast corner.

.. list-table:: Slews at the partition's pins, flat timing of run kunzum_stm-16
   :header-rows: 1

   * - Pins
     - Slow, top driver and first load
     - Fast, top driver and first load
     - Views of release 1.0 (slow, fast)
   * - clk_clus
     - 14.5, 15.0 ps
     - 10.0, 11.1 ps
     - 14, 10 ps
   * - clk_fab, latest copy
     - 20.6, 24.7 ps
     - 14.8, 20.1 ps
     - 25, 20 ps
   * - AXI inputs, median of 484 first loads
     - 12.1 ps
     - 6.3 ps
     - 36, 17 ps

The new views took 15, 25 and 12 ps at the slow corner and 11, 20 and 6 ps
at the fast corner.

The new views move the partition's check arcs by up to 9.4 ps at the slow
corner and 4.0 ps at the fast corner. Sign-off of the partition on the same
database with the new views (run stm_port-15) gave SIGNOFF PASS with the
figures of run stm_port-14. The top was then rebuilt from synthesis on the
new views, with 8 threads, in three trials.

.. image:: kunzum_stm-17.png
   :width: 30%

The routed top of trial c, fill cells left out, on the floorplan of runs
kunzum_stm-15 and kunzum_stm-16, which this run kept.

Trial a: a register on a branch net
-----------------------------------

The tree stage's report showed one register with 164 ps of clock slew at the
slow corner (placement estimate), against 47 ps for the worst register of run
kunzum_stm-16. The tree builder had left ``u_fifo_ctrl3/count[34]`` on the
net ``clknet_3_0_0_clk_fab_root_regs``, which drives 13 leaf buffers over
63 um, with the register at its far end. The trial was stopped in detailed
routing. The tree stage of trials b and c hung each register that it found
on a net that also drives clock buffers on the nearest of those buffers.

.. code-block:: text

   trial a  clock buffers 657, worst register clock pin slew 163.9 ps (u_fifo_ctrl3/count[34]$_SDFF_PN0_/CLK)
   trial b  cts: u_fifo_ctrl3\/count\[34\]$_SDFF_PN0_ taken off clknet_3_0_0_clk_fab_root_regs onto clkbuf_leaf_106_clk_fab_root_regs, 3.7 um away
   trial b  clock buffers 654, worst register clock pin slew 40.4 ps (u_fifo_ctrl0/word[100]$_DFF_P_/CLK)

Trial b: the clk_fab mux's select
---------------------------------

Trial b routed and went through its ECO (func setup +8.0 ps at the slow
corner, hold +8.7 ps at the fast corner in the final stage). Sign-off failed
the electrical check on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_fab_mux/u_cell/B2 0.3473 ns (at most 0.32)

The tree stage sets the clk_fab mux down beside the partitions' clk_fab
pins, but the mux's select inverter ``u_fab_mux/u_inv`` stayed where global
placement had put it, at the north edge, with about 170 um of wire to the
mux. The repair steps left it. In run kunzum_stm-16 the inverter stood as
far away (at 70.9, 251.5 um) and stayed under the limit, so the margin had
been small there too. The sign-off run was stopped
after its layout checks. The tree stage of trial c set each moved mux's
select inverter down one row above the mux.

Trial c
-------

Trial c routed with no router violation. Its ECO changed 76 cells, met
setup and hold in both modes and left no pin over the slew limit. Its last
router pass ended with 53 cut-spacing violations on V4 and V6
(``Lef58CutSpacingTable``, on the ``ts_north`` nets among others), where run
kunzum_stm-16 ended with none; the sign-off routing check read 0 violations
and the sampled DRC passed. Sign-off
gave FAIL:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.675 ps (at most 60), u_fifo_ctrl0/word[106]$_DFF_P_/CLK; 2 of 4578 pins over
   OPEN  sdc          24 of 26 items passed
   FAIL  levels       0 of 1 items passed
        fail stm_port: no run of its own has judged this GDS; see 'signoff help levels'

The two registers over the clock slew limit hang on two leaves of the
clk_fab register tree in the logic column, each with 24 registers, whose
farthest register lies 51 and 59 um from the leaf buffer. The tree stage
estimates these wires on M5 and read 40.4 ps at the slow corner for the
worst register, so the builder's clusters of up to 50 um were taken as
safe. In run kunzum_stm-16 the longest leaf with 24 registers reached
41 um.

The levels check and the power figure failed for another reason: the
partition's sign-off (run stm_port-16, with the scan capture run) was
running at the same time and had emptied the folder that the top reads.
The levels check found no sign-off of the partition's GDS, and the power
check read no power for the partitions (139.5 mW for the macro, 28.9 mW
short). Sign-off of a partition must not run beside the top's.

.. list-table::
   :header-rows: 1

   * - Check
     - kunzum_stm-16
     - kunzum_stm-17 trial c
   * - Sign-off verdict
     - OPEN (sdc on its ``tool:`` row)
     - FAIL (clocks; levels, see above), sdc open
   * - Setup and hold WNS, sign-off
     - +16.7 ps (slow), +10.0 ps (fast), shift hold +10.0 ps
     - +36.5 ps (slow), +9.8 ps (fast), shift hold +10.0 ps
   * - Slew, worst pin
     - 0.302 ns
     - 0.320 ns (``ts_north[8]`` driver, limit 0.32 ns)
   * - Clock-pin slew at the typical corner, limit 60 ps
     - 54.0 ps
     - 61.7 ps, 2 pins over
   * - clk_fab port register from the mean, limit 46.9 ps
     - 31.0 ps (slow)
     - 36.3 ps (slow)
   * - Hold buffers, share of cell area (``make top-measure``, fast)
     - 3.24% (partition ports 0.25%)
     - 4.15% (partition ports 0.51%, SRAM pins 1.96%)
   * - Utilization, SLVT share
     - 51.1%, 17.0%
     - 51.3%, 16.6%
   * - clk_fab through both levels (``make clock-tree``), slow
     - 394.9 to 478.6 ps, skew 83.7 ps
     - 404.2 to 508.4 ps, skew 104.2 ps (limit 100 ps)
   * - AXI paths in flat timing (``make flat-sta``)
     - setup +71.9 ps (slow), hold +18.6 ps (fast)
     - setup +72.2 ps (slow), hold +20.6 ps (fast)

The partition ports' share of hold buffers doubled with the new views,
whose arcs at the partition's pins moved by up to 4.0 ps at the fast
corner. The
worst slew of the top is the inverter that drives ``ts_north[8]`` from the
north edge to all four partitions, 0.2 ps under the limit. No repair step
buffered that net.

The latest clk_fab sink through both levels is the lockup latch
``scan_lockup_1_3`` at 508.4 ps, 30 ps after the latest of run
kunzum_stm-16, and flat timing met every mode and corner.

Outcome
-------

The run did not close, and the flow and the partition's views went back to
those of release 1.0, which rebuild run kunzum_stm-16. What it found stays
open: the views of release 1.0 take the AXI inputs' slew at three times its
value in the routed top, their arcs move by up to 9.4 ps at the slow corner
and 4.0 ps at the fast corner when written at the measured slews, and the
top's own timing at the partition's pins is an estimate. Flat timing, which times the partitions'
registers directly, meets the AXI inputs by +71.9 ps (setup, slow) and
+18.6 ps (hold, fast) in run kunzum_stm-16. The tree stage also leaves two
kinds of weak spot that this placement exposed. The fixes of trials a and b and the leaf split of
run kunzum_stm-18 are described here and are not in the flow.

What was run
------------

``make port-views`` and ``signoff run signoff/stm_port.toml`` on the
partition's database (runs stm_port-15 and stm_port-16), then ``make
top-final`` from synthesis with the new views for trial a, and from the tree
stage for trials b and c, each with 8 threads. Trial b's sign-off was
stopped after its layout checks. On trial c: ``signoff run
signoff/kunzum_stm.toml --record`` (its row was not kept in
``runs/signoff.csv``, since the run did not close), ``make top-measure``,
``make top-check``, ``make top-scan-sim``, ``make proofs``, ``make
flat-sta``, ``make clock-tree`` and ``make ir-measure``; the last reads the
power figure that the concurrent partition sign-off left short, so its drop
figure is not given here. A second sign-off of trial c was stopped when the
flow went back.
