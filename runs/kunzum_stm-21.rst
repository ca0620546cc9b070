kunzum_stm-21: supply straps in the SRAM pin channel
====================================================

The static VSS drop of run kunzum_stm-20 (1.97%, against 0.95% in run
kunzum_stm-16) was traced to the rows of the 10 um pin channel between the
SRAM pair and the east SRAM column. The regular M5 straps follow a 5.4 um
pitch from the die's west edge, and the SRAM columns are placed from its east
edge. At the outline of runs kunzum_stm-19 and kunzum_stm-20, 1.296 um wider
than that of run kunzum_stm-16, the channel's west VSS strap (151.44 to
151.56 um) ended 0.07 um short of the rows, which start at 151.632 um, so it
had no via down to their rails. Each SRAM clock buffer at the west end of the
channel, a BUFx16f_ASAP7_75t_SL at 151.74 um, was fed along 4.5 um of M1
and M2 rail from the next VSS strap at 156.84 um.

The top's grid now adds one M5 pair over each end of the channel's rows,
found from the placed rows (``pdn: SRAM pin channel rows from 151.632 to
159.462 um``), at 152.132 and 158.962 um. The run started again from the
floorplan, with the RTL, constraints and partition views of run
kunzum_stm-20. It took 8 threads, the level's default.

.. image:: kunzum_stm-21.png
   :width: 30%

The final top (``6_final.odb``, drawn by ``scripts/final_picture.tcl``), fill
cells left out: the partitions (light blue) along the west edge, the SRAMs
(orange) east of the logic column.

Flow
----

.. code-block:: text

   cts: partition clk_fab insertion from its views, 231.8 ps slow, 147.4 ps fast
   cts: top clk_fab mean from 400.2 to 447.6 ps with 3 delay buffers, aim 454.1 ps
   cts: partition flops from 438.3 to 459.4 ps with 1 delay buffers, aim 454.1 ps
   [INFO DRT-0199]   Number of violations = 0.
   kunzum_stm eco: before func  slow setup worst  -116.6 ps,    3 failing endpoints
   kunzum_stm eco: before func  slow slew  4 pins over the limit
   kunzum_stm eco: before func  fast hold  worst     3.6 ps,    0 failing endpoints
   kunzum_stm eco: 112 cells new, resized or moved, 219 nets to route again
   [ERROR DRT-1231] Pin u_atb_master\/g_entry\[1\].data\[105\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 569.

The first detailed route ended with no violation. Global routing had no
overflow. After it the enable of the ATB output clock gate
(``u_atb_master/u_out_gate/u_icg/ENA``) missed setup by 116.6 ps, and the
ECO mended it with four Vt swaps and one buffer.

The ECO first routed only the nets of its 112 changed cells. The router
stopped on DRT-1231 at a flop's scan enable pin, and the second attempt,
with that flop's nets stripped as well, kept 569 violations through all its
passes, most of them within 10 um east of the partitions' pins (shorts on
M2, M3 and M5). The stage did not fail on them. The top's ECO therefore now
routes every net again from its guide, as the partition's does, and the
stage fails when the router leaves any violation (``make top-eco``). The ECO
was run again on the same routed database:

.. code-block:: text

   kunzum_stm eco: every net's wires removed, 28614 nets to route from their guides
   [INFO DRT-0199]   Number of violations = 0.
   kunzum_stm eco: detailed route, 20 min
   kunzum_stm eco: after  func  slow setup worst     6.6 ps,    0 failing endpoints
   kunzum_stm eco: after  func  fast hold  worst     9.4 ps,    0 failing endpoints
   kunzum_stm eco: after  shift fast hold  worst     9.7 ps,    0 failing endpoints
   top-eco: the router left no violation
   func slow: setup 7.9 ps (total 0.0 ps), hold 27.3 ps
   func fast: setup 276.0 ps (total 0.0 ps), hold 9.4 ps
   hold buffers 1261, 121.3 um2, 3.2% of the standard-cell area (3796.7 um2)

The outline, pins and placements equal those of run kunzum_stm-20
(168.912 x 252.720 um).

Sign-off
--------

The whole sign-off (``signoff run signoff/kunzum_stm.toml --record -j 10``)
ran on this build, and its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 647 s
   OPEN  sdc          24 of 26 items passed, 648 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1337 s
   SIGNOFF OPEN kunzum_stm (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is OPEN on the port-budget check alone, which stays on its
``tool:`` row (tried again here, the same two AXI items). No check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-20
     - kunzum_stm-21
   * - Static drop, VSS and VDD
     - 1.97%, 0.92%
     - 0.96%, 0.87%
   * - Worst drop point
     - ``clkbuf_sram_15`` (152.3, 250.3 um), in the channel
     - ``clkbuf_sram_16`` (132.0, 250.3 um), west of the SRAM pair
   * - Setup WNS, func slow
     - +13.6 ps
     - +7.9 ps
   * - Hold WNS, func fast
     - +7.6 ps
     - +9.4 ps
   * - Hold WNS, shift fast
     - +10.0 ps
     - +9.7 ps
   * - Clock-pin slew, typical corner
     - 41.1 ps
     - 59.9 ps
   * - clk_fab port register from the mean, slow
     - 31.4 ps
     - 25.3 ps
   * - Power, workload
     - 168.9 mW
     - 169.0 mW
   * - Hold buffers, share of cell area
     - 3.17%
     - 3.20%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The drop is now inside the top's 2.5% share with more than half of it to
spare. The clock-pin slew is 0.1 ps inside its limit of 60 ps at the typical
corner, on ``u_stream_packer/acc[153]``. Its leaf net
(``clknet_leaf_29_clk_fab_root_regs``, one BUFx16f_ASAP7_75t_SL at 131.4 um)
drives 24 registers spread from 128.9 to 163.4 um in x, so it crosses the SRAM
pair, the weak spot of the tree stage that the README lists. Setup came out
5.7 ps below that of run kunzum_stm-20. Neither was repaired in this run.
