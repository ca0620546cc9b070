kunzum_stm-6: scan, clock trees and a first detailed route of the top
=====================================================================

The run took the top from synthesis through scan stitching, its own clock
trees, repair in both modes and global route to a first detailed route, on
the routed partition's views of run stm_port-10 (commit 3567fa1). Detailed
routing did not converge and was stopped, so the run has no GDS and no
sign-off run.

.. image:: kunzum_stm-6.png
   :width: 50%

The picture is the top after global route: the four partitions (blue) along
the west edge, the top's cells (by threshold voltage) in the logic column
and around the SRAM pairs (orange).

What was run
------------

``make top-cts top-route`` on 4 threads. The top's flops were swapped for
scan flops after the floorplan and stitched into eight chains, each through
a DLLx1 lockup latch into a partition chain. ``flow/kunzum_stm/cts.tcl``
built clk_fab with the SRAM clock pins hung on the register tree and the
partitions' clk_fab pins fed early by the insertion that their views give,
the divider as an early tap, clk_atb near the top's clk_fab mean, and
clk_apb and the four clk_clus roots.

.. code-block:: text

   cts: partition clk_fab insertion from its views, slow 201.67290 ps, fast 116.16473 ps
   clk_fab slow top flops        4177 sinks, arrival  427.4 to  469.1 ps, mean  448.1, skew  41.7
   clk_fab slow SRAM pins          32 sinks, arrival  446.3 to  466.3 ps, mean  457.9, skew  20.1
   clk_fab slow partition pins      4 sinks, arrival  216.7 to  224.8 ps, mean  220.8, skew   8.2
   clk_fab slow both levels     insertion  469.1 ps, skew  98.5 ps (partition flops at pin + 153.9 to 201.7 ps)
   cts: shift slow setup 1576.0 ps, hold 13.1 ps     (263 hold buffers for the shift mode)
   cts: func slow setup 0.8 ps, hold 11.9 ps
   cts: func fast setup 185.1 ps, hold 5.3 ps
   [INFO GRT-0018] Total wirelength: 361548 um      (overflow 0 on every layer)
   [INFO DRT-0199]   Number of violations = 40.     (iterations 5 to 12)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-5 (global route, no tree)
     - kunzum_stm-6 (tree, repair, global route)
   * - Scan
     - none at the top
     - 8 chains through the partitions, 8 lockup latches
   * - clk_fab insertion and skew, both levels, slow corner
     - not built
     - 469.1 ps and 98.5 ps (limits 595 and 100), from the tree's estimate
   * - Setup and hold, func, slow corner
     - +85 ps, -5.3 ps (ideal clocks)
     - +0.8 ps, +11.9 ps (propagated, placement parasitics)
   * - Hold, func and shift, fast corner
     - not timed
     - +5.3 ps and +4.6 ps
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - not routed
     - 40 after 12 iterations (M4 short, spacing and end-of-line)

Cause and next step
-------------------

The 40 violations lie on M4, the SRAMs' pin layer, and stayed at 40 through
the router's stubborn-tile iterations, so the route was stopped after 22
minutes. The top was then taken back to its floorplan with a changed
floorplan script, which had not reached routing when this record was
written. The next run must route clean before the top's GDS, views and
sign-off run can follow.

Not checked
-----------

The clock figures above are the flow's own, with placement parasitics and
the partition's insertion from its timing view. No extraction, sign-off
timing, flat timing, DRC or LVS was run on the top in this run.
