Kunzum-STM interface
====================

Kunzum-STM takes stimulus writes from four AXI4 ports, one for each 16-core
cluster, and sends them as one nibble-aligned trace stream on a 128-bit ATB
master. This document gives everything that can be seen at the ports and in
the registers, so that you can verify the block from it. The sizes in this
document are for ``MASTERS`` = 16, the value that the design uses.

Terms
-----

A *write* is one AXI4 write beat that is accepted with an OKAY response, or a
beat ahead of the faulty beat of a burst whose rule break is found on a beat
(see `AXI4 write slave`_). A *master* is the source of a write, numbered 0 to 63 across the block. A
*channel* is a 16-bit number taken from the address. A *packet* is a group of
nibbles in the stream, and a *word* is the 128-bit unit in which the block
stores packets internally. Cycle counts are clk_fab cycles unless stated.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_fab``
     - in
     - Fabric clock, 1,066.7 MHz (0.9375 ns).
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, asynchronous assertion. Resets clk_fab and
       clk_atb logic at both levels.
   * - ``clk_clus0`` to ``clk_clus3``
     - in
     - Cluster clocks, at most 1,000 MHz, asynchronous to every other clock.
   * - ``clus_rst_n0`` to ``clus_rst_n3``
     - in
     - Cluster resets, active low, asynchronous assertion.
   * - ``clk_apb``
     - in
     - APB clock, 200 MHz, asynchronous to every other clock.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous assertion.
   * - ``atb_clk``
     - out
     - Forwarded clk_atb (clk_fab divided by 2, 533.3 MHz). The ATB sink is
       clocked by this port. It is held low while the clk_fab domain is in
       reset.

AXI4 write slaves (west)
~~~~~~~~~~~~~~~~~~~~~~~~

Port ``k`` (0 to 3, north to south) serves cluster ``k`` on ``clk_clus{k}``.
Each signal is named ``axi{k}_NAME``. Read channels are not present.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Use
   * - ``awid``
     - 8
     - in
     - Bits 3:0 give the local master. Bits 7:4 are returned in ``bid`` and
       not otherwise used.
   * - ``awaddr``
     - 40
     - in
     - Bits 23:8 give the channel, bits 4:3 the packet type, bit 2 the lane of
       a 32-bit write. Bits 39:24 and 7:5 are not decoded, because the
       interconnect selects the block.
   * - ``awlen``
     - 8
     - in
     - Beats less one (1 to 256 beats).
   * - ``awsize``
     - 3
     - in
     - 2 (32-bit) or 3 (64-bit).
   * - ``awburst``
     - 2
     - in
     - FIXED (0), INCR (1) or WRAP (2).
   * - ``awvalid``, ``awready``
     - 1
     - in, out
     - Address handshake.
   * - ``wdata``
     - 64
     - in
     - Write data.
   * - ``wstrb``
     - 8
     - in
     - Byte strobes. Every strobe of the beat's active lanes must be set.
   * - ``wlast``
     - 1
     - in
     - Last beat of the burst.
   * - ``wvalid``, ``wready``
     - 1
     - in, out
     - Data handshake.
   * - ``bid``
     - 8
     - out
     - ``awid`` of the burst.
   * - ``bresp``
     - 2
     - out
     - OKAY (0) or SLVERR (2).
   * - ``bvalid``, ``bready``
     - 1
     - out, in
     - Response handshake.

APB3 slave (north)
~~~~~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` are inputs and ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` outputs, all on clk_apb, as in AMBA APB3.

Timestamp (north)
~~~~~~~~~~~~~~~~~

``ts_value[39:0]`` is the system timestamp, an input on clk_fab.

ATB master and triggers (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Use
   * - ``atb_data``
     - 128
     - out
     - Stream bytes, byte 0 first.
   * - ``atb_bytes``
     - 4
     - out
     - Valid bytes in the beat less one. Bytes 0 to ``atb_bytes`` are valid.
   * - ``atb_id``
     - 7
     - out
     - Trace ID from the TRACEID register.
   * - ``atb_valid``, ``atb_ready``
     - 1
     - out, in
     - Beat handshake on ``atb_clk``.
   * - ``atb_afvalid``, ``atb_afready``
     - 1
     - in, out
     - Flush request and acknowledge on ``atb_clk``.
   * - ``trig_out``
     - 4
     - out
     - Trigger outputs on clk_fab.

Scan (south)
~~~~~~~~~~~~

``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in[7:0]`` are inputs and
``scan_out[7:0]`` outputs. In functional operation ``scan_mode`` and
``scan_en`` must be 0. With ``scan_mode`` = 1, scan_clk replaces clk_fab,
clk_atb, every clk_clus and clk_apb, and every reset synchronizer passes its
reset input straight through. With ``scan_mode`` at 1 the cycle counts and
bounds of this document do not apply.

AXI4 write slave
----------------

Every beat of a burst is one write. The beat address follows the AXI4 rules
for the burst type and size: it stays the same for FIXED, rises by the size
for INCR, and wraps at ``(awlen + 1) * size`` bytes for WRAP. The channel and
the packet type of each beat come from that beat's address, so a FIXED burst
keeps both, while an INCR burst steps through the types every 8 bytes.

.. list-table:: Packet type from the address
   :header-rows: 1

   * - ``addr[4:3]``
     - Type
   * - 0
     - plain
   * - 1
     - marked
   * - 2
     - timestamped
   * - 3
     - flag

A 32-bit write takes the lane that ``addr[2]`` selects (``wdata[31:0]`` for
0, ``wdata[63:32]`` for 1). A 64-bit write takes all of ``wdata``. A flag
write carries no data.

Bursts that break a rule in the table below get SLVERR, whatever the enables.
Their beats are taken and discarded, and none of them is traced. A burst whose
rule break is found on one beat (strobes, ``wlast``) still traces the beats
before that one, which also match the triggers, and discards the beat and
every beat after it.

.. list-table:: Error responses
   :header-rows: 1

   * - Condition
     - Found at
   * - ``awsize`` other than 2 or 3
     - address
   * - ``awburst`` = 3
     - address
   * - WRAP with ``awlen`` other than 1, 3, 7 or 15
     - address
   * - ``awaddr`` not aligned to ``awsize``
     - address
   * - A strobe of an active lane is clear
     - beat
   * - ``wlast`` set on a beat other than the last, or clear on the last
     - beat

The slave returns one response for each burst after its last beat, in the
order of the bursts, with ``bid`` = ``awid``. Writes from a master whose
enable is clear, or while CTRL.ENABLE is clear, get OKAY and are discarded.

The slave accepts one beat in each clk_clus cycle while its crossing FIFO has
room, and the partition behind it keeps up with that rate whatever the load
at the top, because words for full FIFOs are discarded there rather than
held. Only a write whose C16 and packet do not fit one word together (a C16
with a D64TS whose N is 6 or more) stalls the partition, for one clk_fab cycle
while the two are packed in turn, which delays the writes behind it by that
cycle. Nothing else stalls the partition. The slave can take the address of the next burst while the data of the current
one flows, and it holds up to four responses for ``bready``. ``wvalid`` may
come before ``awvalid``. Both ``awready`` and ``wready`` may fall in any cycle,
and are low while the port's cluster reset is asserted and while the port
holds a fabric reset (see `Resets`_).

A beat enters the port's 8-entry crossing FIFO on the clk_clus edge of its W
handshake. It leaves the FIFO on the third clk_fab rising edge after that
edge, unless the FIFO holds older beats, the partition is stalled, or the
configuration is still loading (see `Resets`_). The latency figures below
count from that edge.

Masters and FIFOs
-----------------

The master of a write on port ``k`` is ``16k + awid[3:0]``. Each master has its
own 16-word FIFO in the block's SRAM, so that a master that writes faster than
the ATB drains loses only its own trace.

Packet stream
-------------

The stream is a sequence of 4-bit nibbles. Multi-nibble fields are sent least
significant nibble first. Nibble 0 of an ATB beat is ``atb_data[3:0]``,
nibble 1 is ``atb_data[7:4]``, and so on.

.. list-table:: Opcodes
   :header-rows: 1

   * - Nibbles sent
     - Name
     - Fields after the opcode
     - Length (nibbles)
   * - 0
     - NULL
     - none
     - 1
   * - 1
     - M8
     - master (2)
     - 3
   * - 2
     - OVF
     - master (2)
     - 3
   * - 6
     - D32
     - data (8)
     - 9
   * - 7
     - D64
     - data (16)
     - 17
   * - E
     - FLAG_TS
     - timestamp
     - 3 to 12
   * - F 3
     - C16
     - channel (4)
     - 6
   * - F 6
     - D32M
     - data (8)
     - 10
   * - F 7
     - D64M
     - data (16)
     - 18
   * - F A
     - D32TS
     - data (8), timestamp
     - 12 to 21
   * - F B
     - D64TS
     - data (16), timestamp
     - 20 to 29
   * - F (21 times) 0
     - ASYNC
     - none
     - 22

Every other code is reserved and never sent.

A timestamp field is a count ``N`` (1 to 10) followed by ``N`` nibbles, which
replace the low ``N`` nibbles of the master's last timestamp. ``N`` is the
position of the most significant nibble that differs from the master's last
timestamp, plus one, and at least 1. After a reset or a resync of the master,
``N`` is 10.

The timestamp of a write is the value of ``ts_value`` that the block samples
on one clk_fab edge between the write's W handshake and its first ATB beat.
The samples of one master's writes are taken in the order of its writes.

Plain writes are sent as D32 or D64, marked writes as D32M or D64M,
timestamped writes as D32TS or D64TS, and flag writes as FLAG_TS.

Reader state
~~~~~~~~~~~~

A reader of the stream keeps the current master, and for each master its last
channel and last timestamp.

- ASYNC clears all of this state. No sequence of packets contains 21 F nibbles
  in a row (the longest run is 17: a D64 of all ones followed by an opcode
  F), so a reader finds an ASYNC by searching for that run. The block sends
  ASYNC only after a fabric reset, so a reader decodes the stream from the
  first beat after one, and a reader that has lost its place can resume only
  at the next fabric reset.
- M8 sets the current master.
- OVF marks that trace of the current master was lost at this point. Its
  master field equals the current master.
- C16 sets the current master's channel.
- Data and flag packets belong to the current master's channel. A timestamp
  field updates the current master's timestamp.
- NULL has no effect and may stand between any two packets.

The block sends C16 ahead of a write only when the channel differs from the
master's last channel, and sends M8 only when the master differs from the one
before. Neither an M8 nor an ASYNC changes what the block will send for a
master's channel and timestamp, except as stated under `Resets`_ and
`Overflow and resync`_.

The block sends ASYNC as the first 22 nibbles after every fabric reset, as
soon as the clk_fab side has loaded the register image (so that its
``atb_id`` is TRACEID), as a beat of its own if no trace follows.

Words
~~~~~

The partitions pack packets into 128-bit words, one open word for each master,
and the top stores them in the master's FIFO.

.. list-table:: Word format
   :header-rows: 1

   * - Bits
     - Field
   * - 119:0
     - Payload of up to 30 nibbles, nibble 0 in bits 3:0
   * - 124:120
     - Nibble count, 1 to 30
   * - 125
     - Resync flag
   * - 127:126
     - Zero

A data or flag packet, with its timestamp, never straddles two words. Its
longest form, D64TS with a full timestamp, takes 29 nibbles. A C16 may end a
word, with the write that it belongs to at the start of the next word, because
C16 and D64TS together take 35 nibbles.

A master's open word is sent to the top when:

- the next packet does not fit into it;
- the master's FIFO at the top holds fewer than two words, in the cycle after
  the packet was added or as soon as the FIFO falls below two words;
- a flush is in progress (see `Flush`_);
- the top reports a drop for the master (see `Overflow and resync`_).

With no contention each write therefore leaves in a word of its own. Under
load the open words fill up to 30 nibbles. The top removes the unused nibbles
of each word, so partial words cost FIFO space but no ATB bandwidth.

Overflow and resync
~~~~~~~~~~~~~~~~~~~

When a word of master ``m`` arrives and m's FIFO is full, the top discards it,
marks ``m`` as dropping, and sets m's marker-pending bit. It reports the drop to
m's partition once. On that report the partition sends m's open word without
the resync flag, which the top also discards, and forgets m's channel and
timestamp. It starts m's next packet in a new word with the resync flag, with
a C16 and, where the packet has one, a timestamp with ``N`` = 10.

While ``m`` is dropping, the top discards every word of m until a word with the
resync flag arrives while at least 8 of m's 16 FIFO words are free. That word
is stored and ends the dropping state. A resync word that arrives with less
room is discarded and reported again, which starts a new resync. A resync word
that arrives while ``m`` is not dropping is stored as an ordinary word.

Every discarded word sets m's marker-pending bit. A pending marker is sent as
OVF, after the M8 of m, ahead of m's next stored word, or on its own once m's
stored words have been sent, and sending it clears the bit. Each OVF therefore
stands for one or more lost writes at its place in m's packets, and every lost
write is followed by an OVF. The packets of a master after an OVF decode without the lost ones,
because the first of them carries the full channel and any timestamp carries
all 10 nibbles.

ATB
---

A beat holds 32 nibbles, and packets run on from one beat to the next. The top
sends a full beat whenever it has 32 nibbles of trace. When it holds fewer and
the ATB would otherwise stay idle at the next ``atb_clk`` edge, it sends them
as a shorter beat, with one NULL nibble added where the count is odd, so that
trace never waits for more trace. Under load the ATB is busy and the beats are
full. A shorter beat always ends at a packet boundary.
``atb_id`` is TRACEID in every beat. The master follows the AMBA ATB rules:
``atb_valid`` stays high and the beat stays unchanged until ``atb_ready``.

The stream carries the packets of one master in the order of its writes, as
accepted on its AXI port. The order between masters is set by the top's
round-robin arbiter and is otherwise free.

Flush
~~~~~

When the sink raises ``atb_afvalid``, the block sends every write whose W
handshake completed at least 8 clk_fab cycles before the clk_atb edge at which
it first sampled ``atb_afvalid`` high, and every overflow marker pending at
that edge. It then raises ``atb_afready`` for one clk_atb cycle. The sink must
hold ``atb_afvalid`` high until then. Writes that complete later may go out
before or after the acknowledge. Trace continues to flow during a flush.

Triggers
--------

Trigger ``t`` (0 to 3) matches a write when TRIG_EN bit ``t`` is set and
``(channel & MASK) == (CHANNEL & MASK)`` for that trigger's register, for every
write of an enabled master while CTRL.ENABLE is set, whatever its type.
``trig_out[t]`` is high for one clk_fab cycle for each cycle in which at least
one write matched, so matches in one cycle from different ports give one
pulse, and matches in consecutive cycles give a longer pulse.

Latency
-------

Counted in clk_fab cycles from the edge at which a write leaves its crossing
FIFO, with no other traffic:

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Design
   * - Trigger match to the rising edge of ``trig_out``
     - 6
     - 4
   * - Write to the ``atb_clk`` edge that first offers its beat
     - 16
     - 15

Registers
---------

The registers sit on the APB3 port at the byte addresses below. Bits 1:0 of
``apb_paddr`` are ignored. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - 0 ENABLE
     - RW
     - 0
     - Tracing enabled.
   * - 0x004
     - STATUS
     - 0 SYNCED, 1 FABRST
     - RO
     - none (not stored)
     - SYNCED is 0 from each configuration write, and from an APB or
       fabric reset, until the clk_fab side has loaded the image that follows
       it, also where no value changed, and 1 otherwise. FABRST is 1 while the
       clk_fab domain is in reset.
   * - 0x008
     - TRACEID
     - 6:0 ID
     - RW
     - 0x01
     - ``atb_id``. A new TRACEID applies from a beat boundary, and the stream
       goes on under it without an ASYNC.
   * - 0x010
     - MASTER_EN0
     - 31:0
     - RW
     - 0
     - Enable of masters 0 to 31, bit ``m`` for master ``m``.
   * - 0x014
     - MASTER_EN1
     - 31:0
     - RW
     - 0
     - Enable of masters 32 to 63.
   * - 0x020 + 4t
     - TRIGt
     - 15:0 CHANNEL, 31:16 MASK
     - RW
     - 0
     - Compare value and mask of trigger ``t``.
   * - 0x030
     - TRIG_EN
     - 3:0
     - RW
     - 0
     - Enable of triggers 0 to 3.
   * - 0x0FC
     - ID
     - 31:0
     - RO
     - 0x53544D01
     - Block identification.

A read of any other address, and a write to any other address or to a
read-only register, ends with ``apb_pslverr`` and changes nothing. Reads
return the register value with no wait state.

The clk_fab side holds a copy of the register image. A write to a
configuration register (CTRL, TRACEID, MASTER_EN0, MASTER_EN1, TRIGt,
TRIG_EN) updates the register at once, and the whole image is then sent to
the clk_fab side. A configuration write that arrives while an image is on its
way waits with ``apb_pready`` low until the transfer has finished, at most 8
clk_apb cycles. A write takes effect on clk_fab within 12 clk_apb cycles of
its access phase. Writes already past their crossing FIFO are decoded with the
old or the new setting, never a mix, and that choice is free.

While the clk_fab domain is in reset (STATUS.FABRST), a configuration write
ends with ``apb_pslverr`` and changes nothing. Reads still work.

Resets
------

Each reset asserts asynchronously and is released inside the block on the
clock of each domain that it resets. At the AXI ports, whose interface reset
is the cluster reset, the fabric reset takes effect on clk_clus{k} edges only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``fab_rst_n``
     - 16 clk_fab cycles
     - every word, FIFO and stream state, the clk_fab copy of the
       configuration, and both sides of every crossing FIFO
   * - ``clus_rst_n{k}``
     - 4 clk_clus{k} cycles and 4 clk_fab cycles
     - port k's AXI state and both sides of its crossing FIFO
   * - ``apb_rst_n``
     - 4 clk_apb cycles
     - the registers

A reset of one domain alone does the following to traffic in flight:

- ``fab_rst_n``: trace held in the block is lost, with no marker, and the
  stream starts again with ASYNC. The reset reaches each AXI port through the
  clk_fab reset register stage, on the first clk_fab edge after ``fab_rst_n``
  falls, and the port takes it on its second clk_clus{k} edge after that,
  whatever the rate of clk_clus{k}, also where the reset has ended by then.
  The port discards the beats in its crossing FIFO at that edge, with every
  beat that it took up to and including that edge. It holds ``awready`` and
  ``wready`` low from that edge until its fifth clk_clus{k} edge after the
  reset leaves the port, on the third clk_fab edge after ``fab_rst_n`` rises.
  The readies change only just after clk_clus{k} edges.
  Its bursts continue after the reset, and their responses are sent as usual.
  ``atb_clk`` stops low within 3 clk_fab cycles of the assertion, after a full
  high phase, and restarts after the reset. ``atb_valid`` and ``atb_afready``
  are low from the time ``atb_clk`` stops until the clk_atb logic has been
  cleared. After the reset the clk_fab side loads the register image before it
  takes any write out of a crossing FIFO, so writes that the port takes after
  its readies have risen again wait in the FIFO and then hold the AXI port,
  and none of them is lost. It also takes nothing out of a
  port's crossing FIFO until that port's clk_clus{k} side has been through the
  reset, so with clk_clus{k} stopped that port's FIFO reads as empty on the
  clk_fab side, also to a flush, until the clock runs again.
- ``clus_rst_n{k}``: port k's bursts in progress end without responses. The
  clk_fab side takes the reset within 4 clk_fab cycles after
  ``clus_rst_n{k}`` falls and discards the beats then in the crossing FIFO,
  with no marker. Trace of port k's writes that have left the FIFO before is
  sent as usual. Other ports are not affected.
- ``apb_rst_n``: the registers return to their reset values, and the image is
  sent to the clk_fab side after the reset, which disables tracing. Until it
  arrives the clk_fab side keeps its old copy. ``apb_pready`` is low during
  the reset. A configuration write whose image is still on its way when
  ``apb_rst_n`` falls may never take effect.

An access in the first cycle after a reset ends is handled as usual, if need
be with wait states. At an AXI port a fabric reset ends on the port's fifth
clk_clus{k} edge after the reset leaves it.
