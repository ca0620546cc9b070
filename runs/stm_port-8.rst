stm_port-8: same-edge sends in the pack stage
=============================================

The run took the partition from synthesis to detailed placement on the RTL
in which a full open word leaves on the same edge that its successor needs
the room (commit 78bd036). Before that change the pack stage waited one cycle
for such a word, and each AXI port took only 0.79 to 0.80 beats per clk_clus
cycle in the sustained workload. It now takes 1.000 on every port
(bench ``+test=workload``). The flow settings are those of stm_port-7, with a
typical view added to the partition's views.

.. image:: stm_port-8.png
   :width: 100%

What was run
------------

``make port-views port-report port-image`` on 4 threads.

.. code-block:: text

   stm_port report: die 110.160 x 54.000 um, core 5598.7 um2
   stm_port report: 18481 cells and 772 taps, 3203.6 um2, utilization 57.2%
   stm_port report: Vt SL     3821 cells, 20.7%
   stm_port report: func  slow setup WNS      1.75 ps  TNS        0.00 ps
   stm_port report: func  fast hold  WNS     14.62 ps  TNS        0.00 ps
   stm_port report: shift fast hold  WNS     -5.21 ps  TNS      -20.27 ps

Results
-------

Ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-7
     - stm_port-8
   * - Cells after synthesis
     - 17,055 (2,648 um2)
     - 18,937 (2,870 um2)
   * - Placed cells and taps
     - 16,706 and 740
     - 18,481 and 772
   * - Outline
     - 106.704 x 51.840 um
     - 110.160 x 54.000 um (2.04:1)
   * - Utilization
     - 57.5%
     - 57.2%
   * - SLVT share of placed cells
     - 21.9%
     - 20.7%
   * - Setup WNS, TNS, slow corner
     - -22.0 ps, -109.9 ps
     - +1.8 ps, 0
   * - Hold WNS, fast corner
     - +13.4 ps
     - +14.6 ps
   * - Shift hold WNS, fast corner
     - +14.8 ps
     - -5.2 ps (TNS -20.3 ps)

The second word mux of the pack stage added about 1,900 cells after
synthesis. The paths of stm_port-7 from ``drop_master`` into the encoder's
room computation, which were 22 ps short, meet timing in this run. The
report was read for the slack figures above only; the path list of this run
was not analysed further.

Not checked
-----------

The shift-mode hold miss of 5.2 ps at the fast corner is on the flow's
ideal clocks, before hold repair, which runs after the clock tree. No clock
tree, routing or sign-off timing was run for this database.
