kunzum_stm-19: the top on the partition of run stm_port-17
=========================================================

The top was rebuilt from synthesis on the partition of run stm_port-17 (RTL
of commit bc24f09), with the flow of release 1.0 and the top constraints of
commit 79acb48. The run took 8 threads, the level's default. To start an
hour earlier, it read partition views written from the routed partition
database before the partition's timing ECO (``5_4_route_plain.odb``, by the
view script of the flow into ``build/views_pre_eco``, ``make top-final
TOP_PORT_VIEWS=build/views_pre_eco``). The ECO changed 47 partition cells, and
the views in ``views/stm_port`` are those of the final partition database,
which sign-off reads. ``make signoff`` from a clean checkout builds the top on
the final views instead, so this run's layout is not the one that it repeats.

.. image:: kunzum_stm-19.png
   :width: 30%

The routed top before its timing ECO (``5_4_route_plain.odb``), fill cells
left out: the partitions (light blue) along the west edge, the SRAMs
(orange) east of the logic column.

Constraints
-----------

The first start stopped in the placement stage's chain stitching:

.. code-block:: text

   [ERROR FLW-0931] scan stitch: scan_in[0] has loads other than u_port0/scan_in[0]

Until the chains are stitched, each partition's scan_in pins hang on the
top's scan_in ports. The bound that had covered every clk_fab path into a
partition's clk_clus side covered that path too. Narrowed to the fabric reset
register, it left the path timed as a single-cycle crossing, and placement
buffered it, so the stitching found a second load on the port. The top
constraints now give the scan_in ports the same bound while no lockup latch
exists, and the run started again from the floorplan.

Flow
----

.. code-block:: text

   scan stitch: chain 7, scan_in[7] to u_port3/scan_in[1], 569 flops, lockups 1 (u_fab_mux\/u_cell to u_port3)
   cts: top clk_fab mean from 416.1 to 449.6 ps with 2 delay buffers, aim 454.1 ps
   cts: partition flops from 438.1 to 459.2 ps with 1 delay buffers, aim 454.1 ps
   kunzum_stm eco: before func  slow setup worst     7.0 ps,    0 failing endpoints
   kunzum_stm eco: before func  fast hold  worst     5.0 ps,    0 failing endpoints
   kunzum_stm eco: 76 cells new, resized or moved, 149 nets to route again
   kunzum_stm eco: after  func  slow setup worst     7.3 ps,    0 failing endpoints
   kunzum_stm eco: after  func  fast hold  worst    10.0 ps,    0 failing endpoints
   kunzum_stm eco: after  shift fast hold  worst    10.0 ps,    0 failing endpoints
   func slow: setup 44.6 ps (total 0.0 ps), hold 32.8 ps
   func fast: setup 275.2 ps (total 0.0 ps), hold 10.0 ps
   hold buffers 1038, 101.1 um2, 2.7% of the standard-cell area (3789.4 um2)
   clk_fab slow both levels     insertion  490.8 ps, skew  74.6 ps (partition flops at pin + 201.3 to 262.5 ps)

The final stage reads each corner alone. The ECO's router stopped after its
passes with 90 violations, the same count for its last 40 passes; in run
kunzum_stm-17 the sign-off routing check passed behind 53 such violations.
The clock figures above come from the flow's own placement-stage estimates
through the views (``final.clocks.txt``), not from flat timing.

What was not run
----------------

The sign-off of this run needs the partition's own whole run to have passed
first (the ``levels`` check), and that run had not finished when this record
was written. A partial sign-off ran instead (``signoff run
signoff/kunzum_stm.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,power,ir,goals,structure,crossings``):

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  sdc          24 of 26 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   ERROR goals        4 of 7 items passed
   figures: die_area_um2=42687 power_mw=139.27 setup_slack_ns=0.044551 hold_slack_ns=0.010025 die_aspect=0.66838

The ``sdc`` check is open on its ``tool:`` row, as in run kunzum_stm-16. The
goals check could not judge the three goals that take the bench's figures,
which this partial run did not measure; the four others passed. The
routing check found no violation behind the ECO router's 90. The partition
of run stm_port-17 is 0.864 um wider than that of run stm_port-14 (115.344 x
56.160 um), so the top's outline grew to 168.912 x 252.720 um (42,687 um2,
0.668), inside both goals. The static drop read 1.92% against 0.95% in run
kunzum_stm-16, inside the top's 2.5% share, and its cause was not looked
into. Clock-pin slew was 53.6 ps at the typical corner.

Not run on this layout: the whole sign-off, DRC, LVS, the equivalence and
RTL checks, flat timing, the clock tree through both levels, the top's
measurements, its scan shift simulation and the hand-off views.

Run kunzum_stm-20 built the top again on the final partition views, and its
sign-off ran whole.
