kunzum_stm-20: the top on the final partition views
===================================================

The top was built again from synthesis on the partition of run stm_port-17,
this time on the views of its final database (``views/stm_port``, equal to
those that ``make port-views`` writes, ``make top-final
TOP_PORT_VIEWS=views/stm_port``), so that the layout is the one that ``make
signoff`` repeats. RTL, constraints and flow are those of run kunzum_stm-19.
The run took 8 threads, the level's default, and ran beside the partition's
whole sign-off. It took 85 minutes to GDS.

.. image:: kunzum_stm-20.png
   :width: 30%

The final top (``6_final.odb``, drawn by ``scripts/final_picture.tcl``), fill
cells left out: the partitions (light blue) along the west edge, the SRAMs
(orange) east of the logic column.

Flow
----

.. code-block:: text

   cts: partition clk_fab insertion from its views, 231.8 ps slow, 147.4 ps fast
   cts: top clk_fab mean from 418.4 to 450.2 ps with 2 delay buffers, aim 451.3 ps
   cts: partition flops from 438.5 to 459.7 ps with 1 delay buffers, aim 451.3 ps
   [INFO DRT-0199]   Number of violations = 0.
   kunzum_stm eco: before func  slow setup worst    15.2 ps,    0 failing endpoints
   kunzum_stm eco: before func  fast hold  worst     3.1 ps,    0 failing endpoints
   kunzum_stm eco: 101 cells new, resized or moved, 198 nets to route again
   kunzum_stm eco: after  func  slow setup worst    13.6 ps,    0 failing endpoints
   kunzum_stm eco: after  func  fast hold  worst    10.0 ps,    0 failing endpoints
   kunzum_stm eco: after  shift fast hold  worst    10.0 ps,    0 failing endpoints
   func slow: setup 13.6 ps (total 0.0 ps), hold 33.3 ps
   func fast: setup 276.2 ps (total 0.0 ps), hold 4.3 ps
   hold buffers 1303, 121.1 um2, 3.2% of the standard-cell area (3816.8 um2)

The first detailed route and the ECO's route both ended with no violation
(the ECO's in 19 minutes, where run kunzum_stm-19's router stopped at 90).
The ECO's session, with both corners loaded, reads +10.0 ps of functional
hold at the fast corner. The final stage, one corner at a time, reads +4.3
ps, on the path from ``ts_value[12]`` to ``ts_north[12]``, the top's
timestamp input register.

The outline, pins and placements equal those of run kunzum_stm-19
(168.912 x 252.720 um).

Sign-off
--------

The whole sign-off (``signoff run signoff/kunzum_stm.toml --record -j 10``)
ran after the partition's had passed, and its figures stand in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  sdc          24 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN kunzum_stm (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is OPEN on the port-budget check alone, which stays on its
``tool:`` row (tried again here, the same two AXI items). No check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-16 (release 1.0)
     - kunzum_stm-20
   * - Setup WNS, func slow
     - +16.7 ps
     - +13.6 ps
   * - Hold WNS, func fast
     - +10.0 ps
     - +7.6 ps
   * - Hold WNS, shift fast
     - +10.0 ps
     - +10.0 ps
   * - Worst slew
     - 0.302 ns
     - 0.283 ns
   * - Clock-pin slew, typical corner
     - 54.0 ps
     - 41.1 ps
   * - clk_fab port register from the mean, slow
     - 31.0 ps
     - 31.4 ps
   * - Static drop, VSS and VDD
     - 0.95%, 0.82%
     - 1.97%, 0.92%
   * - Power, workload
     - 168.2 mW
     - 168.9 mW
   * - Die area and width over height
     - 42,360 um2, 0.663
     - 42,687 um2, 0.668
   * - Hold buffers, share of cell area
     - 3.24%
     - 3.17%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20

The worst VSS points all lie at x = 152.3 um, in the short rows of the
10 um channel between the two SRAM columns, at the SRAM clock buffers
(``clkbuf_sram_15`` at y = 250.3 um with 13.8 mV, then ``clkbuf_sram_3``,
``clkbuf_sram_9`` and ``clkbuf_sram_5``). The worst VDD point is
``clkbuf_sram_14`` (158.8, 250.6 um, 6.44 mV). The drop is inside the top's
share (2.5%), and the sum of both levels (2.15%, ``make ir-measure``) inside
3%. Each of these buffers is a BUFx16f_ASAP7_75t_SL that drives the two
clock pins of one SRAM and is placed at those pins. The outline is 1.296 um
wider than in run kunzum_stm-16, which moves the SRAM columns against the
top's 5.4 um strap pitch, but whether that is why these rows drop twice as
much as the worst point of run kunzum_stm-16 was not checked here. Run
kunzum_stm-21 found that the channel's west VSS strap ends short of the
channel's rows at this outline, and added straps there.

Project checks
--------------

.. code-block:: text

   ok    utilization 50.8% (cells, taps and macros over 16685 um2 of core less the partitions), 1.2 points below the target of 52%, limit 2 points either way
   26 plain channels, widest 0.096 um, limit 10 um
   ok    SLVT share 16.9% of 26610 cells, limit 32%
   ok    hold buffers 3.17% of standard-cell area, limit under 10%
   check_floorplan: PASS
   flat_sta: func slow PASS        setup +7.8 ps, AXI inputs setup +61.9 ps
   flat_sta: func fast PASS        hold +7.6 ps, AXI inputs hold +18.8 ps
   flat_sta: shift fast PASS       hold +10.0 ps
   clk_fab            19523      397.7      491.1     93.3        595      100  PASS
   clk_fab            19523      249.5      329.6     80.0        595      100  PASS
   proofs: top_shift PASS 0 1031
   proofs: top_func PASS 0 317
   scan_sim: PASS, 8 chains
   measure_ir: PASS

The clk_fab skew through both levels is 93.3 ps at the slow corner against
the limit of 100 ps (83.7 ps in run kunzum_stm-16). The partitions' own
clk_fab registers spread over 46.3 ps in it.
