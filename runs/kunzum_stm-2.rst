kunzum_stm-2: SRAM pairs upright in a row
=========================================

The run repeated kunzum_stm-1 with the pairs standing upright in a row in each partition's band:
the first macro of a pair in R0 with its pins facing west, its mirrored partner (MY) back to back
with it and its pins facing east. Pair one faces the logic column, the 10 um channel between the
pairs takes the two inner pin edges, and the east strip takes the last one. The partition was
still the placeholder of kunzum_stm-1. The run went from the floorplan through global route.

.. image:: kunzum_stm-2.png
   :width: 50%

Global route view of the run. No gcell overflowed, so no overflow is marked.

What was run
------------

``make top-grt`` with ``TOP_PORT_VIEWS`` on the placeholder, 6 minutes from the floorplan to the
end of global route on 4 threads.

.. code-block:: text

   outline: die 180.576 x 250.560 um, top region utilization 40.8%
   macros: u_bank0\/u_sram0\/u_macro R0 at 131.760 193.776, pins west
   macros: u_bank0\/u_sram1\/u_macro MY at 140.130 193.776, pins east
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              368833         66865           18.13%             0 /  0 /  0
   M3              466087        136328           29.25%             0 /  0 /  0
   M4              359328         48288           13.44%             0 /  0 /  0
   M5              391516         99192           25.34%             0 /  0 /  0
   M6              489390         44861            9.17%             0 /  0 /  0
   M7              739231         58975            7.98%             0 /  0 /  0
   Total          2814385        454509           16.15%             0 /  0 /  0

Every SRAM pin found an access point, and the router needed no extra iterations. The row needs
the die 11.2 um wider than the stack did, so the top region's utilization fell from 48.6% to
40.8%. The upright pairs are kept.

Results
-------

Figures of the global-routed database, clocks ideal, global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-1
     - kunzum_stm-2
   * - Die (um)
     - 169.344 x 250.560
     - 180.576 x 250.560
   * - Top cells, SLVT share
     - 23,957, 13.0%
     - 23,708, 9.9%
   * - Setup WNS / TNS (ps)
     - -2.9 / -5.1 (placed)
     - met / 0
   * - SRAM pins without access
     - 16
     - 0
   * - Global route overflow
     - not reached
     - 0
   * - AXI wire, mean and longest (um)
     - 5.2, 5.4
     - 5.2, 5.4
   * - AXI slack in / out (ps)
     - 447.8 / 312.6
     - 446.1 / 311.7
   * - trig_out slack (ps)
     - 252.7
     - 237.0

Two faults showed in this run. The hold multicycle path on the ATB handshake enable was counted
in clk_fab cycles, which put the hold check half an atb_clk period late and gave -859 ps of hold
slack. It now counts in the capturing clock's cycles (``-end``). The overflow check read the
congestion map with a pattern that did not match the router's ``bbox = (x, y) - (x, y)`` lines, so
it would have passed a congested run. Both were fixed before kunzum_stm-3, where the check also
changed to the router's final table. The check as it stands was then seen to fail on the placed
database of kunzum_stm-3 with the routing capacity closed over part of one SRAM pin edge
(all layers, 129.0 to 131.7 um by 198.0 to 212.0 um)::

   grt: overflow 15 (most in one gcell 2 horizontal, 2 vertical); map gcells at SRAM pin edges 12, in the west strip 0, elsewhere 0
   [ERROR FLW-0921] global route overflow of 15, see .../congestion.rpt

The placeholder partition had flat timing arcs, so the AXI and partition-pin slacks of this run
say nothing about the real partition.
