kunzum_stm-7: the top routed clean
==================================

The run repeated kunzum_stm-6 with the die's east edge kept at least 1 um
clear of the last M5 strap of the power grid. In kunzum_stm-6 that strap's
vias down to the M2 rails crowded the ATB pins on M4 at the east edge, and
the 40 violations that the router could not clear lay there. The clock-tree
script and every other setting are those of kunzum_stm-6.

.. image:: kunzum_stm-7.png
   :width: 50%

The picture is the routed top with its fill: the four partitions (blue) along
the west edge and the SRAM pairs (orange) east of the logic column.

What was run
------------

``make top-floorplan`` to ``make top-route`` on 4 threads, then the flow's
final stage and GDS merge.

.. code-block:: text

   outline: die 179.712 x 246.240 um, top region utilization 40.5%
   cts: partition clk_fab insertion from its views, 177.8 ps slow, 102.9 ps fast
   clk_fab slow both levels     insertion  456.0 ps, skew  96.8 ps (partition flops at pin + 153.9 to 201.7 ps)
   clk_atb slow                   151 sinks, arrival  396.0 to  405.0 ps, mean  400.9, skew   9.0, +6.2 ps from the top clk_fab mean
   clk_apb slow                   251 sinks, arrival  170.6 to  174.3 ps, mean  172.9, skew   3.7
   cts: func slow setup 1.2 ps, hold 19.0 ps
   cts: func fast setup 202.1 ps, hold 5.5 ps
   cts: shift slow setup 1569.7 ps, hold 15.3 ps
   cts: shift fast setup 1666.9 ps, hold 7.7 ps
   [INFO DRT-0199]   Number of violations = 11495.  (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 7)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-6
     - kunzum_stm-7
   * - Die
     - narrower by up to 1 um
     - 179.712 x 246.240 um
   * - clk_fab insertion and skew through both levels, slow corner
     - 469.1 ps, 98.5 ps
     - 456.0 ps, 96.8 ps
   * - Setup and hold after repair, func, slow corner
     - +0.8 ps, +11.9 ps
     - +1.2 ps, +19.0 ps
   * - Hold after repair, fast corner, func and shift
     - +5.3 ps, +4.6 ps
     - +5.5 ps, +7.7 ps
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 40, stopped
     - 0

Measured on the final database
------------------------------

``make top-measure`` on ``6_final.odb`` with the flow's extracted parasitics:

.. code-block:: text

   MISS  utilization 46.7% (cells, taps and macros over 18438 um2 of core less the partitions), 5.3 points below the target of 52%
   MISS  u_bank0/u_sram1/u_macro    north core edge    23.970  ...  plain, over 10.0 um   (6 such channels)
   ok    SLVT share 15.4% of 27653 cells, limit 32%
   2565 hold buffers (instances hold*), 258.5 um2 of 3928.9 um2 of standard cells
     func  fast worst hold slack  -119.16 ps
     shift fast worst hold slack   -27.20 ps
   ok    hold buffers 6.58% of standard-cell area, limit under 10%

By cause, the hold buffers are 0.05% of the cell area on clk_fab to clk_atb
paths, 1.02% at SRAM pins, 1.09% on scan chains, 3.98% at the partition
ports and 0.44% elsewhere. The six plain channels over 10 um are the empty
strips between the outer SRAM pairs and the north and south core edges. The
hold miss of 119 ps at the fast corner appears only with extracted wires,
and its paths were not read before this record was written.

Not checked
-----------

The clock and timing figures are the flow's own, with placement parasitics
and the partition's insertion from its timing view. The top's whole sign-off
run (GDS written, 79 MB), its flat timing with both levels' extracted parasitics, the clock
measurement on extracted layouts, the top's hold-buffer split and the top's
scan shift simulation were not run on this database.
