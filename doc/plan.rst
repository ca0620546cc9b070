Kunzum-STM implementation plan
==============================

Kunzum-STM is the system trace macrocell of a 64-core SoC. Cores write 32-bit
or 64-bit stimulus data to channel addresses on four AXI4 ports, and the block
sends every write as a packet on one 128-bit ATB master. It is built in ASAP7
at 1,066.7 MHz as two hardened levels: the port partition ``stm_port``, placed
four times as ``u_port0`` to ``u_port3`` from north to south, and the top
``kunzum_stm``, which holds the partitions, 16 SRAM macros and the shared
logic. What the block does at its ports is specified in the Kunzum-STM
interface document.

Data flow
---------

A write beat enters the partition on its cluster clock, crosses into clk_fab
through an 8-entry FIFO, is decoded and tagged with the timestamp, and is
packed into the open word of its master. Each 128-bit word goes to the top,
where it is stored in the master's 16-word FIFO in SRAM. The top reads the
FIFOs round robin, puts a master header or an overflow marker in front of a
word where needed, and compacts the nibbles into ATB beats.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``stm_axi_slave``
     - partition
     - clk_clus
     - AXI4 write slave, beat addresses, error checks, responses
   * - ``stm_cdc_fifo``
     - partition
     - clk_clus to clk_fab
     - 8-entry crossing FIFO with Gray pointers
   * - ``stm_decoder``
     - partition
     - clk_fab
     - master, channel and type decode, enables, trigger match
   * - ``stm_tagger``
     - partition
     - clk_fab
     - timestamp sample
   * - ``stm_packer``
     - partition
     - clk_fab
     - packet encoder, per-master open words, drop handling, flush
   * - ``stm_fifo_ctrl``
     - top, one per partition
     - clk_fab
     - FIFO pointers, dropping state, markers, drop reports
   * - ``stm_sram_bank``
     - top, eight
     - clk_fab
     - two 128x64 macros, 128 words of 128 bits
   * - ``stm_arbiter``
     - top
     - clk_fab
     - round robin over 64 masters, one read per cycle
   * - ``stm_header``
     - top
     - clk_fab
     - M8 and OVF insertion
   * - ``stm_stream_packer``
     - top
     - clk_fab
     - ASYNC, words to 32-nibble beats
   * - ``stm_atb_master``
     - top
     - clk_atb
     - ATB handshake, beat buffer, flush
   * - ``stm_trigger``
     - top
     - clk_fab
     - trigger outputs
   * - ``stm_apb_regs``
     - top
     - clk_apb to clk_fab
     - registers and the configuration image crossing

Cells stand behind wrappers: ``stm_sync`` (two-flop synchronizer),
``stm_reset_sync``, ``stm_clock_gate`` (ICGx1 with test enable on
``scan_en``), ``stm_clock_mux`` (scan clock select), ``stm_clock_div2``
(clk_atb divider) and ``stm_sram_128x64`` (one fakeregfile_128x64).

Sizing
------

The sizing parameter is ``MASTERS``, the masters of one partition, set to 16
in the package ``stm_pkg``. With 16 masters the block has exactly one master
for each of the 64 cores, and each master gets 16 of its partition's 256 FIFO
words.

The first synthesis of the full RTL (run stm_port-1) gave 17,016 cells for the
partition, and the current RTL gives 18,872 (run stm_port-17). About 190 flops
and their logic (the open word, channel, timestamp and state) belong to each
master, roughly 800 cells. With 20 masters the partition would come to about
22,000 cells, nearest the 24,000 of the estimate, but the four masters added
to each partition would have no core to serve, since a cluster has 16 cores.
``MASTERS`` therefore stays at 16, and the partition is smaller than the
estimate. The top's own logic synthesizes to 22,295 cells (run kunzum_stm-21),
above its estimate of 16,000, mostly in the stream packer, the four FIFO
controls and the configuration copies.

.. list-table:: Area estimates (ASAP7: 0.36 um2 a scan flop, 0.09 um2 an average logic cell)
   :header-rows: 1

   * - Object
     - Estimate
     - Shape
   * - ``stm_port``
     - 24,000 cells, 3,900 um2 after scan and repair
     - 116 x 58 um at 58% (6,700 um2); routed in run stm_port-17 as
       115.344 x 56.160 um at 57.1%
   * - ``kunzum_stm`` own logic
     - 16,000 cells, 2,900 um2
     -
   * - SRAM macros
     - 16 x 8.36 x 33.6 um, 4,490 um2
     -
   * - Top region
     - (2,900 + 4,490) / 0.52 = 14,200 um2
     -
   * - West strip
     - 5 um x 232 um = 1,160 um2
     -
   * - Die
     - 4 x 6,700 + 14,200 + 1,160 = 42,200 um2
     - 168 x 252 um, about 2:3; placed in run kunzum_stm-21 as
       168.912 x 252.720 um

The four partitions stacked along the west edge take 232 um of the 252 um
height of the estimate. The remaining 20 um are top rows at the north and
south ends.

Die outline
~~~~~~~~~~~

The specification gives the top two goals: a die area of 41,000 to
43,600 um2, and a width over height of 0.62 to 0.71, the requirements'
"about 2:3". The outline is sized in two steps. The top region less the
partitions must hold the SRAMs and the top's cells at 52%, with the
synthesized cell area grown by 1.37 times to routing, the growth of an early
routed top (run kunzum_stm-7, whose final area is not in the runs table). Run
kunzum_stm-21 came to 3,797 um2 of cells and 157 um2 of taps, and its top
region to 50.6% rather than 52%. The width then follows from that area at an aspect
of 0.665, the middle of the goal, and is widened where the west strip, a
partition, a 10 um logic column and a row of SRAMs with its pin channel
need more. It is rounded to whole sites and kept 1 um clear of the last M5
strap at the east edge, and the height follows from the area.

.. list-table:: Die outline (run kunzum_stm-21)
   :header-rows: 1

   * - Quantity
     - Value
   * - Width
     - 168.912 um
   * - Height
     - 252.720 um
   * - die_area_um2
     - 42,687
   * - Width over height
     - 0.668
   * - Core
     - the die less one 0.27 um row at the north and south edges
   * - Partitions
     - four of 115.344 x 56.160 um, 25,911 um2
   * - Top region (die less partitions)
     - 16,777 um2

The outline before it, 179.712 x 235.440 um (0.763, run kunzum_stm-12), came from
a row of each partition's four upright SRAMs, which set the width. The SRAMs
now stand in two clusters of three rows, which leaves about 48 um east of the
partitions and top rows at the north and south ends of the partition column.

Floorplan
---------

The partitions stand in a column along the west edge, ``u_port0`` at the
north, behind a strip of top rows 5 um wide along the die's west edge. The
strip holds the AXI port buffers, the four clk_clus scan muxes and the hold
buffers of the port paths, so each AXI net is a short wire from its port to the
partition's west pin at the same height. Inside the partition the clk_clus
logic is at the west and the packer at the east, and every clk_fab pin is on
the east edge.

East of the partitions a column of top logic holds each partition's FIFO
control at the partition's height, with the arbiter, header insertion and
stream packer at mid height. The SRAM banks stand east of that column in a
north and a south cluster against the core's edges, with the ATB pins between
them at mid height. Every signal pin of fakeregfile_128x64 is on its west edge
on M4, and the macro blocks M1 to M4, so each cluster is built of three rows.
A row holds a back-to-back pair: the unmirrored macro faces west onto the
logic column, which is 12.81 um wide, and the mirrored one faces east onto a
10 um pin channel. The two outer rows also hold a single unmirrored macro flush
with the die's east edge, whose pins face the same channel, and the single
place of the inner row is left empty. The north cluster holds banks 0, 3 and 2
in its pairs, from the edge inwards, and bank 1 in its single places; the
south cluster holds banks 6, 5 and 4 and, in its single places, bank 7, so
the inner partition's first bank stands next to the read path, which passes
between the two clusters to the east edge. The
ATB master and the trigger registers are placed near the east edge, and the
APB registers and the timestamp register near the north edge. An empty channel
between macros is no wider than 10 um.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Top
     - Partition
   * - West
     - ``axi{k}_*``, ``clk_clus{k}``, ``clus_rst_n{k}``, at partition k's height
     - ``axi_*``, ``clk_clus``, ``clus_rst_n``
   * - North
     - APB, ``clk_apb``, ``apb_rst_n``, ``ts_value``, ``clk_fab``, ``fab_rst_n``
     -
   * - East
     - ATB, ``atb_clk``, ``trig_out``
     - every clk_fab pin, scan
   * - South
     - scan
     -

Partitions route signals on M2 to M5 and have their supply pins on M5. The
top routes signals on M2 to M7 and carries its power mesh up to M9. It joins the
partitions from M6 and the macros' M4 supply pins from M5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - clk_fab
     - port ``clk_fab``, through ``u_fab_mux``
     - 0.9375 ns
     - reference
   * - clk_clus0 to clk_clus3
     - ports ``clk_clus{k}``, through ``u_clus_mux{k}`` to the partition pin
       ``clk_clus``
     - 1.0 ns
     - asynchronous to all
   * - clk_atb
     - ``u_atb_div/u_out/Y``, clk_fab divided by 2
     - 1.875 ns
     - synchronous to clk_fab, rising edges aligned
   * - atb_clk
     - output port, forwarded clk_atb
     - 1.875 ns
     - generated from clk_atb
   * - clk_apb
     - port ``clk_apb``, through ``u_apb_mux``
     - 5.0 ns
     - asynchronous to all
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - shift mode only

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Timing
uses 5% derates, early and late, on cells and nets, and 10% on the SRAM
macros, whose Liberty view is typical only. Figures that depend on that view
are estimates.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, and the ``stm_clock_mux`` cells put scan_clk on the
clk_fab root, on each partition's clk_clus pin, on the clk_apb root and in
place of the divider's output. Each partition then sees scan_clk on both clock
pins with different insertion, so its shift constraints define one clock on
both pins. A scan chain changes clock tree only through a lockup latch
(DLLx1), and chains are stitched between levels only through a lockup latch.

The divider's register is cleared on a clk_fab edge by a register that follows
the clk_fab reset synchronizer, so both edges of its reset are synchronous to
clk_fab. clk_atb therefore stops low after a whole high phase when
``fab_rst_n`` is asserted, and never shows a runt pulse to the ATB sink.

Scan
----

During shift the tester drives ``scan_clk``, holds ``scan_mode`` and
``scan_en`` at 1, shifts ``scan_in`` and compares ``scan_out``. It holds
``fab_rst_n``, ``apb_rst_n`` and every ``clus_rst_n{k}`` inactive and every
other functional input and clock at a constant, so no register is reset and no
functional input moves while the chains shift. The shift constraints hold
these ports at their values, and only ``scan_in`` carries an input budget.
Every output keeps the tester's budget, and ``atb_clk``, which is scan_clk
taken straight from the ATB clock mux in this mode, gets an early bound 50 ps
lower, since the tester does not compare it. Inside the block the top's
registered fabric resets are scan flops, so the partitions' ``fab_rst_n``
pins move with the chains and stay timed.

In shift every scan flop takes SI, so the functional D pins capture nothing,
although ASAP7's SDFH keeps its D hold arc whatever SE is. The shift
constraints of both levels therefore leave out hold from a register to a scan
flop's D pin, and ``make proofs`` shows on each level's routed netlist that
every scan flop has SE at 1 and takes SI in this mode. The scan paths into SI,
the lockup latches and the ports keep their hold checks and get real hold
repair.

.. list-table:: Endpoints in shift mode
   :header-rows: 1

   * - Endpoint
     - Used in shift
     - Treatment
   * - SI of a scan flop, D of a lockup latch
     - yes, the chain
     - timed, hold repaired
   * - ``scan_out``
     - yes, compared by the tester
     - timed against the tester's budget
   * - D of a scan flop
     - no, SE is 1
     - hold left out, proved by ``make proofs``
   * - other outputs
     - not compared
     - timed against the tester's budget
   * - SRAM inputs, asynchronous resets behind the top's scan flops
     - no, not observed in shift
     - timed

Resets
------

Every flop outside ``stm_reset_sync`` and ``stm_clock_div2`` has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. Each reset input is synchronized by ``stm_reset_sync`` on the clock of
each domain that it resets, and ``scan_mode`` bypasses the synchronizer. The
synchronizers' own flops assert asynchronously and stay out of the scan chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized as
     - Resets
   * - ``fab_rst_n``
     - ``u_fab_reset_sync`` on clk_fab, then a register stage at the top that
       drives every clk_fab reset and the partitions' ``fab_rst_n`` pins
     - clk_fab logic at both levels, the divider, the configuration copy
   * - same
     - ``u_atb_reset_sync`` on clk_atb, released two clk_atb edges after the
       divider restarts
     - clk_atb logic
   * - ``clus_rst_n{k}`` and ``fab_rst_n``
     - in the partition, ``u_link_clus_sync`` on clk_clus, then
       ``u_link_clus_retime``, which asserts and releases on clk_clus edges
     - the crossing FIFO's write side, and the AXI ready signals
   * - ``clus_rst_n{k}``
     - in the partition, ``u_axi_sync`` on clk_clus
     - the AXI protocol state
   * - ``fab_rst_n``, and ``clus_rst_n{k}`` through ``u_link_clus_sync``
     - in the partition, the local register on clk_fab, and both link resets
       brought back through two-flop synchronizers
     - the crossing FIFO's read side
   * - ``apb_rst_n``
     - ``u_apb_reset_sync`` on clk_apb
     - the APB registers

The minimum lengths in the interface document cover these handshakes. A
fabric reset of 16 clk_fab cycles clears the two synchronizer stages, the top's
reset register stage and the partition's local reset register, and stops the
divider within 3 cycles. It spans three clk_apb edges, so the APB side sees it.
It needs no clk_clus edge: ``u_link_clus_sync`` holds it until clk_clus runs,
and the read side of each crossing FIFO stays in reset until the write side
has cleared its pointer. The read side waits for ``link_async_n`` to rise
after the reset and then for the retimed ``link_clus_n`` to be low and high
again. ``link_clus_n`` follows ``link_async_n`` two clk_clus edges later, so it
stays low for at least two clk_clus cycles after ``link_async_n`` rises, and
it rises one edge after the write pointer has cleared. Both synchronizer paths
are bounded to half a clk_fab period, so the read side sees the two changes in
that order. A cluster reset must hold the write side in reset while its
pointer returns to zero, which takes the two edges of ``u_link_clus_retime``,
so 4 clk_clus cycles leave a margin of two. An APB reset of 4 clk_apb cycles
clears the synchronizer and the registers' synchronous reset.

While ``atb_clk`` is stopped, a clk_fab register forces ``atb_valid`` and
``atb_afready`` low at the ports. It clears once the divider has stopped and
sets once the clk_atb logic has been cleared, so the sink never takes a stale
beat on the first ``atb_clk`` edge after the reset.

Configuration
-------------

The APB registers live on clk_apb, and the clk_fab side holds a copy of the
whole image. The image crosses by a request and acknowledge toggle through
``stm_sync``, with the image held stable while the request is in flight. After
a fabric reset the clk_fab copy is cleared and ``cfg_loaded`` is 0 until the
clk_fab side has received the image. Until then no partition
takes a write out of its crossing FIFO, so writes accepted in the first cycles
after a reset wait and then hold the AXI port, and none is discarded for a
master that the registers show as enabled. After an APB reset the APB side
sends its reset image, which disables tracing.

Packer policy
-------------

Each partition keeps one open word for each of its 16 masters. A new packet is
appended when it fits. The open word is sent when the next packet does not
fit, at once while the master's FIFO at the top holds fewer than two words
(``fifo_busy``), during a flush, and on a drop report. Masters whose open word
is not empty and whose FIFO has drained are sent in the cycles when the
partition's output is free. With no contention each write therefore leaves in
the cycle after its packet, and under load the words fill up, so that the top
reads words with up to three 32-bit writes.

Latency
-------

Latency is counted in clk_fab cycles from the edge at which a write leaves its
crossing FIFO, with no contention. A stage added later must come out of the
spare cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
     - Limit
   * - Trigger
     - decode and match, partition output register, top trigger register,
       output register
     - 4
     - 6
   * - First ATB beat
     - decode, tag, pack, partition output, SRAM write, arbitration 2, SRAM
       read 2, header, stream packer 1 to 2, beat buffer, clk_atb edge 1 to 2
     - 13 to 15
     - 16

The clk_atb edge costs two clk_fab cycles when the beat buffer is written on a
clk_fab edge that is also a clk_atb edge.

ATB bandwidth
-------------

ATB carries 128 bits per clk_atb cycle, which is 16 nibbles per clk_fab cycle.
A 32-bit write on a master's fixed channel is a D32 of 9 nibbles. Under load a
word holds three of them (27 nibbles), and with the M8 that the top puts in
front of it, 30 nibbles carry 3 writes. The stream can therefore deliver at
most 16 x 3 / 30 = 1.6 writes per clk_fab cycle, or 1,600 per 1,000 cycles.

When a master overflows, its readmission costs one resync word, which carries
an OVF (3 nibbles) and a C16 (6 nibbles) more than an ordinary word. A master
is readmitted only when half of its FIFO is free, so at least 8 full words
(24 writes) pass between two resync words of one master. The overhead is then
at most 9 nibbles in 24 x 10 = 240, and the delivered rate stays above 1,540
writes per 1,000 cycles. The requirement is 1,000. Two ports that each offer
one write per clk_clus cycle offer 1.875 writes per clk_fab cycle, which is
more than the stream can carry, so the sustained workload overflows as
intended.

Port budgets
------------

The top's budgets are the specification's. The partition's budgets are
derived from them as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top budget
     - Partition budget
     - Derivation
   * - AXI ports (clk_clus)
     - 450 ps in and out
     - 520 ps in and out
     - the top's 450 ps plus 70 ps for the west strip's buffer and wire
   * - clk_fab pins
     - none (inside the block)
     - 500 ps in and out
     - both ends registered: about 437 ps for each level and 63 ps of wire
       between them make up the 937.5 ps period
   * - every port, shift mode
     - 3 ns in and out
     - 3 ns in and out
     - the tester's budget at both levels
   * - ``trig_out`` (clk_fab)
     - 470 ps out
     -
     - from the trigger output register
   * - ``ts_value`` (clk_fab)
     - 375 ps in
     -
     - into the timestamp register at the north edge
   * - ATB (atb_clk)
     - 750 ps out, 900 ps in
     -
     - from and to clk_atb registers near the east edge
   * - APB (clk_apb)
     - 2.5 ns in, 2.2 ns out
     -
     - to and from clk_apb registers near the north edge

Port budgets count from the mean clock arrival at the registers, as the
constraints set them. The insertion delay of the tree therefore does not
subtract from them. The trigger output path has 937.5 - 470 - 28 = 439 ps for
the register's clock-to-output, the output buffer, the wire and the
difference between the register's clock arrival and the mean.

Clock trees and hold
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Skew limit
     - Measured from
   * - clk_fab
     - 595 ps
     - 100 ps
     - top port ``clk_fab`` to every clk_fab flop and SRAM clock pin at both
       levels
   * - clk_atb
     - 420 ps
     - 80 ps
     - top port ``clk_fab``, through the divider
   * - clk_clus
     - 350 ps
     - 80 ps
     - partition pin ``clk_clus``
   * - clk_apb
     - 350 ps
     - 80 ps
     - top port ``clk_apb``

The divider's clock pin is an early tap of clk_fab, outside clk_fab's
balanced sinks, with its own arrival target. The clk_atb sinks are placed
within 50 ps of the mean arrival of the top's clk_fab sinks, which sets the
hold buffers on the clk_fab to clk_atb paths. The SRAM clock pins hang on the
register tree. Hold buffers stay under 8% of standard-cell area in the
partition and under 10% at the top, in both modes and at both corners.

The partition's trees are built by ``flow/stm_port/cts.tcl`` in one call of
the tree builder, which traces each clock through its clock gates and
balances the gated registers with the free ones. The clock wires are
estimated on M4 and M5, where they route. Listing each gate's net as a tree
of its own left the free clk_clus registers 21 ps ahead of the gated FIFO
entries (run stm_port-9), and the port budgets, which count from the mean
arrival, lost that much. The stage reports each clock's arrival by branch.
After routing, the free clk_fab branch and the gated word branches lay up to
58 ps apart with extracted wires (run stm_port-10). The tree stage of run
stm_port-17 left them 32 ps apart on its own estimate (branch means of 277.2
to 309.0 ps), which is still open.

The top's trees are built by ``flow/kunzum_stm/cts.tcl``. The SRAMs, the
partitions and the divider are taken off the clk_fab root before the tree
builder runs, and hung on the built tree afterwards. The builder moves each
clock gate to the middle of its registers and sets its buffers at the branch
points, some of which lie on a partition, so the trees are legalized right
after it, and a leaf buffer that legalization took more than 15 um from its
registers is placed among them again. Each clock gate whose registers come
early is then delayed to the mean of the ungated clk_fab registers, the top's
mean is raised to the partitions' flops, and the partitions' trunk is brought
to that mean in turn. Legalized only after the repairs, the gates of two
configuration copies had moved 15 to 19 um and their registers came 27 to 37
ps early, and two leaves had 95.5 ps of clock slew after routing (run
kunzum_stm-15).

The partition's outline is sized for its final cells. Placement repair, the
trees and hold repair added 9% to the scan netlist's area (run stm_port-9), so
the core is that area times 1.10 over 0.58.

``make clock-tree`` measures insertion and skew of every clock through both
levels from the sign-off runs' netlists and parasitics, and ``make
port-measure`` and ``make top-measure`` give the hold buffers of each level by
cause.

IR drop
-------

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add. The partition takes 0.5% and the top 2.5%, a split
set after runs stm_port-12 and kunzum_stm-12 had measured 0.21% and 3.52%.
The reworked top grid dropped 0.95% in run kunzum_stm-16 and 1.97% in run
kunzum_stm-20. The regular M5 straps stand at a 5.4 um pitch from the die's west
edge, while the SRAM columns are placed from its east edge, so at the wider
outline of run kunzum_stm-20 the VSS strap of the SRAM pin channel missed
the channel's rows, and the SRAM clock buffers there were fed along 4.5 um
of rail. The grid therefore adds one M5 pair over each end of the channel's
rows, found from the placed rows. The top drops 0.96% with it (run
kunzum_stm-21), and the partition 0.18% (run stm_port-17).

The flow's own drop estimate takes the specification's 2 mW for each SRAM
macro and 7.2 mW for each partition. The sign-off command's power analysis
also reads the SRAMs' Liberty view, and in it the 16 SRAMs and four
partitions come to 155.6 mW of macro power in run kunzum_stm-21, about 7.9 mW
an SRAM.

Verification
------------

The testbench drives and watches only the top's ports. It is written from the
interface document, and its reference model (``tb/stm_ref_pkg.sv``) reads the
ATB stream as a debugger does and compares each master's writes with what was
sent. The partition is verified where it stands, as ``dut.u_port0`` and its
three copies, by the top's testbench.

The resets are tested inside three of the testbench's runs, each part
printing its name as it runs. Every part runs on the RTL and, through the
sign-off gate-level simulation, on the synthesized and final netlists of both
levels from three random starts and from all ones.

.. list-table:: Reset tests
   :header-rows: 1

   * - Run
     - Part
     - What it covers
   * - ``reset_alone``
     - each reset alone
     - ``fab_rst_n``, each ``clus_rst_n{k}`` and ``apb_rst_n`` alone in
       mid-traffic, with an access right after the release
   * - ``reset_alone``
     - ``reset_first_access``
     - a write in the first clk_clus cycle after each cluster reset, bursts
       longer than the crossing FIFO, a configuration write, a STATUS read
       and a flush on the first edges after a fabric reset, and a
       configuration write in the first clk_apb cycle after an APB reset
   * - ``reset_alone``
     - ``reset_marker``
     - a fabric reset while a master of every port is dropping with markers
       pending, each local master in turn
   * - ``reset_min``
     - each reset at its minimum length
     - every reset alone at the minimum length of the interface document
   * - ``reset_min``
     - ``reset_together``
     - the resets together and overlapping at their minimum lengths
   * - ``reset_min``
     - crossing and image sweeps
     - cluster and fabric resets in each clk_fab cycle after a W handshake,
       and APB and fabric resets in each clk_apb cycle of an image transfer
       (``reset_apb_image``)
   * - ``reset_min``
     - ``reset_clus_loading``, ``reset_burst_sweep``
     - a cluster reset while beats wait for the image, and a fabric reset in
       each clk_clus cycle of a burst
   * - ``reset_align``
     - ``reset_atb_sweep``, ``reset_flush_sweep``
     - a fabric reset in each clk_fab cycle of a beat's way to the ATB port
       and of a flush
   * - ``reset_align``
     - ``reset_slow_cluster``
     - a fabric reset of minimum length between two edges of a cluster clock
       of 15.2 to 50 ns, after traced writes, on each port
   * - ``reset_align``
     - ``reset_readies``
     - fabric resets at ten phases of a four-beat burst with both readies
       high, at five cluster clock rates

Every run checks that each port's AXI outputs change only at a clk_clus edge
of that port, or at scan_clk edges in scan mode, or as its cluster reset
asserts. The RTL runs start from zeros. ``make sim-reset-bad`` runs the bench on four
RTL copies with a reset fault each, which must fail: the read side of the
crossing FIFO running through a cluster reset, the partition's flush
acknowledge kept through a fabric reset, the read side released before the
write pointer has been cleared (``reset_slow_cluster``), and the readies gated
by the link reset as it asserts (``reset_readies``).

Scan capture mode (``scan_mode`` at 1, ``scan_en`` at 0) is tested by a run
of its own, ``scan_capture``, which the sign-off configuration of each level
lists as an extra bench. The sign-off command counts an extra bench for
coverage and mutants only, so the run is not part of the gate-level
simulation. The testbench holds the functional clock inputs low and runs
scan_clk at the clk_fab period. It checks writes from every master and a
flush against the reference model, and the triggers at their latency. Each
``clus_rst_n{k}`` with a write, and ``apb_rst_n`` with a read, in the first
cycle after its release must act two edges earlier than in functional mode,
because the synchronizers pass the reset straight through. Every reset is
asserted before ``scan_mode`` falls, and traffic is checked again in
functional mode. The mode changes only while the block is idle.

The release of ``fab_rst_n`` in scan capture mode is a known miss. The ATB
master asserts that its enable never changes on a clk_atb edge, which holds
only while clk_atb is the divided clock. In scan mode clk_atb is scan_clk, so
the assertion fires at the release. ``make sim-scan-fab-reset`` runs that
step and fails on the assertion. The sign-off runs assert ``fab_rst_n`` in
scan mode and release it in functional mode.
