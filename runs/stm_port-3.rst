stm_port-3: placement repair effort, and cells without supplies
===============================================================

The run repeated stm_port-2 from global placement with more effort in the
placement repair (last-gasp moves, a setup margin of 15 ps instead of 10).
Only placement ran again, since synthesis and floorplan inputs were
unchanged.

.. image:: stm_port-3.png
   :width: 100%

Repair effort
-------------

The repair ended where it had ended before, on paths from the ``drop_master``
pins into the packer's encoder::

   stm_port-2  final | ... | -40.472 | -8511.3 | -443.4 | 36 | u_packer.u_encoder.head_len_all\[3\]
   stm_port-3  final | ... | -40.488 | -8516.4 | -442.6 | 48 | u_packer.u_encoder.head_len_all\[3\]

.. list-table::
   :header-rows: 1

   * - Functional, slow corner
     - stm_port-2
     - stm_port-3
   * - Setup WNS
     - -39.4 ps
     - -39.2 ps
   * - Setup TNS
     - -410.4 ps
     - -406.7 ps

Every failing path starts at ``drop_master`` or ``fifo_busy`` and passes 12
to 14 cells, nearly all SLVT already, so the repair has little left to
change. The paths stand in the record of stm_port-5.

Cells without supplies
----------------------

``scripts/check_floorplan.py`` on the placed database found the cells that
the placement repair adds unconnected to the supplies::

   MISS  88 supply pins of instances on no net: rebuffer2748/VDD rebuffer2748/VSS clone2713/VDD clone2713/VSS

The repair hooks after placement and after the clock tree now end with
``global_connect``. stm_port-4 is the first run with that fix.
