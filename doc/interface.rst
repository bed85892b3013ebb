Kabale-MFE interface
====================

The multicast reply fan-out engine (``mfe``) takes two-beat replies from the
L2 slice on one valid/ready port, stores each reply once, and delivers one copy
of it to every graphics processing cluster (GPC) named in its destination mask,
over eight credit-based egress links. This page gives everything that can be
seen at the ports and the ring registers. You can verify the block from it.

Clocks and ports
----------------

The core runs on ``clk`` at 1.067 GHz (0.937 ns). The register ring runs on
``ring_clk`` at 200 MHz (5.0 ns), asynchronous to ``clk``. Every port below is
sampled or launched on the rising edge of the clock named for it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingress beat offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted when ``in_valid`` is also 1
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - beat data
   * - ``in_mask``
     - in
     - 8
     - ``clk``
     - destination mask, bit ``d`` for link ``d`` (first beat only)
   * - ``in_tag``
     - in
     - 12
     - ``clk``
     - transaction tag (first beat only)
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - second beat of a reply
   * - ``eg_valid``
     - out
     - 8
     - ``clk``
     - beat on link ``d``
   * - ``eg_data``
     - out
     - 2048
     - ``clk``
     - beat data, link ``d`` on bits ``[256*d +: 256]``
   * - ``eg_tag``
     - out
     - 96
     - ``clk``
     - reply tag, link ``d`` on bits ``[12*d +: 12]``
   * - ``eg_last``
     - out
     - 8
     - ``clk``
     - second beat of the reply on link ``d``
   * - ``eg_credit``
     - in
     - 8
     - ``clk``
     - one beat's credit returned on link ``d``, per cycle
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame arriving from the previous node
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame leaving for the next node
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL

In functional mode ``scan_en`` and ``test_mode`` must be 0. The scan chains are
inserted after synthesis, so the RTL reads neither ``scan_in`` nor drives
``scan_out``.

Ingress
-------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1. A reply is exactly two beats. The destination mask and
tag are taken from the first beat; on the second beat ``in_mask`` and
``in_tag`` are ignored.

``in_ready`` is driven from a register and never depends on ``in_valid`` in the
same cycle. It is 0 while ``rst_n`` is low, falls as soon as ``rst_n`` falls
(before the next edge), and stays 0 after reset until the credit limits have
been loaded from the ring (see Resets). After that it is 1 whenever a free line
and room in every destination queue are guaranteed for the beat, counting the
beats already in flight. If ``in_ready`` is 0 in a cycle in which the second
beat of a reply is due, it is 1 in the next cycle, whatever the free lines and
the queue room. Each destination queue holds up to 65 replies waiting for
their link. The source may hold ``in_valid`` high across cycles in
which ``in_ready`` is 0; a beat is taken only at an edge with both high.

The engine keeps a framing state that starts at "first beat" after reset.

.. list-table::
   :header-rows: 1

   * - State
     - ``in_last``
     - Outcome
     - Next state
   * - first beat
     - 0
     - first beat of a new reply, mask and tag taken
     - second beat
   * - first beat
     - 1
     - beat dropped, ``FIRST_BEAT_LAST`` counted
     - first beat
   * - second beat
     - 1
     - second beat of the reply
     - first beat
   * - second beat
     - 0
     - stored as the second beat, ``SECOND_BEAT_NO_LAST`` counted
     - first beat

A reply whose mask is 0 is accepted (both beats), stored nowhere and counted in
``ZERO_MASK``. Every transferred beat, dropped or not, is counted in
``BEATS_ACCEPTED``.

Egress links
------------

Link ``d`` carries the beats of every reply whose mask has bit ``d`` set, in the
order in which the replies were accepted, both beats of a reply back to back in
link order (no beat of another reply on that link comes between them). A beat
is presented for exactly one cycle: ``eg_valid[d]`` is 1, and ``eg_data``,
``eg_tag`` and ``eg_last`` of link ``d`` hold its data, its reply's tag and 0
for the first beat or 1 for the second. The link has no ready: the receiver must
take every valid beat. When ``eg_valid[d]`` is 0 the other outputs of link
``d`` are don't-care.

Each link has a credit counter. It is loaded with the link's credit limit
during the limit load (see Resets), falls by one for every beat that the engine
commits to the link, and rises by one for every cycle in which
``eg_credit[d]`` is 1. A beat is committed three cycles before it appears, so at any edge the beats sent on link ``d`` and not yet returned
never exceed the limit. The next count is ``count - committed + returned``;
a return that would take it above the limit is dropped and counted in
``CREDIT_OVERFLOW``. A link whose limit is 0 carries nothing. Replies for it
wait in its queue, and once that queue is full ``in_ready`` stays 0 for every
first beat, for every link, so a mask must never name a link whose limit is 0.

Latency and throughput
----------------------

With the engine idle and credit available, the first beat of a reply appears on
its links five cycles after it is accepted: a first beat taken at edge 0 is
presented from edge 5 (``FIGURE latency_cycles 5``). The second beat follows one
cycle later on each link.

With every link's credit limit at least 4 more than the cycles from the edge
that presents a beat to the edge that samples its credit (the reset value of
16 covers 12 cycles), the engine accepts
one beat every cycle under any sequence of masks. After links have fallen
behind by different amounts, for example while some links' credits were held
back, each bank serves first the link whose head reply is the oldest,
counted in epochs of four stored replies. On equal ages the link whose queue
held more replies one cycle earlier goes first, and the lower link on
equal counts. Each bank grants with its first link every link whose next
beat is the same one. Links that are ahead then wait for those behind, so
that the links merge again and the rate returns to one beat per cycle once
credits flow, under any masks. While they catch up ``in_ready`` may fall.
One known case merges late: with masks of every link but 5, link 5 added to
6% and one more link left out of 1% of the replies, one draw of 500 locks the
write and the full queue's head for about 1,300 cycles and gives 0.9981 beats
per cycle from 4,000 to 20,000 cycles after the release (*Kabale-MFE design
review*, row W2).

Order and requests that meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two replies for one link
     - delivered in acceptance order
   * - two replies for different links
     - order between links is free
   * - one reply for several links
     - each link gets one copy; the links may get it in different cycles
   * - write of a beat and read of another beat in one bank
     - the write is done, the read waits at least one cycle
   * - several links waiting for one beat
     - one read serves every such link that holds a credit, in one cycle
   * - several links waiting for different beats of one bank
     - one is served and the others wait. Which one is free. The design
       serves the link whose head reply is the oldest, counted in epochs of
       four stored replies as the ages stand in the same cycle. On equal
       ages the link whose queue held more replies one cycle earlier
       goes first, and the lower link on equal counts (see *Kabale-MFE
       plan*, Pipeline)
   * - new reply pushed to a link while its queue refills the head
     - both take effect, order kept
   * - beat committed and credit returned in one cycle
     - both counted, next count is ``count - 1 + 1``
   * - last copy of a line granted (three cycles before it appears) and a
       new first beat in one cycle
     - the freed line is counted free at the next edge and may raise
       ``in_ready`` one cycle later
   * - event and snapshot within a few cycles
     - events reach the counters through pipeline registers, so an event in
       the last few cycles before the snapshot edge may be in the next
       snapshot instead; with the engine idle the snapshot is exact
   * - ring write to a credit limit during a limit load
     - the register takes the new value; the load delivers the value that the
       ring held when it saw the load request
   * - counter read while a snapshot is pending
     - ``BUSY`` response, no counter data

Register ring
-------------

The engines of all slices sit on one daisy-chained ring. Every node registers
``ring_in_*`` at a ``ring_clk`` edge and presents the frame, changed or not, on
``ring_out_*`` from the next edge. A frame sampled at edge ``k`` is driven
after edge ``k + 1``, so the next node samples it at edge ``k + 2``. A node
takes a frame every cycle. ``ring_out_valid`` is 0 in a cycle that carries no
frame, and ``ring_out_data`` is then don't-care.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[47:45]``
     - opcode
     - see below
   * - ``[44:38]``
     - hop count
     - nodes still to pass before the target
   * - ``[37:32]``
     - address
     - register address
   * - ``[31:0]``
     - data
     - write data, read data or echo

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Kind
   * - 0
     - reserved
     - request
   * - 1
     - ``WRITE``
     - request
   * - 2
     - ``READ``
     - request
   * - 3
     - reserved
     - request
   * - 4
     - ``ERROR``
     - response
   * - 5
     - ``WRITE_ACK``
     - response
   * - 6
     - ``READ_DATA``
     - response
   * - 7
     - ``BUSY``
     - response

A response (opcode bit 2 set) passes every node unchanged. A request whose hop
count is not 0 on arrival is forwarded with its hop count less one and is not
acted on. A request whose hop count is 0 on arrival is acted on by this node and
leaves as a response with the same hop count (0) and address:

- ``WRITE``: the register is written, and ``WRITE_ACK`` leaves with the
  request's 32 data bits unchanged.
- ``READ``: ``READ_DATA`` leaves with the register's value. A counter read while
  a snapshot is pending leaves as ``BUSY`` with data 0.
- A reserved request leaves as ``ERROR`` with data 0 and changes nothing.

An address with no register reads as 0 and ignores writes. Bits that a
register does not define read as 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00 to 0x07
     - ``CREDIT_LIMIT0`` to ``7``
     - RW, bits ``[7:0]``
     - 16
     - credit limit of link ``d`` (0 to 255), loaded by the core at the end of
       a core reset
   * - 0x08
     - ``SNAPSHOT``
     - W: any data starts a snapshot; R: bit 0 is the pending flag
     - 0
     - copies every counter into the snapshot registers
   * - 0x10 to 0x1F
     - counters 0 to 15
     - R
     - none
     - snapshot copy of the event counters

A write to ``SNAPSHOT`` while a snapshot is pending is acknowledged and has no
other effect. Reading a counter before the first snapshot after power-up
returns an undefined value.

.. list-table:: Event counters (32 bits, wrap at 2^32, cleared by core reset)
   :header-rows: 1

   * - Index
     - Name
     - Counts
   * - 0
     - ``REPLIES_STORED``
     - replies accepted with a non-zero mask, counted when the first beat is
       taken
   * - 1
     - ``BEATS_ACCEPTED``
     - beats transferred at ingress, dropped ones too
   * - 2
     - ``ZERO_MASK``
     - replies accepted with mask 0, counted when the first beat is taken
   * - 3
     - ``FIRST_BEAT_LAST``
     - beats dropped because ``in_last`` was 1 on a first beat
   * - 4
     - ``SECOND_BEAT_NO_LAST``
     - second beats taken with ``in_last`` 0
   * - 5
     - ``CREDIT_OVERFLOW``
     - credit returns dropped at the limit, all links
   * - 6
     - ``INGRESS_STALL``
     - cycles with ``in_valid`` 1 and ``in_ready`` 0, from the cycle before
       ``in_ready`` first rises after a core reset
   * - 7
     - ``CREDITS_RETURNED``
     - credit returns taken, all links
   * - 8 to 15
     - ``BEATS_SENT0`` to ``7``
     - beats presented on link ``d``

A snapshot starts when a ``WRITE`` to ``SNAPSHOT`` is acted on. The node sets
its pending flag at that edge and clears it when it has seen the core's
acknowledge through its synchronizer, which takes about four ``ring_clk``
cycles. While the flag is set, counter reads answer ``BUSY``. The core writes
the snapshot copy at exactly one ``clk`` edge per snapshot and leaves it
unchanged otherwise, so a counter read without ``BUSY`` always returns the
values of one edge.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. ``in_ready`` and ``eg_valid`` are 0 while
the core is in reset. ``ring_out_valid`` falls only at the first ``ring_clk``
edge after ``ring_rst_n`` falls and stays 0 while the ring node is in reset, so
the next node still takes the frame that is on the port when the reset is
asserted.

Core reset (``rst_n`` low) alone:

- Every reply in the engine is lost, lines are free, queues are empty and the
  event counters are 0. ``rst_n`` also resets the egress receivers: their
  buffers must be flushed with it, because the credit counters restart from
  their limits.
- Credit returns are ignored from the assertion of ``rst_n`` until the
  counters take the limits (see below). Every credit that a receiver sends
  before ``rst_n`` is asserted must arrive before the counters take the
  limits. A later one can be counted once beats flow and let the link overrun
  its receiver.
- The framing state returns to "first beat". If the source presents the second
  beat of a reply after the reset, it is taken as a first beat and, since
  ``in_last`` is 1, dropped and counted.
- The ring registers keep their values, and ring traffic goes on.
- After ``rst_n`` rises, the core requests the credit limits from the ring node
  and ``in_ready`` stays 0 until the load ends. The four-phase handshake
  crosses a synchronizer four times, so the load ends about 40 ns (eight
  ``ring_clk`` cycles) after ``rst_n`` rises. The counters take the limits,
  and count returns from then on, when the ring node's acknowledge first
  arrives, 16 or 17 ``clk`` cycles before ``in_ready`` rises. A return in that
  window meets the full count, so it is dropped and counted in
  ``CREDIT_OVERFLOW``. A beat offered at the first edge with ``in_ready`` 1 is
  accepted.
- The snapshot handshake and the snapshot copy have no core reset. A snapshot
  pending in the ring node when the core is reset is completed as usual, and
  holds the counts of the one edge at which the core took it, which may be
  before, during or after the reset. A counter read during a core reset
  returns the last snapshot.

Ring reset (``ring_rst_n`` low) alone:

- The ring registers return to their reset values and any pending snapshot is
  abandoned. Frames arriving while the node is in reset are dropped.
- The node takes frames again from the third ``ring_clk`` rising edge after
  ``ring_rst_n`` rises. The frame sampled at that edge is acted on normally.
- Traffic through the core is not disturbed: the core keeps the credit limits it
  loaded.
- If the ring reset meets a limit load in flight, the load ends in one of two
  ways. If the core has already sampled the held limits, it keeps them.
  Otherwise it discards the load and repeats it once the ring node is out of
  reset, so it loads the reset values. Either way ``in_ready`` rises only
  after one complete load.
