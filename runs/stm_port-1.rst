stm_port-1: first placement of the partition
============================================

The run took the partition RTL through synthesis, floorplan, scan swap,
global placement, chain stitching, placement repair and detailed placement
(``make port-place``), in 7.5 minutes on 4 threads. Synthesis gave 17,016
cells and 2,625 um2, of which 4,651 flops took a scan twin and 6 reset
synchronizer flops kept their asynchronous reset.

.. image:: stm_port-1.png
   :width: 100%

The picture shows the placed cells filled by Vt (RVT grey, LVT green, SLVT
orange), the M5 supply straps and the pins on M4. The clk_clus logic sits at
the west, and the packer fills the east two thirds.

Scan inputs timed in functional mode
------------------------------------

With ``scan_en`` held at 0, the SI pins still carry a setup check, so the
functional report timed the step from ``scan_in[0]`` (an east pin on
clk_fab) into the first flop of chain 0, which is on clk_clus, as a
synchronous crossing::

   stm_port report: func  slow setup WNS   -588.88 ps  TNS     -746.21 ps
   Startpoint: scan_in[0] (input port clocked by clk_fab)
   Endpoint: u_fifo.g_entry[1].entry_q[49]$_DFF_P_
   u_packer.u_words.g_word[0].payload_q[110]$_DFF_P_/SI  6501.38 6585.51  -84.13 (VIOLATED)

The second line is the lockup latch's step from the clk_clus tree into the
clk_fab tree. A false path would leave both steps unbounded, which sign-off
refuses, so the constraints now bound them with ``set_max_delay
-ignore_clock_latency`` of one clk_fab period and take hold to the shift
constraints. Read again with those constraints, the same database gave:

.. list-table::
   :header-rows: 1

   * - Functional, ideal clocks
     - Before
     - After
   * - Setup WNS, slow corner
     - -588.9 ps
     - -24.7 ps
   * - Setup TNS, slow corner
     - -746.2 ps
     - -73.2 ps
   * - Hold WNS, fast corner
     - 14.6 ps
     - 14.6 ps

Outline
-------

The outline was sized with ``PORT_GROWTH`` = 1.06 for repair, but placement
added only 1% to the area of the scan netlist, so utilization came out at
55.3% of the 5,420 um2 core. The factor is now 1.01.

Sign-off before routing
-----------------------

``signoff run signoff/stm_port.toml --early`` passed lock, placement,
constrained and exceptions, and failed sdc only because the configuration
has no ``[[timing.port]]`` entry for the budgets, drivers and loads. It also
asked for a driving cell on the clock ports, which the constraints now set
on every input, clocks included. The timing views are written without
drivers.

Not checked in this run: the clock tree, routing, and hold with propagated
clocks.
