Grouse-CRR specification
========================

Grouse-CRR is the collective reduction responder of the fabric NIC. It takes read-and-reduce requests from one network
port, reads the matching 256-byte segment from host memory, adds it to the operand that the request carries, and
returns the results in request order. The NIC holds two instances, one for each port. The block is one flat level,
``grouse_crr``, built on ASAP7 for a 1.1 GHz core clock, with about 43,000 standard cells after synthesis and nine
SRAM macros. It has no hardened partition, because a flat run of this size fits the machine and needs no timing or
IR-drop budget between levels.

What the block does at its ports, including the packet formats, the answers and their order, is specified in the
Grouse-CRR interface. This document describes how the block is built.

Data flow
---------

A request is eight 256-bit operand beats on the receive stream, with its header on ``rx_meta`` of the first beat.
Because the header has no beat of its own, the stream carries one operand beat per cycle, and every later stage is
built to move one 256-bit beat per core cycle.

#. The ingress parser registers each beat, decodes the header and passes it to the match unit. It reserves a tag when it
   accepts the first beat of a request or a configuration read, and writes the eight operand beats into operand staging
   under that tag. Configuration packets are single beats and go to the match unit.
#. The match unit reads the operation's context, checks the peer against the peer count and the arrival bitmap, and
   sets the peer's bit. A request whose bit is already set is a duplicate and is dropped. An accepted request commits
   its tag and issues exactly one host read.
#. Host fetch issues a 256-byte AXI4 read (four 512-bit beats) on the host clock and hands the data to the core clock.
#. The reduction array adds one 512-bit host beat to two staged beats over two core cycles, 256 bits per cycle.
#. The result packetizer sends the eight result beats on the transmit stream, with the result header read from the
   header macro.

At full rate the block accepts one beat and sends one result beat per core cycle, which is 256 bits in 0.909 ns or
281.6 Gb/s.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Unit
     - Instance
     - Clock
     - Function
   * - Ingress parser
     - ``u_ingress``
     - core
     - Receive stream, header and configuration decode, tag reservation, staging writes with bank alignment
   * - Match unit
     - ``u_match``
     - core
     - 256 contexts in four 128x64 macros, 256 armed flops, bitmap update with bypass, duplicate drop, tag commit
   * - Host fetch, core side
     - ``u_fetch_core``
     - core
     - Read credits, read request hand-over, read data hand-over to the array
   * - Host fetch, host side
     - ``u_fetch_host``
     - host
     - AXI4 read master, read queue of four, read data FIFO, beat count and response of each read
   * - Operand staging
     - ``u_staging``
     - core
     - 512 beats of 256 bits in four 256x128 single-port macros, phase scheme
   * - Reduction array
     - ``u_array``
     - core
     - ``LANES`` lanes of 64 bits (``u_lane_0`` onwards), FP64 and INT64 sum, minimum and maximum
   * - Result packetizer
     - ``u_packetizer``
     - core
     - Ordered answers, header macro, transmit credit counter, one-beat answer buffer, transmit stream

Every SRAM and clock gate sits behind a wrapper. The clock gate wrapper is ``crr_clock_gate`` around the
kit's ``ICGx2_ASAP7_75t_L``, with its ``test_enable`` tied to ``scan_en`` everywhere.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 22 16 21

   * - Group
     - Macro
     - Count
     - Instances
     - Size each
     - Contents
   * - Contexts
     - ``fakeregfile_128x64``, 1R1W
     - 4
     - ``u_context_even_word_a``, ``u_context_even_word_b``, ``u_context_odd_word_a``, ``u_context_odd_word_b``
     - 8.36 x 33.6 um, 280.9 um\ :sup:`2`
     - Word A (base address, peer count, datatype, operator) and word B (arrival bitmap) of 128 operations each,
       banked by operation parity
   * - Result headers
     - ``fakeregfile_64x64``, 1R1W
     - 1
     - ``u_header_ram``
     - 8.36 x 28.0 um, 234.1 um\ :sup:`2`
     - One 64-bit header per tag, or the word returned by a configuration read
   * - Operand staging
     - ``fakeram_256x128``, single port
     - 4
     - ``u_bank0_low``, ``u_bank0_high``, ``u_bank1_low``, ``u_bank1_high``
     - 16.72 x 84.0 um, 1,404.5 um\ :sup:`2`
     - Bank 0 holds even operand beats and bank 1 odd beats. The low macro holds bits 127:0 (lanes 0 and 1), the high
       macro bits 255:128 (lanes 2 and 3).

Each wrapper holds its macro as ``u_macro``. The macros take 5,617.9 um\ :sup:`2` for staging, 1,123.6 um\ :sup:`2`
for contexts and 234.1 um\ :sup:`2` for headers, 6,976 um\ :sup:`2` in all. The project supplies simulation models for
all three macros, because the kit's regfile models have other ports.

The macros power up with random contents and are never cleared. For this reason the match unit holds an armed flop
for each of the 256 operations. The core reset clears them, and the configuration write that loads word A and clears
word B sets the flop (or leaves it clear for an invalid write). A context is used only while its armed flop is set.

A macro gives its read data about 0.22 ns after the clock, and the derate for a typical-only view adds 10%, so about
0.24 ns of the cycle is gone before the data leaves the macro. Read data is therefore registered before any logic of
note. The kit's fakeram views are abstract and typical only, so every timing and power figure that passes through a
macro is an estimate.

Tags and ordering
-----------------

Tags are the 64 entries of a ring. Every request, configuration read and packet of reserved kind takes the next tag in
arrival order, whether it is later accepted, rejected or dropped. The parser reserves the tag when it accepts the
packet's first beat, so a packet that arrives one cycle behind another never shares its tag.

Tag ``t`` owns staging words ``4t`` to ``4t+3`` in each bank and header word ``t``. Staging is written only under a
reserved tag. All host reads carry one AXI ID, so host data returns in issue order, and the packetizer answers tags
strictly in ring order. A tag is freed when the last beat of its answer leaves. A duplicate keeps its tag and frees it
in ring order with no answer, because a configuration read can follow it by one cycle and a tag given back early would
break the ring order. The duplicate returns its read credit at the decide stage.

``rx_ready`` is driven from a register, so it takes effect one cycle late. It falls while the free tags are no more than
the first beats that can still be accepted before it takes effect.

Match pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Core cycle
     - Stage
     - Work
   * - 0
     - receive
     - The first beat and ``rx_meta`` are in the input register.
   * - 1
     - parse
     - Decode, and the context address goes to both macros of the operation's bank.
   * - 2
     - read
     - Words A and B are read. A write to the same context in this cycle or in the two before is forwarded.
   * - 3
     - decide
     - Armed, range and duplicate checks, the new bitmap, tag commit.
   * - 4
     - issue
     - The host address is formed and the read request is registered for the host clock.
   * - 5 or 6
     - host
     - The host domain captures the request at the next host rising edge and drives ``axi_arvalid``.

Requests are at least eight cycles apart, but configuration packets are single beats, so a configuration write and a
request to the same operation can meet in any pair of stages. The bypass covers every such pair. The two macros of a
context are always written in the same cycle, and a request sees the bitmap update of the request ahead of it in the
cycle of its own context read. The order that results is given in the Grouse-CRR interface, section Processing order.

The match pipeline never stalls. These are the only waits in the design:

- The parser holds a packet while it has no free tag, or, for a request, no read credit.
- The host FIFO holds a beat until its staged beats are written and the transmit credits of its two result beats are
  reserved.
- The packetizer reads a header word no earlier than the cycle after it is written.

Operand staging and the phase scheme
------------------------------------

The staging macros are single-port, so reads and writes are split by the phase of the host clock. A phase register in
the core domain toggles every cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycle
     - Bank 0
     - Bank 1
     - Array input
   * - A
     - after a host rising edge
     - read
     - written
     - ``axi_rdata[255:0]`` of host beat ``k`` with staged beat ``2k``
   * - B
     - the other
     - written
     - read
     - ``axi_rdata[511:256]`` of host beat ``k`` with staged beat ``2k+1``

Operand beat ``i`` of tag ``t`` is written to bank ``i mod 2`` at word ``4t + i/2`` (integer division), with bits 127:0
in the low macro and bits 255:128 in the high macro. The ingress holds a beat for one cycle when its bank cannot be
written in the cycle it arrives. This delays a request by a cycle but never stalls a full-rate stream, because the beats
alternate between the banks as the phases alternate.

Host beat ``k`` of tag ``t`` enters the array only when staged beats ``2k`` and ``2k+1`` of tag ``t`` have been
written. The host read is issued before the operand has arrived, to meet the latency limit, so a fast host can return
data while the sender pauses in the middle of a request. The read data then waits in the host FIFO.

The phase register is aligned from a toggle register in the host domain only while the host domain is out of reset.
During a host reset it keeps toggling, so staging and the answers queued behind it go on.

Host fetch
----------

A request is admitted only with a free tag and a read credit. The host domain holds a queue of four read requests, and
the core holds one credit for each entry. A credit is spent when the parser admits a request. It is returned when the
read is handshaked on the AR channel, or at the decide stage when the request issues no read. The queue passes a request
straight through when it is empty. While the host domain is in reset, a request takes no credit and is rejected at the
decide stage.

Every read is one 256-byte INCR burst of four 64-byte beats, so ``axi_arlen``, ``axi_arsize``, ``axi_arburst`` and
``axi_araddr[7:0]`` are constants. Up to 64 reads are outstanding, one for each tag. The host side counts the four beats
of each read itself and keeps the worst response of the read for ``tx_status``.

The host domain buffers read data in a FIFO of at least four 512-bit entries. ``axi_rready`` is driven from a register
and falls while the FIFO is nearly full. Signals between the host and core domains are ordinary timed paths of one core
period, with no synchronizer (see Clocks and modes).

Reduction array
---------------

The array has ``LANES`` lanes of 64 bits. Lane ``e`` takes element ``e`` of a beat, and each lane does the FP64 and
INT64 sum, minimum and maximum defined in the Grouse-CRR interface, section Arithmetic. ``LANES`` may be 2, 3 or 4.
Only four lanes reduce one beat per cycle. With fewer lanes a beat takes two cycles and the rate halves to
140.8 Gb/s. The block is built with ``LANES`` = 4.

The array never stalls, because its input waits for transmit credits (see Flow control and credits). Each lane stage
has its own clock gate, enabled while a beat is in the stage or entering it.

The FP64 adder sets the depth of a lane. It has six stages: compare and swap, alignment shift with the sticky bit,
significand add, leading-zero count, normalize shift, and round and pack. With the operand register in front, a lane
is seven cycles deep, and the array is seven cycles deep at four lanes (eight below that). The first cut of four
stages measured 631 to 649 ps a stage at SS in a synthesis-only timing run, and the placed design missed setup by
225 ps in the alignment and add stage, so the adder was cut again. The six stages measure 372 to 415 ps in the same
run, below the budget of about 560 ps derived in Clocks and modes, which leaves room for placement buffers and wire.
Stage 0 of a lane is the operand register, which holds the host and peer elements, the operator and the datatype.
The adder takes stages 1 to 6. The INT64 ALU beside it computes its result in stages 1 and 2 and joins the adder's
last register, so every operation leaves a lane after seven cycles.

INT64 ALU
~~~~~~~~~

The INT64 ALU (``u_int64_alu``) forms the 64-bit sum and a signed compare of the two operands from the stage-0
registers, and loads two candidates and a select flag at stage 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Loaded at stage 1 with
   * - ``first``
     - the host operand for operators 1 and 2, the sum otherwise
   * - ``second``
     - the canonical NaN ``0x7FF8000000000000`` when either operand is an FP64 NaN, the peer operand otherwise
   * - ``second_taken``
     - set when either operand is an FP64 NaN, for a minimum when the host operand is not below the peer operand, and
       for a maximum when it is below

Stage 2 registers the chosen candidate, which is then delayed to the adder's last register. Because the choice is
registered a stage after the compare, the compare does not drive 64 multiplexers in the cycle in which it settles.

The same signed compare orders FP64 operands. Each operand ``x`` is first turned into an order key, with ``fp64`` the
stage-0 datatype::

    key = {x[63], x[62:0] ^ {63{x[63] & fp64}}}

A positive FP64 value keeps its bit pattern, which grows with its magnitude. Inverting bits 62 to 0 of a negative
value keeps its key negative and reverses the order of the magnitudes, and -0 becomes -1, just below +0 at 0. A signed
compare of two keys therefore follows IEEE 754 order for every value that is not a NaN, subnormals and infinities
included. The key is one to one, so equal keys mean equal operands, and the peer operand that is then taken is the
same value.

.. list-table:: Order keys
   :header-rows: 1

   * - Value
     - Bits
     - Key
   * - -infinity
     - ``0xFFF0000000000000``
     - ``0x800FFFFFFFFFFFFF``
   * - -smallest subnormal
     - ``0x8000000000000001``
     - ``0xFFFFFFFFFFFFFFFE`` (-2)
   * - -0
     - ``0x8000000000000000``
     - ``0xFFFFFFFFFFFFFFFF`` (-1)
   * - +0
     - ``0x0000000000000000``
     - ``0x0000000000000000``
   * - +infinity
     - ``0x7FF0000000000000``
     - ``0x7FF0000000000000``

Each operand also has a NaN flag, set when bits 62 to 52 are all ones and bits 51 to 0 are not zero, whatever the
sign. Either flag loads the canonical NaN into ``second`` and sets ``second_taken``. The flags and the key are both
qualified by the stage-0 datatype, because an INT64 operand can have any bit pattern. The INT64 values from
-2\ :sup:`52` + 1 to -1 (-1 is ``0xFFFFFFFFFFFFFFFF``), and those from ``0x7FF0000000000001`` up, have the pattern of a
NaN, and an unqualified key would reorder every negative INT64 value. The flags are also set in an FP64 sum, where the
ALU's result is not selected.

The NaN goes into the second candidate because ``first`` also holds the INT64 sum. Forcing the NaN there would put the
64-bit adder into the fan-in of a changed register, and the ECO copies whole cones (see Release 1.2 as a functional
ECO). With the NaN in ``second``, ``first`` and the adder are the same as in release 1.1.

For each operand the key adds to stage 1, ahead of the compare, an AND of bit 63 with the datatype, the buffering of
that control to 63 XOR gates, and the XOR level itself.

Result select
~~~~~~~~~~~~~

A one-bit chain (``g_dtype``) runs from stage 0 to stage 5. Stage 0 holds the datatype, which the key and the NaN
flags need. From stage 1 on the chain carries the integer path, and at the adder's last register (stage 6) the chain's
stage-5 bit takes the ALU's result in place of the adder's.

.. list-table::
   :header-rows: 1

   * - Datatype
     - Operator
     - Integer path
     - Result
   * - FP64
     - 0 sum
     - clear
     - FP64 adder
   * - FP64
     - 1 minimum, 2 maximum
     - set
     - ALU, on the keyed compare, with NaN operands forced to the canonical NaN
   * - INT64
     - 0 sum
     - set
     - ALU, ``first``
   * - INT64
     - 1 minimum, 2 maximum
     - set
     - ALU, on the signed compare of the operand bits

The change adds no flip-flop. In each lane it changes the registers ``second[63:0]``, ``second_taken`` and the
stage-1 chain bit (``g_dtype[1].dtype``), and nothing else.

In release 1.1 the ALU has no datatype input. It compares the operand bits as they are, has no NaN flags, and loads
``second`` with the peer operand and ``second_taken`` with the compare's choice. The chain carries the datatype through
every stage, so only INT64 takes the ALU's result. The match unit never arms an FP64 minimum or maximum there, so no
lane sees one.

Flow control and credits
------------------------

The transmit stream is credit-based. The packetizer holds a counter that each ``tx_credit`` pulse raises by one and
each beat sent lowers by one. Credits are reserved in ring order, before a beat enters the array, so a later result
never takes the credits that an earlier answer needs.

One-beat answers (configuration reads and the error results) do not pass through the array. They join the result
stream in ring order through a two-beat buffer ahead of the transmit register. A configuration read between two
requests therefore does not cost the array a staging phase.

The receive side is held by ``rx_ready`` for the reasons listed in the Grouse-CRR interface, section Flow control. The
read queue and its credits are described under Host fetch.

Resets
------

Each reset is synchronous to its own clock, and every flop with a reset uses the reset of its own domain. The behaviour
at the ports and the minimum reset lengths are in the Grouse-CRR interface, sections Resets and Clocks and resets.

A core reset alone clears the armed flops, the tag ring, the match pipeline, the transmit credit counter, the packetizer
and the counters. In the host domain it empties the read queue, and the host side goes on accepting and discarding the
read data of reads already handshaked. A host reset alone ends every outstanding read and empties the queue. The core
domain answers each affected tag in ring order, and the core's read credits are restored when the host reset ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Registers
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - All but the AXI interface
   * - ``host_clk``
     - 1.818 ns, rising edges aligned with ``core_clk``
     - 10 ns
     - AXI registers, read queue and read data FIFO

The host clock is divided from the core clock at the clock generator. Both clocks are declared on their ports with
aligned waveforms and are timed together, and a crossing between them is an ordinary timed path of one core period.
No clock is asynchronous. Mode ``func`` holds ``scan_en`` at 0, and mode ``shift`` holds it at 1 with every clock at
10 ns. Both modes use 25 ps of setup uncertainty and 8 ps of hold uncertainty, with 5% OCV. Setup is timed at SS
(0.63 V, 100 C) and hold at SS and FF.

Stage budget
~~~~~~~~~~~~

The tightest paths are inside a lane, where the clock tree holds local skew to 30 ps. Elsewhere the skew target of the
whole domain applies.

.. list-table::
   :header-rows: 1

   * - Item
     - Inside a lane
     - Anywhere in a domain
   * - Core period
     - 909 ps
     - 909 ps
   * - Setup uncertainty
     - -25 ps
     - -25 ps
   * - Skew
     - -30 ps
     - -80 ps
   * - Clock to output (about)
     - -84 ps
     - -84 ps
   * - Setup time
     - -30 ps
     - -30 ps
   * - Left for the data path
     - 740 ps
     - 690 ps
   * - After 5% OCV (divide by 1.05)
     - 705 ps
     - 657 ps

A stage with about 560 ps of cell delay at SS in synthesis leaves about 145 ps inside a lane, and about 97 ps
elsewhere, for wire and for the buffers that placement adds. Synthesis is driven to that stage budget.

Clock tree
~~~~~~~~~~

The skew target of 80 ps covers a whole domain, macro clock pins included. The tree has these further targets:

- The host tree's insertion delay is balanced to the core tree's within 30 ps, so that crossings keep their full period.
- The registers on port paths are clocked within 30 ps of their domain's mean arrival, at SS and at FF. The sign-off bar
  is the larger of 5% of the period and 30 ps, which is 45 ps for ``core_clk`` and 91 ps for ``host_clk``. The port
  registers must not be left at the tail of the tree, where the domain skew alone would allow them.
- Local skew inside a lane is held to 30 ps.

Flops and clock buffers are LVT. SLVT is used for at most 32% of the cells.

Leaf span
^^^^^^^^^

The clock-pin slew limit is 60 ps at the typical corner, and the tree aims at 55 ps so that routing leaves margin. A
leaf is a buffer and the flops it drives, routed on M2 to M5. The slew at its farthest clock pin is about

.. math::

   S \approx \sqrt{S_d^2 + (2.2\,\tau_w)^2}, \qquad \tau_w = \frac{r c L^2}{2} + r L C_e

where :math:`S_d` is the buffer's output slew into the leaf's whole load, :math:`L` the wire length from the buffer to
that pin, :math:`r` and :math:`c` the wire's resistance and capacitance per micron, and :math:`C_e` the pins near the
far end. The platform's figures for M2 and M3 average :math:`r` = 41 ohm/um and :math:`c` = 0.17 fF/um, and a flop's
clock pin is 0.46 fF at SS, so :math:`rc` = 0.0070 ps/um\ :sup:`2` and, with three pins at the far end, :math:`C_e`
= 1.4 fF.

- In run R3 the one leaf over the limit spanned 48 by 34 um with 7 flops. With the buffer placed inside it, the path to
  its far flop is about 70 um, so :math:`\tau_w` = 17 + 4 = 21 ps and the wire alone adds about 46 ps of slew, which no
  buffer size removes: on a BUFx24 the leaf read 71.4 ps at TT.
- A leaf of at most 20 um across has a path of at most about 30 um (half its perimeter less the part the buffer saves),
  so :math:`\tau_w` = 3.1 + 1.7 = 4.8 ps and the wire adds about 11 ps. The buffer then has 54 ps of the 55 ps aim
  to itself, which a BUFx12 into 20 flops and their wire (about 21 fF, 30 ps at SS) meets with room for the smaller
  sizes of the leaf balancing.

The clock tree stage therefore clusters leaves at most 20 um across and of at most 20 flops, and the leaf balancing reads leaf slew with the
wire of M3, not the trunk's M6, so that it does not shrink a leaf buffer below what its wire needs.

The span bound holds only where a leaf's wire can run straight. The SRAMs block M1 to M4, so a leaf whose buffer
lies across an SRAM from its flops is either routed over the macro on M5 and M6 or around it, while the placement
estimate draws the wire straight across. In run R6, 39 leaves had flops across an SRAM from their buffer. Most went over it and read at or
below their estimate, but two were routed around it on M2 to M4. The worst, 11 flops behind the match unit's write
gate, had 64.3 um of wire over a span of 22.6 by 11.6 um and read 83.9 ps at SS against an estimate of 50.9 ps. On
every other leaf of R6 the estimate was within 5.3 ps of the routed slew. With about 60 um from the buffer to the far
flop, :math:`\tau_w` is about 16 ps and the wire alone adds about 35 ps, so the largest leaf buffer (BUFx16f) still
left 57.0 ps at TT.

The clock tree stage therefore keeps every leaf on one side of each SRAM. A flop that lies across an SRAM from its
leaf buffer is moved to the nearest leaf of the same clock on its own side, and a leaf buffer whose flops all lie
across is moved to them. The crossing is then made by the trunk net above, which runs on M6 and M7 over the SRAMs.
The 20 um span, the 20-flop size and the balancing's 60 ps bound at SS stay as they are. After routing, the ECO
stage reads every clock pin at TT and SS and upsizes the driver of any leaf over 55 ps at TT, which is the last
resort for a leaf whose wire the tree stage misjudged.

Port budgets
~~~~~~~~~~~~

Every input is registered at its first flop and every output is driven from a flop, because the external budgets leave
one core period or less inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
     - Left inside, less setup uncertainty
   * - ``rx_*`` inputs
     - ``core_clk``
     - 360 ps input delay
     - 524 ps
   * - ``tx_*`` outputs
     - ``core_clk``
     - 400 ps output delay
     - 484 ps
   * - ``axi_*`` inputs and outputs
     - ``host_clk``
     - 900 ps input and output delay
     - 893 ps

Latency
-------

When nothing waits ahead of it, a request's first beat is accepted at core edge 0, and ``axi_arvalid`` is driven from
a host register loaded at core edge 5 or 6, whichever is a host rising edge (see Match pipeline). A request therefore
reaches the host read port within six core cycles, two inside the limit of eight.

At full rate a new request arrives every eight cycles. A tag is in use from its request's first beat to its last
result beat, about 28 core cycles besides the host read, and about 10 more cycles of tag turnaround and ``rx_ready``
look-ahead pass before the ring can give it out again. The 64 tags, of eight beats each, hold 512 cycles of traffic,
so they cover a host read latency of up to 512 - 28 - 10 = 474 core cycles, or 431 ns, from the AR handshake to the
first R handshake. Beyond that the rate follows the host. The bound is for a stream of requests, because a
configuration read or a packet of reserved kind holds a tag as a request does, so mixed traffic covers less latency.
The sustained workload runs with a host latency of 300 core cycles, 174 cycles inside the bound.

Floorplan
---------

The outline is a rectangle at 1.25:1 with its long sides north and south, sized for a starting utilization of 56%
with the macros counted.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Scan flops, 10,000 at 0.36 um\ :sup:`2`
     - 3,600 um\ :sup:`2`
   * - Other cells, 40,000 at 0.09 um\ :sup:`2`
     - 3,600 um\ :sup:`2`
   * - Macros
     - 6,976 um\ :sup:`2`
   * - Total placed area
     - 14,176 um\ :sup:`2`
   * - Core at 56%
     - 25,314 um\ :sup:`2`
   * - Core at 1.25:1
     - 177.9 x 142.3 um

The first synthesis of the full design at ``LANES`` = 4 gives 42,841 cells, well under the planned 50,000, so the
planned size of the block is corrected to about 43,000 synthesized cells, or about 46,400 once scan flops, taps and
placement buffers are in. At ``LANES`` = 2 the count is 32,599. Only four lanes meet the throughput, so ``LANES``
stays 4. The floorplan script counts each flop at the area of its scan twin, which gives 6,957.5 um\ :sup:`2` of
cells. With the macros that is a core of 176.688 x 140.400 um (56.2%) and a die of 181.008 x 144.720 um (1.251:1),
rounded to whole rows and sites. The figures below were derived for the first estimate, and the floorplan script
places the macros by the same rules on the final outline (the staging row then runs from x = 48.9 to 145.8 um).

The floorplan follows the data flow. The receive stream enters on the west, the host data comes down from the north, the
staging data comes up from the south, and the results leave on the east. The 512-bit host bus and both staging banks
converge on the lanes, so the host strip, the lanes and the staging row are stacked north to south, lane by lane.

Macro placement
~~~~~~~~~~~~~~~

Every macro has its pins on its west edge in orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Group
     - Instances, west to east
     - Orientation
     - Placement
   * - Staging row
     - ``u_bank0_low``, ``u_bank1_low``, ``u_bank0_high``, ``u_bank1_high``
     - MY, R0, MY, R0
     - Flush with the south core edge. The two macros of each pair face a 15 um channel that holds the bank's read and
       write registers, and the backs of the two pairs abut.
   * - Contexts
     - word A, word B of each bank, even and odd pairs stacked north to south
     - MY, R0
     - One column 31.7 um wide (8.36 + 15 + 8.36) and 67.2 um tall, flush with the north and west core edges
   * - Header
     - ``u_header_ram``
     - R0
     - Flush with the south and east core edges, pins facing west

The staging row is 96.9 um wide (four macros of 16.72 um and two channels of 15 um) and 84 um tall. Centred, it would
start at x = 40.8 um, but the context column reaches down to y = 75.6 um, below the top of the row, so the row must keep
a 15 um channel to the column. It therefore starts at x = 46.7 um and ends at 143.6 um. The header macro then stands at
x = 170.1 um, 26.5 um from the row.

Every macro keeps a 2 um halo, and is never rotated by 90 degrees. Channels beside macros are at least 15 um wide, or
the macros abut, because shorter rows get no tap cell.

The units are placed as follows:

- The lanes stand above the staging row, lanes 0 and 1 over the low pair and lanes 2 and 3 over the high pair.
- Host fetch is a strip under the north edge, east of the context column.
- The ingress parser and the match unit stand west of the staging row, below and beside the context column.
- The packetizer stands east of the staging row, around the header macro.

The band between the staging row and the host strip is only about 45 um tall. The lanes must fit in it at about 65%
density. The first synthesis gives about 685 um\ :sup:`2` a lane with the six-stage adder, 2,740 um\ :sup:`2` for
four, which is 63% of the 4,360 um\ :sup:`2` above the staging row. The placer spreads them east and west of the row
as well, as the placed layout in ``runs/place.png`` shows, so the outline needs no change.

Pin placement
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 52

   * - Interface
     - Edge
     - Layer
     - Pins
     - Placement
   * - Receive stream (``rx_*``)
     - west
     - M4
     - 323
     - Below the context column
   * - Transmit stream (``tx_*``)
     - east
     - M4
     - 327
     - Beside the packetizer
   * - AXI read address (``axi_ar*``)
     - north
     - M5
     - 63
     - Just east of the context column
   * - AXI read data (``axi_r*``)
     - north
     - M5
     - 516
     - ``axi_rdata[64e+63:64e]`` and ``axi_rdata[64e+319:64e+256]`` above lane ``e``
   * - Clocks (``core_clk``, ``host_clk``)
     - north
     - M7
     - 2
     - Centre of the edge, each on an M7 track with ``k mod 4 = 2``
   * - Resets (``core_rst_n``, ``host_rst_n``)
     - north
     - M5
     - 2
     - Centre of the edge
   * - Scan (``scan_*``)
     - south
     - M5
     - 33
     - Clear of the staging row and the header macro

Only the two clock pins are on M7, and no pin is on M6. The chip's clock trunk runs on M6 and M7, so a clock pin on
M5 would make it leave those layers to reach the block's root. Each clock pin is 0.032 um wide (the layer's minimum
width) and 0.2 um long, and stands on the M7 track with ``k mod 4 = 2`` nearest 0.75 um west (``core_clk``) or east
(``host_clk``) of the edge's centre. That track is 0.128 um from the reserved tracks on either side, which leaves
0.096 um between the pin and a reserved wire of minimum width against the 0.032 um that the kit asks, and it is
never a track of the power grid's stack landings (``k mod 4 = 1``).

Manufacturability rules
-----------------------

The product sets three rules on top of the kit. A Python set-up script applies them to a run-time copy of the kit's
settings, and they only tighten it. A Python check on the routed database counts trunk wiring below M6 beyond pin
access, padding overlaps and block shapes too close to reserved tracks. Each count must be zero.

#. Clock trunks route on M6 and M7 only. A trunk is every clock net from the root to the last buffer level before the
   leaf clusters, and nets that feed clock gates count as trunk. Global routing gives these nets the layer range M6
   to M7. The detailed router takes no layer range for a single net, so the trunks are detail-routed first, with
   every other net set aside, and the other nets are routed around them afterwards. The trunks are routed in four
   groups, each under a keep-out on M2 to M5 that opens only a window of 0.45 um around each pin of the group's own
   nets and the wires that earlier groups left there, grown by 0.08 um, the kit's spacing of 0.072 um to a wide
   shape on M4 and M5 with some margin. A window is 0.45 um so that a shape in it,
   which keeps the kit's spacing from the keep-out's edge, lies inside the check's 0.5 um pin-access window. A net
   can still dip into the window of another net of its own group, so the nets are split so that few of them pass
   within a global-route guide over such a window. The tree is built without dummy loads: a load cell with nothing
   on its output would make a leaf net, which clocks only flops, count as trunk.
#. Cells with five or more input pins get one site of placement padding on each side. The cells are listed from the
   Liberty files, and the padding holds in every placement and legalization step. Only a filler cell may stand in a
   padding site.
#. Every fourth track on M6 and M7 is reserved for chip-level nets that cross the block, and the block's track grid
   leaves it out.

Reserved tracks
~~~~~~~~~~~~~~~

Tracks on M6 and M7 are counted from the die origin, not the core origin, with the kit's offset of 0.016 um and pitch
of 0.064 um. Track ``k`` is at 0.016 + 0.064k um and is reserved when ``k mod 4 = 0``, which puts the reserved tracks
at 0.016 + 0.256m um on both layers.

No block shape (signal or clock wire, via landing, pin or power shape) may come closer to a minimum-width wire on a
reserved track than the kit's spacing for the shape's width. That is 0.032 um for a shape of minimum width (0.032 um)
and 0.072 um for any wider one. Two reserved wires leave 0.224 um between them, and the kit allows no width between
0.032 um and 0.16 um on these layers. A 0.16 um shape would need 0.16 + 2 x 0.072 = 0.304 um, so only minimum-width
shapes fit between reserved tracks. Clock trunks, which would usually be widened, therefore use a non-default rule of
minimum width with double spacing.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has the M1 and M2 rails of the rows, vertical M5 straps
over the cells and macros, and M8 and M9 straps, with the block's supply pins on M9. M6 and M7 carry no straps, so each
M5 strap reaches M8 through single-cut via stacks whose M6 and M7 landings are minimum-width shapes beside the reserved
tracks.

Via stacks
~~~~~~~~~~

A stack's M7 landing stands on an M7 track with ``k mod 4 = 1`` (x = 0.080 + 0.256m um), and its M6 landing on an M6
track with ``k mod 4`` = 1 or 3 (y = 0.080 + 0.128m um). Tracks with ``k mod 4 = 2`` are left out, because a stack there
would put its cuts 0.032 um from those of a stack on the next track, below the kit's cut spacing of 0.034 um.

The straps cannot simply be centred on multiples of 0.256 um. Such a centre is 0.016 um from a reserved track, and no
multiple of 0.256 um is on the M5 grid (0.012 + 0.048n um). The M5 tracks and the M7 tracks with ``k mod 4 = 1`` repeat
together every 0.768 um, the least common multiple of 0.048 and 0.256 um, which is 16 M5 tracks or three groups of four
M7 tracks. The M5 strap pitch is therefore a multiple of 0.768 um, so every strap stands in the same relation to the
reserved tracks. The closest pair is the M5 track at 0.588 um and M7 track 9 at 0.592 um. A strap centred at
x = 0.588 + 0.768j um carries its stack column 0.004 um east of its centre, on M7 track 9 + 12j, which has
``k mod 4 = 1``.

The M8 straps run east to west, and their stacks land on odd M6 tracks. The M8 tracks (0.116 + 0.080n um) and the odd M6
tracks repeat together every 0.640 um, and the closest pair is the M8 track at 0.596 um and M6 track 9 at 0.592 um. An
M8 strap pitch that is a multiple of 0.640 um keeps every strap on the M8 grid and every stack row on an odd M6 track.

Each crossing of an M5 strap under an M8 strap carries three stacks, at its two ends and at its middle. Every landing
takes an M6 track, and over the macros, which block M1 to M4, M6 is the only horizontal routing layer. A stack on every
odd track of a crossing left a quarter of the M6 tracks for signals there, and global routing overflowed between the
staging macros. With three stacks, the placement stage's estimate of the static drop rose from 1.01% to 1.59% on VDD
and from 1.34% to 2.02% on VSS, inside the 2.5% limit.

IR-drop budget
~~~~~~~~~~~~~~

The static drop must stay within 2.5% of the supply on each rail, which is 17.5 mV on VDD and on VSS at the typical
corner (0.70 V). The macros draw 23.5 mW at 1.1 GHz, or 33.6 mA.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Power
   * - ``fakeram_256x128``
     - 4
     - 3.5 mW
     - 14.0 mW
   * - ``fakeregfile_128x64``
     - 4
     - 2.0 mW
     - 8.0 mW
   * - ``fakeregfile_64x64``
     - 1
     - 1.5 mW
     - 1.5 mW

The cell power comes from the activity of the sustained workload. The staging row draws 20 mA of macro current, the
largest load in one place, and is the first place to look when the drop is high.

The first budget splits the 17.5 mV of each rail between the levels of the grid. The single-cut stacks are the weakest
link between M5 and M8, so they get a large share.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
   * - M9 and M8 straps, from the supply pins
     - 4.0 mV
   * - Via stacks and M5 straps
     - 6.0 mV
   * - M1 and M2 rails, down to the cell pins
     - 7.5 mV

Scan
----

Every flop is a scan flop, with a synchronous reset where it has one. The flow swaps the scan flops in after synthesis
and stitches the chains by placement, each within one clock domain, so no chain needs a lockup latch. Chains are
balanced to about 800 flops or fewer and use the 16 scan ports (``scan_in[15:0]``, ``scan_out[15:0]``). The estimate of
10,000 flops needs at least 13 chains, and 16 balanced chains hold about 625 flops each. The chains are shared between
the two domains in proportion to their flop counts. A load of 800 flops takes 8 us at the 100 MHz shift clock.

In the RTL, ``scan_in`` is unused and ``scan_out`` is tied low. Clock gates are the kit's ICG behind ``crr_clock_gate``
with the test enable tied to ``scan_en``, so every gated flop is clocked in mode ``shift``. They gate the lane stages,
the host read data registers and the other wide registers with an enable.

Protocol models
---------------

The request protocol and the match pipeline are checked with two Murphi models before the match unit and the
result packetizer are written. The models are explicit-state, so they run at the smallest sizes at which
packets meet on one operation and on one resource. They find ordering and bookkeeping faults that show at any
size, not throughput limits.

The message model (``model/murphi/crr_messages.m``) treats each packet, host read, host beat, credit and reset
as one step. It covers requests with duplicates and rejects, configuration writes and reads, host reads with
in-order return and error responses, answers, transmit credits, read-queue credits, and the core and host resets
alone and together. The pipeline model (``model/murphi/crr_match_pipeline.m``) steps the match pipeline one core
cycle at a time. It holds the armed flops, words A and B of each operation in the even and odd bank, the tag
ring and the header words, and only the waits and forwarding paths of the match unit. The sender may offer a
packet in any cycle that the stream allows, so a configuration write and a request to one operation meet at
every pipeline spacing.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Tags
     - 2
     - 2
   * - Read queue entries (read credits)
     - 1
     - 1
   * - Transmit credits
     - 2
     - not modelled
   * - Host FIFO entries
     - 1
     - not modelled
   * - Operations
     - 2
     - 2, one in each bank
   * - Peers
     - 2
     - 2
   * - Request length
     - 2 staging steps of 4 beats
     - 8 beats
   * - Minimum host reset
     - none
     - 4 core cycles

Checks
~~~~~~

The models check the following in every reachable state:

- Tag ownership. A tag is reserved only while it is free, and operand beats are written only under the tag of
  the packet being received. In the pipeline model, a header word is read only after its owner has written it.
- Data. In the pipeline model, every request and configuration read sees words A and B exactly as if each
  earlier packet had been processed whole. In the message model, every host beat enters the array under the tag
  whose read it answers, and no data of a read issued before a core reset reaches a later request.
- Order. Tags are freed in ring order, one answer per tag except duplicates, and none twice.
- Credits. The read credits held by the core, by requests between parse and decide, by the hand-over register
  and by the read queue always add up to the queue size. In the message model, the transmit credits, the beats
  held by the receiver and the reserved beats not yet sent add up to the advertised credits. No credit is returned beyond these
  limits, and the read queue never overflows.
- Deadlock. Traffic and resets can stop in any state, after which the host and the receiver answer as soon as
  they may. The block must then return to idle. A state that cannot progress and is not idle is reported as a
  deadlock.

Rules the models establish
~~~~~~~~~~~~~~~~~~~~~~~~~~

The models pass only with the following rules, which the match unit and the packetizer must follow.

- A request carries a host-reset flag from its first beat to the decide stage. The flag is set when the first
  beat is parsed while the host domain is in reset, and such a request takes no read credit. At the decide stage
  the flag, or a host reset at that time, gives ``HOST_RESET``. A request that is rejected, dropped as a duplicate
  or answered with ``HOST_RESET`` returns its read credit only if it took one and no host reset has been seen
  since. The message model has no minimum reset length, so it also sets the flag on every request between parse
  and decide when a host reset starts. Under the specified minimum this changes no outcome.
- The core's read credit count is held at zero during a host reset and is loaded with four when the reset
  ends. After a core reset it is loaded with four once every read issued before the reset has completed,
  including a read still presented on AR. If the core is in reset when either event happens, the load waits for
  the end of the core reset.
- A read waiting in the hand-over register when the host reset starts is dropped, and its tag gets the one-beat
  ``HOST_RESET`` answer.
- A read presented on AR at a core reset counts as an old read. Its data is discarded, and its AR handshake
  returns no credit.
- A host beat reserves its two transmit credits in the cycle in which it enters the reduction array. The
  receiver must advertise at least two credits.
- Words A and B are written in the decide cycle of the packet that changes them, both in the same cycle.
  Forwarding from the write of the current cycle and of the cycle before is then sufficient, and the plan's
  third stage of forwarding is redundant. The armed flops are read in the decide stage and need no forwarding.
- Inside a request, ``rx_ready`` falls for lack of a tag or read credit for one cycle at most: after the first beat
  of a request that takes the last free tag, and before the last beat when the sender has paused ahead of it. When
  the next beat can be a first beat, it is lowered if the free tags after the current edge are fewer than one plus
  the first beat that may be accepted at that edge, or if the host domain is out of reset and no read credit is
  left.
  The credit condition holds for every packet kind, because the kind of the next packet is not yet known.
- A configuration read writes its header word at the decide stage, and the packetizer reads it no earlier than
  the next cycle.

Note that a one-beat answer can leave, and free its tag, while the operand beats of its request are still
arriving. The remaining beats are still written into staging under that tag. This is safe because packets
never interleave, so the next packet always reserves the next tag.

Planted faults and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model has constants that plant one fault. The run script switches a fault on in a copy of the model, and
the run must then fail.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Fault
     - Failure found
   * - ``BUG_NO_RESET_FLAG``
     - both
     - a request parsed in host reset carries no flag
     - read credits exceed the queue size
   * - ``BUG_KEEP_ISSUE``
     - message
     - the hand-over register survives a host reset
     - read credits exceed the queue size
   * - ``BUG_FORGET_PRESENTED``
     - message
     - the read presented on AR at a core reset is not marked old
     - old host data reaches the array
   * - ``BUG_ONE_TX_CREDIT``
     - message
     - the receiver advertises one credit
     - deadlock
   * - ``BUG_NO_BYPASS``
     - pipeline
     - no write forwarding
     - word A misses a write ahead of it
   * - ``BUG_REGISTERED_WRITE``
     - pipeline
     - macro write one cycle after decide, forwarding unchanged
     - word A misses a write ahead of it
   * - ``BUG_EARLY_HEADER``
     - pipeline
     - header read at the edge that writes it
     - header read before it was written
   * - ``BUG_READY_MARGIN``
     - pipeline
     - ``rx_ready`` ignores a first beat not yet decoded
     - tag reserved while still live

With no fault planted, both models pass on four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - Message
     - 6,993,394
     - 37,110,980
     - 55 s
   * - Pipeline
     - 5,210,916
     - 36,657,844
     - 102 s

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes were cut until each model runs well under five minutes. The pipeline model with a ring of three tags
did not finish in five minutes, and neither did the message model with three tags, two read credits and three
transmit credits. The models also leave out the following:

- arithmetic, addresses and operand data (the message model tracks only which read a host beat answers),
- the counters of configuration read select 2, and the framing check on ``rx_last``,
- the difference between ``SLVERR`` and ``DECERR`` (both are one error response in the message model),
- the staging banks and their phase, and the four-beat operand granularity in the message model,
- the core reset in the pipeline model, and the transmit side and host data in the pipeline model,
- the order of configuration writes against undecided packets in the message model (the pipeline model covers
  it),
- the throughput and latency figures.

Running the models
~~~~~~~~~~~~~~~~~~

The models need the Debian package ``rumur``. To run both, type ``make model`` at the top of the repository.
The script ``model/murphi/run_models.sh`` builds each model with ``rumur`` into ``build/murphi/``, compiles the
verifier with ``cc -O2 -mcx16``, and runs it on four threads with a time-out of five minutes. It prints progress
every million states and one pass or fail line per model, and exits non-zero if any model fails, errors or times
out. The trace of a failure is in ``build/murphi/<model>.log``.

To see a planted fault fail, type for example::

    model/murphi/run_models.sh --model crr_match_pipeline --bug BUG_NO_BYPASS

The run then passes only if the model finds the fault. ``make model-bugs`` runs every planted fault in turn.

How the RTL follows the model rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules are built differently in the RTL, with the same outcome at the ports. The read credits are not a counter
that is zeroed and loaded. The core derives them as four less the read queue occupancy and the credits held by
requests between parse and issue, and a host reset copies the queue's write pointer into its read pointer at every
reset edge, so flushed reads free their credits. A request samples the host domain's reset state at parse and at
decide, which gives the model's per-request flag under the specified minimum reset length. Context writes are
registered one cycle after the decide stage, and the forwarding reaches three packets ahead to cover that cycle.
Neither variant was model-checked as built. The testbench's collision and host reset runs exercise both.

Verification
------------

The reference model is a Python model of the Grouse-CRR interface. It takes the packets and the host responses and
gives every answer and every host read, and the testbench compares the block with it beat by beat.

The message protocol (requests, duplicates, configuration writes and reads, host reads and their errors, answers and
credits) and the match pipeline are model-checked in Murphi. One model follows the messages, and the other follows the
match pipeline cycle by cycle with its tables and only the stalls and bypasses given here. They check ordering, that no
request is answered twice, that results carry the right data, and freedom from deadlock. You run them with
``make model``. Each counterexample they find becomes a testbench run.

The testbench (``grouse_crr_tb``) is self-checking and written from the Grouse-CRR interface. You select a run with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives and checks
   * - ``workload``
     - Sustained traffic with a host latency of 300 core cycles. It prints the throughput (at least 281.6 Gb/s) and
       gives the activity for power.
   * - ``latency``
     - ``axi_arvalid`` within eight core cycles of an accepted first beat, with nothing ahead
   * - ``collisions``
     - Configuration writes, reads and requests to one operation at every spacing, and duplicates
   * - ``ring_full``
     - Slow host with 62 and 63 tags in use, back-to-back configuration reads, and a configuration read into an empty
       ring with ``tx_meta`` checked
   * - ``stalls``
     - Long ``axi_arready`` stalls at full offered rate, ``axi_rvalid`` gaps and transmit credit starvation
   * - ``fast_host``
     - A host that answers at once, with ``rx_valid`` gaps inside requests
   * - ``mixed``
     - Alternating requests and configuration reads, with the transmit rate equal to the offered rate
   * - ``errors``
     - Every error status, AXI errors on each beat, framing errors, invalid writes and the counters
   * - ``core_reset``
     - Core resets in mid-request and mid-answer with the stream peers reset alongside, a request to a never-armed
       operation, a retry after the reset, and a packet in the first cycle after the reset
   * - ``host_reset``
     - Host resets at each beat position of an answer, while a request is being staged, and with requests arriving
       during the reset
   * - ``reset_random``
     - Both resets at their minimum length, alone and together, from a random state and in each cycle of a transfer
       between the clocks
   * - ``vectors``
     - FP64 and INT64 vectors through the whole block, including rounding, subnormals, zeros, infinities and NaNs

Sign-off uses the installed ``signoff`` command with the configuration in ``signoff/``. It runs the testbench on the
RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at SS and FF with
extracted parasitics, the port budgets and the clocks, the layout, the power grid and the static IR drop. CI runs
``signoff run --only lock,design,bench`` and ``signoff run --early`` on the placed database. The project's own scripts
cover the rest:

- a scan shift simulation through every chain,
- a four-state simulation in Icarus, in which no control output is unknown after reset,
- the clock skew report of each domain, with the port registers' offset from the domain mean,
- the manufacturability rule check, on the database after the power grid and on the routed database,
- the floorplan check of utilization, keep-outs, pin sides, macro orientation, chains and routing layers.

Release 1.2 as a functional ECO
-------------------------------

Release 1.2 adds FP64 minimum and maximum as a functional ECO on the routed database of release 1.1, so that the
floorplan, the clock tree, the trunk routing and the rule compliance of release 1.1 are kept. Release 1.1's RTL,
testbench, model, constraints and scripts stay as they are, and ``make`` still rebuilds release 1.1's database and
signs it off with its own configuration.

The RTL, model and testbench changes are patches in ``eco/patches/``. ``make eco-src`` copies the sources, the
testbench, the model and the tests to ``build/eco/src`` and applies the patches there, and ``make eco-synth``
synthesizes the patched copy with the synthesis script of release 1.1. The RTL patch changes the match unit's
configuration check, which then accepts FP64 with operator 1 or 2, the lane as described in Reduction array, and the
parser's receive look-ahead, which counts a beat at the next edge only while ``rx_ready`` admits it (see Tags and
ordering). The model patch makes the same change to the match pipeline model, whose sender never pauses inside a
request, so the model reaches the same states with and without it.

The ECO stage (``make eco-flow``) works on release 1.1's final database, and saves a database after each step:

#. List the fan-in cone of each changed register in the new netlist, back to registers, macros and ports
   (``eco/scripts/eco_cones.py``, with the register names in ``eco/changed_registers.txt``).
#. Copy the cone cells into the database, connect their inputs to the nets of the start registers of the same names,
   or to an input port's net behind its input and hold buffers, and move each changed register's D pin to its new
   cone.
#. Remove the gates that then drive nothing, walking back from the registers' old D inputs. Registers, clock cells
   and macros are never removed.
#. Place each new cell at the mean of its neighbours, and legalize with every start cell locked and one free site on
   each side of every new cell.
#. List the routed nets to hold (``make eco-hold``, which runs the steps above once and stops): every clock trunk
   net, and every other net none of whose M1 and M2 wires crosses a new cell (``eco/scripts/hold_nets.py``). The
   router needs the others free to reach the new cells' pins.
#. Route the touched nets (those of every new cell and those that lost a load) incrementally, with the held nets'
   wires set to FIXED, so that the router keeps them, and back to ROUTED afterwards. This first run of the steps
   above is a trial (``make eco-trial``): its routed database is extracted and timed, and nothing else of it is
   kept.
#. Repair setup and hold on the trial's extracted wires (``make eco-repair``), with every start cell and every net
   without a new pin held. Where a start register's own paths are under 5 ps of setup slack because of the cone's added
   loads, the loads are moved behind one new buffer beside the register; then the new cells are sized for 5 ps of
   margin. The repair's changes (new nets and cells, new masters, moved pins) are written as a list of edits.
#. Copy, remove and place again exactly as in the trial, apply the repair's edits, legalize only the edited cells,
   with two free sites on each side and every other cell locked, and route the touched nets once
   (``make eco-function``). Reroute any trunk net that then reaches below M6 with the trunk reroute of release 1.1.
#. Mend the last setup misses on the routed database (``make eco-vt``): on the worst path, swap a combinational cell
   from LVT to the SLVT cell of the same size, whose layout differs only in its threshold-voltage layers, new cells
   before release 1.1's, and time again, until every path has 5 ps of setup slack. A swap that would take a hold path
   through the cell under 8 ps is undone. No cell moves and no wire changes.
#. Fill and write the final views with release 1.1's final script, and write the GDS.

The patch changes 266 registers (64 second-candidate bits, the take flag and the stage-1 datatype register in each lane,
the match unit's configuration check and ``rx_ready``). Their cones hold 2,525 cells with 581 inputs: 581 to 614 cells a
lane, 6 in the match unit and 115 for ``rx_ready``. The cone is larger than the 350 cells a lane first estimated,
because the synthesized compare uses about 125 XNOR gates for the key and about 90 buffers for its control and fanout.
Only 43 cells of the lanes and the match unit go dead, because most gates of the lanes' compare also feed other logic of
the lane, which stays. The old look-ahead of ``rx_ready`` leaves 53 more, so 96 cells of release 1.1 are removed.

The ECO has its own sign-off configuration, ``signoff/grouse_crr_eco.toml``, which includes the limits of release 1.1
unchanged. It uses the patched copy's design and bench, and takes the resynthesized netlist as the synthesis netlist,
so that equivalence proves the ECO against the new RTL. Its frozen table holds the ports, pins, pin order, outline,
clock tree and placement to release 1.1's final database, with only the removed cells excepted. Its goals are these:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - Every start cell stays locked.
   * - ``cells_added``
     - 5,050
     - Twice the 2,525 cells of the copied cones, which leaves room for the repair's buffers and resized cells.
   * - ``nets_rerouted``
     - 4,170
     - The copy touches the output net of each of the 2,525 cone cells, the 581 input nets that gain loads, the old D
       net of each of the 266 registers, and at most one net for each register that loses a load to a dead gate
       (3,638 in all). The repair may add a buffer for each changed register, which adds a net and touches one (532
       more). Every other target is that of release 1.1, including rules 1 to 3 at zero on the ECO's final database.
