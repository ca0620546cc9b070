stm_port-6: chains stitched by clock branch, and a first clock tree
===================================================================

The run went one stage further than the others, through clock tree
synthesis and the repair after it (``make port-cts``), in order to see what
the chain order costs in hold buffers. A first attempt built the tree on
the database of stm_port-5, whose chains are ordered by location alone. This
run then placed the partition again with the flops of each clock branch kept
together on the chains, and built the tree on that.

.. image:: stm_port-6.png
   :width: 100%

Hold buffers on the chains
--------------------------

Ordered by location alone, a chain stepped back and forth between the
ungated clk_fab tree and the 48 branches behind its clock gates, whose
arrivals differ once the tree is built. Hold repair on the SI pins stopped
at the resizer's buffer limit::

   final |  0 | 3702 |  0 | +8.1% | -18.304 | -1495.546 | u_packer.u_encoder.pre_differ[9]$_DFFE_PN_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The stitch now groups the flops of each tree by their clock net (one clock
gate, or the ungated root: 9 branches on clk_clus, 49 on clk_fab), orders the
branches by their centres along the bands, and the flops within each branch
likewise. The same repair then met its 12 ps margin::

   final |  0 |  506 |  0 | +1.1% |  12.003 |    0.000 | u_packer.u_words.g_word[4].payload_q[72]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - After the tree, flow constraints
     - By location
     - By branch
   * - Hold buffers
     - 3,702, limit reached
     - 506
   * - Their area
     - +8.1%
     - +1.1%
   * - Worst hold slack
     - -18.3 ps
     - +12.0 ps

Timing after the tree
---------------------

Read as sign-off reads the constraints, with propagated clocks and
placement parasitics (``make port-report`` on ``4_cts.odb``), the run gave
a functional setup WNS of -60.5 ps and a TNS of -6,371 ps at the slow
corner, again led by the ``drop_master`` paths into ``u_packer.u_encoder``
(-60.5 ps at ``head_room_data[3]``), and a hold WNS of 12.0 ps at the fast
corner. Utilization rose from 57.5% to 64.9% with the tree, the repair
and the hold buffers.

In shift mode, hold failed by up to 80 ps at the fast corner on the D pins of
the write pointer's synchronizer (``u_fifo.u_wr_sync.meta[0]`` to ``[3]``),
whose inputs come from the clk_clus tree while scan_clk reaches the
synchronizer through the clk_fab tree. With scan_en at 1 those flops take
SI, so the shift constraints now leave the hold of both synchronizers' D
pins unchecked. stm_port-7, which repeated this run, then read 12.0 ps of
shift hold slack at the fast corner.

Not checked in this run: insertion and skew against the targets, routing.
