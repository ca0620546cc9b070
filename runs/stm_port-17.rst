stm_port-17: fabric reset taken on clk_clus edges
================================================

The partition was rebuilt from synthesis on the RTL of commit bc24f09, in
which the fabric reset reaches the AXI readies, the burst state and the write
pointer of the crossing FIFO only on clk_clus edges, and the read side of the
FIFO leaves its reset only after the write side has cleared its pointer. The
flow is that of release 1.0, and the constraints are those of commit bc24f09.
The run took 8 threads, the level's default, and ran beside the top's run
kunzum_stm-19, function checks of both levels and, for an hour, a CI run.

.. image:: stm_port-17.png
   :width: 50%

The routed partition before its timing ECO (``5_4_route_plain.odb``, drawn
by ``scripts/final_picture.tcl``), fill cells left out.

Cause
-----

Two faults of the previous RTL came from a fabric reset asserted while a
cluster port runs. The write pointer cleared only on a clk_clus edge, while
the read side left its reset on clk_fab a few cycles after the reset. With a
cluster clock slower than a reset of minimum length, no clk_clus edge fell
inside the reset, and the read side compared its cleared pointer with the old
write pointer and traced old writes again. The readies were gated by the link
reset itself, which ``u_link_clus_sync`` asserts at once, so they fell between
clk_clus edges, where a master that samples them later than the port's own
flops counts a beat that the port did not take.

Fix
---

``u_link_clus_retime``, a two-flop synchronizer on clk_clus, passes the link
reset on at clk_clus edges, and the readies, the burst state and the write
pointer take it from there. The read side waits until it has seen
``link_async_n`` released after the reset and then ``link_clus_n`` low and
high again, and reads as empty, also to the flush, while it waits. The
partition's fabric reset exception ends at the synchronizers' own pins, and
the two new clk_clus-to-clk_fab synchronizers are bounded to half a clk_fab
period.

Flow
----

.. code-block:: text

   stm_port floorplan: cells 2878.6 um2, scan swap +341.2 um2, growth 1.10
   stm_port cts: clk_fab 49 branches, arrival 273.4 to 311.8 ps, branch means 277.2 to 309.0 ps
   stm_port cts: clk_clus 9 branches, arrival 176.4 to 183.9 ps, branch means 177.7 to 182.6 ps
   [INFO DRT-0199]   Number of violations = 0.
   stm_port eco: before func  slow setup worst    -7.2 ps,   11 failing endpoints
   stm_port eco: 47 cells new, resized or moved, 95 nets to route again
   stm_port eco: detailed route, 179 min
   stm_port eco: after  func  slow setup worst     2.1 ps,    0 failing endpoints
   stm_port eco: after  func  fast hold  worst    11.4 ps,    0 failing endpoints
   stm_port eco: after  shift fast hold  worst    11.4 ps,    0 failing endpoints

The first detailed route converged to 0 violations in about 80 minutes. The
ECO's route of every net from its guides took 179 minutes and ten passes
(11,368, 2,111, 1,661, 128, 44, 21, 14, 12, 12, 0 violations), three times as
long as in run stm_port-14, its last passes on one thread. An incremental
route of the ECO's 95 nets alone, tried beside it in a copy of the build, was
still in its first pass after 30 minutes and was stopped.

The views were written from the final database (``make port-views``) and
copied to ``views/stm_port``. Their fast clock-to-output arcs moved by -53.8
to -6.8 ps to the earliest path (-38.4 to -7.5 ps in run stm_port-14).

The project's checks on the final database passed:

.. code-block:: text

   ok    utilization 57.1% (cells, taps and macros over 6112 um2 of core), 0.9 points below the target of 58%, limit 2 points either way
   ok    SLVT share 17.6% of 20125 cells, limit 32%
   ok    hold buffers 1.35% of standard-cell area, limit under 8%
   scan_sim: PASS, 2 chains

What was not run
----------------

The sign-off of this run had started and had not finished when this record
was written, so no figure of it stands here.
