release-1.0: make signoff from a fresh clone
============================================

``make signoff`` ran once on a fresh clone of commit bcc70a2, with the
``build/`` folder empty and nothing but the checkout and the installed
tools, on 2026-12-26 from 14:51 to 20:07 UTC (5 hours 16 minutes). Both
levels were built from the RTL at the flows' pinned 8 threads, the sign-off
command ran at each level, and then the project's own checks. ``signoff run
--release`` ran on the same build at each level, each beside the next step
of ``make signoff`` and with a folder of its own, and ``make handoff`` and
``make check-views`` ran once the top's sign-off had finished, beside the
last checks.

.. image:: release-1.0-kunzum_stm.png
   :width: 30%

.. image:: release-1.0-stm_port.png
   :width: 45%

The routed top and partition of the release build (``make final-images``),
fill cells left out: partitions in light blue, SRAMs in orange, flops in
dark blue, buffers and hold cells in green and other logic in grey.

Reproduction
------------

The release build repeats runs stm_port-14 and kunzum_stm-16 exactly. Every
stage database of both levels, the final netlists and the partition's views
have the same md5 sums as those runs', and the GDS files hold the same
shapes (KLayout's layout comparison) and differ only in their time stamps.
Apart from tool run times, the sign-off figures of both levels equal those
of the two runs, so the figures in the README hold for the release.

.. list-table::
   :header-rows: 1

   * - Level
     - Files compared
     - Result
   * - ``stm_port``
     - 2_floorplan to 6_final databases, 6_final.v, views
     - identical
   * - ``kunzum_stm``
     - 1_synth to 4_cts databases, 6_final.v, 6_final.def; 5_1_grt to 6_final databases
     - identical; the later databases differ in about 1,000 bytes of stored data, with the same wire length on every layer and the same 299,701 vias
   * - both
     - 6_final.gds
     - same shapes, time stamps differ

Results
-------

.. code-block:: text

   SIGNOFF PASS stm_port: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF OPEN kunzum_stm (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
   flat_sta: func slow PASS  (AXI setup +71.9 ps at axi0_wstrb[1] -> u_port0/u_axi.wready_q)
   flat_sta: func fast PASS  (AXI hold +18.6 ps at axi0_wdata[51] -> u_port0/u_fifo.g_entry[3].entry_q[73])
   clock_tree: func slow PASS, func fast PASS, shift slow PASS, shift fast PASS
   measure_ir: PASS
   scan_sim: PASS, 2 chains
   check_views: slow PASS: 1276 arcs within 2% of their clock's period, pins match
   check_views: fast PASS: 1276 arcs within 2% of their clock's period, pins match
   SIGNOFF PASS stm_port: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults   (--release)
   SIGNOFF FAIL kunzum_stm (not signed off): 29 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - port-final, port-views, top-final
     - built, as the partition and top of runs stm_port-14 and kunzum_stm-16
   * - signoff-port
     - SIGNOFF PASS (28 checks)
   * - signoff-top
     - SIGNOFF OPEN (29 checks passed, sdc open on its ``tool:`` row), so the
       step counts as failed
   * - port-measure, top-measure
     - passed: utilization 57.2% and 51.1%, SLVT 15.2% and 17.0%, hold
       buffers 1.23% and 3.2%, 26 empty channels at most 0.096 um wide
   * - ir-measure
     - passed
   * - clock-tree, flat-sta
     - passed in both modes at both corners
   * - port-scan-sim, top-scan-sim
     - 2 and 8 chains shifted
   * - sim-xprop
     - passed, 38 outputs known on every edge
   * - proofs
     - passed: ATB enable, reset bypass, and the scan select of both levels in both modes
   * - ``signoff run --release``
     - partition SIGNOFF PASS, top SIGNOFF FAIL on ``sdc`` alone
   * - ``make handoff``, ``make check-views``
     - views of both levels written, 1,276 arcs at each corner within 0.2 ps

What was not run
----------------

``make bad-cases`` did not run on the release build. It ran on the build of
runs stm_port-14 and kunzum_stm-16, whose databases the release repeated.
The extra DRC draws (``--seed 1`` and ``--seed 2``) also ran on that build.
``make handoff`` ran with the partition's views named by path
(``HANDOFF_PORT_VIEWS=./build/stm_port/views``), so that it read the views
without evaluating their stage stamps while ``make signoff`` ran its last
checks. Its Liberty files hold the same entries as those of the earlier
hand-off, in another order.
