stm_port-13: shift constraints that follow the tester, and a timing ECO
=======================================================================

The partition was rebuilt from synthesis with the fixes of the first full
pass (stm_port-12). The shift constraints now hold the inputs that the tester
holds, and leave out hold at the scan flops' D pins (the plan, Scan). The
flow sets a fan-out limit of 32 and aims 20% below the slew limit, the tree
builder keeps the levels alike on both sides of the clock gates, the shift
repair after the tree frees the clock gates from scan_en as sign-off does,
and a timing ECO on the routed database (``make port-eco``) comes before the
final stage. The run took 8 threads.

.. image:: stm_port-13.png
   :width: 50%

What was run
------------

``make port-views`` from synthesis, then ``signoff run
signoff/stm_port.toml --only timing`` on its final database.

.. code-block:: text

   stm_port cts: clk_fab 48 branches, arrival 269.7 to 302.3 ps, branch means 270.5 to 301.8 ps
   stm_port cts: scan_en held at 4673 pins at 1 and 0 at 0, free at 56 clock gate pins
   [INFO DRT-0199]   Number of violations = 0.
   stm_port eco: before func  slow setup worst   -14.5 ps,    4 failing endpoints
   stm_port eco: before shift fast hold  worst    -2.1 ps,    1 failing endpoints
   stm_port eco: after  func  slow setup worst     4.9 ps,    0 failing endpoints
   stm_port eco: after  func  fast hold  worst    11.3 ps,    0 failing endpoints
   stm_port eco: after  shift fast hold  worst    12.0 ps,    0 failing endpoints

The ECO's route
---------------

The ECO added 41 cells and resized 2 (2 slew buffers, 19 shift hold buffers
on scan paths, 20 functional hold buffers). Routed incrementally, only their
87 nets lost their wires, but the detailed router started from 1,105
violations beside untouched clock buffers and the rails on M1 and M2, and
stayed at 374 for 64 passes. Giving the router the floorplan's signal and
clock layers did not change that, nor did keeping two sites between the new
cells and their neighbours, which did stop one old flop's SE pin from losing
its access point. The partition's ECO therefore removes every net's wires
after the incremental global route and routes the whole block again from its
guides (``ECO_ROUTE_ALL``), as its first detailed route did. That route
ended with no violation, and the whole ECO took 71 minutes on 8 threads. The
top keeps the incremental route, which converged there in a trial on the
database of run kunzum_stm-12.

Results
-------

The partition after routing and the ECO is not usable. The sign-off command's timing
group (``signoff run signoff/stm_port.toml --only timing``) found 16 encoder
registers without a clock in both modes:

.. code-block:: text

   FAIL  constrained  14 of 19 items passed, 245 s
         fail clock/func: 16 register clock pins have no clock: u_packer.u_encoder.g_state[4].channel_q[0]$_DFF_P_/CLK, ...
   OPEN  slack        38 of 39 items passed, 105 s
         fail setup/func/SS: -0.007554 ns (at least 0), u_packer.u_encoder.head_onehot[12]$_SDFFE_PN0P_/QN to u_packer.u_words.pkt_word[9]$_DFF_P_/D; 1 of 9375 endpoints miss
   FAIL  electrical   13 of 14 items passed, 104 s
         fail pending/*: nothing fails under the pending row stm_port:electrical: remove the row

The clock pin of ``u_packer.u_encoder.g_state[4].u_channel_gate.u_icg`` is
unconnected from the tree stage on (``4_1_cts_trees.odb``), while it is on
clk_fab in ``3_place.odb``. The flow's own timing reports did not show it,
because a register without a clock has no path to fail. The one change to
the tree stage in this run was ``-balance_levels``, which is therefore taken
out of ``flow/stm_port/cts.tcl``. The partition must be rebuilt from its tree
stage, and its committed views stay those of run stm_port-12.

The rebuilt tree of run stm_port-14 left the same clock pin open without
``-balance_levels``. The cause is the builder's latency balancing, which
wired its delay buffer to only one of the two gates of that encoder state;
the tree stage now reconnects such a gate and stops on any open clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-12 (sign-off)
     - stm_port-13 (sign-off timing group)
   * - Setup WNS, slow
     - -17.0 ps on 9 endpoints
     - -7.6 ps on 1 endpoint
   * - Hold WNS, both modes
     - -26.9 ps (shift, fast)
     - +11.2 ps
   * - Slew over the limit
     - 53 pins (fast)
     - none
   * - Registers without a clock
     - none
     - 16
