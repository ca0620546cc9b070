kunzum_stm-12: the signed-off candidate of the first full pass
==============================================================

kunzum_stm-11 added three fixes to kunzum_stm-10: clk_atb's paths to and
from clk_apb get the APB crossing's bound, repair_design aims 20% below the
slew limit, and a shift hold repair follows global routing. A trial of
shift constraints that left the partitions' data pins without a hold check
was withdrawn, because the sign-off check of constrained ports then found
484 AXI ports without hold. kunzum_stm-12 repeated kunzum_stm-11 on the same
inputs from the clock tree on, and its final figures equal those of
kunzum_stm-11 to the picosecond. This is the run that the README's top
figures come from, on the RTL frozen at commit e4d58bb.

.. image:: kunzum_stm-12.png
   :width: 50%

The picture is the routed top: the partition column (blue) along the west
edge and the SRAM pairs (orange), the outer rows at the die's edges.

What was run
------------

``make top-final`` on 8 threads from the clock tree on, then
``signoff run signoff/kunzum_stm.toml --record`` with every check, ``make
top-measure``, ``make top-scan-sim``, ``make flat-sta`` and ``make
clock-tree`` on both levels' sign-off extractions (the partition's from run
stm_port-11).

.. code-block:: text

   cts: clk_atb mean at 409.5 ps, aim 402.0 ps, no delay needed
   cts: 1116 hold buffers for the shift mode
   [INFO DRT-0199]   Number of violations = 0.
   OPEN  slack        44 of 48 items passed, 70 s
           fail hold/shift/SS: -0.03661 ns (at least 0), axi3_wvalid to u_port3/axi_wvalid; 162 of 11750 endpoints miss
           fail output_hold/shift/FF: -0.013288 ns (at least 0), scan_clk to atb_clk; 1 of 236 endpoints miss
   OPEN  electrical   11 of 13 items passed, 69 s
           fail slew/func/SS: 22 pins over; worst _27964_/Y 0.3724 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 396 s
           fail drop/VDD: 3.5163 % (at most 2), 24.6 mV at u_bank5/u_sram0/u_macro (161.806, 88.704)
   SIGNOFF FAIL kunzum_stm (not signed off): 25 passed; failed: levels; open: ir, slack, electrical
   flat_sta: func slow FAIL: setup WNS -262.7 ps on 1123 endpoints
   flat_sta: shift slow FAIL: hold WNS -177.9 ps on 60 endpoints
   clk_fab            19508      346.1      452.5    106.4        595      100  FAIL
   scan_sim: PASS, 8 chains

The levels check failed because the partition's report said FAIL, for a
pending row that its first recorded run had made void. After the
partition's next run (stm_port-12, OPEN), a second whole run of the top on
the same database read ``SIGNOFF OPEN kunzum_stm (not signed off): 26
passed; open: ir, slack, electrical, levels``, with its figures within the
recorded row. ``make ir-measure`` then read 0.212% for the partition and
3.516% for the top, 3.728% together against 3%.

Flat timing
-----------

Flat timing reads both netlists with each level's sign-off SPEF and shows
what the partition's views hide. At the slow corner the AXI inputs miss
functional setup by up to 262.7 ps inside the partitions
(``axi3_awvalid`` to ``u_port3/u_axi.cur_addr[2]``), while the view-based
timing meets that path by 17.5 ps. The two read the AXI input budget from
different references. The constraints place each AXI input at the mean
clk_clus arrival at the registers, and the top alone has no clk_clus
register, so the top reads that arrival as 0 ps, while flat timing takes it
from the partitions' registers as 205.4 ps. The view itself counts the
partition's insertion once (the capture edge stops at the clk_clus pin at
43.3 ps and the setup arc of 192.5 ps carries the rest). The same path also
carries three HB4xp67 hold cells (about 330 ps at the slow corner) from the
functional hold repair after the clock tree, and it meets hold at the slow
corner by 135.9 ps. The budget's reference at the top and that repair are
open. In shift mode the cluster resets miss removal at the partitions' reset
synchronizers by up to 177.9 ps, which the views do not model.

Through both levels, clk_fab reaches the top's flops at 346.1 to 415.1 ps and
the partitions' flops at 401.4 to 452.5 ps, 106.4 ps of skew against 100 ps.
The tree balanced the partition pins to the insertion that the views give,
and the extracted partition trees come out later than that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-10
     - kunzum_stm-12
   * - Sign-off checks passed
     - 23
     - 25
   * - Worst setup, sign-off
     - -191.8 ps (scan hop into clk_apb)
     - +16.4 ps
   * - Worst shift hold, sign-off, slow corner
     - -51.3 ps
     - -36.6 ps
   * - Slew misses, slow corner
     - 49 pins, 0.383 ns
     - 22 pins, 0.372 ns
   * - Static drop, VDD and VSS
     - 3.52%, 2.91%
     - 3.52%, 2.91%
   * - clk_fab through both levels, tree estimate, slow and fast
     - 438.3 ps and 71.8 ps, 290.6 ps and 67.3 ps
     - 431.3 ps and 72.4 ps, 287.7 ps and 67.8 ps
   * - clk_fab through both levels, flat with sign-off SPEF, slow
     - not run
     - 452.5 ps, 106.4 ps
   * - Utilization, plain channels, SLVT, hold buffers
     - 52.5%, 6.2 um, 15.7%, 8.41%
     - 52.5%, 6.2 um, 15.8%, 8.42%

Not checked
-----------

No ECO ran on this database. The flat timing and clock results name the
paths above and were not repaired.
