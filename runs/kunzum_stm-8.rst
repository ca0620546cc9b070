kunzum_stm-8: the first whole sign-off run of the top
=====================================================

The run took the top from synthesis to GDS with the RTL that qualifies the
ATB flush request with the output enable, and with a new outline. The
outline now sizes the top region for the cells that routing leaves (1.37
times the synthesized area) and takes the height from the area once the
partition column and the SRAM row have set the width. The outer SRAM rows
stand at the north and south edges. The die is 179.712 x 235.440 um, 10.8 um
lower than in kunzum_stm-7.

.. image:: kunzum_stm-8.png
   :width: 50%

The picture is the routed top: the partition column (blue) along the west
edge and the SRAM pairs (orange), the outer rows at the die's edges.

What was run
------------

``make top-final`` on 8 threads, from synthesis to GDS in 26 minutes, then
``signoff run signoff/kunzum_stm.toml`` with every check.

.. code-block:: text

   outline: die 179.712 x 235.440 um, top region utilization 45.1%
   clk_fab slow both levels     insertion  449.4 ps, skew  92.8 ps (partition flops at pin + 153.9 to 201.7 ps)
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  equiv        5 of 6 items passed, 188 s
           fail macros: 20 of 3776 macro inputs differ from the synthesised netlist: u_bank5.u_sram0.u_macro/rclk, ...
   FAIL  rtl          4 of 6 items passed, 533 s
           fail registers: 4 of 4567 registers' next states differ from the RTL: u_atb_master.flush_req[0], ...
   FAIL  gatesim      12 of 24 items passed, 526 s
           fail final/test=directed: ... stream: nibble 25: OVF of master 165 while the current master is 6
   FAIL  slack        41 of 48 items passed, 196 s
           fail hold/shift/SS: -0.25479 ns (at least 0), u_atb_master/g_entry[0].data[14]$_DFF_P_/QN to u_atb_master/atb_data[14]$_DFF_P_/D; 163 of 11765 endpoints miss
   PASS  drc          3 of 3 items passed, 1000 s

Findings
--------

The synthesized netlist passes the testbench from every start, and the
final netlist fails every run. The clock-tree script hangs each SRAM's clock
pins on a buffer beside the nearest leaf of the clk_fab register tree, and
for six SRAMs that leaf lay behind a clock gate of the ATB beat buffer, so
those banks were clocked only while the gate was open. The equivalence and
RTL checks show the same 20 clock pins, and the power and drop checks could
not run, because their workload fails on the final netlist. The script now
takes only leaves that reach the root through repeaters.

The RTL check could not match the four flush request registers, because
synthesis re-encoded the flush state machine and its three state bits lost
their names. The state register now carries ``fsm_encoding = "none"``.

Shift-mode hold missed by up to 255 ps on the registers behind the ATB
output clock gate. With scan_en held at 1, OpenSTA passes no rising edge
through the ICGx1 cell, so the flow's shift-mode repair never saw these
paths. The repair sessions now hold scan_en at every load but the clock
gates, as the flat timing script does.

The other misses were small: the removal check into the clk_atb reset
synchronizer in shift mode (-10.7 to -20.5 ps), one functional hold at an
SRAM write data pin (-0.3 ps), clock slew at the fabric reset synchronizer
(89.1 ps against 60 ps at the typical corner), the port skew of one
``ts_north`` register (48.2 ps against 46.9 ps) and signal slew on 68 pins
(worst 0.391 ns). DRC, LVS, routing, the grid, placement, crossings,
constraints, coverage and the bench passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-7
     - kunzum_stm-8
   * - Die
     - 179.712 x 246.240 um
     - 179.712 x 235.440 um
   * - Detailed route violations
     - 0
     - 0
   * - Setup and hold, func, slow corner, flow's extraction
     - not read in one session a corner
     - +17.8 ps, +18.9 ps
   * - Hold, shift, slow and fast, flow's extraction
     - -35.1 ps, -20.7 ps
     - -68.7 ps, -31.4 ps
   * - Hold buffers
     - 2,565
     - 2,676, 6.7% of the standard-cell area
   * - Sign-off checks passed
     - not run
     - 20 of 32

Not checked
-----------

The layout measurements, flat timing, clock measurement and scan shift
simulation were not run on this database, because the SRAM clock fault made
it unfit for hand-off.
