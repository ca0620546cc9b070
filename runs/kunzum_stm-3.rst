kunzum_stm-3: the partition's own views
=======================================

The run took the floorplan of kunzum_stm-2 to the partition's own abstract and timing views, which
replaced the placeholder. The partition is 106.704 x 51.84 um, so the outline shrank to
171.072 x 235.440 um. The ATB and trigger pins moved from the die's middle to the gap between the
macro groups of u_port1 and u_port2, and the constraints gained the crossings and constants that
the real views showed. The run went from the synthesized netlist through global route.

.. image:: kunzum_stm-3.png
   :width: 50%

Global route view of the run. Orange boxes are the macros, blue the flip-flops, green the buffers,
grey other cells, red the top pins.

What was run
------------

``make top-grt`` on the views that the partition's flow wrote at 07:27 (a copy, so that the run
saw one version), 7 minutes from the database step of synthesis to the end of global route on 4
threads. Global placement took 76 s of it and pin access about 80 s.

.. code-block:: text

   outline: partitions 22126 um2, SRAMs 4494 um2, top cells 2973 um2
   outline: top region 14361 um2 at 52%, die 36487 um2, 156.0 x 233.9 um at 2:3
   outline: die 171.072 x 235.440 um, top region utilization 41.1%
   [INFO GRT-0096] Final congestion report:
   M2              369196         64640           17.51%             0 /  0 /  0
   M3              464869        128135           27.56%             0 /  0 /  0
   M5              394416        101110           25.64%             0 /  0 /  0
   grt: overflow 0 (most in one gcell 0 horizontal, 0 vertical); map gcells at SRAM pin edges 0,
        in the west strip 0, elsewhere 0

Cause and fix
-------------

With the real views, the first global route of this floorplan showed a setup WNS of -495 ps on
``scan_in[0] -> u_port0/scan_in[0]`` and -111 ps on ``port_reset_n[2] -> u_port2/fab_rst_n``.
Both end on partition pins whose arcs belong to clk_clus, because the partition's chains start on
clk_clus flops and its fabric reset enters a clk_clus synchronizer. The top had timed them as
clk_fab to clk_clus paths with the 62.5 ps between the two clocks' edges. They are now bounded as
asynchronous crossings (one clk_fab period, no hold check). The early check then showed that
``axi_bresp[0]`` and ``pkt_master[4]`` of every partition have no arc, because the partition
ties them low, and the constraints hold them at 0 by case analysis. The reverse bound, from the
clusters to clk_fab, matched no path and was dropped.

The same run counted the overflow from the router's congestion map, which can hold gcells from
before the router's last iterations (38 of them, with a usage of 65535 and no net) while its
final table shows none. The check now reads the final table.

Results
-------

Clocks ideal, slow corner for setup, fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Global route
   * - Setup WNS, worst path
     - +91.3 ps, axi0_wvalid to u_port0
     - +86.2 ps, u_arbiter/grant[35] to u_arbiter/after_last[3]
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS (before hold repair)
     - -5.3 ps
     - -5.1 ps
   * - Overflow
     -
     - 0
   * - AXI wire, mean and longest
     - 5.2 um, 5.7 um (axi0_wdata[0])
     - same
   * - AXI slack in / out, hold in
     - +91.3 / +522.6 / +296.6 ps
     - +90.3 / +521.8 / +296.9 ps
   * - trig_out slack, register to east edge
     - +266.0 ps, 46.5 um
     - +256.8 ps, 46.5 um
   * - Top cells, SLVT share
     - 23,869, 3,076.5 um2, 16.2%
     - same
   * - Static drop, VDD and VSS
     - 3.70% and 3.64% of 0.63 V
     - not run

Synthesis gave 22,173 cells of the top's own (4,578 flip-flops, 1,644 buffers, 2,973.4 um2,
22.3% SLVT). Placement sized and buffered them to 23,869 and 5,930 taps. The top region is
18,151 um2, of which the SRAMs and cells fill 41.7%.

The trigger output registers sit in the logic column, 46 um from the east edge, where
``trig_match`` arrives from the partitions, and still have 257 ps of slack to the 470 ps output
budget, so the column's place is kept. The clk_fab root mux sits at the north edge beside the
clock pin (117.1, 231.7 um) and the divider in the column at mid height (121.9, 121.0 um), next to
the ATB logic that it clocks, which leaves its clock pin free to become an early tap.

What is not known yet
---------------------

The static drop is the flow's own estimate with 2 mW for each SRAM and an assumed 30 mW for each
partition. It is over the top's 2%, and nearly all of it lies inside the partitions: the grid
analysis puts each partition's current on one node at the partition's centre, from which it runs
along the partition's own M5 pin stripes (3.9 ohm/um there) to the nearest M6 strap. The cells'
rails drop 1 mV and the SRAMs 6 mV. The sign-off drop, with the kit's resistances and the
partitions' own power, has not been run. No clock tree, hold repair, scan insertion or detailed
route was run, so the hold figures and the slack at the SRAM pins are those of ideal clocks.
