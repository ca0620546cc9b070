stm_port-4: the reset bypass timed in the flow
==============================================

The run started from synthesis, because the content of
``rtl/stm_axi_slave.sv`` had changed. The new slave drives ``axi_wready``
and ``axi_awready`` through an AND with the link reset, which comes from the
reset synchronizer ``u_link_clus_sync``.

.. image:: stm_port-4.png
   :width: 100%

Cause
-----

The flow read the functional constraints with both test controls free. With
``scan_mode`` free, the synchronizer's bypass mux passes the raw reset
input, so the flow timed ``fab_rst_n`` (an input on clk_fab) through the mux
and the AND to ``axi_wready`` (an output on clk_clus), under the one-period
bound of the reset crossing. The placement repair spent its effort there::

   0* | ... | -291.424 | -8859.4 | -6633.3 | 407 | axi_wready
   final | ... | -242.312 | -8597.9 | -483.0 | 16 | axi_wready

In functional mode, with ``scan_mode`` at 0, that path does not exist, and
the same database read as sign-off reads it gave a setup WNS of -10.4 ps and
a TNS of -14.2 ps at the slow corner.

Fix
---

The functional constraints now hold ``scan_mode`` at 0 in every use, the flow
and the timing views included, and leave only ``scan_en`` free in the flow.
Shift paths still get hold repair, because they depend on ``scan_en`` alone.
stm_port-5 is the run with that change.

``scripts/check_floorplan.py`` passed on this run: every supply pin was on a
net.
