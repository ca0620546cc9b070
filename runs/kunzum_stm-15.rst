kunzum_stm-15: the top on the signed-off partition
==================================================

The top was rebuilt from synthesis on the views of run stm_port-14, with
the 2:3 outline and grid of run kunzum_stm-13 and the fixes found in the
trial runs of kunzum_stm-14: the ECO leaves hold at the divided clocks to
the tree stage's single-corner sessions, the tree stage delays clock gates
whose registers come early, and the functional constraints bound the scan
hops through the lockup latches. The ECO ran twice. The first pass left
shift hold at -77.8 ps on the enable of the ATB output clock gate, because
its functional setup repair had swapped the four hold buffers there for
faster cells. The ECO now repairs shift hold once more after the functional
repairs, and the second pass is the one recorded. The run took 6 threads.

.. image:: kunzum_stm-15.png
   :width: 30%

Placement view of the run: the partitions (blue) along the west edge, the
SRAMs (orange) in the north and south clusters east of the logic column.

What was run
------------

``make top-final`` from synthesis, then ``signoff run
signoff/kunzum_stm.toml --record``, ``make top-measure``, ``make
flat-sta``, ``make clock-tree``, ``make ir-measure``, ``make
proof-scan-select-top`` and ``make top-scan-sim`` on its final database.

.. code-block:: text

   cts: partition clk_fab insertion from its views, 225.0 ps slow, 140.7 ps fast
   cts: 4 clk_fab clock gates delayed to the register mean
   cts: before balancing, top clk_fab 396.8 to 455.4 ps, mean 424.4, partition flops at 470.0 ps, clk_atb mean 406.0 ps (slow)
   [INFO DRT-0199]   Number of violations = 0.
   kunzum_stm eco: before func  slow setup worst  -145.6 ps,    1 failing endpoints
   kunzum_stm eco: 78 cells new, resized or moved, 148 nets to route again
   kunzum_stm eco: after  shift slow hold  worst    13.4 ps,    0 failing endpoints
   func slow: setup 29.9 ps (total 0.0 ps), hold 30.9 ps
   func fast: setup 281.5 ps (total 0.0 ps), hold 6.7 ps
   shift fast: setup 1552.9 ps (total 0.0 ps), hold 10.1 ps

The ECO session's setup miss at the ATB output clock gate's enable
(-145.6 ps before, -11.5 ps after) is a two-corner reading: clk_atb, the
capturing clock, is derived from clk_fab by the divider, and one corner at a
time the final stage reads +29.9 ps for the whole top.

Results
-------

The sign-off command failed the top on its clock checks and left the
port-budget check open on its ``tool:`` row. Every other check passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 72 s
   FAIL  clocks       13 of 16 items passed, 1037 s
         fail port_skew/func/SS/clk_fab: 0.05482 ns (at most 0.046875), u_apb_regs/g_copy[0].master_en[4]$_SDFF_PN0_/CLK at 0.3655, mean 0.4203; 1 of 53 port registers over
         fail slew/func/TT: 95.517 ps (at most 60), u_apb_regs/g_copy[1].master_en[11]$_SDFF_PN0_/CLK; 15 of 4578 pins over
   OPEN  sdc          24 of 26 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL kunzum_stm (not signed off): 27 passed; failed: clocks; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Both clock misses lie in the configuration copies' gated branches, the
same trees whose early arrival sets the skew through both levels. The tree
stage delays such a gate by its placement estimate, and the estimate showed
neither the slew nor the full earliness of the routed leaves. The next run
must buffer these trees against their routed wires.

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - kunzum_stm-12
     - kunzum_stm-15
   * - Setup and hold WNS, sign-off
     - +16.4 ps, shift hold -36.6 ps
     - +29.9 ps (slow), +9.1 ps (fast), shift hold +10.0 ps
   * - Slew over 0.32 ns
     - 22 pins
     - none
   * - Static drop, own share 2.5%
     - 3.52% VDD, 2.91% VSS
     - 0.82% VDD, 0.95% VSS (1.16% with the partition)
   * - Die area and aspect
     - 42,311 um2, 0.763
     - 42,360 um2, 0.663
   * - Utilization, plain channels
     - 52.5%, widest 6.2 um
     - 51.1%, widest 0.096 um
   * - SLVT share
     - 15.8%
     - 16.9%
   * - Hold buffers
     - 8.42%
     - 3.24% (SRAM pins 1.42%, scan chains 0.94%, other 0.73%, partition
       ports 0.12%, clk_fab to clk_atb 0.02%)
   * - clk_fab skew through both levels, slow and fast
     - 106.4 ps, 80.3 ps
     - 112.4 ps, 90.9 ps
   * - Flat timing
     - setup -262.7 ps at the AXI inputs
     - every mode and corner met but functional hold at the fast corner,
       -0.6 ps on 1 path from ``u_port0/pkt_word[103]`` to
       ``u_fifo_ctrl0/word[103]``; AXI setup +71.5 ps (slow), +282.8 ps
       (fast)
   * - Scan select proof, scan shift simulation
     - proved, 8 chains
     - proved, 8 chains
   * - Power on the workload
     - 167.9 mW
     - 168.2 mW

The flat hold miss sits on a partition output, where the fast view gives the
latest clock-to-output only, so the top's own timing read that path a few ps
better than flat timing. Not run on this database: the hand-off views and
``make check-views``.
