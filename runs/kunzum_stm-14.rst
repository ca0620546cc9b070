kunzum_stm-14: trial tops on the stm_port-12 partition
======================================================

While the partition was rebuilt (run stm_port-14), the top was run three
times on the partition database of run stm_port-12, each on 4 threads, to
try the ECO and the tree stage on the 2:3 floorplan before the final run.
Trial a used the flow of commit 9e0d5cd and the committed views of
stm_port-12. Trials b and c used views written again from the stm_port-12
database by the corrected view writer (commit 33a825f), with the ECO of
commit 2a7933d. Trial c added the functional bound on the lockup hops
(commit a3066c0) and the tree stage's delay of early clock gates (commit
9233891). None of the three was signed off, since the top's sign-off reads
the views and the GDS of the rebuilt partition.

.. image:: kunzum_stm-14.png
   :width: 30%

Placement view of trial c: the partitions (blue) along the west edge, the
SRAMs (orange) in the north and south clusters.

Hold at the divided clocks in the ECO
-------------------------------------

Trial a routed with no violation in 41 minutes. Its ECO session, with both
corners loaded, read hold misses that sessions of one corner do not show:

.. code-block:: text

   kunzum_stm eco: before func  slow hold  worst   -60.2 ps,   33 failing endpoints
   kunzum_stm eco: before func  fast hold  worst  -101.8 ps,  280 failing endpoints
   [INFO RSZ-0032] Inserted 2991 hold buffers.
   kunzum_stm eco: 3070 cells new, resized or moved, 4250 nets to route again

The same routed database and extraction, read one corner a session, met
hold at both corners (worst +7.3 ps fast, +22.8 ps slow). With both corners
loaded, every failing endpoint was a clk_atb register, an atb_clk output or
the clk_atb reset synchronizer, and the clk_atb capture path at the fast
corner carried the slow corner's delays up to the divider (65.5 ps for the
divider register's clock to output, against 30.5 ps alone). The 2,991
buffers moved 3,070 cells, raised the wire length by 12%, and the ECO's
incremental global route ran for over 30 minutes, as in run kunzum_stm-13.
The ECO now leaves hold to and from clk_atb and atb_clk to the tree stage,
which repairs them one corner at a time, and the final figures check them
the same way. In trial b the ECO changed 96 cells, its global route took 3
minutes and the whole ECO 12.

Lockup latch ahead of the divider
---------------------------------

After the ECO of trial b, one functional setup miss was left:

.. code-block:: text

   Startpoint: scan_lockup_3_9 (negative level-sensitive latch clocked by clk_fab)
   Endpoint: u_atb_div/phase$_SDFF_PP0_
   -3.4   slack (VIOLATED)

The latch is launched at the falling edge by a late leaf of the register
tree (468 ps) and the divider's register captures at the next rising edge
from the early tap (98 ps). The path reaches only SI, which the register
ignores in the functional mode, so the top's functional constraints now
bound the hops through the lockup latches and leave their hold to the shift
constraints, as the partition's do, on the strength of the functional task
of proof-scan-select.

clk_fab skew through both levels
--------------------------------

``make clock-tree`` on trial b's final database (the flow's own extraction)
with the partition's sign-off extraction of stm_port-12 read 136.4 ps of
clk_fab skew at the slow corner and 110.0 ps at the fast one. The top's own
registers spanned 327.6 to 464.0 ps. The earliest were the 150 registers
behind ``u_apb_regs/g_copy[1].u_gate``, whose gate the tree builder had left
on the leaf net while the gates of the other copies got a delay buffer. The
tree stage now delays a clock gate whose registers come more than 15 ps
before the mean of the top's clk_fab registers. In trial c it gave that gate
one delay buffer, which its placement estimate judged enough, but the routed
branch was still the earliest (mean 403.1 ps against 452.8 ps for the
ungated registers), and ``make clock-tree`` read 118.7 ps of skew at the slow
corner and 101.6 ps at the fast one, the earliest sink still in that branch
(359.0 ps slow).

Results
-------

The figures are the flow's, one corner a session on the flow's own
extraction, and the skew is that of ``make clock-tree`` on the same
extraction with the partition's sign-off extraction of stm_port-12. None is a
sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial a
     - Trial b
     - Trial c
   * - ECO hold buffers
     - 2,991 (stopped in the ECO's route)
     - 45
     - not counted
   * - Cells changed by the ECO
     - 3,070
     - 96
     - 122
   * - ECO's global route
     - over 30 min
     - 3 min
     - 2 min
   * - Functional setup, slow, after the ECO
     -
     - -4.0 ps (lockup hop)
     - +11.5 ps
   * - Hold after the ECO, slow and fast
     -
     - +11.0 ps, +10.1 ps
     - +11.0 ps, +9.7 ps
   * - Slew over the limit after the ECO
     -
     - 1 pin (slow)
     - none
   * - clk_fab skew through both levels, slow and fast (``make clock-tree``)
     -
     - 136.4 ps, 110.0 ps
     - 118.7 ps, 101.6 ps
