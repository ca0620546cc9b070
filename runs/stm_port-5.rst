stm_port-5: placed partition for the top's trial placement
==========================================================

The run took the partition from synthesis to detailed placement with the
functional constraints holding ``scan_mode`` at 0 in the flow, and with the
outline height chosen for the nearer aspect ratio. It took 6.5 minutes on 4
threads: synthesis 59 s, floorplan 77 s, placement 253 s.

.. image:: stm_port-5.png
   :width: 100%

The clk_clus logic holds the west third at mid height. The west corners stay
nearly empty, because the AXI pins spread over the whole edge while their
logic is small.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 17,055 (2,648 um2)
   * - Scan flops, chains
     - 4,651 on 2 chains of 2,326 and 2,325, one lockup latch
   * - Placed cells and taps
     - 16,706 and 740, 2,986 um2
   * - Outline, core
     - 106.704 x 51.840 um (2.06:1), 5,194 um2
   * - Utilization
     - 57.5%
   * - SLVT share
     - 21.9% of the placed cells (26.5% after synthesis)
   * - Setup WNS, TNS at the slow corner
     - -21.7 ps, -102.9 ps
   * - Hold WNS at the fast corner, ideal clocks
     - 13.4 ps
   * - Shift mode, setup WNS at the slow corner and hold WNS at the fast one
     - 3,444 ps and 14.9 ps

Every failing setup path starts at a ``drop_master`` pin, which the 500 ps
budget of the clk_fab pins leaves 386 ps after the uncertainty and the
flop's setup time::

   stm_port report: path   -21.72 ps   11 cells  drop_master[0] -> u_packer.u_encoder.head_room_all[4]$_DFFE_PP_/D
   stm_port report: path   -14.48 ps   11 cells  drop_master[0] -> u_packer.u_encoder.skid_room_all[4]$_DFF_P_/D
   stm_port report: path   -10.88 ps   11 cells  drop_master[0] -> u_packer.u_encoder.head_room_data[3]$_DFFE_PP_/D
   stm_port report: path   -10.17 ps   11 cells  drop_master[0] -> u_packer.u_encoder.head_fits_empty$_SDFFCE_PN1P_/D

In ``stm_packer_encoder``, the drop report is compared with the decoded
master (``dec_drop``), which sets ``forget`` and so ``enc_c16`` and
``enc_resync``, which change the packet length (``len_all``) and the room
left in the open word (``enc_room_all``), which load ``head_room_all``,
``head_len_all``, ``head_fits_empty``, ``head_room_data`` and their
``skid_*`` twins. The 11 to 14 cells after the port buffer take 357 ps at
the slow corner, nearly all in SLVT. Registering ``drop_valid`` and
``drop_master`` at the partition's input, or taking the drop report into the
length one stage later, removes these paths. The same depth from
``fifo_busy`` into ``u_packer.u_words`` (``send_master``, ``send_sel``) met
timing by 14 ps in this run and missed it by 5 ps in stm_port-2.

Sign-off before routing
-----------------------

``signoff run --early`` on ``3_place.odb`` passed lock, placement,
constrained and exceptions (17 exceptions, each with its reason and each
matching a path), and failed sdc on the missing ``[[timing.port]]``
entries only. With those entries added in a scratch copy of the
configuration, the same run ended in ``SIGNOFF PARTIAL`` with no failed
item.

Not run: the clock tree, routing, and everything that needs them, so hold
with propagated clocks, insertion and skew are still open.
