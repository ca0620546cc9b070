kunzum_stm-1: SRAM pairs rotated and stacked
============================================

The first top floorplan put each partition's four fakeregfile_128x64 macros in two back-to-back
pairs, rotated (R90 and MYR90) and stacked in the partition's 58.32 um band, so that every pin edge
faced a horizontal channel that opened west onto the logic column. The top RTL was the real one;
the partition was a placeholder LEF of 116.208 x 58.32 um with its real pin list, and Liberty
views with flat clock-to-output and setup values, because the partition's own views did not exist
yet. The run went through placement and stopped at the router's pin access.

.. image:: kunzum_stm-1.png
   :width: 50%

Placement view of the run. Orange boxes are the macros, blue the flip-flops, grey other cells.

What was run
------------

``make top-place`` with ``TOP_SRAM_ARRANGEMENT=stack`` and ``TOP_PORT_VIEWS`` on the placeholder,
then ``flow/kunzum_stm/grt.tcl`` on the placed database.

.. code-block:: text

   outline: partitions 27109 um2, SRAMs 4494 um2, top cells 2955 um2
   outline: top region 14325 um2 at 52%, die 41434 um2, 166.2 x 249.3 um at 2:3
   outline: die 169.344 x 250.560 um, top region utilization 48.6%
   [ERROR DRT-0073] No access point for u_bank0\/u_sram0\/u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_bank0\/u_sram1\/u_macro/rdata_out[0] (fakeregfile_128x64).

Diagnosis
---------

The macro's signal pins are M4 stubs on one edge, and M4 is a horizontal layer. Upright, each pin
is left by a straight M4 wire. Rotated, the pins lie on a horizontal edge, and each one can only be
reached by a V4 via from M5 above. The first pin, ``rdata_out[0]`` (0.048 to 0.072 um from the
corner), ends 0.024 um from the macro's first VSS stripe on M4, which is less than the M4 spacing
of 0.040 um, so the router finds no legal via on it. Every one of the 16 macros has this pin, and
the rotated macro's M4 supply stripes run parallel to the M5 straps, so that the grid had to reach
them from M6 through stacked vias.

A second fault showed in detailed placement. The rotated macro is 33.6 um wide, not a whole number
of 0.054 um sites, so the rows cut east of it started off the site grid. The legalizer placed every
cell, but the optimizer that runs after it (``improve_placement``) then moved cells by 7,482,780
database units in total and ended in ``bad optional access``:

.. code-block:: text

   [INFO DPL-0314] Found 2243 site alignment problems.
   [INFO DPL-0312] Found 3591 edge spacing violations and 977 padding violations.
   Error: detail_place.tcl, 38 bad optional access

Fix
---

The pairs stand upright in a row in the next run (R0 with its pins west, MY with its pins east),
which gives every pin planar M4 access and lets the M5 straps cross the macro's M4 supply stripes.
The row needs 180.576 um of width against 169.344 um for the stack. ``ENABLE_DPO`` is 0, because
each macro has one edge off the site grid in either arrangement.

Results
-------

Figures from the placed database of this run (clocks ideal, slow corner for setup, fast for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells after synthesis
     - 21,953 (4,576 flip-flops), 2,954.5 um2
   * - Top cells placed
     - 23,957, 3,090.8 um2, SLVT 13.0%
   * - Die
     - 169.344 x 250.560 um, 49.5% of the top region with the SRAMs
   * - Setup WNS / TNS
     - -2.9 ps / -5.1 ps (atb_afready and atb_valid from the port enable)
   * - AXI wire, port to partition pin
     - 5.2 um mean, 5.4 um longest
   * - Global route
     - not reached (pin access)

The two failing paths start at the ATB port enable register and had no exception yet; the next
run has its multicycle path. Nothing after placement was checked in this run.
