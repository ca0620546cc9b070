stm_port-14: the tree rebuilt, views from the extracted wires
=============================================================

The partition was rebuilt from its tree stage on the placement of run
stm_port-13. The tree builder's ``-balance_levels`` was out,
and the builder still left the clock pin of
``u_packer.u_encoder.g_state[4].u_channel_gate.u_icg`` unconnected. The cause
is its latency balancing, which put a delay buffer ahead of that state's
two gates and wired only one of them. The tree stage now joins such a gate to
the delay net of its nearest delayed neighbour and stops on any clock pin
left without a net. The shift constraints also leave recovery and removal
out at the link's clk_clus reset synchronizer, whose scan bypass
proof-reset-bypass shows. The run took 8 threads, and the ECO routed every
net again from its guides in 54 minutes.

.. image:: stm_port-14.png
   :width: 50%

Placement of the partition (``make port-image``), cells coloured by Vt, with
the M5 straps. The run rebuilt the partition from its tree stage on this
placement.

What was run
------------

``make port-views`` from the tree stage, then ``signoff run
signoff/stm_port.toml --record``, ``make port-measure``, ``make
proof-scan-select-port`` and ``make port-scan-sim`` on the final database.
The flat timing of both levels ran with run kunzum_stm-16.

.. code-block:: text

   stm_port cts: u_packer.u_encoder.g_state\[4\].u_channel_gate.u_icg had no clock after the tree, joined to delaynet_2_clk_fab
   stm_port cts: clk_fab 49 branches, arrival 269.7 to 302.3 ps, branch means 270.5 to 301.8 ps
   [INFO DRT-0199]   Number of violations = 0.
   stm_port eco: before func  slow setup worst     2.8 ps,    0 failing endpoints
   stm_port eco: before shift fast hold  worst    -0.6 ps,    1 failing endpoints
   stm_port eco: 40 cells new, resized or moved, 80 nets to route again
   stm_port eco: after  func  slow setup worst     3.8 ps,    0 failing endpoints
   stm_port eco: after  func  fast hold  worst    11.1 ps,    0 failing endpoints
   stm_port eco: after  shift fast hold  worst    11.1 ps,    0 failing endpoints

Timing views
------------

The views had been written from a session that extracted the wires but never
read the parasitics back, so every net carried its pin capacitance only. On
the database of run stm_port-10 (signed off as stm_port-12) that left the
AXI setup arcs up to 74 ps short of flat timing and the clk_clus insertion
19 ps low (slow corner). ``flow/stm_port/views.tcl`` now writes the
extraction as SPEF, reads it back and stops if a loaded driver has none,
gives the pins the slews that the top presents, and takes each setup and
hold arc again from the input's worst derated path, because
write_timing_model sets the derates aside. On the same database the arcs
then agreed with flat timing within 3.2 ps at the fast corner and 9.7 ps at
the slow one (``axi_bready``, whose slew at the top is far above the
view's), and the insertion within 2.6 ps.

Results
-------

The sign-off command passed the partition, with every check that applies to
it. The layout holds no macro, and the SRAM model stands in the partition's
configuration only for the testbench, which runs the partition inside the
top:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 1537 s
   PASS  electrical   13 of 13 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2646 s
   SIGNOFF PASS stm_port: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

The worst setup path is still the packer's payload select
(``u_packer.u_encoder.head_onehot[12]`` to ``u_packer.u_words.g_word[7].payload_q[11]``,
+3.8 ps), and the worst hold is a shift-mode input
(``cfg_trig_channel[16]`` to ``u_decoder.dec_trig[1]``, +9.7 ps at the fast
corner). The static drop is 0.17% on VDD and 0.21% on VSS, and the power on
the workload 7.219 mW. ``make port-measure`` on the same database read a
utilization of 57.2%, an SLVT share of 15.2% and hold buffers at 1.23% of
the cell area (partition ports 0.88%, scan chains 0.34%, other 0.01%, at
both corners), ``make proof-scan-select-port`` passed both modes, and ``make
port-scan-sim`` shifted both chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - stm_port-12 (sign-off of the stm_port-10 database)
     - stm_port-14 (sign-off)
   * - Setup WNS, slow
     - -17.0 ps on 9 endpoints
     - +3.8 ps
   * - Hold WNS, both modes
     - -26.9 ps (shift, fast)
     - +9.7 ps (shift, fast)
   * - Slew over the limit
     - 53 pins (fast)
     - none (worst 0.253 ns)
   * - Registers without a clock
     - none
     - none
   * - Static drop, own share 0.5%
     - 0.21%
     - 0.21% (VSS)
   * - Verdict
     - OPEN
     - SIGNOFF PASS
