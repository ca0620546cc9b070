Kunzum-STM design review
========================

The plan was reviewed against the requirements before the design work, and a
second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. High severity means that the design would not work or
could not meet a requirement. Test runs are named by the testbench's
``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a resync, a timestamped 64-bit write with a channel change needs
       6 + 17 + 11 = 34 nibbles, and a word holds 30.
     - high
     - A data or flag packet with its timestamp (at most 29 nibbles) never
       straddles words, and a C16 may end a word.
     - ``+test=overflow``
   * - R2
     - A write encoded without a channel header sits in the open word when the
       drop report arrives, and the word is then flagged as resync, so the
       reader puts the write on the old channel.
     - high
     - On a drop report the open word is sent unflagged (the top discards it),
       and the resync packet starts a new word.
     - ``+test=overflow``
   * - R3
     - A word in flight reaches a still-full FIFO and is reported again, so a
       second resync and a second marker appear with nothing lost.
     - medium
     - The top reports once on entering the dropping state, and again only for
       a discarded resync word. A resync word for a master that is not
       dropping is stored as an ordinary word.
     - ``+test=overflow``
   * - R4
     - A master overflows and never writes again, so no resync word comes and
       the loss is never marked.
     - medium
     - A marker-pending bit for each master. The marker goes out ahead of the
       next stored word, or alone once the stored words have been sent.
     - ``+test=overflow``
   * - R5
     - With every word holding one write, one read per cycle and the resync
       overheads, delivery falls to 760 to 890 writes per 1,000 cycles.
     - high
     - One open word for each master, sent at once only while the master's
       FIFO holds fewer than two words, so words fill under load. A dropped
       master is readmitted only when half its FIFO is free.
     - ``+test=workload``
   * - R6
     - A fill-until-full rule and the clk_atb phase give 17 to 29 cycles
       against the 16-cycle limit.
     - high
     - With no contention a word is sent in the cycle after its packet, and the
       budget counts the clk_atb phase as 1 to 2 cycles (15 at worst).
     - ``+test=latency``
   * - R7
     - With the partitions flush to the west edge, every AXI net runs 232 um
       out to the top's buffers and back.
     - high
     - A strip of top rows 5 um wide along the west edge for the port buffers,
       the scan muxes and the port-path hold buffers.
     - run kunzum_stm-5 (AXI wires of 5.2 um, setup slack +85 ps in)
   * - R8
     - Four unrotated macros in a row face each other's backs, and about 356
       nets cross the westmost macro on M6.
     - medium
     - Back-to-back mirrored pairs with every pin edge on a pin channel (5 um
       in the first floorplan, 10 um since the 2:3 outline), and buses between
       the macro groups.
     - runs kunzum_stm-2 to kunzum_stm-5 and kunzum_stm-16 (no overflow, every
       SRAM pin reached)
   * - R9
     - A divider balanced as a clk_fab sink puts clk_atb over its 420 ps limit,
       and an unbalanced one makes the clk_fab to clk_atb handoff a hold
       problem.
     - medium
     - The divider's clock pin is an early tap with its own target, and the
       clk_atb sinks are placed within 50 ps of the mean clk_fab arrival.
     - run kunzum_stm-16 (clk_atb 18.0 ps of skew and 392.5 ps of insertion
       at the slow corner, ``make clock-tree``)
   * - R10
     - After one reset alone the configuration copy and the registers disagree,
       and an APB write during the fabric reset completes with no effect.
     - medium
     - After either reset the clk_fab side reloads the whole image before it
       enables any master, and configuration writes during the fabric reset
       end with PSLVERR.
     - ``+test=reset_alone``, ``+test=reset_min``, ``+test=apb``
   * - R11
     - The divider stays unknown in four-state simulation, or clk_atb stops
       during reset and its flops never see a reset edge.
     - medium
     - The divider is cleared from the clk_fab reset path, and clk_atb has its
       own synchronizer released two clk_atb edges after the divider restarts.
     - ``+test=reset_alone``, ``+test=reset_min``, ``make sim-xprop``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A write in a partition's crossing FIFO or pipeline is older than the
       flush request, but the top sees nothing stored and acknowledges the
       flush before the write's beat.
     - high
     - Flush request and done ports on each partition. The partition answers
       once every write recorded at the request has left in words, and the top
       then drains to its recorded pointers before raising
       ``atb_afready``.
     - ``+test=flush``
   * - S2
     - The asynchronous assertion of the clk_fab reset clears the divider at
       once and sends a runt pulse on ``atb_clk`` to a running sink.
     - high
     - Both edges of the divider's clear are synchronous to clk_fab, so the
       last high phase is a whole clk_fab period.
     - ``+test=reset_alone``
   * - S3
     - clk_atb stops during the reset with ``atb_valid`` at its old or random
       value, and the sink takes a beat on the first edge afterwards.
     - high
     - ``atb_valid`` and ``atb_afready`` are forced low at the ports from the
       time ``atb_clk`` stops until the clk_atb logic has been cleared.
     - ``+test=reset_alone``
   * - S4
     - After a fabric reset in mid-packet the reader takes the next master
       header as the rest of the lost packet and loses its place.
     - high
     - ASYNC (21 F nibbles and a 0, a run that no packet sequence contains) is
       sent first after every fabric reset and clears the reader's state.
     - ``+test=reset_align``
   * - S5
     - Writes accepted just after a fabric reset reach the decoder before the
       configuration is loaded and are discarded without a marker.
     - medium
     - No partition takes a write out of its crossing FIFO until the image is
       loaded, so writes that a port takes once its readies have risen
       again wait and then hold the AXI port.
     - ``+test=reset_alone``
   * - S6
     - A trigger register clocked at the 420 ps arrival target has 19 ps for
       its output path.
     - none
     - Port budgets count from the mean clk_fab arrival at the registers, so
       the insertion does not subtract from the 439 ps left by the 470 ps
       output delay. The clock tree must keep the trigger output registers
       near the mean arrival.
     - run kunzum_stm-5 (trig_out slack +269 ps, ideal clocks); run
       kunzum_stm-16 (sign-off port registers within 31.0 ps of the mean)

Implementation review
---------------------

The sign-off runs stm_port-12 and kunzum_stm-12 and the flat timing of the
hierarchy were read against the specification's limits. Each row gives what was found, its cause and the fix, and the run that
shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - I1
     - The outline of 179.712 x 235.440 um is 0.763 wide to tall, 3:4
       rather than the requirements' 2:3, because a row of four upright SRAMs
       set the width.
     - medium
     - Each partition's SRAM group is split, so that the die is sized to
       about 2:3 at the same area and utilization (the plan, Die outline).
     - run kunzum_stm-15 (42,360 um2 and 0.663, goals met at sign-off)
   * - I2
     - The top counted the AXI budgets from a clk_clus arrival of 0 ps, as it
       has no clk_clus register, while the registers sit 205 ps later inside
       the partitions. Its hold repair put about 330 ps of hold cells on each
       AXI input, and flat timing missed setup by 262.7 ps.
     - high
     - The top's reference is the partition's clk_clus pin plus the
       insertion of the partition's timing view at the corner, with the late
       and early derates. The views now carry the routed wires (I9).
     - run kunzum_stm-13 (1,326 functional hold buffers after the tree
       against 1,903); flat timing of run kunzum_stm-15
   * - I3
     - Shift-mode hold failed at paths that shift never uses: functional D
       pins of scan flops, inputs that the tester holds, and the reset
       synchronizers' flops.
     - medium
     - The shift constraints follow the tester (the plan, Scan). D pins and
       the bypassed synchronizer flops are left out, with the proofs
       ``proof-scan-select`` and ``proof-reset-bypass``.
     - ``proof-scan-select`` on the databases of runs stm_port-14 and
       kunzum_stm-16, ``proof-reset-bypass`` on the RTL
   * - I4
     - Partition setup missed by 17.0 ps behind a 113-load select net and a
       58 ps gap between the free and gated clk_fab branches.
     - medium
     - A fan-out limit of 32 in the flow and a timing ECO on the routed
       database. The gap between the branch means after the tree is 31 ps
       (270.5 to 301.8 ps at the slow corner) and is open.
     - run stm_port-14 (setup met at sign-off)
   * - I5
     - Slew exceeded the Liberty's 0.32 ns on 53 partition pins and 22 top
       pins after routing.
     - medium
     - repair_design aims 20% below the limit in the flow and once more on
       the extracted wires in the ECO.
     - runs stm_port-14 and kunzum_stm-15 (no pin over at sign-off)
   * - I6
     - Static drop at the top was 3.52% against its 2.5% share, at the east
       SRAM column, which the M9 straps at a 21.6 um pitch did not reach.
     - high
     - M8 and M9 at 10.8 um with a pair over the SRAM column, and straps of
       their own from each SRAM's M4 stripes up to M8.
     - run kunzum_stm-15 (0.82% VDD, 0.95% VSS at sign-off)
   * - I7
     - clk_fab skew through both levels was 106.4 ps at the slow corner
       because the partitions' flops came out later than the top's after
       extraction.
     - medium
     - The tree stage balances the gated branches and the partitions' trunk
       on legalized trees (I13), aims the gates at the ungated registers'
       mean, and measures the partitions' flops again after raising the
       top's mean.
     - run kunzum_stm-16 (83.7 ps slow, 71.8 ps fast, ``make clock-tree``)
   * - I8
     - Neither level had a timing ECO on the routed database.
     - medium
     - ``make port-eco`` and ``make top-eco`` write the database that the
       final stage and sign-off read. The partition routes every net again
       from its guides, since its incremental route did not converge.
     - run stm_port-13 (its ECO routed clean); runs stm_port-14 and
       kunzum_stm-15
   * - I9
     - The partition's timing views carried no wires: the view session
       extracted the routed parasitics but never read them, so the AXI setup
       arcs were up to 74 ps short of flat timing and the clk_clus insertion
       19 ps low.
     - high
     - The view session writes the extraction as SPEF and reads it back, stops
       on a loaded driver without parasitics, drives the pins with the slews
       that the top gives them and takes the check arcs again with the
       derates that write_timing_model sets aside.
     - views of run stm_port-14; agreement within 3.2 ps (fast) and 9.7 ps
       (slow) on the stm_port-12 database
   * - I10
     - The ECO's session, with both corners loaded, gave clk_atb the other
       corner's latency up to its divider, read up to 102 ps of hold misses
       that one corner at a time does not show, and put in 2,991 needless
       hold buffers.
     - high
     - The ECO leaves hold to and from clk_atb and atb_clk to the tree
       stage's single-corner sessions.
     - run kunzum_stm-14 (96 cells changed by the ECO instead of 3,070)
   * - I11
     - The tree builder's latency balancing left a clock gate out of the delay
       buffer meant for its group: unconnected in the partition (16 registers
       without a clock) and on the undelayed leaf net at the top (150
       registers 58 ps early).
     - high
     - The partition's tree stage joins an unclocked gate to its nearest
       delayed neighbour's net and stops on any open clock pin; the top's
       delays a gate whose registers come more than 6 ps before the mean of
       the ungated registers (15 ps before the mean of all of them until run
       kunzum_stm-16).
     - runs stm_port-14 and kunzum_stm-14
   * - I12
     - The functional setup repair swapped out the hold buffers on the
       enable of the ATB output clock gate, whose clock comes about 600 ps
       later in shift, and left shift hold at -77.8 ps.
     - medium
     - The top's ECO repairs shift hold once more after the functional
       repairs.
     - run kunzum_stm-15
   * - I13
     - The tree builder moves each clock gate to the middle of its registers
       and sets branch buffers where the tree needs them, on a partition too.
       The tree stage measured and balanced the trees there, and the
       legalization after the repairs moved the configuration copies' gates
       15 to 19 um and two leaves 60 um from their registers: 95.5 ps of
       clock slew at the typical corner and a port register 54.8 ps before
       the mean at sign-off.
     - high
     - The tree stage legalizes the trees right after the builder, sets a
       leaf more than 15 um from its registers down among them, and then
       balances.
     - run kunzum_stm-16 (clock slew 54.0 ps, port register 31.0 ps from the
       mean, sign-off clock checks passed)
   * - I14
     - write_timing_model takes each output's arc from its latest path, so
       the partition's fast view gave clock-to-output up to 38 ps late, and
       the top repaired hold at the partitions' outputs against it: flat
       functional hold missed by 0.6 ps at the fast corner.
     - medium
     - The view session moves each fast output table by the lead of the
       earliest path over the latest.
     - views of run stm_port-14, run kunzum_stm-16 (flat hold +9.2 ps at the
       fast corner)
   * - I15
     - A fabric reset of minimum length that holds no edge of a slow cluster
       clock left the write pointer of the crossing FIFO uncleared, while the
       read side came out of reset at zero, so writes from before the reset
       were traced again after the ASYNC.
     - high
     - The read side stays in reset until it has seen the clk_clus link
       reset released and the retimed one low and then high, and the FIFO
       reads as empty while it waits (the plan, Resets).
     - the ``reset_slow_cluster`` part of ``+test=reset_align``, and the
       sign-off of runs stm_port-17 and kunzum_stm-20
   * - I16
     - The fabric reset cleared the AXI readies combinationally between
       clk_clus edges, so a master that samples them later than the port's
       own flops could count a beat that the port did not take, and the burst
       never got its response.
     - high
     - The readies, the burst state and the write pointer take the link
       reset from ``u_link_clus_retime``, which changes on clk_clus edges
       only. The fabric reset's timing exceptions end at the synchronizers'
       own pins.
     - the ``reset_readies`` part of ``+test=reset_align``, the AXI output
       edge check in every run, and the sign-off of runs stm_port-17 and
       kunzum_stm-20 (crossings and timing on the narrowed exceptions)
   * - I17
     - The top's static VSS drop doubled to 1.97%, at the SRAM clock buffers
       in the SRAM pin channel. At the wider outline the channel's west VSS
       strap ended short of the channel's rows and had no via to their
       rails.
     - medium
     - The grid adds one M5 pair over each end of the channel's rows, found
       from the placed rows, so that the straps follow the SRAM columns and
       not the die's west edge.
     - run kunzum_stm-21 (0.96% on VSS at sign-off)
   * - I18
     - The top's ECO, routing only the changed nets, stopped on DRT-1231 and
       then kept 569 router violations beside the partitions' pins, and the
       stage wrote its database all the same.
     - high
     - The top's ECO routes every net again from its guide, as the
       partition's does, and fails when the router leaves any violation.
     - run kunzum_stm-21 (0 violations after the ECO, routing check passed)
