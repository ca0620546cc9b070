stm_port-9: the first clock trees on the same-edge RTL
======================================================

The run built the partition's clock trees on the placement of stm_port-8 with
the project's own clock-tree script (``flow/stm_port/cts.tcl``) in place of the
flow's step, and repaired setup and hold against the built trees. It stopped
after the clock-tree stage, because the paths that failed called for RTL
changes. It ran on 4 threads with ``make port-cts``, three times as the
script changed, and once more on the RTL of the second change.

What was run and found
----------------------

The first script built each clock in a call of its own. A second
``clock_tree_synthesis`` in one session stopped in the builder's
characterization, and a build on a database that already held one tree
crashed, so both clocks were then given to one call with each clock's gated
nets listed under ``-clk_nets``.

.. code-block:: text

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023
   Signal 11 received
    2# cts::TritonCTS::forkRegisterClockNetwork(...)

With the trees built, repair left setup 38 ps short at the slow corner, and
every one of the 277 failing endpoints started at ``drop_master``:

.. code-block:: text

   stm_port cts: after repair
   worst slack max -38.30
   START 34 drop_master[*]
   END 12 u_packer.u_encoder.head_packet[*]

   drop_master[3] (in)          500.0 input external delay
   ... 14 cells ...             350.6 to u_packer.u_encoder.head_room_all[4]/D
   -38.3   slack (VIOLATED)

The partition's clk_fab inputs have half the period outside (the top's
register and the wire), and the encoder's decode of the drop report needs
most of a period after that. ``drop_valid`` and ``drop_master`` are now
registered at the partition's edge (commit b4ff32a). On that RTL the same
stage left -33.3 ps, now with every failing endpoint behind a ``fifo_busy``
bit and the word arbiter's eligibility logic. ``fifo_busy`` is registered at
the edge as well (commit 23a02bb). The bench passes all 21 items on both
changes, with the throughput and latencies unchanged.

The same database measured 61.9% utilization after the tree against 57.2% at
placement, over the 58% target by more than the 2-point tolerance. The
outline is now sized for the final cells (``PORT_GROWTH`` 1.10 in place of
1.01). Hold in shift mode was -31.4 ps at the fast corner on paths between the
clk_clus and clk_fab trees, which the flow's functional repair never sees,
so the clock-tree stage now repairs hold with the shift constraints too.

Finally the gated nets listed under ``-clk_nets`` each became a tree of
their own, balanced only against itself, so the AXI slave's free registers
reached 151 ps against 172 ps for the gated FIFO entries at the slow corner.
Port budgets count from the mean arrival, so that early capture cost the
``axi_wlast`` path 21 ps and left it -10.6 ps. Without ``-clk_nets`` the
builder traces each clock through its gates and balances them with the free
registers: the branch means then lie within 9.4 ps on clk_clus and 31 ps on
clk_fab.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-8 RTL, trees by gated net
     - drop report registered
     - both registered, trees through the gates
   * - Setup WNS after the tree's repair, slow corner
     - -38.3 ps
     - -33.3 ps
     - +6.7 ps (run stm_port-10)
   * - Failing endpoints
     - 277, all from ``drop_master``
     - 21 paths, all from ``fifo_busy``
     - none
   * - Utilization after the tree
     - not measured
     - 61.9%
     - see stm_port-10

Not checked
-----------

The figures are from the flow's own sessions with placement parasitics. No
routing or sign-off timing was run on these databases.
