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

Sign-off
--------

The whole sign-off (``signoff run signoff/stm_port.toml --record -j 7``, at
commit 89a5f0a) gave SIGNOFF PASS on the final database, and its figures
stand in ``runs/signoff.csv``. It ran beside the top's run kunzum_stm-20.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS stm_port: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-14
     - stm_port-17
   * - Setup WNS, func slow
     - +3.8 ps
     - +2.1 ps
   * - Hold WNS, fast
     - +9.7 ps
     - +11.4 ps
   * - Worst slew
     - 0.253 ns
     - 0.255 ns
   * - Static drop, worst net
     - 0.21%
     - 0.18% (VSS, 1.26 mV)
   * - Power, workload
     - 7.219 mW
     - 7.404 mW
   * - Coverage, lines and branches
     - 100%, 198 of 199
     - 100%, 206 of 207
   * - Mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The coverage and mutant figures of the previous RTL come from the function
checks of run stm_port-16, a sign-off of the database of run stm_port-14. The
branch left uncovered is the ``else`` of the encoder's peel branch
(``rtl/stm_packer_encoder.sv``, line 350), which cannot be reached: the head
stage reaches that branch only while it holds a packet that does not fit an
empty word, which is the peel condition itself. The surviving mutants are 6,
16, 22 and 107, listed in the README.

The DRC deck ran on 36 of the partition's 72 windows and left 15,736
markers in 13 rules that stock blocks also break unjudged.
