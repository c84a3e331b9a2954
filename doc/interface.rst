Grouse-CRR interface
====================

Grouse-CRR answers read-and-reduce requests from one network port. A request carries a 256-byte operand segment in eight
beats. The block reads the matching 256-byte segment from host memory over AXI4, adds the two element by element, and
returns the eight reduced beats on the transmit stream. Answers leave in the order in which their packets arrived. This
page gives what you see at the ports and in the configuration space, and the outcome wherever two packets meet on one
operation or one resource.

The page describes release 1.2. Release 1.1 differs in two ways. It has no FP64 minimum or maximum, as the sections
Configuration write and Arithmetic state, and it can hold ``rx_ready`` low longer after a pause of the sender, as Flow
control states.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (0.909 ns)
   * - ``host_clk``
     - in
     - 1
     -
     - Host clock, 550 MHz (1.818 ns), divided from ``core_clk`` at the clock generator, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Synchronous reset of the core domain, active low
   * - ``host_rst_n``
     - in
     - 1
     - ``host_clk``
     - Synchronous reset of the host domain, active low
   * - ``rx_valid``
     - in
     - 1
     - ``core_clk``
     - Receive beat valid
   * - ``rx_ready``
     - out
     - 1
     - ``core_clk``
     - Receive beat accepted when high with ``rx_valid``, driven from a register
   * - ``rx_data``
     - in
     - 256
     - ``core_clk``
     - Receive beat
   * - ``rx_meta``
     - in
     - 64
     - ``core_clk``
     - Packet header, read on the first beat of a packet only
   * - ``rx_last``
     - in
     - 1
     - ``core_clk``
     - Last beat of a packet
   * - ``tx_valid``
     - out
     - 1
     - ``core_clk``
     - Transmit beat valid, one credit spent for each beat
   * - ``tx_data``
     - out
     - 256
     - ``core_clk``
     - Transmit beat
   * - ``tx_meta``
     - out
     - 64
     - ``core_clk``
     - Answer header, on every beat of an answer
   * - ``tx_last``
     - out
     - 1
     - ``core_clk``
     - Last beat of an answer
   * - ``tx_status``
     - out
     - 4
     - ``core_clk``
     - Answer status on the last beat, zero on the others
   * - ``tx_credit``
     - in
     - 1
     - ``core_clk``
     - Returns one transmit credit in each cycle in which it is high
   * - ``axi_arvalid``
     - out
     - 1
     - ``host_clk``
     - AXI4 read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``host_clk``
     - AXI4 read address ready
   * - ``axi_araddr``
     - out
     - 48
     - ``host_clk``
     - Byte address of the host segment, bits 7 to 0 always zero
   * - ``axi_arlen``
     - out
     - 8
     - ``host_clk``
     - Always 3 (four beats)
   * - ``axi_arsize``
     - out
     - 3
     - ``host_clk``
     - Always 6 (64 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - ``host_clk``
     - Always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - ``host_clk``
     - AXI4 read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``host_clk``
     - AXI4 read data ready, driven from a register
   * - ``axi_rdata``
     - in
     - 512
     - ``host_clk``
     - AXI4 read data
   * - ``axi_rresp``
     - in
     - 2
     - ``host_clk``
     - AXI4 read response of each beat
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every input is registered at its first flop and every output is driven from a flop. The AXI4 signals that the block does
not list (``ARID``, ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``RID``, ``RLAST``) are left to the interconnect at
their default values. All reads use one ID, so read data returns in issue order, and the block counts the four beats of
each burst itself.

Clocks and resets
-----------------

``host_clk`` is ``core_clk`` divided by two at the clock generator. Every rising edge of ``host_clk`` coincides with a
rising edge of ``core_clk``. The two clocks are timed together, so signals pass between the domains on ordinary timed
paths with no synchronizer. You must keep the edges aligned at the block's ports (see the integration notes).

Each reset is synchronous to its own clock and active low. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The host domain must sample it on at least two ``host_clk`` edges, and the match pipeline (five stages) and
       the request hand-over to the host domain must be cleared behind it.
   * - ``host_rst_n``
     - 4 ``host_clk`` cycles (8 ``core_clk`` cycles)
     - The core domain must see the host domain in reset for long enough that the read data path and the read queue
       hand-over are both cleared and every affected tag is marked.

The resets may be asserted alone or together, in any cycle, including in the middle of a packet, an answer or an AXI
transfer.

Receive stream
--------------

A beat is transferred at a rising edge of ``core_clk`` where ``rx_valid`` and ``rx_ready`` are both high. You must not
make ``rx_valid`` depend on ``rx_ready``, and you must hold a beat until it is accepted. You may leave gaps between beats
anywhere, including inside a packet. Packets never interleave.

The kind of a packet is in ``rx_meta[63:62]`` of its first beat, and the kind alone sets the packet's length.

.. list-table::
   :header-rows: 1

   * - ``rx_meta[63:62]``
     - Kind
     - Beats
     - Takes a tag
     - Answer
   * - 0
     - reduce request
     - 8
     - yes
     - eight result beats, a one-beat error, or none for a duplicate
   * - 1
     - configuration write
     - 1
     - no
     - none
   * - 2
     - configuration read
     - 1
     - yes
     - one beat
   * - 3
     - reserved
     - 1
     - yes
     - one-beat error ``BAD_KIND``

``rx_last`` must be high on the last beat of each packet and low on the others. The block frames packets by their kind,
not by ``rx_last``. A packet in which ``rx_last`` disagrees with the length of its kind counts once in the framing error
counter, and is otherwise processed as its kind says.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rx_meta`` bits
     - Field
   * - 63:62
     - kind, 0
   * - 55:48
     - operation (0 to 255)
   * - 45:40
     - peer (0 to 63)
   * - other bits
     - not read, returned in ``tx_meta``

Operand beat ``i`` (0 to 7) holds bytes ``32i`` to ``32i+31`` of the operand segment. Element ``e`` (0 to 3) of a beat
is ``rx_data[64e+63:64e]``, a little-endian 64-bit value.

Configuration write
~~~~~~~~~~~~~~~~~~~

The operation is in ``rx_meta[55:48]``, and the context is in ``rx_data[63:0]``. ``rx_data[255:64]`` is not read.

.. list-table::
   :header-rows: 1

   * - ``rx_data`` bits
     - Field
     - Valid values
   * - 47:0
     - host base address of the operation's segment, in bytes
     - bits 7 to 0 zero (256-byte aligned)
   * - 54:48
     - peer count
     - 0 to 64
   * - 56
     - datatype
     - 0 FP64, 1 INT64
   * - 59:58
     - operator
     - 0 sum, 1 minimum, 2 maximum
   * - other bits
     - not read
     -

A valid write loads the context (word A), clears the operation's arrival bitmap (word B) and arms the operation. A write
with any field outside its valid values, or with a datatype and operator that are not valid together, still loads
word A and clears word B, but leaves the operation unarmed, even if it was armed before, and counts in the invalid-write
counter. Fields are read back as written, valid or not, in both releases.

.. list-table:: Datatype and operator
   :header-rows: 1

   * - Datatype
     - Operator
     - Release 1.2
     - Release 1.1
   * - 0 FP64
     - 0 sum
     - valid
     - valid
   * - 0 FP64
     - 1 minimum, 2 maximum
     - valid
     - invalid
   * - 1 INT64
     - 0 sum, 1 minimum, 2 maximum
     - valid
     - valid
   * - 0 FP64, 1 INT64
     - 3
     - invalid
     - invalid

Release 1.1 supports only the sum for FP64. An FP64 write with operator 1 or 2 is therefore invalid there, so it leaves
the operation unarmed and counts in the invalid-write counter. In release 1.2 such a write arms the operation and is
not counted.

Configuration read
~~~~~~~~~~~~~~~~~~

The operation is in ``rx_meta[55:48]`` and the selected word in ``rx_meta[33:32]``. The answer is one beat with the word
in ``tx_meta``.

.. list-table::
   :header-rows: 1

   * - ``rx_meta[33:32]``
     - Word returned in ``tx_meta``
   * - 0
     - word A: bit 63 is the armed flag, bits 59:58, 56, 54:48 and 47:0 are as written, other bits zero
   * - 1
     - word B: the arrival bitmap, bit ``p`` set once peer ``p`` has been accepted
   * - 2
     - the counters below, of the whole block (the operation field is not read)
   * - 3
     - zero

.. list-table:: Counters (select 2)
   :header-rows: 1

   * - Bits
     - Counts
   * - 15:0
     - duplicate requests dropped
   * - 31:16
     - requests rejected with ``NOT_ARMED`` or ``BAD_PEER``
   * - 47:32
     - invalid configuration writes
   * - 63:48
     - packets with a framing error

Each counter saturates at 65,535 and is cleared by the core reset. The context macros power up with random contents and
are never cleared. Until an operation's first configuration write, word A reads back with bit 63 clear and the other
bits undefined, and word B is undefined. After a core reset, words A and B keep their last values, with bit 63 of
word A clear. A counter read leaves out its own framing error, if it has one. A request answered with ``HOST_RESET``
counts in neither the duplicate nor the rejected counter.

Processing order
----------------

Every packet takes effect in the order of its first beat on the receive stream, as if each were processed whole before
the next arrived. This holds at every spacing. In particular:

- A request that follows a configuration write to its operation, at any distance including the next cycle, sees the
  new context, an empty bitmap and the new armed state.
- A configuration read that follows a request or a write to its operation, at any distance, returns the state after
  that packet. A counter read includes every packet that arrived before the read.
- A request that follows an accepted request from the same peer to the same operation, with no write to the operation
  between them, is a duplicate, whatever the spacing.
- Configuration writes to one operation take effect in order, and the last one wins.

Requests
--------

A request is checked against its operation's context in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - operation not armed
     - one-beat answer ``NOT_ARMED``, bitmap unchanged, rejected counter incremented
   * - peer not below the peer count
     - one-beat answer ``BAD_PEER``, bitmap unchanged, rejected counter incremented
   * - peer's bit already set
     - duplicate, dropped with no answer and no host read, duplicate counter incremented
   * - host domain in reset at the edge that accepts the request's first beat or at the second edge after it
     - one-beat answer ``HOST_RESET``, bitmap unchanged
   * - otherwise
     - accepted: the peer's bit is set, one host read is issued, and eight result beats are answered

An accepted request's eight result beats carry, in element ``e`` of beat ``i``, the operation's operator applied to
element ``e`` of operand beat ``i`` and element ``e`` of host bytes ``32i`` to ``32i+31``.

A duplicate keeps its tag and frees it in ring order, with no answer.

Arithmetic
~~~~~~~~~~

In each element, ``a`` is the host element and ``b`` the peer element.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Datatype
     - Operator
     - Result
   * - FP64
     - sum
     - IEEE 754 binary64 addition of ``a`` and ``b``
   * - FP64
     - minimum
     - IEEE 754-2019 minimum of ``a`` and ``b`` (section 9.6)
   * - FP64
     - maximum
     - IEEE 754-2019 maximum of ``a`` and ``b`` (section 9.6)
   * - INT64
     - sum
     - ``a + b`` modulo 2\ :sup:`64`
   * - INT64
     - minimum
     - signed minimum of ``a`` and ``b``
   * - INT64
     - maximum
     - signed maximum of ``a`` and ``b``

Every operation takes the same time through the block, so FP64 minimum and maximum have the latency, throughput and
answer order of the sum.

FP64 sum
^^^^^^^^

The sum rounds to nearest, ties to even. Subnormal inputs and results are exact, never flushed. A sum of two zeros of
opposite sign, and an exact cancellation, gives +0, and the sum of two -0 gives -0. An overflow gives infinity of the
result's sign. Every NaN result, including infinity minus infinity and any NaN input, is the one canonical quiet NaN
``0x7FF8000000000000``. No exception flags are kept.

FP64 minimum and maximum
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Operands
     - Minimum
     - Maximum
   * - ``a`` or ``b`` is a NaN (quiet or signaling, of either sign)
     - ``0x7FF8000000000000``
     - ``0x7FF8000000000000``
   * - otherwise
     - the lesser operand, bit for bit
     - the greater operand, bit for bit

The order is that of IEEE 754-2019. Every finite value lies between -infinity and +infinity, -0 is below +0, and
subnormals are compared exactly, never flushed. Operands with the same bit pattern give that value. A NaN result is
the same canonical NaN that the sum returns, and no exception flags are kept.

.. list-table:: Examples
   :header-rows: 1

   * - ``a``
     - ``b``
     - Minimum
     - Maximum
   * - ``0x0000000000000000`` (+0)
     - ``0x8000000000000000`` (-0)
     - ``0x8000000000000000``
     - ``0x0000000000000000``
   * - ``0x8000000000000000`` (-0)
     - ``0x0000000000000000`` (+0)
     - ``0x8000000000000000``
     - ``0x0000000000000000``
   * - ``0x0000000000000001`` (smallest subnormal)
     - ``0x0000000000000000`` (+0)
     - ``0x0000000000000000``
     - ``0x0000000000000001``
   * - ``0x8000000000000001`` (-smallest subnormal)
     - ``0x8000000000000000`` (-0)
     - ``0x8000000000000001``
     - ``0x8000000000000000``
   * - ``0xFFF0000000000000`` (-infinity)
     - ``0xFFEFFFFFFFFFFFFF`` (most negative finite)
     - ``0xFFF0000000000000``
     - ``0xFFEFFFFFFFFFFFFF``
   * - ``0x7FF0000000000001`` (signaling NaN)
     - ``0x3FF0000000000000`` (1.0)
     - ``0x7FF8000000000000``
     - ``0x7FF8000000000000``
   * - ``0x3FF0000000000000`` (1.0)
     - ``0xFFF8000000000000`` (quiet NaN, sign set)
     - ``0x7FF8000000000000``
     - ``0x7FF8000000000000``

Release 1.1 has no FP64 minimum or maximum, because it never arms an operation with them (see Configuration write).

INT64
^^^^^

INT64 values are two's complement. The sum wraps modulo 2\ :sup:`64`, and minimum and maximum are signed. Every bit
pattern is an integer, so an operand such as -1 (``0xFFFFFFFFFFFFFFFF``), which has the bit pattern of an FP64 NaN,
is compared and added as -1.

Transmit stream
---------------

A beat is sent when ``tx_valid`` is high, and is accepted by the receiver unconditionally. The block holds a credit
counter, cleared by the core reset. Each cycle with ``tx_credit`` high adds one credit, and each beat sent uses one. The
block never sends a beat without a credit. The receiver advertises its buffer after each core reset by raising
``tx_credit`` once for each free beat. It must advertise at least two credits, because a host beat reserves the credits
of its two result beats together, and it must not hold more than 255 credits unspent.

Beats of one answer leave in order, possibly with idle cycles between them. Answers never interleave, and they leave in
the order of their packets' first beats.

.. list-table:: Answers
   :header-rows: 1

   * - Answer
     - Beats
     - ``tx_data``
     - ``tx_meta``
     - ``tx_status`` on the last beat
   * - result
     - 8
     - reduced beats 0 to 7
     - the request's ``rx_meta``
     - ``OK``, ``SLVERR``, ``DECERR`` or ``HOST_RESET``
   * - request error
     - 1
     - zero
     - the request's ``rx_meta``
     - ``NOT_ARMED``, ``BAD_PEER`` or ``HOST_RESET``
   * - configuration read
     - 1
     - zero
     - the word read
     - ``OK``
   * - reserved kind
     - 1
     - zero
     - the packet's ``rx_meta``
     - ``BAD_KIND``

``tx_last`` is high on the last beat of every answer. ``tx_status`` is zero on every other beat. A one-beat answer to a
request can leave before the request's last operand beat has been received.

.. list-table:: Status codes
   :header-rows: 1

   * - ``tx_status``
     - Name
     - Meaning
   * - 0
     - ``OK``
     - answered normally
   * - 1
     - ``NOT_ARMED``
     - the operation is not armed
   * - 2
     - ``BAD_PEER``
     - the peer is not below the operation's peer count
   * - 3
     - ``SLVERR``
     - a beat of the host read returned SLVERR, and none returned DECERR
   * - 4
     - ``DECERR``
     - a beat of the host read returned DECERR
   * - 5
     - ``HOST_RESET``
     - the host domain was reset before the host data reached the reduction array
   * - 6
     - ``BAD_KIND``
     - the packet's kind is reserved

A result with ``SLVERR`` or ``DECERR`` still carries the results of the data that the host returned. EXOKAY is taken as
OKAY.

Host read port
--------------

Each accepted request issues exactly one read of 256 bytes: ``axi_araddr`` is the operation's host base address,
``axi_arlen`` is 3, ``axi_arsize`` is 6 and ``axi_arburst`` is INCR. Since the base address is 256-byte aligned, no
burst crosses a 4 KB boundary. Reads are issued in the order of their requests. Once ``axi_arvalid`` is high, it stays
high with the same address until ``axi_arready`` is sampled high, even across a core reset.

While ``axi_arready`` is high, the block presents the reads waiting in its read queue on consecutive ``host_clk``
cycles, with no idle cycle between handshakes.

Host beat ``k`` (0 to 3) of a read holds operand beats ``2k`` in ``axi_rdata[255:0]`` and ``2k+1`` in
``axi_rdata[511:256]``. So element ``e`` of the lower half goes to lane ``e``, and element ``e`` of the upper half too.

The host domain holds a queue of four read requests, and the core holds one read credit for each entry. A request
without a read credit waits in the receive path with ``rx_ready`` low, so the match pipeline never stalls. Up to 64
reads are outstanding, one for each tag.

``axi_rready`` falls while the read data buffer is nearly full, and while a read's data waits for its operand beats
or for transmit credits.

Latency and throughput
----------------------

When nothing waits ahead of it, a request raises ``axi_arvalid`` within eight ``core_clk`` cycles of the edge at which
its first beat is accepted.

With a host read latency of up to 474 ``core_clk`` cycles (431 ns) from the AR handshake to the first R handshake,
``axi_arready`` and ``axi_rvalid`` never stalled, and transmit credits never exhausted, the block accepts a stream of
requests at one beat per cycle and sends one result beat per cycle, 282 Gb/s. Each tag is in use for about 28 cycles
besides the host read, and about 10 more cycles of tag turnaround and ``rx_ready`` look-ahead pass before it is
taken again, so 64 tags of eight beats cover that latency. A configuration read or a packet of reserved kind holds a
tag as a request does, so mixed traffic covers less latency. Beyond the bound, ``rx_ready`` falls while all tags are
in use, and the rate follows the host. Nothing is lost at any rate.

Flow control
------------

The block lowers ``rx_ready`` in these cases, and never loses or overwrites a packet:

- The tag ring has no free tag for the packets that could still be accepted before ``rx_ready`` takes effect.
- A request has no read credit, because the read queue is full (``axi_arready`` low) or the core has not yet received
  its credits after a core reset.
- A one-beat answer, or a result beat, waits for transmit credits, and the tags fill behind it.
- A core reset is in progress, or ended in the previous cycle. When no read from before the reset is outstanding, the
  first beat after a core reset is accepted at the third edge after the first edge that samples ``core_rst_n`` high,
  or at the fourth when that edge is also a ``host_clk`` edge, and at the second when the host domain is in reset at
  that edge.
- For one cycle at the first ``host_clk`` edge after a host reset, if a core reset ended while the host domain was in
  reset, so that the staging phase can be aligned to ``host_clk`` again.

Inside a request, ``rx_ready`` falls for lack of a tag or read credit for one cycle at most: after the first beat of a
request that takes the last free tag, and before the last beat when the sender has paused ahead of it.

With one tag free and no packet arriving, ``rx_ready`` is high in every second cycle, because a first beat accepted
while it is high would leave no tag for a first beat at the next edge.

A request waits for a read credit, never for the transmit side. Result beats reserve transmit credits in ring order, so
a one-beat answer is never overtaken by a later result, and a later result never takes the credits that an earlier
answer needs.

In release 1.1, ``rx_ready`` also stays low when the sender has paused just ahead of a request's last beat and the next
packet would find no tag or read credit, and when 63 tags are in use after a pause, until a tag or a read credit
frees. The last beat, or the packet that would take the 64th tag, then waits for an answer to leave or for the read
queue to drain.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, ``rx_ready`` and ``tx_valid`` are low and ``tx_credit`` is ignored. The reset clears the
armed flags of all 256 operations, the tag ring, the match pipeline, the transmit credit counter, the packetizer and
the counters. A packet being received and an answer being sent are cut short. The sender and the receiver on the
streams must be reset with ``core_rst_n``, so that neither holds half a packet or old credits when the reset ends.

The host domain goes on. A read address already presented on AR stays presented until its handshake. Read requests
still in the queue behind it are dropped. The data of every read issued before the reset is accepted and discarded.
The core gets its four read credits back only when all those reads have completed, so no more than 64 reads are ever
outstanding, and no old data reaches a new request. Until then, requests wait with ``rx_ready`` low.

After the reset every operation is unarmed, so you must write each operation's context again before you use it.

Host reset alone
~~~~~~~~~~~~~~~~

``axi_arvalid`` and ``axi_rready`` are low from the first ``host_clk`` edge that samples ``host_rst_n`` low to the first
edge that samples it high. The host interconnect must be reset with ``host_rst_n``, so every read outstanding when the
reset starts is ended and returns no more data. The read queue is emptied, and the core's read credits are restored when
the reset ends.

The core domain goes on and answers every tag in ring order. Configuration packets and reserved kinds are not
affected by a host reset. For requests:

- A tag whose first host beat entered the reduction array before the reset is answered with eight beats. Beats that
  entered the array carry their results. The remaining beats carry zero data. The last beat has ``HOST_RESET``, in
  place of any SLVERR or DECERR of the beats that entered, unless all four host beats had entered the array, in which
  case the answer is a normal result. Reads return in order, so at most one tag is part-way into the array at a host
  reset.
- A tag whose host read was issued or queued, with no host beat in the array, gets the one-beat ``HOST_RESET`` answer.
- A request gets the one-beat ``HOST_RESET`` answer and needs no read credit when the host domain is in reset at the
  edge that accepts its first beat or at the second edge after it. It does not set its peer's bit.

The host domain counts as in reset from the second ``host_clk`` edge at which ``host_rst_n`` is sampled low, included,
to the second edge at which it is sampled high, excluded. A request whose first beat arrives up to two host cycles after
the release can therefore still get ``HOST_RESET``.

An accepted request answered with ``HOST_RESET`` keeps its peer's bit, so a retry from that peer is a duplicate until
you write the operation's context again.

Both resets
~~~~~~~~~~~

Together, the two resets return the block to its state after power-up, except for the contents of the context
macros. A packet may be presented in the first cycle after either reset ends, and is accepted as soon as ``rx_ready``
is high.
