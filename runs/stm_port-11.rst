stm_port-11: sign-off of the partition with the frozen RTL
==========================================================

The partition's own RTL did not change after run stm_port-10, so its
database, GDS and views stand as that run built them (picture in
stm_port-10). The testbench and the top's RTL, which the partition's bench
and gate-level simulation read, did change: the ATB flush request is
qualified with the output enable, three assertions wait for their reset,
the bench runs the clocks for 12 cycles before its first reset, and two
tests were sharpened against surviving mutants. This run is the whole
sign-off of that database with those files, and the first with
``--record``, which wrote the partition's row of ``runs/signoff.csv``.

What was run
------------

``signoff run signoff/stm_port.toml --record -j 4`` (every check).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  drc          3 of 3 items passed, 811 s
   PASS  mutants      2 of 2 items passed, 930 s
   OPEN  slack        34 of 39 items passed, 282 s
           fail setup/func/SS: -0.017012 ns (at least 0), u_packer.u_encoder.head_onehot[12]$_SDFFE_PN0P_/QN to u_packer.u_words.g_word[8].payload_q[117]$_DFF_P_/D; 9 of 9409 endpoints miss
           fail hold/shift/FF: -0.026879 ns (at least 0), u_fifo.g_entry[2].entry_q[23]$_DFF_P_/QN to u_fifo.rd_data[23]$_DFFE_PP_/D; 88 of 9398 endpoints miss
           fail removal/shift/FF: -0.005262 ns (at least 0), clus_rst_n to u_clus_fab_sync.meta$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
   OPEN  electrical   7 of 13 items passed, 280 s
           fail slew/func/FF: 53 pins over; worst _31146_/A1 0.3516 ns (at most 0.32)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - stm_port-10
     - stm_port-11
   * - Checks passed
     - 23
     - 25 (record passes once its pending row is gone)
   * - gatesim
     - every run stops early from a random or all-ones start
     - 24 of 24
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Power, workload
     - 7.0 mW
     - 7.2 mW
   * - Setup, hold and slew
     - as now
     - unchanged (same database)

The slack and electrical misses are those of stm_port-10, open in
``signoff/pending``. A timing ECO on the routed database was tried on a copy
of this database. It cleared the shift-mode hold (worst +4.7 ps at the fast
corner), the removal (+5.5 ps) and every slew miss, in 73 minutes on 4
threads with 687 cells changed and a clean detailed route, but functional
setup at the slow corner fell to -55.8 ps on 112 endpoints. Its shift-mode
hold buffers landed on the crossing FIFO's read paths (``u_fifo.rd_rptr`` to
``u_fifo.rd_data``), which are critical in the functional mode, and the round
did not check functional setup after that repair. The ECO is not part of the
flow.

Not checked
-----------

``make port-measure`` and ``make port-scan-sim`` were not repeated, since the
database is that of stm_port-10, where both passed.
