kunzum_stm-16: clock gates and leaves legalized before balancing
=================================================================

The top was rebuilt from synthesis on the partition database of run
stm_port-14, with views written again from it: the fast view now takes each
output's clock-to-output arc from its earliest path. The tree stage
legalizes the trees before it measures them, sets leaf buffers that
legalization took away from their registers down among them again, delays
the clock gates to the mean of the ungated registers, and measures the
partitions' flops again after the top's mean is raised. The flow is that of
commit 49011dd. Its tree stage ran with a ``flow/kunzum_stm/cts.tcl`` that
differs from that commit's in the wording of one comment only, so the
stage's content stamp differs and a later ``make top-final`` in the same
build folder reruns the top from the tree stage. The run took 8 threads, the level's default.
Sign-off ran twice on the same database: the first run failed its clock
check only on the pending row of the clock misses, which no longer failed,
and the second, recorded, ran after that row was removed.

.. image:: kunzum_stm-16.png
   :width: 30%

Placement view of the run, the same as that of run kunzum_stm-15: the
partitions (blue) along the west edge, the SRAMs (orange) in the north and
south clusters east of the logic column.

Cause
-----

Run kunzum_stm-15 failed sign-off on the clock-pin slew of 15 registers of
``u_apb_regs/g_copy[1]`` (95.5 ps at the typical corner against 60 ps) and
on one port register of ``u_apb_regs/g_copy[0]`` 54.8 ps before the mean
(limit 46.9 ps). Its databases, read stage by stage, gave the cause. The
tree builder moves each clock gate to the middle of its registers. The
registers of these two copies lie partly in the north rows and partly along
the partitions' east edge, so both gates landed on the partition ``u_port0``
(at 98.9, 221.1 um and 102.2, 194.4 um in the tree stage's database), and
the builder's branch buffers at points over the partition too. The stage
measured and balanced the trees at those places, and the first legalization,
after the repairs, moved the gates 15 to 19 um and left two leaf buffers of
``g_copy[1]`` on the partition's east edge, 60 um from their registers in the
north rows. With placement estimates on the same databases, the copies'
registers came 27 to 37 ps earlier after the repairs than at the balancing,
and the ungated registers 13 ps earlier.

.. code-block:: text

   before the repairs  u_apb_regs/g_copy[0].u_gate/u_icg  mean 434.9 ps, ungated 459.8 ps
   after the repairs   u_apb_regs/g_copy[0].u_gate/u_icg  mean 407.8 ps, ungated 447.1 ps

Fix
---

.. code-block:: text

   cts: 11 leaf buffers set down at their registers, the farthest 91.2 um away; 0 farther than 15 um after legalizing
   cts: 2567 ungated clk_fab registers, mean 397.2 ps (slow)
   cts: u_apb_regs\/g_copy\[0\].u_gate\/u_icg registers from 361.2 to 391.1 ps with 2 delay buffers, aim 397.2 ps
   cts: 10 clk_fab clock gates delayed to the ungated register mean
   cts: top clk_fab mean from 413.8 to 461.1 ps with 3 delay buffers, aim 455.0 ps
   cts: partition flops from 431.7 to 452.9 ps with 1 delay buffers, aim 455.0 ps
   clock buffers 674, worst register clock pin slew 46.7 ps (u_fifo_ctrl3/count[70]$_SDFF_PN0_/CLK), slowest corner loaded

Legalized first, the earliest registers of copies 0 and 1 came 36 ps before
the ungated mean, and their gates got two delay buffers each. The partitions' flops had been compared with the goal before the
top's mean was raised; the delay buffers that took the register tree off
the root unloaded the clock mux, and the trunk to the partitions, still on
the root, came 31 ps earlier with them. Measured again, they got a delay
buffer of their own. After the repairs, with placement estimates, every
gated group lay within 12 ps of the ungated mean (the copies at 451.5 and
455.5 ps against 461.3 ps).

In the partition's views, write_timing_model takes each output's arc from
its latest path, and the top times hold at the fast corner on the fast
view. The view session now moves each fast output table by the lead of the
earliest path over the latest, taken without derates as the model is:

.. code-block:: text

   stm_port views: fast clock-to-output arcs from the earliest path: 150 arcs, moved -38.4 to -7.5 ps

The ECO changed 99 cells and took 12 minutes. Its session reads
``-149.7 ps`` of functional setup before and ``-35.6 ps`` after at the ATB
output clock gate's enable, a two-corner reading of clk_atb as in run
kunzum_stm-15; one corner at a time the final stage reads +16.7 ps.

Results
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  sdc          24 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed

The sign-off verdict is OPEN: 28 checks passed and the port-budget check of
the constraints stays open on its ``tool:`` row, tried again here with
signoff 1.6d. No check failed.

.. list-table::
   :header-rows: 1

   * - Check
     - kunzum_stm-15
     - kunzum_stm-16
   * - Sign-off verdict
     - FAIL (clocks), sdc open
     - OPEN (sdc on its ``tool:`` row)
   * - Clock-pin slew at the typical corner, limit 60 ps
     - 95.5 ps, 15 pins over
     - 54.0 ps, none over (``u_fifo_ctrl3/count[70]``)
   * - clk_fab port register from the mean, limit 46.9 ps
     - 54.8 ps (slow)
     - 31.0 ps (slow), 29.8 ps (typical), 30.6 ps (fast)
   * - Setup and hold WNS, sign-off
     - +29.9 ps (slow), +9.1 ps (fast), shift hold +10.0 ps
     - +16.7 ps (slow), +10.0 ps (fast), shift hold +10.0 ps
   * - Slew, worst pin
     - 0.295 ns
     - 0.302 ns (limit 0.32 ns)
   * - clk_fab through both levels (``make clock-tree``), slow and fast
     - 365.3 to 477.7 ps, skew 112.4 ps; skew 90.9 ps
     - 394.9 to 478.6 ps, skew 83.7 ps; 243.8 to 315.6 ps, skew 71.8 ps
   * - Flat timing (``make flat-sta``)
     - functional hold -0.6 ps at the fast corner
     - every mode and corner met: setup +9.4 ps (slow), hold +9.2 ps
       (fast), shift hold +10.0 ps (fast)
   * - AXI paths in flat timing
     - setup +71.5 ps (slow), hold +18.4 ps (fast)
     - setup +71.9 ps (slow), hold +18.6 ps (fast)
   * - Static drop, own share 2.5%
     - 0.82% VDD, 0.95% VSS
     - 0.82% VDD, 0.95% VSS (1.16% with the partition)
   * - Utilization, plain channels, SLVT share
     - 51.1%, widest 0.096 um, 16.9%
     - 51.1%, widest 0.096 um, 17.0%
   * - Hold buffers, share of cell area
     - 3.24%
     - 3.24% (SRAM pins 1.44%, scan chains 0.85%, other 0.68%, partition
       ports 0.25%, clk_fab to clk_atb 0.03%; fast corner)
   * - Power on the workload
     - 168.2 mW
     - 168.2 mW
   * - Scan select proof, scan shift simulation
     - proved, 8 chains
     - proved, 8 chains

The worst setup path at sign-off ends at an SRAM's write data
(``u_arbiter/grant[23]`` to ``u_bank3/u_sram1`` ``wdata_in[62]``), through
two of the hold buffers that the SRAM's hold requirement asks for, with the
SRAM's write clock 58 ps before the launching register's clock. The
partition ports' share of hold buffers rose from 0.12% to 0.25%, because the
fast view now gives their earliest arrival. Flat timing's functional setup
at the slow corner (+9.4 ps) is a path inside each partition
(``u_packer.u_encoder.head_onehot[12]`` to the payload words), which the
partition alone meets by +3.8 ps.

What was run
------------

``make top-final`` from synthesis, ``signoff run signoff/kunzum_stm.toml
--record`` (twice, as above), ``make flat-sta``, ``make clock-tree``, ``make
top-measure``, ``make ir-measure``, ``make proof-scan-select-top`` and
``make top-scan-sim`` on its databases. ``make flat-sta`` and ``make
clock-tree`` read a copy of the first sign-off run's netlist and extraction,
taken before the second run emptied its folder; the second run extracts the
same database again.
