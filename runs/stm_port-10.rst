stm_port-10: the first routed partition and its sign-off run
============================================================

The run took the partition from synthesis to GDS on the RTL that registers
the drop report and the FIFO levels at the edge (commit 23a02bb), with the
outline sized for the final cells and the clock trees traced through the
clock gates (commit 8d1d7eb). The partition's views for the top were
written from the routed database, and the whole sign-off ran on it.

.. image:: stm_port-10.png
   :width: 100%

Cells are filled by threshold voltage (RVT grey, LVT green, SLVT orange), the
M5 straps are blue and the pins red. The clk_clus logic is at the west, the
packer's words at the east.

What was run
------------

``make port-final port-views`` on 4 threads, then ``signoff run
signoff/stm_port.toml -j 6`` (every check), ``make port-measure`` and ``make
port-scan-sim`` on the final database.

.. code-block:: text

   stm_port floorplan: core 6059.8 um2 for 58%, die 0 0 114.480 56.160
   stm_port cts: clk_clus 9 branches, arrival 173.8 to 188.5 ps, branch means 175.9 to 185.3 ps
   stm_port cts: clk_fab 49 branches, arrival 272.2 to 307.3 ps, branch means 275.8 to 306.9 ps
   stm_port cts: after repair   worst slack max 6.66   worst slack min 12.01
   [INFO DRT-0199]   Number of violations = 11158.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   SIGNOFF FAIL stm_port (not signed off): 23 passed; failed: gatesim, slack, electrical, record

Detailed routing took 100 minutes on 4 threads. The first two iterations
left 1,734 and 1,637 violations, mostly end-of-line keep-out and spacing on
M2 to M4, and then fell to 57, 8 and 0. Global routing used M5 for only 7%
of its capacity, against 55% on M2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-8 (placed)
     - stm_port-10 (routed, sign-off)
   * - Outline
     - 110.16 x 54.0 um
     - 114.48 x 56.16 um (6,429 um2)
   * - Placed cells, cell area
     - 18,481, 3,204 um2
     - 19,617, 3,428 um2
   * - Utilization (cells and taps over the core)
     - 57.2%
     - 56.9%
   * - SLVT share
     - 20.7%
     - 15.4%
   * - Hold buffers
     - none yet
     - 476, 1.01% of cell area (scan chains 0.22%, ports 0.79%)
   * - Setup WNS, func, slow corner
     - +1.8 ps (ideal clocks)
     - -17.0 ps, 9 endpoints
   * - Hold WNS, func, fast corner
     - +14.6 ps (ideal clocks)
     - +9.2 ps
   * - Hold WNS, shift, fast corner
     - -5.2 ps (ideal clocks)
     - -26.9 ps, 88 endpoints; removal -5.3 ps, 2 endpoints
   * - Router violations, DRC
     - not routed
     - 0, DRC pass (36 of 72 windows)
   * - Power, workload
     - not run
     - 7.0 mW
   * - Mutants, coverage
     - 26 of 30, 100% and 99.0%
     - 27 of 30 and 19 of 20, 100% and 99.0%

The passing checks were lock, placement, size, structure, design, grid,
lvs, routing, crossings, parasitics, corners, coverage, bench, equiv,
constrained, clocks, exceptions, sdc, power, rtl, ir, drc and mutants. The
partition's static drop passed on its own grid. The scan shift simulation
on the final netlist passed on both chains.

Failures and their causes
-------------------------

Setup. Nine endpoints in the packer's word payloads miss by up to 17 ps.
The worst path starts at ``u_packer.u_encoder.head_onehot[12]``, whose
select fans out through ``place2965`` (BUFx24) to 113 loads, with 254 ps on
the next gate. Its launch register is on the free clk_fab branch at 275 ps,
and its capture register on the gated branch of ``g_word[8]`` at 217 ps.
The branches were within 31 ps of each other on the tree's estimate, but
lie 58 ps apart with extracted wires.

Slew. Up to 53 input pins at the fast corner, and 5 at the slow corner, see
more than the Liberty's 0.32 ns, all on that kind of high-fanout select net.

Hold in shift mode. 88 endpoints miss by up to 26.9 ps at the fast corner,
on the crossing FIFO's entries (clk_clus tree) into ``u_fifo.rd_data``
(clk_fab tree). The flow repaired shift hold after the tree, but with
scan_en held at 1 OpenSTA passes no rising edge through the ICGx1 clock
gates, so the flow saw the gated entries as unclocked and repaired nothing
there. The removal miss is ``clus_rst_n`` into ``u_clus_fab_sync`` in shift
mode.

Gate-level simulation. Every run stopped in the first clock cycles on the
assertion in ``stm_fifo_ctrl`` and the bench's atb_clk check, both of which
judge registers before the resets reach them from a random start.

Record. ``runs/signoff.csv`` had no row for the partition yet.

Fixes for the next run: an ECO stage on the routed database that splits
the high-fanout select nets, repairs slew and setup with extracted
parasitics, and repairs shift-mode hold with scan_en held only at the
non-gate loads, so that the gated registers keep their clock. The bench's
start-up checks and the RTL assertion need a qualifier for the time before
reset.

Not checked
-----------

DRC ran on 36 of the die's 72 windows, as the sign-off command draws them.
The views' clock-tree arcs give 154 to 219 ps of clk_fab insertion at the
slow corner from extracted wires, against 272 to 307 ps in the tree
builder's estimate. The top was not yet run on these views.
