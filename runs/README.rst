Implementation runs
===================

Each row is one run of the flow, numbered per level, with the figures from
that run's own reports. A run that decided something has a record of its
own beside this table, and the record of a run that placed a layout shows a
picture of it.

Until the clock tree is built, WNS and TNS are the functional mode's setup
figures at the slow corner and hold is its worst hold slack at the fast
corner, all with ideal clocks and placement parasitics (``make port-report``).
Overflow and DRC count stand empty until a run routes. Area is that of the
placed standard cells and taps, with the core utilization in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `stm_port-1 <stm_port-1.rst>`_
     - detailed placement
     - -0.025
     - -0.073
     - 0.015
     - not routed
     - not routed
     - 2,997 (55.3%)
   * - stm_port-2
     - detailed placement
     - -0.039
     - -0.410
     - 0.013
     - not routed
     - not routed
     - 2,973 (57.7%)
   * - `stm_port-3 <stm_port-3.rst>`_
     - detailed placement
     - -0.039
     - -0.407
     - 0.013
     - not routed
     - not routed
     - 2,975 (57.8%)
   * - `stm_port-4 <stm_port-4.rst>`_
     - detailed placement
     - -0.010
     - -0.014
     - 0.007
     - not routed
     - not routed
     - 2,997 (57.7%)
   * - `stm_port-5 <stm_port-5.rst>`_
     - detailed placement
     - -0.022
     - -0.103
     - 0.013
     - not routed
     - not routed
     - 2,986 (57.5%)
   * - `stm_port-6 <stm_port-6.rst>`_
     - clock tree
     - -0.061
     - -6.371
     - 0.012
     - not routed
     - not routed
     - 3,370 (64.9%)
   * - stm_port-7
     - clock tree
     - -0.061
     - -6.371
     - 0.012
     - not routed
     - not routed
     - 3,370 (64.9%)
   * - `stm_port-8 <stm_port-8.rst>`_
     - detailed placement
     - 0.002
     - 0.000
     - 0.015
     - not routed
     - not routed
     - 3,204 (57.2%)
   * - `stm_port-9 <stm_port-9.rst>`_
     - clock tree
     - -0.038
     - -0.396
     - 0.012
     - not routed
     - not routed
     - not measured
   * - `stm_port-10 <stm_port-10.rst>`_
     - GDS, sign-off
     - -0.017
     - -0.087
     - 0.009 (shift -0.027)
     - 0
     - 0
     - 3,428 (56.9%)
   * - `stm_port-11 <stm_port-11.rst>`_
     - sign-off (database of stm_port-10)
     - -0.017
     - -0.087
     - 0.009 (shift -0.027)
     - 0
     - 0
     - 3,428 (56.9%)
   * - stm_port-12
     - sign-off (database of stm_port-10)
     - -0.017
     - -0.087
     - 0.009 (shift -0.027)
     - 0
     - 0
     - 3,428 (56.9%)
   * - `stm_port-13 <stm_port-13.rst>`_
     - GDS, sign-off timing group (16 registers without a clock)
     - -0.008
     - -0.008
     - 0.011 (shift 0.012)
     - 0
     - 0
     - not measured
   * - `stm_port-14 <stm_port-14.rst>`_
     - GDS, SIGNOFF PASS
     - 0.004
     - 0.000
     - 0.011 (shift 0.010)
     - 0
     - 0
     - 3,445 (57.2%)
   * - stm_port-15
     - sign-off of the stm_port-14 database with views written again at the
       pin slews of kunzum_stm-16 (record ``kunzum_stm-17``), SIGNOFF PASS
     - 0.004
     - 0.000
     - 0.011 (shift 0.010)
     - 0
     - 0
     - 3,445 (57.2%)
   * - stm_port-16
     - sign-off as stm_port-15 with the scan capture run, SIGNOFF PASS
     - 0.004
     - 0.000
     - 0.011 (shift 0.010)
     - 0
     - 0
     - 3,445 (57.2%)
   * - `stm_port-17 <stm_port-17.rst>`_
     - GDS on the RTL of commit bc24f09 (fabric reset on clk_clus edges),
       from synthesis, SIGNOFF PASS
     - 0.002
     - 0.000
     - 0.011 (shift 0.011)
     - 0
     - 0
     - 3,468 (57.1%)
   * - `kunzum_stm-1 <kunzum_stm-1.rst>`_
     - detailed placement (pin access failed)
     - -0.003
     - -0.005
     - -0.006
     - not routed
     - not routed
     - 3,237 (49.5% of the top region)
   * - `kunzum_stm-2 <kunzum_stm-2.rst>`_
     - global route
     - 0.000
     - 0.000
     - -0.859
     - 0
     - not routed
     - 3,212 (41.5% of the top region)
   * - `kunzum_stm-3 <kunzum_stm-3.rst>`_
     - global route
     - 0.086
     - 0.000
     - -0.005
     - 0
     - not routed
     - 3,249 (41.7% of the top region)
   * - `kunzum_stm-4 <kunzum_stm-4.rst>`_
     - global route
     - 0.085
     - 0.000
     - -0.005
     - 0
     - not routed
     - 3,253 (42.0% of the top region)
   * - `kunzum_stm-5 <kunzum_stm-5.rst>`_
     - global route
     - 0.085
     - 0.000
     - -0.005
     - 0
     - not routed
     - 3,287 (42.1% of the top region)
   * - `kunzum_stm-6 <kunzum_stm-6.rst>`_
     - detailed route, stopped
     - 0.001
     - 0.000
     - 0.005
     - 0
     - 40 (router)
     - not measured
   * - `kunzum_stm-7 <kunzum_stm-7.rst>`_
     - detailed route
     - 0.001
     - 0.000
     - 0.006
     - 0
     - 0 (router)
     - not measured
   * - `kunzum_stm-8 <kunzum_stm-8.rst>`_
     - GDS, sign-off
     - 0.018
     - 0.000
     - -0.0003 (shift -0.155)
     - 0
     - 0
     - 3,919 (not measured)
   * - kunzum_stm-9
     - clock tree (stopped)
     - -0.235
     - not read
     - 0.010
     - not routed
     - not routed
     - not measured
   * - `kunzum_stm-10 <kunzum_stm-10.rst>`_
     - GDS, sign-off
     - -0.192
     - -0.192
     - met (shift -0.024)
     - 0
     - 0
     - 3,987 (52.5%)
   * - kunzum_stm-11
     - GDS (sign-off stopped)
     - 0.016
     - 0.000
     - 0.001 (shift -0.014)
     - 0
     - 0 (router)
     - 3,995 (52.5%)
   * - `kunzum_stm-12 <kunzum_stm-12.rst>`_
     - GDS, sign-off
     - 0.016
     - 0.000
     - 0.001 (shift -0.015)
     - 0
     - 0
     - 3,995 (52.5%)
   * - `kunzum_stm-13 <kunzum_stm-13.rst>`_
     - ECO repair, stopped in the ECO's route
     - -0.114 (routed, before the ECO)
     - not measured
     - -0.097 (shift 0.003), before the ECO
     - 0
     - 0 (router, before the ECO)
     - not measured
   * - `kunzum_stm-14 <kunzum_stm-14.rst>`_
     - GDS in trial c, on the stm_port-12 partition, not signed off
     - 0.012 (flow, slow)
     - 0.000
     - 0.010 (shift 0.010), flow
     - 0
     - 0 (router)
     - 3,809 (flow)
   * - `kunzum_stm-15 <kunzum_stm-15.rst>`_
     - GDS, SIGNOFF FAIL (clocks), sdc open on a tool row
     - 0.030
     - 0.000
     - 0.009 (shift 0.010)
     - 0
     - 0
     - 3,809 (51.1%)
   * - `kunzum_stm-16 <kunzum_stm-16.rst>`_
     - GDS, SIGNOFF OPEN (sdc on a tool row)
     - 0.017
     - 0.000
     - 0.010 (shift 0.010)
     - 0
     - 0
     - 3,809 (51.1%)
   * - `kunzum_stm-17 <kunzum_stm-17.rst>`_
     - GDS in trial c on the views of stm_port-15, SIGNOFF FAIL (clocks),
       sdc open; flow not kept
     - 0.037
     - 0.000
     - 0.010 (shift 0.010)
     - 0
     - 53 at the ECO's last router pass, 0 in the sign-off routing check
     - 3,854 (51.3%)
   * - `kunzum_stm-18 <kunzum_stm-18.rst>`_
     - GDS, trial of a leaf split, not signed off; flow not kept
     - 0.029 (flow, slow)
     - 0.000
     - 0.002 (shift -0.012), flow
     - 0
     - 2 at the ECO's last router pass
     - 3,863 (flow)
   * - `kunzum_stm-19 <kunzum_stm-19.rst>`_
     - GDS on the partition of stm_port-17, built on its views from before
       the partition's ECO; sign-off not run whole at the record
     - 0.045 (final, slow)
     - 0.000
     - 0.010 (shift 0.010), final
     - 0
     - 90 at the ECO's last router pass
     - not measured
   * - `kunzum_stm-20 <kunzum_stm-20.rst>`_
     - GDS on the final partition views of stm_port-17, SIGNOFF OPEN (sdc on
       its tool row, every other check passed)
     - 0.014
     - 0.000
     - 0.008 (shift 0.010)
     - 0
     - 0
     - 3,817 (50.8%)
   * - `kunzum_stm-21 <kunzum_stm-21.rst>`_
     - GDS with supply straps in the SRAM pin channel, from the floorplan of
       kunzum_stm-20, SIGNOFF OPEN (sdc on its tool row, every other check
       passed)
     - 0.008
     - 0.000
     - 0.009 (shift 0.010)
     - 0
     - 0 (569 at the first ECO's last router pass)
     - 3,797 (50.6%)
   * - `release-1.0 <release-1.0.rst>`_
     - GDS of both levels from a fresh clone of commit bcc70a2; partition
       SIGNOFF PASS, top SIGNOFF OPEN (sdc on a tool row), as runs
       stm_port-14 and kunzum_stm-16
     - top 0.017, partition 0.004
     - 0.000
     - top 0.010, partition 0.011 (shift 0.010 at both)
     - 0
     - 0
     - top 3,809 (51.1%), partition 3,445 (57.2%)

From stm_port-10 on, a partition row that reached GDS gives the sign-off
run's figures: setup WNS and TNS in the functional mode at the slow corner,
and the worst functional hold at the fast corner with the shift mode's in
parentheses. kunzum_stm-6 and kunzum_stm-7 give the flow's own figures after the clock tree,
with placement parasitics. From kunzum_stm-8 on, a top row that reached sign-off gives its figures
in the same way as the partition's; kunzum_stm-9 gives the flow's after the clock tree, where a
scan hop into clk_apb set the WNS, and kunzum_stm-11 the flow's own on the routed top, which
kunzum_stm-12 repeated on the same inputs. stm_port-11 and stm_port-12 are sign-off runs of the
stm_port-10 database with the later testbench and top RTL, and stm_port-12 compared its figures
with the row of ``runs/signoff.csv`` that stm_port-11 recorded.

The figures of stm_port-1 were read with the constraints as corrected after
that run. stm_port-2 repeated it with the outline sized for 58% and drivers on
the clock ports. stm_port-4 and stm_port-5 ran on a later AXI slave,
so their WNS is not comparable with that of the earlier runs. The figures
of stm_port-6 and stm_port-7 are after the clock tree, with propagated
clocks. stm_port-7 ran from synthesis with the files as they stand and repeated
stm_port-6 to the picosecond. Its placement gave a setup WNS of -0.022 ns
and a TNS of -0.110 ns, and it wrote the views in ``build/stm_port/views``.
stm_port-13 gives the sign-off command's timing group on its final database.

The kunzum_stm rows are the top's. Its partitions were a placeholder in kunzum_stm-1 and
kunzum_stm-2, so their timing holds for the top's own paths only. The top's WNS and hold are
those of global route where it ran, a WNS of 0.000 is a met setup as ``report_wns`` gives it, and
its area is that of the top's own cells and taps, with the top region's utilization (die less the
partitions, SRAMs counted) in parentheses. kunzum_stm-13 gives the ECO session's figures on
the routed top before the ECO's repair.
