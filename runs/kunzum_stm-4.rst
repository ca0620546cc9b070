kunzum_stm-4: the top on the views of stm_port-8
=================================================

The run took the top from synthesis through global route on the views that
the partition's run stm_port-8 wrote (110.16 x 54.0 um, same-edge sends in
the pack stage). Floorplan scripts and settings are those of kunzum_stm-3,
and the outline follows the larger partition.

.. image:: kunzum_stm-4.png
   :width: 50%

Global route view. Blue is the partition column, orange the SRAM pairs,
blue dots the flip-flops, grey other cells, red the top pins.

What was run
------------

``make top-grt`` on 4 threads, from Yosys to the end of global route.

.. code-block:: text

   cells 23887 (flops 4578, buffers 2319), area 3078.0 um2, taps 6010 (175.3 um2)
   threshold LVT 8497, RVT 11517, SLVT 3873, SLVT share 16.2%
   die 174.528 x 239.760 um, top region 18050 um2, utilization 42.0% with SRAMs
   overflow 0 (most in one gcell 0 horizontal, 0 vertical); map gcells at SRAM pin edges 0, in the west strip 0
   axi0: 150 ports, wire mean 5.2 um, longest 5.4 um (axi0_wdata[43]), slack in 85.3 out 537.8 ps, hold in 296.3 ps
   trigger:    245.0 ps  u_trigger/trig_out[1]$_SDFF_PN0_/QN -> trig_out[1] (start 52.1 um from the east edge)
   static drop VDD: 21.38 mV, 3.39% of 0.63 V

Results
-------

Ideal clocks. Setup at the slow corner, hold at the fast corner before hold
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-3
     - kunzum_stm-4
   * - Die
     - 171.072 x 235.440 um
     - 174.528 x 239.760 um
   * - Top's own cells after synthesis
     - 22,173
     - 22,173
   * - Placed cells, SLVT share
     - 23,869, 16.2%
     - 23,887, 16.2%
   * - Top region utilization
     - 41.7%
     - 42.0%
   * - Setup WNS at global route, worst path
     - +86.2 ps
     - +85.3 ps, axi0_bready to u_port0
   * - Hold WNS at global route
     - -5.1 ps
     - -5.0 ps
   * - Global route overflow
     - 0
     - 0
   * - trig_out slack
     - +256.8 ps
     - +245.0 ps
   * - Flow's static drop estimate, VDD
     - 3.70%
     - 3.39%

Open
----

The top region's utilization is 42.0% against the 52% of the requirements.
The outline is the partition column's height by the width that the upright
SRAM pairs in a row need, and at 2:3 that leaves more room than the top's
cells fill. The flow's own drop estimate is over the top's 2%, and rests on
an assumed 30 mW for each partition placed on one node at its centre. The
sign-off drop check has not run. The top's own logic is 22,173 cells after
synthesis, against the estimate of 16,000.
