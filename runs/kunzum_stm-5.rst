kunzum_stm-5: the top on the RTL that holds the first beat
==========================================================

The run repeated kunzum_stm-4 on the RTL of commit 6960830, in which the
stream packer holds the first beat after a fabric reset until the register
image is loaded. Floorplan, settings and partition views are those of
kunzum_stm-4. This is the run that the README's top figures come from.

.. image:: kunzum_stm-5.png
   :width: 50%

What was run
------------

``make top-grt`` on 4 threads, from Yosys to the end of global route.

.. code-block:: text

   cells 24240 (flops 4578, buffers 2321), area 3112.1 um2, taps 6010 (175.3 um2)
   threshold LVT 8521, RVT 12222, SLVT 3497, SLVT share 14.4%
   die 174.528 x 239.760 um, top region 18050 um2, utilization 42.1% with SRAMs
   overflow 0 (most in one gcell 0 horizontal, 0 vertical); map gcells at SRAM pin edges 0, in the west strip 0
   axi0: 150 ports, wire mean 5.2 um, longest 5.4 um (axi0_wdata[17]), slack in 85.2 out 537.6 ps, hold in 296.3 ps
   trigger:    268.7 ps  u_trigger/trig_out[0]$_SDFF_PN0_/QN -> trig_out[0] (start 40.1 um from the east edge)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kunzum_stm-4
     - kunzum_stm-5
   * - Placed cells, SLVT share
     - 23,887, 16.2%
     - 24,240, 14.4%
   * - Top region utilization
     - 42.0%
     - 42.1%
   * - Setup WNS at global route, worst path
     - +85.3 ps
     - +85.2 ps, axi0_bready to u_port0
   * - Hold WNS at global route, before hold repair
     - -5.0 ps
     - -5.3 ps
   * - Global route overflow
     - 0
     - 0
   * - trig_out slack at global route
     - +245.0 ps
     - +268.7 ps

The utilization and drop misses of kunzum_stm-4 stand unchanged. The drop
estimate was not recomputed for this run beyond the placement report
(3.39% on VDD).
