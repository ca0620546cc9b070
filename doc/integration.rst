Kunzum-STM integration guide
============================

Kunzum-STM reaches the chip as one hard macro, ``kunzum_stm``. It contains the
four ``stm_port`` partitions along its west edge, 16 fakeregfile_128x64 SRAM
macros in a north and a south cluster at its east edge and the shared logic
between them, on a single VDD and VSS supply. The ports, the packet stream, the registers and the effect of each
reset on traffic in flight are given in the *Kunzum-STM interface* document
(Ports, Packet stream, Registers and Resets), and this guide does not repeat
them.

The outline, the placements, the pins and the scan chains are those of the
routed top of run kunzum_stm-21, on its 2:3 outline, which contains the
partition database of run stm_port-17, both on the RTL of commit bc24f09.
The power, drop, timing and insertion of the top come from the sign-off
report of run kunzum_stm-21, and the insertion through both levels and flat
timing from ``make clock-tree`` and ``make flat-sta`` on the same run. The
partition is signed off (SIGNOFF PASS, run stm_port-17), and its own figures
come from that run. The top's sign-off verdict is OPEN: every check passes
but the port-budget check of the constraints, which stays open on a
``tool:`` row (Port budgets, Open items). Each table of measured figures
names its run. The hand-off views described here were written from the same
two runs.

Outline and pins
----------------

.. list-table:: Macro outline (run kunzum_stm-21)
   :header-rows: 1

   * - Quantity
     - Value
   * - Width
     - 168.912 um
   * - Height
     - 252.720 um
   * - Area
     - 42,687 um2
   * - Width over height
     - 0.668 (the specification's goal is 0.62 to 0.71)
   * - Core
     - the die less one 0.27 um row at the north and south edges

The four partitions, each 115.344 x 56.160 um (run stm_port-17), stand in a
column along the west edge behind a strip of top rows 5.184 um wide, with
``u_port0`` at the north. A column of top logic lies east of them. The 16
SRAMs stand against the east edge in a north and a south cluster of three
rows each, and the ATB and trigger pins lie between the two clusters.

.. list-table:: Placements, lower left to upper right (run kunzum_stm-21)
   :header-rows: 1

   * - Instances
     - Orientation
     - x (um)
     - y (um)
   * - ``u_port0``
     - R0
     - 5.184 to 120.528
     - 179.280 to 235.440
   * - ``u_port1``
     - R0
     - 5.184 to 120.528
     - 123.120 to 179.280
   * - ``u_port2``
     - R0
     - 5.184 to 120.528
     - 66.960 to 123.120
   * - ``u_port3``
     - R0
     - 5.184 to 120.528
     - 10.800 to 66.960
   * - North SRAM cluster, banks 0 to 3 (8 macros)
     - R0 and MY
     - 133.812 to 168.902
     - 151.392 to 252.384
   * - South SRAM cluster, banks 4 to 7 (8 macros)
     - R0 and MY
     - 133.812 to 168.902
     - 0.288 to 101.280

Place the macro in R0, as it was built. The pin edges, the north-to-south
order of the clusters and the directions of the power straps below assume
R0. A mirrored or rotated placement (MX, MY or R180) keeps the layer directions but moves
the pin edges, and no run has checked one. A rotation by 90 degrees cannot be
used, because it turns the preferred direction of every routing layer.

The macro routes signals on M2 to M7 and carries its power grid on M1, M2 and
M5 to M9. The abstract LEF blocks M1 to M7 over the whole outline, and M8
and M9 carry the macro's power straps, so route no chip signals over it.
Chip routing over the macro has not been checked.

Each signal pin is a 0.024 x 0.24 um shape at the die edge, on M4 at the west
and east edges and on M5 at the north and south edges. Positions are pin
centres measured from the lower left corner of the macro.

.. list-table:: Signal pins (run kunzum_stm-21)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - West
     - M4
     - ``axi0_*``, ``clk_clus0``, ``clus_rst_n0`` (152)
     - y 181.308 to 233.436
     - level with the partition pins
   * - West
     - M4
     - cluster 1 (152)
     - y 125.148 to 177.276
     - as above
   * - West
     - M4
     - cluster 2 (152)
     - y 68.988 to 121.116
     - as above
   * - West
     - M4
     - cluster 3 (152)
     - y 12.828 to 64.956
     - as above
   * - North
     - M5
     - ``clk_apb``, ``apb_rst_n`` and the APB3 slave (83)
     - x 20.028 to 51.516
     - 0.384
   * - North
     - M5
     - ``ts_value`` (40)
     - x 103.260 to 118.236
     - 0.384
   * - North
     - M5
     - ``fab_rst_n``, ``clk_fab``
     - x 124.860 and 126.012
     - 1.152
   * - East
     - M4
     - ATB master (144), ``atb_clk`` at y 127.020
     - y 119.436 to 133.164
     - 0.096
   * - East
     - M4
     - ``trig_out`` (4)
     - y 134.220 to 134.508
     - 0.096
   * - South
     - M5
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (19)
     - x 60.012 to 66.924
     - 0.384

Power
-----

The supply pins are the M9 straps of the power grid. Each strap is 1.6 um
wide and runs from y = 0.261 to 252.459 um, and the straps of each net repeat
every 10.8 um.

.. list-table:: Supply pins (run kunzum_stm-21)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres (x, um)
   * - VDD
     - M9
     - 16
     - 4.322 to 166.322
   * - VSS
     - M9
     - 16
     - 1.122 to 163.122

Your grid must contact each of the 32 straps along its length. The routed
database also lists the ends of the M1, M2, M6 and M8 stripes at the west and
east edges as supply pin shapes. The drop analysis feeds the grid at the M9
straps alone, so do not use those edge shapes as the connection.

The static drop is computed with ideal supplies at the M9 straps. The
specification allows 3% of the supply in all, 0.5% in the partition and 2.5%
in the grid of the top. The drop of the chip grid up to the straps is not part
of these figures.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Specification's share
     - Measured
     - Run
   * - ``stm_port``
     - 0.5%
     - 0.18% on VSS (1.26 mV), 0.16% on VDD (1.13 mV)
     - stm_port-17
   * - ``kunzum_stm`` grid
     - 2.5%
     - 0.96% on VSS (6.72 mV), 0.87% on VDD (6.10 mV), both at SRAM clock
       buffers on the west side of the SRAM pair
     - kunzum_stm-21
   * - Both levels
     - 3%
     - 1.14%
     - kunzum_stm-21 and stm_port-17, ``make ir-measure``

.. list-table:: Power on the workload (bench ``+test=workload``, functional mode, typical corner)
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - Whole macro
     - 169.0 mW
     - kunzum_stm-21
   * - Clock network, registers and logic of the top
     - 5.7, 4.5 and 3.2 mW
     - kunzum_stm-21
   * - Four partitions
     - 29.6 mW (7.404 mW each, of which 0.07 mW leakage)
     - stm_port-17
   * - 16 SRAM macros
     - 126.0 mW (155.6 mW for all macros, less the four partitions)
     - kunzum_stm-21
   * - Leakage of the whole macro
     - 2.2 mW
     - kunzum_stm-21

The workload runs for 14,742 ns. Activity comes from a simulation without
cell delays, so glitch power is left out. The SRAM's power rests on its
typical-only model, so the total and the drop are estimates.

Clocks
------

The chip supplies clk_fab, the four cluster clocks and clk_apb. clk_atb is
made inside the macro by dividing clk_fab by two, with its rising edges
aligned to those of clk_fab, and leaves the macro as ``atb_clk`` for the ATB
sink. ``atb_clk`` is held low while the clk_fab domain is in reset.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
     - Setup uncertainty
   * - clk_fab
     - port ``clk_fab``
     - 1,066.7 MHz
     - reference
     - 28.1 ps
   * - clk_atb
     - clk_fab divided by 2 (``u_atb_div/u_out/Y``)
     - 533.3 MHz
     - synchronous to clk_fab, rising edges aligned
     - 56.3 ps
   * - atb_clk
     - output port, clk_atb forwarded
     - 533.3 MHz
     - generated from clk_atb
     - 56.3 ps
   * - clk_clus0 to clk_clus3
     - ports ``clk_clus{k}``
     - up to 1,000 MHz
     - asynchronous to every other clock
     - 30 ps
   * - clk_apb
     - port ``clk_apb``
     - 200 MHz
     - asynchronous to every other clock
     - 150 ps
   * - scan_clk
     - port ``scan_clk``
     - 100 MHz
     - shift mode only
     - 300 ps

Hold uncertainty is 8 ps on each clock. The macro was timed with these
uncertainties, so the jitter of the chip's clocks must stay within them.

Insertion
~~~~~~~~~

Port budgets count from the mean clock arrival at the registers of the macro,
not from the clock port. Balance your clock tree as if each clock port of the
macro were a sink with the mean arrival below as its own insertion. Your
registers on an interface are then clocked together with the macro's. For the
AXI ports the registers are inside the partitions.

.. list-table:: Mean clock arrival at the registers, counted from the clock port (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow
     - Typical
     - Fast
     - Run
   * - clk_fab
     - clk_fab registers of the top
     - 413.3
     - 316.5
     - 266.8
     - kunzum_stm-21, sign-off
   * - clk_atb, from ``clk_fab``
     - clk_atb registers
     - 373.0
     - 276.1
     - 224.3
     - kunzum_stm-21, sign-off
   * - clk_apb
     - clk_apb registers
     - 125.3
     - 94.1
     - 78.0
     - kunzum_stm-21, sign-off
   * - clk_clus{k}
     - clk_clus registers of ``u_port{k}``
     - 188.8 to 213.4 (earliest to latest)
     - not read
     - 113.3 to 128.5 (earliest to latest)
     - kunzum_stm-21, ``make clock-tree``
   * - scan_clk
     - registers of the top, shift mode
     - 721.2
     - 543.1
     - 447.3
     - kunzum_stm-21, sign-off

The sign-off means leave out the partitions and the SRAMs, whose clock pins
are macro pins at the top. The flat runs read both netlists with their
sign-off parasitics and find the partitions' registers. The clk_clus figures
are the partition pin's late arrival (51.9 to 53.2 ps slow, 32.2 to 33.0 ps fast)
plus the registers' insertion behind it in the table below; the mean lies
between the two ends.

.. list-table:: Insertion and skew through both levels, flat with sign-off parasitics (ps, run kunzum_stm-21, ``make clock-tree``)
   :header-rows: 1

   * - Clock
     - Slow, earliest to latest
     - Slow skew
     - Fast, earliest to latest
     - Fast skew
     - Limit, insertion and skew
   * - clk_fab
     - 390.2 to 476.8
     - 86.7
     - 243.5 to 323.2
     - 79.7
     - 595 and 100
   * - clk_atb, from ``clk_fab``
     - 369.7 to 385.0
     - 15.3
     - 219.0 to 232.4
     - 13.3
     - 420 and 80
   * - clk_clus, from the partition pin
     - 136.9 to 160.2
     - 23.3
     - 81.1 to 95.5
     - 14.4
     - 350 and 80
   * - clk_apb
     - 123.3 to 139.0
     - 15.7
     - 76.3 to 84.3
     - 8.1
     - 350 and 80

At the slow corner clk_fab reaches the registers of the top at 390.2 to
476.8 ps and those of the partitions at 406.3 to 467.8 ps. The earliest top
register is ``u_fifo_ctrl2/count[51]``, and the latest is the lockup latch
``scan_lockup_0_0``.

Port budgets
------------

The budgets are the specification's, as the constraints of the top apply
them. An input may change up to its budget after the reference edge, and an
output is valid its budget ahead of the next reference edge. Every minimum is
0 ps. Each input is taken as driven by a BUFx4_ASAP7_75t_R, and each output as
loaded with 5 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Reference edge
   * - ``axi{k}_*``
     - clk_clus{k}
     - 450 ps
     - 450 ps
     - mean clk_clus{k} arrival at the registers of ``u_port{k}``
   * - ATB (``atb_ready`` and ``atb_afvalid`` in)
     - atb_clk
     - 900 ps
     - 750 ps
     - ``atb_clk`` at its port, since no register inside is clocked by it
   * - ``trig_out``
     - clk_fab
     -
     - 470 ps
     - mean clk_fab arrival at the registers of the top
   * - ``ts_value``
     - clk_fab
     - 375 ps
     -
     - as above
   * - APB
     - clk_apb
     - 2,500 ps
     - 2,200 ps
     - mean clk_apb arrival
   * - ``scan_in``, ``scan_out`` in functional mode
     - clk_fab
     - 300 ps
     - 300 ps
     - mean clk_fab arrival
   * - every port in shift mode
     - scan_clk
     - 3,000 ps
     - 3,000 ps
     - mean scan_clk arrival

The ATB outputs are checked for hold against ``atb_clk`` at the pin of the
macro. Any delay that the chip adds to ``atb_clk`` on the way to the sink,
beyond that of the data wires, comes out of their hold margin, which is
+64.9 ps at the fast corner (run kunzum_stm-21, ``make flat-sta``).

The AXI budgets count from the mean clk_clus arrival at the registers inside
the partitions. The top's constraints add the partition view's insertion to
them, since the top holds no clk_clus register of its own. Flat timing of
both levels, which finds the partitions' registers, meets every AXI input
with setup +61.9 ps at the slow corner and hold +18.8 ps at the fast corner
(run kunzum_stm-21, ``make flat-sta``). The sign-off command's port-budget
check reads the AXI delays against the top's own clk_clus registers, of which
there are none, and stays open on its ``tool:`` row.

Resets
------

Each reset is active low, asserts asynchronously and is released inside the
macro on the clock of each domain that it resets.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released on
     - Clears
   * - ``fab_rst_n``
     - 16 clk_fab cycles
     - clk_fab, and clk_atb two edges after the divider restarts
     - the clk_fab and clk_atb logic of both levels, the divider, the
       clk_fab copy of the configuration and both sides of every crossing
       FIFO
   * - ``clus_rst_n{k}``
     - 4 clk_clus{k} cycles and 4 clk_fab cycles
     - clk_clus{k} and clk_fab, inside ``u_port{k}``
     - port k's AXI state and both sides of its crossing FIFO
   * - ``apb_rst_n``
     - 4 clk_apb cycles
     - clk_apb
     - the registers

The resets can be asserted and released in any order, and each one alone, as
the *Kunzum-STM interface* document describes under Resets. Keep each reset's
clocks running through it, because the minimum lengths count their cycles,
the synchronizers release on them, and clk_fab must run for the divider to
stop ``atb_clk``. The fabric reset needs no clk_clus{k} edge: a port whose
cluster clock is slow or stopped takes it on its next edges, and its
``awready`` and ``wready`` change only at those edges. The self-checking testbench starts the clocks 12 cycles
before its first reset. A start with every reset held from time zero is
simulated in four-state RTL simulation only, which finds every control output
known after the resets and checks no traffic.

After a fabric reset, no write leaves its crossing FIFO until the clk_fab
side has loaded the register image and the port's clk_clus{k} side has been
through the reset, and the clk_fab side takes no image while the APB side is
in reset. With ``apb_rst_n`` held, the AXI ports stall once
their FIFOs are full. With clk_apb stopped, the clk_fab side either loads the
image that the registers hold or waits for clk_apb, and the AXI ports then
stall once their FIFOs are full.

The macro bounds each reset input from its port to one period of its domain
(937.5 ps for ``fab_rst_n``, 1,000 ps for ``clus_rst_n{k}``, 5,000 ps for
``apb_rst_n``) and checks no hold on it. The reset inputs need no timing
against any clock at the chip level.

Scan
----

The macro has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k
runs through an eighth of the scan flops of the top and then through a lockup
latch into chain k mod 2 of partition ``u_port{k/2}``, whose end drives
``scan_out[k]``. The scan flops capture on the rising edge of scan_clk. A
DLLx1 lockup latch stands at each change of clock tree and at each hop from
the top into a partition, and adds no shift cycle. The chains run through the
QN outputs of the flops, so the data is inverted along the way. Take the
expected values from the routed netlist, as the shift simulation does.

.. list-table:: Scan chains of the routed netlists of runs kunzum_stm-21 and stm_port-17 (``make top-scan-sim``)
   :header-rows: 1

   * - Chain
     - Top flops
     - Partition chain
     - Partition flops
     - Lockup latches
     - Length (flops)
   * - 0
     - 569
     - ``u_port0`` chain 0
     - 2,341
     - 4
     - 2,910
   * - 1
     - 569
     - ``u_port0`` chain 1
     - 2,340
     - 3
     - 2,909
   * - 2
     - 569
     - ``u_port1`` chain 0
     - 2,341
     - 4
     - 2,910
   * - 3
     - 569
     - ``u_port1`` chain 1
     - 2,340
     - 4
     - 2,909
   * - 4
     - 568
     - ``u_port2`` chain 0
     - 2,341
     - 4
     - 2,909
   * - 5
     - 569
     - ``u_port2`` chain 1
     - 2,340
     - 3
     - 2,909
   * - 6
     - 569
     - ``u_port3`` chain 0
     - 2,341
     - 2
     - 2,910
   * - 7
     - 569
     - ``u_port3`` chain 1
     - 2,340
     - 1
     - 2,909

While the chains shift, the tester must do the following.

- Drive scan_clk at up to 100 MHz, with the 3 ns budgets of Port budgets on
  ``scan_in`` and ``scan_out``.
- Hold ``scan_mode`` and ``scan_en`` at 1.
- Shift ``scan_in[7:0]`` and compare ``scan_out[7:0]`` alone.
- Hold ``fab_rst_n``, ``clus_rst_n0`` to ``clus_rst_n3`` and ``apb_rst_n``
  inactive, because ``scan_mode`` passes each reset straight through its
  synchronizer.
- Hold every other functional input, and clk_fab, the cluster clocks and
  clk_apb, at a constant.

The other outputs move with the chains and are not compared. ``atb_clk``
carries scan_clk in shift mode. In functional operation hold ``scan_mode`` and
``scan_en`` at 0.

``make top-scan-sim`` shifted every chain of the routed netlist of run
kunzum_stm-21, with the partition's routed netlist of run stm_port-17 under
each ``u_port{k}``, and passed all eight; the table gives its counts. Only
shift is constrained. Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0,
has no constraints and was not timed, and no test patterns or fault coverage
have been produced. The testbench's ``scan_capture`` run simulates capture
on the RTL, with scan_clk in place of every clock: traffic, triggers and
each reset with an access right after it. The release of ``fab_rst_n`` in
that mode is not simulated to the end, because the ATB master's assertion
for the divided clk_atb stops the run there.

Timing views
------------

The macro is timed in two modes at three corners. The slow, typical and
fast corners use the SS, TT and FF libraries with one set of RC rules, so the
extracted wire capacitance is the same at each (62.8 pF in run
kunzum_stm-21). Cells and nets get 5% derates, early and late, and the SRAM
macros 10%.

.. list-table:: Modes and worst slack (run kunzum_stm-21, sign-off)
   :header-rows: 1

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Clocks
     - Worst setup
     - Worst hold
   * - func
     - 0, 0
     - clk_fab, clk_atb, atb_clk, clk_clus0 to clk_clus3, clk_apb
     - +7.9 ps (slow)
     - +9.4 ps (fast)
   * - shift
     - 1, 1
     - scan_clk
     - +1,368.7 ps (slow)
     - +9.7 ps (fast)

Every mode meets setup and hold at each of the three corners (the table gives
the worst of them), and no pin exceeds the
slew limit of 0.32 ns (worst 0.296 ns, slow). The top times the partitions
through their views.

The partition was signed off on its own in the same modes and corners. No
pin of it exceeds the slew limit of 0.32 ns (worst 0.255 ns, slow).

.. list-table:: Worst slack of ``stm_port`` (run stm_port-17, sign-off)
   :header-rows: 1

   * - Mode
     - Worst setup
     - Worst hold
   * - func
     - +2.1 ps (slow)
     - +11.4 ps (fast)
   * - shift
     - +4,590.0 ps (slow)
     - +11.4 ps (fast)

``make handoff`` collects what the chip needs under ``build/handoff``, from
the final databases and sign-off folders of the last build, and writes a
manifest into each level's folder that names every file with its size and
checksum, the command, the commit and the sign-off run it belongs to. The
hand-off described here was written on the build of runs stm_port-17 and
kunzum_stm-21, and its manifests name those runs.

.. list-table:: Hand-off views
   :header-rows: 1

   * - Level
     - Views
   * - ``kunzum_stm``
     - GDS with the partitions merged in, abstract LEF, Liberty at the slow,
       typical and fast corners, Verilog netlist, SPEF for each corner,
       func and shift constraints, manifest
   * - ``stm_port``
     - GDS, abstract LEF, Liberty at the slow, typical and fast corners,
       Verilog netlist, SPEF for each corner, func and shift constraints,
       manifest
   * - fakeregfile_128x64
     - not copied, because its LEF and typical Liberty come with the ASAP7
       platform; its GDS cell has no layout

The abstract LEF of ``kunzum_stm`` obstructs M1 to M7 and the implant layers
over the whole outline, and gives the VDD and VSS pins on M1, M2, M6, M8 and
M9 (connect at the M9 straps, as Power describes). Its Liberty views are
written one corner a session from the functional constraints without the
clock ports' driving cells, with the clocks propagated through the built
trees. The ATB arcs are related to clk_fab, since ``atb_clk`` is generated
inside the macro. Their checks apply at the clk_fab edges on which clk_atb
rises. The three SPEF files are one extraction, as the kit has one set of RC
rules. The constraints are written with the budgets' reference pins
resolved, so they read without the sign-off command's ``sdc.tcl``. In the
merged GDS, 167 cells that the partition shares with the top (via cells
first) keep duplicates of their own shapes from the top's GDS, as the
manifest notes.

``make check-views`` reads the hand-off LEF and Liberty of ``kunzum_stm``
into a fresh session, checks that every LEF pin has its Liberty pin and
direction, and compares the setup and hold arcs of the AXI, ATB, APB, trigger
and timestamp inputs and the clock-to-output arcs of the ATB outputs and
``trig_out`` with the block's own timing of the same paths from its netlist
and SPEF, at the slow and fast corners, within 2% of the period of each
arc's clock (18.75 ps on clk_fab). On the hand-off of runs stm_port-17 and
kunzum_stm-21 it passed at both corners: 1,276 arcs each, the largest
difference 0.2 ps (at ``trig_out[1]``), and every pin matched.

Three kinds of figure are estimates. Every path that touches
fakeregfile_128x64 is one, because the only Liberty view of the SRAM is
typical and serves all three corners. The power and the IR drop are estimates
for the same reason. So is everything that the top reads through the
abstract views of the partition, which includes its timing at the partition
pins and the clk_fab insertion that its tree balances there. The Liberty
views' clock-to-output arcs of ``kunzum_stm`` come from the latest path at
each corner, so chip-level hold on the ATB outputs at the fast corner reads
them late by the spread between the bits' earliest and latest paths.

Flat timing of both netlists with their sign-off parasitics shows what the
views leave out. In run kunzum_stm-21 it meets every mode and corner:
functional setup +7.8 ps at the slow corner (on a path inside ``u_port1``),
functional hold +8.1 ps at the fast corner, and shift hold +9.7 ps (``make
flat-sta``).

What the chip provides
----------------------

- The clocks clk_fab, clk_clus0 to clk_clus3 and clk_apb, within the
  uncertainties above, with the insertion of each clock port balanced as
  Insertion describes.
- The resets, free of glitches, with their minimum lengths and with the
  clocks running. Nothing upstream of the reset ports is timed by the macro.
- Each AXI port on its cluster's clock. The interconnect must select the
  block, since ``awaddr[39:24]`` is not decoded, and must send it no reads,
  since the ports have no read channels.
- The APB bridge that presents an APB3 master on clk_apb at 200 MHz.
- An ATB sink clocked by ``atb_clk``, or an ATB bridge to the clock of the
  chip's trace path.
- ``ts_value`` on clk_fab, within its 375 ps budget.
- Capture of ``trig_out``, whose pulses last one clk_fab cycle. A
  cross-trigger interface on another clock needs a synchronizer for them.
- ``scan_mode`` and ``scan_en`` at 0 in functional operation, and the test
  controller, capture timing and test patterns for scan.
- The power grid down to the M9 straps, and the drop in it.

Open items
----------

- The top is not signed off. The verdict of run kunzum_stm-21 is OPEN:
  every check passes but the sign-off command's port-budget check of the
  constraints, which reads the AXI delays against clk_clus registers at the
  top, where there are none, as Port budgets describes. Flat timing stands in
  for that reference. The partition is signed off (SIGNOFF PASS, run
  stm_port-17).
- The partition's views are written with the pins' slews measured at the top
  in runs kunzum_stm-12 and stm_port-12. In run kunzum_stm-16 the AXI inputs
  reached the partition at a median of 12 ps (slow) and 6 ps (fast), where
  the views assume 36 and 17 ps, and views written at the measured slews
  moved their arcs by up to 9.4 ps (slow) and 4.0 ps (fast). In run
  kunzum_stm-20 the medians were again 12.0 ps (slow) and 6.3 ps (fast),
  and they were not measured on run kunzum_stm-21.
  Flat timing meets the AXI paths (Port budgets).
- A mirrored placement of the macro and chip routing over it have not been
  checked (Outline and pins).
- The merged GDS of the hand-off has not been run through the DRC deck as a
  whole.
- The sign-off DRC deck runs on a sample of windows and does not judge the
  rules that stock blocks break, LVS traces metal to the cells' pins without
  a device extraction, and the kit has no antenna rules.
