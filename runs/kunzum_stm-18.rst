kunzum_stm-18: wide clock leaves split
======================================

Trial run on the flow of run kunzum_stm-17, trial c, in a build folder of
its own, from the tree stage. It tried a cure for the clock-pin slew miss of
run kunzum_stm-17: after the leaf buffers are legalized, a leaf whose
farthest register lies more than 35 um from its buffer gets a second buffer
of the same kind on the same input net, which takes the half of its
registers along the longer side, and each buffer is set down in the middle
of its registers.

.. image:: kunzum_stm-18.png
   :width: 30%

The routed top of the run, fill cells left out, on the floorplan of runs
kunzum_stm-15 to kunzum_stm-17.

.. code-block:: text

   cts: clkbuf_leaf_18_clk_fab_root_regs split, 24 registers reached 51.1 um, 12 moved to clkbuf_leaf_18_clk_fab_root_regs_split
   cts: clkbuf_leaf_6_clk_fab_root_regs split, 24 registers reached 59.3 um, 12 moved to clkbuf_leaf_6_clk_fab_root_regs_split
   cts: 4 leaves split; 2 reach farther than 35 um after legalizing

The run routed and went through its ECO, which changed 118 cells and read
every mode met. The final stage, which times one corner at a time, then
found shift-mode hold missed at the fast corner:

.. code-block:: text

   func fast: setup 284.6 ps (total 0.0 ps), hold 1.8 ps
   shift fast: setup 1646.0 ps (total 0.0 ps), hold -12.2 ps
   Endpoint: atb_clk (output port clocked by scan_clk)   -12.2   slack (VIOLATED)

The split leaves moved the mean scan_clk arrival at the registers, against
which the forwarded ``atb_clk`` has its early bound in shift mode. The tree
stage delays ``atb_clk`` for that bound before the repairs. The ECO, which
reads both corners in one session, read shift hold met (+10.0 ps at the fast
corner), and only the final stage, one corner at a time, shows the miss. The
run was not signed off, and the leaf split is not in the flow.

.. list-table::
   :header-rows: 1

   * - Figure, final stage
     - kunzum_stm-17 trial c
     - kunzum_stm-18
   * - Worst register clock slew, tree stage estimate (slow)
     - 40.4 ps
     - 39.8 ps
   * - Functional setup (slow), hold (fast)
     - +36.5 ps, +9.8 ps
     - +29.3 ps, +1.8 ps
   * - Shift hold (fast)
     - +10.7 ps
     - -12.2 ps (``atb_clk``)
   * - Hold buffers, flow's count
     - 1,815 (4.4% of standard-cell area)
     - 1,910 (4.6%)

Not run: sign-off, flat timing, the clock and layout measurements. The
clock-pin slew after routing, which the split was meant to bring under
60 ps, was not measured. A next run would keep the split and bring the
forwarded clock's shift bound back after it, in the tree stage.
