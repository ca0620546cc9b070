kunzum_stm-10: SRAM clocks off the gated branches, clock cells set down
=======================================================================

The run repeated kunzum_stm-8 with three fixes from its sign-off run. The
SRAM clock pins hang only on leaves of the clk_fab register tree that reach
the root through repeaters. The flush state register keeps its bits
(``fsm_encoding = "none"``). The repair sessions in shift mode hold scan_en at
every load but the clock gates, so that the registers behind the ATB output
gate are timed and repaired.

.. image:: kunzum_stm-10.png
   :width: 50%

The picture is the routed top, drawn as in kunzum_stm-8.

The clock cells
---------------

The first try of these fixes (kunzum_stm-9) was stopped at the clock tree.
The new synthesis had let the global placer put the clk_fab mux 22 um east,
in an SRAM channel, and the clk_atb divider 32 um north of the partition
column. clk_atb then came 70 to 180 ps after the register tree, and the
balancing raised every clk_fab sink to meet it:

.. code-block:: text

   kunzum_stm-8   cts: before balancing, top clk_fab 331.2 to 374.8 ps, mean 355.1, partition flops at 400.2 ps, clk_atb mean 411.0 ps (slow)
   kunzum_stm-9   cts: before balancing, top clk_fab 345.7 to 374.1 ps, mean 358.4, partition flops at 429.5 ps, clk_atb mean 482.1 ps (slow)
   kunzum_stm-9   [WARNING FLW-0944] clk_atb can't land within 50 ps of the clk_fab mean (450.7 ps) under its limit

The divider's output had 14.4 fF on it and its inverter 8.8 fF, against 4.1 fF
and 0.7 fF in kunzum_stm-8, because the divider's other loads and its lockup
latch stayed where the placer had left them. The clock-tree script now sets
down the clk_fab mux, the divider with its output cells, its other loads and
its lockup latch at the middle of the partition column's east edge, and the
clk_atb mux halfway from there to the ATB output gate, before it builds the
trees:

.. code-block:: text

   cts: before balancing, top clk_fab 325.5 to 357.7 ps, mean 338.7, partition flops at 409.1 ps, clk_atb mean 423.3 ps (slow)
   cts: clk_atb mean at 409.5 ps, aim 402.0 ps, no delay needed

What was run
------------

``make top-final`` on 8 threads from the clock tree on, then
``signoff run signoff/kunzum_stm.toml --record`` with every check, and
``make top-measure`` and ``make top-scan-sim``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1060 s
   FAIL  slack        41 of 48 items passed, 172 s
           fail setup/func/SS: -0.1918 ns (at least 0), scan_lockup_2_8/Q to u_apb_regs/master_enable[28]$_SDFFE_PN0P_/SI
           fail hold/shift/SS: -0.051324 ns (at least 0), axi3_wvalid to u_port3/axi_wvalid; 169 of 11750 endpoints miss
   FAIL  ir           0 of 2 items passed, 502 s
           fail drop/VDD: 3.5163 % (at most 2), 24.6 mV at u_bank5/u_sram0/u_macro (161.806, 88.704)
   ok    utilization 52.5% (cells, taps and macros over 16498 um2 of core less the partitions)
   13 plain channels, widest 6.210 um, limit 10 um
   ok    hold buffers 8.41% of standard-cell area, limit under 10%

Findings
--------

Gate-level simulation, clocks and DRC now pass. Four checks fail. The only
setup miss is a scan chain's hop from a clk_atb lockup latch to an APB
register, which the functional constraints timed at clk_atb's edges; the
APB crossing bound of one clk_fab period now covers clk_atb too. Shift hold
misses by up to 51 ps on the partitions' AXI inputs and on scan hops,
because the last shift repair read placement parasitics; a shift hold repair
now follows global routing. Slew exceeds 0.32 ns on 49 pins of the long
configuration-copy nets, and repair_design now aims 20% below the limit. The
equivalence and RTL checks compared the partitions' scan_in pins, which the
RTL ties low, and ``[[inserted]]`` now holds them at 0 for the comparison
(run separately, equiv then passes). The static drop of 3.5% on VDD and
2.9% on VSS, at the SRAM column, stays open. The levels check fails until
the partition's sign-off runs again with this RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-8
     - kunzum_stm-10
   * - Sign-off checks passed
     - 20
     - 23
   * - clk_fab through both levels, insertion and skew, slow
     - 449.4 ps, 92.8 ps
     - 438.3 ps, 71.8 ps
   * - The same, fast
     - not read
     - 290.6 ps, 67.3 ps
   * - clk_atb mean, slow and fast
     - 391.6 ps, not read
     - 407.7 ps, 241.9 ps
   * - Worst shift hold, sign-off, slow corner
     - -254.8 ps (behind the ATB output gate)
     - -51.3 ps (AXI inputs)
   * - Hold buffers, share of the standard-cell area
     - 6.7%
     - 8.41%
   * - Top utilization, plain channels
     - not measured
     - 52.5%, widest 6.2 um

Not checked
-----------

Flat timing was not run on this database.
