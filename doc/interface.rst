.. ===========================================================================
.. interface.rst : ports, formats and registers of cholet_rtb
.. ===========================================================================

=======================================
cholet_rtb interface
=======================================

cholet_rtb sits between the transmit engine and the link layer of one NIC
port. The transmit engine sends requests on the ingress port and receives
credits and register read data on the completion port. The link layer takes
flits from the egress port and returns acknowledgements on the ack port. This
document states everything that can be seen at these ports, fully enough to
verify the block from it.

The number of tracked streams is the parameter ``STREAMS`` (8 to 24). Stream
numbers are 5 bits wide at every port.

1 Ports
=======

1.1 Port list
-------------

The ports are listed below. Every output is driven by a register at the edge
of the block, and every input but ``cpl_ready`` and ``eg_ready`` is sampled by
a register. These two go straight to the load enables of their output
registers, because a sender at full rate must know at the edge whether its
word was taken. No path runs from an input to an output without a register.

==============  ====  ======  =========  ==================================================
port            dir   width   clock      function
==============  ====  ======  =========  ==================================================
core_clk        in    1       .          core clock, 1.0 GHz
link_clk        in    1       .          link clock, 1.0 GHz, asynchronous to core_clk
core_rst_n      in    1       .          core reset, active low, asynchronous assertion
link_rst_n      in    1       .          link reset, active low, asynchronous assertion
scan_en         in    1       .          scan shift enable, 0 in functional mode
scan_in         in    16      .          scan chain inputs
scan_out        out   16      .          scan chain outputs (0 until chains are stitched)
in_valid        in    1       core_clk   ingress beat valid
in_ready        out   1       core_clk   ingress beat accepted when both are high
in_data         in    256     core_clk   ingress beat data
in_sop          in    1       core_clk   first beat of a request
in_eop          in    1       core_clk   last beat of a request
in_attr         in    24      core_clk   request attributes, read on the first beat
cpl_valid       out   1       core_clk   completion word valid
cpl_ready       in    1       core_clk   completion word accepted when both are high
cpl_data        out   32      core_clk   completion word
ack_valid       in    1       core_clk   ack/nack message valid
ack_ready       out   1       core_clk   ack/nack message accepted when both are high
ack_data        in    64      core_clk   ack/nack message
eg_valid        out   1       link_clk   egress flit valid
eg_ready        in    1       link_clk   egress flit accepted when both are high
eg_data         out   256     link_clk   egress flit
eg_sop          out   1       link_clk   first flit of a packet
eg_eop          out   1       link_clk   last flit of a packet
eg_stream       out   5       link_clk   stream of the flit
eg_replay       out   1       link_clk   flit is sent by a replay
==============  ====  ======  =========  ==================================================

Every handshake is the usual valid/ready pair. A transfer takes place at a
rising clock edge at which both are high. A valid output, once high, stays
high with its data unchanged until the transfer, except when its clock
domain is reset.

1.2 Port timing
---------------

The table gives the budgets outside the block. Each counts from the mean
clock arrival at the block's registers, except that core_rst_n and
link_rst_n count from their clock's edge at the block's pin and are bounded
to 1,000 ps to their synchronizers, without hold checks. Every input is
driven by BUFx2_ASAP7_75t_R and every output drives 10 fF.

==================  ==========  ======================  ======================
group               clock       input delay (max)       output delay (max)
==================  ==========  ======================  ======================
in\_                core_clk    450 ps                  450 ps
cpl\_               core_clk    450 ps                  450 ps
ack\_               core_clk    500 ps                  500 ps
eg\_                link_clk    400 ps                  400 ps
scan\_              core_clk    30% of the period       30% of the period
core_rst_n          core_clk    30% of the period       .
link_rst_n          link_clk    30% of the period       .
==================  ==========  ======================  ======================

2 Ingress
=========

2.1 Requests
------------

A request is 1 to 8 beats, from the beat with ``in_sop`` to the beat with
``in_eop``. A one-beat request has both flags set. ``in_attr`` is read on the
first beat only. Beats of different requests never interleave.

The attribute fields are given below.

===========  =======  =======================================================
field        bits     meaning
===========  =======  =======================================================
opcode       2:0      0 put, 1 get, 2 atomic, 4 configuration write,
                      5 configuration read; 3, 6 and 7 are reserved
destination  14:3     remote node
stream       19:15    stream number, below STREAMS
fence        20       the request starts a new fence epoch of its stream
ordered      21       the request is never combined
small        22       a one-beat put with one 64-bit element in
                      in_data[127:64], which can be combined
reserved     23       0
===========  =======  =======================================================

The first beat of a put, get or atomic carries the request's payload in
in_data[255:64]. Bits 63:0 of the first beat are replaced by the packet header
(section 4.1), so the transmit engine leaves them at 0. Later beats carry 256
bits of payload each. The block never changes payload bits.

``small`` is honoured only on a one-beat put. On any other request it is
ignored and the request is sent as it is. A small put with ``ordered`` set
forms a packet of one element that is never combined. A small put with
``fence`` set closes the stream's open slot and opens a new one in the new
epoch, and its packet has the fence bit set.

2.2 Credits
-----------

The transmit engine holds two kinds of credit: flit credits and record
credits. It spends one flit credit for every beat that it sends and one record
credit for every request, configuration requests included. It must not send a
beat without a flit credit, or a first beat without a record credit. The
block returns credits on the completion port (section 3.2):

- when a combined packet closes, the flits and records that combining saved
  (k - 1 of each for a packet of k small puts);
- when a logged packet is freed, its flits and its record;
- when a configuration request has been decoded, its beats and its record;
- when a request is dropped (section 2.4), its beats and its record.

The credits held by the engine, the credits in messages not yet accepted and
the space in use in the log always add up to 2,048 flits and 1,024 records.

2.3 Combining
-------------

Each stream has one combining slot. A small put to the stream opens the slot
when it is empty, and is merged into it when the slot is open for the same
destination and holds fewer than three elements. The elements of a combined
packet are placed in words 1 to 3 of its flit in the order of arrival, and
unused words are 0. The receiver applies them in that order, so of two puts to
one remote address in one window the later one takes effect.

The slot closes, and its packet is logged, at the first of these events:

- WINDOW core cycles have passed since the slot opened (WINDOW is read when
  the slot opens);
- the third element is merged;
- a request of the same stream arrives that cannot be merged (another
  destination, a fence, the ordered flag, a get, an atomic or a put that is
  not small); the slot's packet then takes the earlier sequence number;
- the stream is disabled by a configuration write.

The window counts from the cycle in which the opener reaches the combiner, so
a small put accepted WINDOW cycles after the opener still merges if ingress
has not stalled in between. A later one merges only when ingress stalled in
between. With WINDOW = 0 a small put forms a packet of one element at once.
Packets of one stream are logged in the order of their requests. The order
between streams is free: a request of one stream can be logged ahead of an
older open slot of another.

2.4 Dropped and cut requests
----------------------------

The stream and destination fields of a configuration request are ignored, so
configuration requests are never dropped for their stream. A request is
dropped, its credits are returned and an error completion is sent when its
stream is disabled or failed, when its stream number is STREAMS or
above, or when its opcode is reserved. A request of more than 8 beats is
logged as its first 8 beats, the rest up to ``in_eop`` is dropped with its
credits returned, and an error completion is sent. A request that waits at
the commit when its stream fails is dropped with the stream's packets. Its
credits are returned, and it gets no error completion of its own.

2.5 Ingress flow control
------------------------

``in_ready`` is low while core_rst_n is asserted, and after the reset until 4
core cycles after the first credit message has been accepted on the
completion port. It also falls when a fence needs a ninth open epoch of its
stream, or when the log write side is full, until space is free again. It
can also fall while 13 logged packets wait to be sent for the first time,
which happens when replays take most of the egress, and while a packet's
commit waits on the decision of a nack or restart ack of its stream. It
does not otherwise depend on ``in_valid``.

3 Completion
============

3.1 Completion words
--------------------

Every completion word has its kind in bits 31:28. The kinds are listed
below.

======  ==============  ======================================================
kind    name            fields
======  ==============  ======================================================
1       credit          27 absolute, 26:15 flits (0 to 2048),
                        14:4 records (0 to 1024), 3:0 zero
2       read response   27:24 register address, 23:0 register value
3       error           27:24 code, 23:19 stream, 18:0 zero
======  ==============  ======================================================

The address field of a read response is bits 3:0 of the request's register
address. When more than one word waits, an error goes first, then a read response, then
a credit message. Read responses leave in the order of their requests.

3.2 Credit messages
-------------------

A credit message with ``absolute`` = 0 adds its counts to the engine's
credits. The first message after a core reset has ``absolute`` = 1, and the
engine loads its counts in place of what it held. Returns that come in while a
message waits are added to the next one. A message with both counts at 0 is
never sent.

3.3 Error codes
---------------

The error codes are listed below.

=====  =================  ====================================================
code   name               cause
=====  =================  ====================================================
1      stream disabled    a request of a disabled stream was dropped
2      stream failed      a stream reached RETRY_LIMIT timeouts without
                          progress and was failed
3      bad opcode         a request with a reserved opcode was dropped
4      bad stream         a request with a stream number of STREAMS or above
                          was dropped
5      too long           a request of more than 8 beats was cut to 8
=====  =================  ====================================================

4 Egress
========

4.1 Packet header
-----------------

Every packet's first flit carries the header in bits 63:0. Its fields are
given below.

============  =======  ======================================================
field         bits     meaning
============  =======  ======================================================
sequence      63:48    sequence number within the stream
epoch         47:40    fence epoch number within the stream, modulo 256
restart       39       first packet of the stream since a core reset
fence         38       the packet's first request carried a fence
length        37:35    flits in the packet minus 1
elements      34:33    elements of a packet formed from small puts (1 to 3,
                       and 1 for an ordered small put), 0 otherwise
opcode        32:30    0 put, 1 get, 2 atomic, 3 restart
stream        29:25    stream number
destination   24:13    remote node
reserved      12:0     0
============  =======  ======================================================

A packet has as many flits as its request had beats, or one flit if it is a
combined packet. After a core reset each stream's first packet is a restart
packet: opcode 3, sequence 0, epoch 0, restart set, with fence, length,
elements and destination at 0, and one flit with the restart tag in bits
79:64 and the rest of bits 255:64 at 0. It carries no operation.
Data packets then follow from sequence 1.

4.2 Flit stream
---------------

Each flit is tagged with ``eg_stream``, ``eg_sop``, ``eg_eop`` and
``eg_replay``. A packet's flits leave in order. Flits of different streams may
interleave, but the packets of one stream are contiguous and leave in
sequence order, except that a rewind cuts a packet short and that a replay
ended by the acknowledgement leaves out acknowledged packets (section 5.3).

``eg_replay`` is set on every flit sent by a replay, including a packet whose
first sending had not yet taken place when the replay began. Packets that a
stream logs after a core reset and before its restart ack are first sent by
the replay that the restart ack starts, so they carry ``eg_replay`` too.

4.3 Arbitration
---------------

The first flit of a rewound stream goes ahead of all others and takes no turn
of its own. When replay flits and new flits both wait, they alternate. Egress reads every flit from the
payload log, first sends and replays alike.

4.4 Egress FIFO latency
-----------------------

The egress FIFO crosses from core_clk to link_clk. With the FIFO empty and
``eg_ready`` high, a flit written at a core_clk edge is at the egress port,
with ``eg_valid`` high, after the fourth link_clk edge that follows that core
edge. Two edges are taken by the pointer synchronizer, one by the registered
not-empty flag, and one by the output register, which loads with
``eg_valid``. The bench takes this latency of 4 cycles off the replay latency
that it measures at the port.

5 Ack/nack
==========

5.1 Message format
------------------

The ack/nack message is given below. ``ack_ready`` is high whenever core_clk
is out of reset, so one message is taken every cycle.

===========  =======  ======================================================
field        bits     meaning
===========  =======  ======================================================
kind         63:62    0 ack, 1 nack, 2 restart ack, 3 reserved
reserved     61:53    0
stream       52:48    stream number
reserved     47:16    0
sequence     15:0     sequence number
===========  =======  ======================================================

5.2 Acknowledgement rules
-------------------------

Sequence numbers compare in 16-bit serial arithmetic. Messages are applied in
the order of arrival, and the link layer delivers them in the order in which
the receiver sent them. An ack or nack must not cover a packet that has not
left the block.

- An ack with sequence q acknowledges every packet of its stream up to q.
- A nack with sequence q acknowledges every packet before q, and then rewinds
  the stream (section 5.3).
- A restart ack answers the stream's restart packet. Its sequence field
  carries the restart tag of that packet.

After a core reset a stream takes no ack or nack until its restart ack has
arrived, and sends no packet after its restart packet until then. A lost
restart packet or restart ack is covered by the timeout, which resends the
restart packet.

A restart packet from before a core reset can still reach the receiver after
it, and the receiver answers it. The restart tag tells the two apart. It is a
count of core resets, kept on link_clk and cleared only by link_rst_n, so it
differs from one core reset to the next. The block reads it when core_rst_n
is released and puts it into every restart packet of that reset, a resent
one included. A core reset that overlaps a link reset gives tag 0, and one
asserted within 4 link cycles after link_rst_n is released gives tag 0 or 1.

A message is dropped and counted in DROPPED_ACKS when its kind is reserved,
its stream is STREAMS or above, its sequence lies beyond the last sequence
that the stream has assigned, it is an ack or nack of a stream that waits for
its restart ack, or it is a restart ack of a stream that does not wait for one
or whose sequence is not the stream's restart tag. Messages of a failed stream
are ignored and not counted. Reserved fields are not checked. An ack at or
below the stream's acknowledged sequence changes nothing and is not counted.
An ack or nack of a stream that waits for its restart ack is dropped and
counted, whatever its sequence.

5.3 Rewind and replay
---------------------

A nack, or a timeout, rewinds the stream to the first packet of the fence
epoch that holds the stream's first unacknowledged sequence (the nack's own
acknowledgement counts). Every packet of the stream from there up to the
newest one is sent again, in sequence order, with ``eg_replay`` set, while
other streams keep sending. Packets of the stream that are logged during the
replay are sent by the replay too. A nack that arrives during a replay of its
stream starts the replay again.

If the stream has a packet partly sent when it is rewound, the flits of it
already read from the payload log still leave, and the rest is not sent. The replay's first flit, which has ``eg_sop`` set, ends
the fragment. A rewind that finds every packet acknowledged sends nothing
again. A packet that it cuts short is ended by the stream's next packet. The
receiver discards a fragment.

Already acknowledged packets of the rewound epoch are sent again, and the
receiver discards a packet whose sequence is below the one it expects. An
ack that advances the acknowledged sequence during the replay leaves out
each packet that it covers, unless the read of that packet's first flit from
the payload log is issued within 2 core cycles after the ack is taken. A
flit enters the egress FIFO 5 core cycles after its read is issued, so the
first flit of a covered packet that still leaves enters the FIFO at most 7
core cycles after the ack. A replay that this
leaves without any packet sends nothing. A nack during the replay rewinds
the stream again, as above.

A replay ends once it has sent the stream's newest logged packet, or once
every packet of the stream is acknowledged, whichever comes first. A replay
has sent a packet once the packet's last flit has been read from the
payload log, although the flit may still wait in the egress FIFO. A packet
logged within a few cycles after the replay has sent the stream's newest
packet is sent by the replay or as new. In the
second case the acknowledged packets that the replay has not yet sent again
are not sent, so the stream's next packet can follow the replay's last one
with a gap in sequence. At the latest, no replay is in progress once every
packet of the stream is acknowledged and its space returned, so a packet
logged after that leaves with ``eg_replay`` low.

5.4 Replay latency
------------------

A nack reaches its first replayed flit at the egress FIFO input in at most 10
core cycles, while the FIFO has space. Measured at the port, that is at most
14 cycles with the FIFO latency of section 4.4.

5.5 Fence epochs
----------------

A stream's packets are grouped into fence epochs, numbered in the header. A
new epoch starts with a request that carries a fence, and after an epoch is
closed in one of these ways:

- a fence arrives;
- the epoch holds 128 packets;
- the acknowledged sequence covers every packet of the epoch;
- the epoch's first flit is 512 flits, or its first record 256 records,
  behind the log's write position.

An implicit close that would need a ninth epoch is deferred until an entry is
free, and the packets stay in the current epoch meanwhile.

A restart packet is an epoch of its own. A stream has at most 8 epochs that
are not yet retired. An epoch retires in the cycle after the acknowledged
sequence covers its last packet, once it is closed and older epochs have
retired. The space of its packets is then freed in log order and returned as
credits.

5.6 Timeouts and failed streams
-------------------------------

Each stream with unacknowledged packets has a timer, which counts units of
PRESCALE + 1 core cycles. It restarts whenever the acknowledged sequence
advances, and after it expires. When it reaches TIMEOUT units the stream is
rewound as on a nack at its first unacknowledged sequence, and the stream's
count of timeouts without progress goes up by one. The count is cleared when
the acknowledged sequence advances. When an expiry brings the count to
RETRY_LIMIT (not 0) or above it, the stream is failed instead of rewound: its
packets are dropped, their space is freed and returned as credits, its bit in
FAILED is set, its bit in STREAM_ENABLE is cleared and an error completion
(code 2) is sent. A failed stream stays failed until a core reset. The count
is four bits wide. While RETRY_LIMIT is 0 it wraps from 15 to 0, and a limit
written later is compared with the wrapped count.

A rewind resends the whole epoch, acknowledged packets included, and only an
advance of the acknowledged sequence restarts the timer. TIMEOUT x (PRESCALE +
1) must therefore exceed the ack round trip plus the time to resend the
longest epoch (up to 512 flits), or a stream times out again before it can
make progress.

5.7 Requests that meet
----------------------

The outcome where requests meet on one resource is given below.

- Two puts to one destination and stream in one window are combined in
  arrival order (section 2.3).
- A timeout that expires in the cycle in which an ack advances the stream is
  cancelled. A nack and a timeout of one stream in one cycle cause one rewind.
  A timeout that expires in another cycle than the nack is a rewind of its
  own and may start the replay a second time, so the epoch's first packet
  can leave twice.
- A read and a write of one payload bank in one cycle are not seen at the
  ports. The read goes first and the write waits in the bank's buffer.
- A rewind while the stream has a packet in progress at egress ends that
  packet as a fragment (section 5.3).
- A nack during a replay of the same stream starts that replay again.

6 Registers
===========

6.1 Configuration requests
--------------------------

Configuration requests travel on the ingress port with opcode 4 (write) or 5
(read) and one beat. The register address is in in_data[7:0] and the write
value in in_data[63:32]. The request is decoded at ingress and never enters
the log. A write takes effect for every request accepted after it. A read is
answered by a read response with the register's value. Further beats of a
configuration request are ignored, and all its credits are returned.

6.2 Register map
----------------

The registers are listed below. Addresses not listed read as 0 and ignore
writes.

=======  =============  ========  ==========  ====================================
address  name           bits      reset       function
=======  =============  ========  ==========  ====================================
0        STREAM_ENABLE  STREAMS   all ones    a request of a disabled stream is
                                              dropped; a failed stream's bit
                                              cannot be set
1        WINDOW         7:0       8           combining window in core cycles
2        PRESCALE       7:0       63          timer unit is PRESCALE + 1 cycles
3        TIMEOUT        15:0      64          ack timeout in timer units
4        RETRY_LIMIT    3:0       4           timeouts without progress before a
                                              stream fails; 0 never fails
5        FAILED         STREAMS   0           read only, failed streams
6        DROPPED_ACKS   15:0      0           dropped ack messages, saturating;
                                              a write clears it
7        ID             15:0      .           read only, 7:0 STREAMS, 15:8 1
=======  =============  ========  ==========  ====================================

Disabling a stream closes its open combining slot, whose packet is logged.
Packets of the stream that are already logged are still sent, acknowledged and
replayed. A change of WINDOW applies to slots opened after it, and a change of
PRESCALE or TIMEOUT to each timer from its next restart. An ack that
restarts a timer and is accepted two or more core cycles after the write's
beat, with no earlier request waiting at ingress, starts it on the new
value. One accepted earlier may start it on the old value. Timers are held
while link_rst_n is asserted, and until the rewinds that its release starts
have been taken.

7 Resets
========

Each reset is asserted asynchronously and released in its own domain through a
synchronizer. Each must be held for at least 4 cycles of both clocks, so that
the restart tag counts every core reset. link_rst_n must not be asserted
from 2 core cycles before to 8 core cycles after core_rst_n is released,
while the core copies the restart tag. The outcome of each reset alone is given below, port by port.

==============  ===============================  ================================
port            core_rst_n alone                 link_rst_n alone
==============  ===============================  ================================
in_ready        low in reset; high again 4       unaffected
                cycles after the first credit
                message is accepted
cpl_valid       low in reset; the first word     unaffected
                after it is the absolute credit
                message
ack_ready       low in reset                     unaffected
eg_valid        low as soon as the reset is      low in reset
                asserted, until the flushed
                FIFO has new flits
eg_data, tags   hold their last value            hold their last value
==============  ===============================  ================================

A core reset clears every core register and the log, so every logged packet is
lost. A packet cut short at egress is never finished, and the next flit of
that stream is the start of its restart packet. Every stream then sends its
restart packet, waits for its restart ack and continues from sequence 1. The
registers return to their reset values, and the restart tag goes up by one.

A link reset clears the link registers and the egress FIFO, ends the packet in
progress of each stream and ends every replay in progress. The log keeps its
content. When link_rst_n
is released, every stream with unacknowledged packets is rewound as on a
timeout, without counting towards RETRY_LIMIT.
