.. ===========================================================================
.. spec.rst : cholet_rtb specification and implementation plan
.. ===========================================================================

=======================================
cholet_rtb specification
=======================================

cholet_rtb is the transmit retry buffer of one NIC port. It takes puts, gets
and atomics from the transmit engine on core_clk, packs small puts to the same
destination and stream into one packet, logs every flit and every packet
record, and sends the flits to the link layer on link_clk. When a stream is
nacked or times out, only that stream is rewound to the first packet after its
last satisfied fence and sent again, while the other streams keep sending.
The NIC has four ports and one cholet_rtb for each.

The block is one flat level with the top module ``cholet_rtb``, built on
ASAP7 with the routing stack cut to M7. What is seen at the ports (signals,
formats, credits, acknowledgement rules and registers) is specified in the
interface document, which this specification refers to by section title and
does not repeat.

1 Design
========

1.1 Main figures
----------------

The table gives the figures that the block is built to.

====================================  ==========================================
item                                  value
====================================  ==========================================
core_clk, link_clk                    1.000 ns each, asynchronous to each other
scan shift                            10.0 ns on both clocks
throughput                            one flit per core cycle in and out,
                                      sustained
replay latency                        at most 10 core cycles from the nack's
                                      acceptance to the first replayed flit at
                                      the egress FIFO input
payload log                           2,048 flits of 256 bits, 16
                                      fakeram_256x128 in 8 banks
record log                            1,024 records of 64 bits, 4 fakeram_256x64
tracked streams                       parameter STREAMS, 8 by default, 8 to
                                      24 accepted (section 10)
packet                                1 to 8 flits
open fence epochs                     8 per stream
size                                  about 77,000 placed cells and 20 macros
                                      at STREAMS = 8 (section 10), against
                                      the plan's estimate of about 50,000
utilization at the first placement    52%
SLVT share                            at most 32% of the cells
idle power                            at most 15% of full-load standard-cell
                                      power, clock network included
static IR drop                        at most 3% per rail
====================================  ==========================================

1.2 Normal operation
--------------------

New traffic runs west to east. A request enters at the ingress port, which
registers every beat at the edge and decodes the request. The combiner
keeps one combining slot per stream. A small put opens its stream's slot or is
merged into it, and the slot closes when its window ends, when it holds three
elements, or when a request of the stream arrives that cannot join it. Every
other put, get and atomic becomes a packet of its own. The combiner then gives
the packet its flit pointer, record index and sequence number, writes its
flits to the payload log and its record to the record log, reports it to the
epoch tracker, and pushes the record into the new-record queue of the send
engine. The combining rules and their order are given in the interface
document, section *Combining*.

Every flit that leaves is read from the payload log, so first sends and
replays share one read path. The send engine pops the new-record queue and
reads the packet's flits from the banks. The egress arbiter merges these flits
with replay flits, tags them with stream, start, end and replay flags, and
writes them into the egress FIFO, which crosses to link_clk.

The link layer returns acks and nacks on the ack port. An ack advances the
stream's acknowledged sequence. The epoch tracker retires a stream's oldest
epoch once it is closed and acknowledged, and the record log then frees the
epoch's records and flits in log order and returns them to the transmit
engine as credits on the completion port.

A nack or a timeout rewinds its stream. The replay scheduler finds the epoch
that holds the first unacknowledged sequence, reads its first flit at once
from the flit pointer held in the epoch table, and then walks the record log
from that epoch onwards, sending every packet of the stream again with
``eg_replay`` set.

Configuration requests travel on the ingress port, are decoded there, and are
answered on the completion port. They set the timeouts, the combining window
and the stream enables (interface document, section *Register map*).

2 Units and pipeline
====================

2.1 Units
---------

Each unit is one module. SRAMs, clock gates and synchronizers sit behind
wrappers (``rtb_sram_256x128``, ``rtb_sram_256x64``, ``rtb_clock_gate``,
``rtb_sync_bit``, ``rtb_reset_sync``). Every unit runs on core_clk except the
read half of the egress FIFO and the reset counter of the restart tag, which
run on link_clk. The units are listed below with their instance names in
``cholet_rtb`` and their size in a generic synthesis of each unit alone at
STREAMS = 8 (Yosys ``read_slang`` and ``synth``, no cell library, so the
cells are generic gates and flip-flops).

==================  ====================  ==============================  ======  ======  =====
instance            module                function                        cells   flops   gates
==================  ====================  ==============================  ======  ======  =====
u_ingress           rtb_ingress           port registers, skid buffer,    1,537   863     2
                                          request decode, drops, cuts
u_combiner          rtb_combiner          combining slots, request        8,829   2,571   35
                                          assembly, packet commit,
                                          write bus
u_config            rtb_config            registers, read response queue  368     105     4
u_completion        rtb_completion        completion port, error queue,   386     98      4
                                          credit counters
u_payload_log       rtb_payload_log       8 rtb_payload_bank, bank        13,322  4,521   41
                                          multiplexer, east register
u_record_log        rtb_record_log        4 rtb_sram_256x64, record       2,520   272     10
                                          pointers, freeing, walker port
u_epoch_tracker     rtb_epoch_tracker     epoch tables, retirement loop,  16,499  3,903   145
                                          rewind lookup
u_replay_scheduler  rtb_replay_scheduler  ack port, decode, timers,       9,517   1,093   25
                                          replay contexts, walks, kept
                                          queue
u_egress_arbiter    rtb_egress_arbiter    new-record queue, send          4,126   906     21
                                          engines, read issue, tags
u_egress_fifo       rtb_egress_fifo       16-entry asynchronous FIFO,     12,473  4,531   17
                                          egress output registers
u_restart_tag       rtb_restart_tag       count of core resets on         .       .       .
                                          link_clk and its copy on
                                          core_clk (section 2.10)
u_core_reset_sync,  rtb_reset_sync        reset synchronizers             .       4       .
u_link_reset_sync
==================  ====================  ==============================  ======  ======  =====

The count is of the RTL before the changes of sections 13.5 to 13.9, and
section 10 divides the present RTL's synthesized netlist by unit. The
restart tag was added after this count and has 72 flip-flops by its
register list. The gates column counts the leaf clock gates of that RTL.
The present RTL has 306 leaf gates (section 7.3) and the 34 branch gates of
section 7.5.

2.2 Ingress
-----------

The port registers sample ``in_data``, ``in_sop``, ``in_eop`` and ``in_attr``
every cycle, and the transfer (``in_valid`` and ``in_ready``). ``in_ready`` is
itself a register. Behind the port registers a skid buffer of two entries
fills only while the decode stalls. ``in_ready`` is set for the next cycle
when the decode can accept and the skid will be empty, so at most two beats
arrive after a stall begins, and the skid holds both.

The decode takes the oldest beat (the skid head, else the port register). It
classifies a first beat by these checks, in this order:

1. a reserved opcode (3, 6 or 7) is dropped with error 3,
2. a configuration opcode (4 or 5) goes to u_config,
3. a stream at or above STREAMS is dropped with error 4,
4. a disabled stream is dropped with error 1,
5. every other request is logged.

Later beats of a request take the class of its first beat. A logged request
passes its first 8 beats to the combiner, with the 8th marked last. Its 9th
beat raises error 5, and every beat from the 9th on is dropped. Each dropped
or configuration beat returns one flit credit, and its first beat one record
credit too. A beat without ``in_sop`` outside a request is dropped with its
flit credit.

A configuration or dropped first beat is consumed only in a cycle in which
the combiner can take a beat. A configuration write therefore takes effect
after every earlier request has left the combiner's input stage, and before
any later request is decoded.

2.3 Combiner
------------

The combiner has one input stage register and commits at most one packet a
cycle. It writes the payload log on two lanes, lane 0 for even flits and
lane 1 for odd flits (section 3.1), at most one flit on each lane in a
cycle. The commit goes to the first of these that applies:

1. after a core reset, once the restart tag is ready, the next restart
   packet (section 2.10),
2. the oldest closed packet, when no pending head flit is ahead of it,
3. the oldest pending head flit,
4. the slot of the staged beat's stream, when the beat is a first beat that
   the open slot cannot take and no closed packet waits.

The beat in the input stage is processed in the same cycle. A body beat is
written on its flit's lane, and a commit whose flit falls on the other lane
shares the cycle with it.

A request that becomes a packet of its own takes its flit pointer from the
flit write pointer on its first beat. The first beat waits in the head
register, and body beats are written to the payload log as they arrive, at
the packet's pointer plus the beat index. The head flit is written at the
earliest in the cycle after the last beat, because the header holds the
length. The record write, the epoch tracker update and the sequence number
all take place at this commit. A first beat needs no write, so the commit
of one request shares a cycle with the first beat of the next, and 8-beat
puts run at one beat per cycle. A first beat that is taken beside the
commit or the push of a slot's packet takes the flit after that packet's
flit, so flits are allocated in the order of the commits.

When the next request's first beat is taken while the head register still
holds a complete request whose head flit does not commit in that cycle, that
request moves to the waiting head register. Head flits commit oldest first,
the waiting one before the head register's. A first beat waits while both
registers hold head flits and the waiting one does not commit in that cycle,
while its stream's open slot must be handed over and both closed entries
are full, and while a parked body beat holds the waiting head flit (below).

Each stream has a combining slot with an open flag, a due flag, the fence
and destination, an element count, three 64-bit words and an 8-bit window
timer. A small put (one beat, opcode 0, ``small`` set) is merged into its
stream's open slot when the slot is not due, has its destination and fewer
than three elements, and the put carries neither a fence nor the ordered
flag. Any other small put opens the slot with its element in word 1 and
words 2 and 3 at 0, and loads the timer with WINDOW. A slot opened with
WINDOW = 0 or by a put with ``ordered`` set is due at once. A slot also
becomes due when its timer has run WINDOW cycles, when its third element
merges, or when its stream is disabled.

A first beat that its stream's open slot cannot take hands the slot over in
its own cycle. The slot's packet commits at once (item 4) when no restart
packet, closed packet or head flit takes the commit. Otherwise it is pushed
into one of two closed packet entries, which commit oldest first. A push
takes the packet's flit from the flit write pointer. A small put opens the
slot again in the same cycle, so it is taken at once unless both entries
were full at the start of the cycle. A first beat of any other request is
taken when a head register is free for it as given above, and when its
stream's slot is closed, commits or is pushed in that cycle. A due slot that the stage does not hand over is pushed into a free
entry, lowest stream first, in a cycle in which the stage pushes nothing
and no request lies between its first and last beat, because a request's
beats take consecutive flits. A slot's packet is one flit, and its commit
returns the element count less one in flit and record credits.

A closed entry counts the head flits that are pending, and do not commit,
in its push cycle (``closed_heads``). Each head flit's commit counts it
down, and the entry commits (item 2) once its count is 0. A closed packet
pushed before a request's first beat is taken, or in the same cycle, is
therefore ahead of that request and commits before its head flit, and one
pushed while head flits are pending commits after them. The commits follow
the flit order, and a stream's packets commit in the order of its requests.
A closed packet ahead of a request commits beside the request's body beats,
in the first cycle in which its flit's lane carries no body beat, so the
head flit is not held behind it.

A push needs an entry that was free at the start of the cycle, and a slot's
control registers are clocked while the slot is open or a small put of its
stream is staged. No commit condition therefore reaches the gate enables of
the slots or of the entries, and the control gate enables are formed from
registers alone.

A request's beats take consecutive flits, so its body beats alternate
between the lanes, and the other lane is free for a commit in every cycle
of the request. A body beat whose bank is not ready (section 3.1) parks in
its lane register and is written in the first cycle in which the bank is
ready. The stage goes on with the next beat, which takes the other lane.
While a beat is parked, its lane takes no other write, and no head flit
commits, so every flit of a packet has reached its bank before the packet's
record is written. The hold takes in a waiting head flit whose flits are all
written, so a first beat behind two head flits then waits a cycle. A park
that lasts two cycles stalls the next body beat of its lane. Small puts of any mix of streams, destinations, fences
and ordered flags, small puts between requests, and random mixes of small
puts and longer requests are therefore taken at one beat per cycle while no
epoch limit or new-record queue holds a commit, apart from the rare waits
above (section 11.2).

A commit needs the five conditions below. Otherwise it waits. Two waiting
head flits hold the next first beat, a waiting closed packet ahead of a
request holds that request's head flit, and a waiting slot packet is pushed
or stays in its entry.

==========================================  ==================================
condition                                   reason
==========================================  ==================================
the bank's buffer is free at the next edge  no write is lost at a bank
                                            (section 3.1)
the flit's lane carries no body beat in     one flit per lane and cycle, and
the cycle and holds no parked beat, and no  a packet is logged only once its
beat is parked when it is a head flit       flits have reached their banks
the stream's epoch table has a free entry   at most 8 epochs per stream
when the commit opens an epoch
the new-record queue holds fewer than 13    room for the records in flight
of its 16 entries
the stream is not the rewind candidate in   the rewind lookup sees every
its decision cycle, taken from the          packet of the stream (section
scheduler's commit hold register            2.4)
==========================================  ==================================

The header is built at the commit. The sequence is the last assigned one
plus 1 (0 for a restart packet). A fence, a restart packet or a stream with no
open epoch starts a new epoch, numbered one above the stream's last (0 for a
restart packet).

2.4 Epoch tracker
-----------------

Each stream has a circular table of 8 epochs. The fields of an entry are
given below.

====================  ====  =============================================
field                 bits  meaning
====================  ====  =============================================
first record          10    record index of the epoch's first packet
first flit            11    flit pointer of the epoch's first packet
first length          3     flits of the first packet, less one
last sequence         16    sequence of the epoch's newest packet
====================  ====  =============================================

Each stream also holds the head index, the entry count, an open flag, the
packet count of the open epoch, copies of the open epoch's first record and
first flit, the epoch number, and three sequences: acknowledged, last
assigned and retired. Reset sets the three sequences to 0xFFFF and the epoch
number to 0xFF, so the restart packet takes sequence 0 and epoch 0.

Only the newest entry can be open. The open epoch closes when a fence or a
restart packet commits, when the acknowledged sequence reaches the last
assigned one, after its 128th packet, or when its first record is 256 records
or its first flit 512 flits behind the write position. The distance check has
a register stage of its own, which is cleared when a new epoch opens, so that
the old epoch's distance never closes the new one. The 128-packet and
distance closures wait while the stream holds 8 epochs, so the open epoch
takes further packets instead of needing a ninth entry, and the combiner
sees an epoch that is due to close as not open. The implicit closures are
skipped in a cycle in which a packet joins the epoch, so a packet never joins
an epoch as it closes. A fence that needs a ninth epoch waits at the commit
for a retirement (interface document, sections *Fence epochs* and *Ingress
flow control*). With the distance closure an epoch of a stream that never
pauses closes within about 512 flits of log traffic, and retires one
acknowledgement latency later, so busy streams cannot hold the whole log in
open epochs.

Retirement is a loop of one register stage. A stream retires its head entry
when the count is not zero, the head is closed, and the acknowledged
sequence is at or past the head's last sequence (serial arithmetic). The
head's last sequence and a flag saying whether the acknowledged sequence
covers it are registers. Every cycle both are formed for the present head and
for the entry after it, from the new acknowledged sequence and from a
committing packet that writes the entry, and the retirement only selects
between the two. The entry after the head is read through a one-hot copy of
the head position (``head_select``), which rotates on each retirement, so no
adder or decoder lies in front of its comparison. The loop therefore holds
neither a table multiplexer nor a comparison, and nothing in it is shared
between streams, so it does not grow with STREAMS. On a retirement the head advances, the count drops, and the
retired sequence takes the head's last sequence. The acknowledged sequence
is registered at the end of the decode cycle, so an epoch retires at the
earliest in the cycle after its acknowledgement. An open epoch closes in that
cycle and retires in the next.

The rewind lookup takes two cycles. At the end of cycle 1 the candidate
stream's whole table is copied into a snapshot register, selected by the
candidate's registered one-hot vector, and each entry's first sequence is
formed during the copy (the retired sequence plus 1 for the head entry, else
the previous entry's last sequence plus 1). A packet of the candidate's
stream that commits at that edge is not yet in the table, so its flit
pointer, length, record index, sequence and new-epoch flag are registered
beside the copy. In cycle 2 each valid snapshot entry is compared with the
first unacknowledged sequence u, which was registered in cycle 1. The match
vector is turned by the head index, and a priority encoder picks the oldest
entry whose last sequence is not below u. When no entry matches and the
registered packet's sequence is not below u, the lookup answers as a copy
that held the packet would. A packet that joined the open epoch gives the
newest entry, and one that opened an epoch gives itself, with its sequence
less 1 as the sequence before the epoch. The lookup returns that epoch's
first flit, first length, first record and first sequence. Entries that u
already covers fail the compare, so the acknowledgements of the same and
earlier cycles count without waiting for retirement. No packet of the
candidate's stream commits in cycle 2 (section 2.3), so the lookup sees
every packet of the stream committed up to the end of cycle 2.

2.5 Replay scheduler
--------------------

The ack port registers sample ``ack_data`` (with the stream decoded to
one-hot) and the transfer every cycle. ``ack_ready`` is a register that is set
after reset and ANDed with the core reset synchronizer output, so one message
is taken every cycle.

A message is handled in two stages. In cycle 1 the stream's last assigned
and acknowledged sequences and its waiting and failed flags are selected,
with the decision of the message one stage ahead forwarded, and the serial
comparisons of the message sequence against them are made and registered.
The rewind candidate is chosen in the same cycle. It is the message stream
for a nack or a restart ack, else the lowest stream with a pending rewind
request, which was picked a cycle earlier into a register. Its one-hot vector
selects the table that the epoch tracker copies at the end of cycle 1, and
its first unacknowledged sequence is registered. The vector is registered
once more as the commit hold, which keeps the candidate's stream from
committing in cycle 2. The commit hold is a register of its own, loaded in
every cycle so that it is clear after a cycle without a candidate, and it is
placed beside the combiner's commit decision. In cycle 2 the message is
decided as given below.

==============================  ===============================================
message                         action
==============================  ===============================================
ack, sequence q                 the acknowledged sequence becomes q when q is
                                newer
nack, sequence q                the acknowledged sequence becomes q - 1 when
                                that is newer, and the stream is rewound at
                                the later of q and the acknowledged sequence
                                plus 1
restart ack, sequence equal to  the acknowledged sequence becomes 0, the
the restart tag                 stream stops waiting, and it is rewound at 1
                                when packets after its restart packet have
                                committed (section 2.10)
==============================  ===============================================

The decode drops, counts or ignores the messages that the interface
document, section *Acknowledgement rules*, names. A restart ack whose
sequence is not the restart tag is dropped and counted like a restart ack of
a stream that does not wait. The acknowledged sequence in the epoch tracker
is written at the end of cycle 2.

A rewind is taken in cycle 2 from the message, or else from the candidate's
pending request (a timeout or the release of a link reset) if the stream
still has unacknowledged packets and no acknowledgement in that cycle. A pending request is dropped once its stream has no unacknowledged packet. In
the same cycle the tracker searches the copied table. At the end of cycle 2
the result is registered as the start request (stream, first flit, length,
first record, first sequence, new generation), the stream's generation
(3 bits) is incremented, its replay end is made invalid, and it enters
replay. A rewind of a stream that still waits for its restart ack sends the
restart packet again, starts no walk and does not enter replay. It latches
a replay end at once (section 2.6), so a restart record that still waits in
the new-record queue is not sent a second time. In cycle 3 the arbiter
issues the first flit from the start request, and the walk is set up. The
stream keeps records from its first sequence plus 1.

The lookup sees every packet of the stream committed up to the end of cycle
2 (section 2.4). If it finds no epoch, every packet of the stream is
therefore acknowledged, and in cycle 3 the stream leaves replay with a replay
end. A packet that commits later lies at or past that end and is sent as
new. No rewind takes a second lookup.

The record walker reads the record log on behalf of every replaying stream.
One shared sweep serves every stream that has joined it in one pass, and a
stream can also walk alone. A new walk starts the sweep at its first record
when no stream is joined. A walk that starts behind the sweep takes the sweep
back to it, and the streams joined so far go on alone from where the sweep
stood. A walk that starts ahead of the sweep goes alone until the sweep
reaches it, and then joins. The sweep and the lone walks take the walker read
port in turn, so a rewind far back never stops the other replays. A stream
that holds the sweep keeps it whatever number of walks start ahead of it, and
while a lone walk wants the port the sweep takes every second granted read.
With every read granted, such a stream's replay therefore passes the log at
one record in two cycles or faster. The walker request is a register. The next
request is chosen as if the present one were granted and is loaded only when
it is. A read is granted when its macro is free (section 3.2), the kept queue
(4 entries) has room for the reads in flight, and the link is out of reset. A
record that has been read is kept, whichever walk read it, when its stream is
walking and its sequence equals the stream's next sequence, which then
increments.

An acknowledgement that covers a replayed packet's sequence (serial
arithmetic) stops the packet unless its first flit has already been issued.
It acts at the edge at which the epoch tracker takes it, the end of its
message's cycle 2, in four places:

- The walking stream's next sequence becomes the acknowledged sequence plus 1
  when it is covered, so the walk passes the acknowledged records and keeps a
  packet logged meanwhile right after the replay's last packet.
- Each kept queue entry holds its record's sequence and an acknowledged flag,
  which is set in the cycle in which the record is kept as well. An entry
  whose flag is set, or whose stream has left replay, is dropped at the head
  of the kept queue and never reaches the kept engine.
- The scheduler holds the sequence of the packet in the kept engine and flags
  it in the same way. The flag is loaded with the packet from the queue
  entry's own compare, so a packet that enters the kept engine at the edge at
  which an ack that covers it applies is flagged as well. The kept engine
  drops a flagged packet whose first flit has not been issued (section 2.7).
- Each stream has a start flag, which every advance by an ack or nack sets,
  and the arbiter drops a flagged start packet whose first flit has not been
  issued (section 2.7). The start packet is the first of the epoch that holds
  the rewind's first unacknowledged sequence, so every later advance covers
  it and no sequence is kept for it.

On each of these paths, counted from the edge that registers the
acknowledging message at the port (edge 0), a covered packet whose first
flit is issued at edge 2 or earlier is sent whole, and one whose first flit
is not issued by then is never sent. An acknowledgement whose cycle 2 is the
setup cycle (cycle 3 of the rewind) is applied to the next sequence and the
start flag that the setup loads, and the start request's first flit, issued
in that cycle when the FIFO has room, is still sent. The rewind's own
acknowledgement, that of its nack, is applied before the walk is set up and
moves neither, so the acknowledged packets of the rewound epoch are still
sent (interface document, section *Rewind and replay*). A replay whose
packets are all stopped sends nothing and ends on the acknowledgement.

Record positions carry a wrap bit (11 bits for 1,024 records), so a walk at
the committed pointer is told apart from a walk at the oldest record of a
full log. A stream's replay ends in one of two ways, given below.

- At the write position: in the cycle in which its walk (the sweep, when
  joined) stands at the committed pointer, no read of that walk is in
  flight, no walk is being set up, and the stream has nothing in the kept
  queue, in the kept engine or in a start packet.
- On its acknowledgement: in the cycle in which its last assigned sequence
  equals its acknowledged sequence and it has no packet in the kept engine
  or in a start packet, whatever the state of its walk. This holds for a
  walking stream and for one left in replay without a walk by a link reset.

The end on the acknowledgement does not wait for reads in flight or kept
records, because these can hold only acknowledged packets, and they are
dropped. It follows the last flit of the packet in progress. The
acknowledged packets that the replay has not yet sent again are left out
(interface document, section *Rewind and replay*). A packet of the stream
that commits before the end clears the condition. The acknowledged records
stay dropped, and the walk keeps the new packet and sends it after the
replay's last packet. This end matters when other replays fill the kept
queue and hold a walk far behind its stream's acknowledgement. The last assigned sequence takes a packet one edge
before the committed pointer does, so the replay end latched in that cycle
never lies past a packet that is not yet acknowledged.

Each stream's timer loads TIMEOUT x (PRESCALE + 1) when the stream becomes
active (unacknowledged packets, not failed, no link reset and no release
rewinds pending) and whenever its acknowledged sequence advances, and counts
down by one every core cycle. The product is formed from two partial products
over two register stages and is recomputed only in reset and in the two cycles
after a write of PRESCALE or TIMEOUT. Counted from the edge that registers the
write's beat at the port, with no earlier request in the decode, the register
takes the write at edge 1, the partial products follow at edge 2 and the
product at edge 3. A timer that restarts at edge 4 or later counts from the
new value, and one that restarts earlier from the old. An ack restarts its
timer at the end of its cycle 2, so an ack registered two or more cycles after
the write's beat restarts it on the new value, and one registered in the cycle
after the beat on the old. On expiry the stream's retry count is incremented
and a rewind request is queued. When the count reaches RETRY_LIMIT (not 0) the
stream is failed instead of rewound: its FAILED bit is set and its
STREAM_ENABLE bit cleared, its table is emptied, its generation incremented,
and an error completion (code 2, bits 18:0 at 0) is queued. An advance clears
the retry count, and a timer never expires in a cycle with an advance.

2.6 Replay end
--------------

When a stream's replay ends, the committed record pointer is latched as its
replay end, with a valid bit. This is done at each of the ends of section 2.5,
including a link reset, and also when a rewind of a stream that waits for its
restart ack has resent the restart packet, and when a rewind whose lookup
finds no epoch leaves replay, which it does with every packet acknowledged. No
rewind therefore leaves a stream with neither replay nor a valid end. The
new-record engine skips a record of that stream that lies before a valid
replay end, because the replay or the rewind has already sent it, or because
it is acknowledged. A record of the stream at or past the end clears the valid
bit when the engine takes it, and so does the record free pointer when it
reaches the end. Record indices and replay ends carry the wrap bit, and every
comparison with a replay end is made in ring distance from the record free
pointer, never as a plain index comparison. A ring distance from the free
pointer is only meaningful for a record still in the log, which is why an end
that the free pointer has reached is cleared. Without that, a stream that
idles after its replay while other streams turn the log would have its next
records skipped until a timeout (design review case V2, model counterexample
C6).

2.7 Egress arbiter
------------------

The new-record queue has 16 entries (stream, restart flag, flit pointer,
length, record index with its wrap bit) and is pushed when a record is
written. A prefetch register takes the queue head with its skip decision and
its stream's generation, and the new engine loads its packet from there. An
entry is skipped when any of these holds:

- its stream is failed,
- its stream waits for its restart ack and the record is not the restart
  packet,
- its stream is in replay,
- its stream has a valid replay end that the record lies before,
- the record has already been freed.

The generation taken at the prefetch kills the packet if its stream is
rewound before or during its sending. A load can fall in the cycle of the
previous packet's last flit, so one-flit packets also leave at one per cycle.

The replay side has a start register set per stream (flit pointer, flits
left, first-flit flag, record, generation) and one kept engine fed by the
kept queue. Each cycle one flit is issued, chosen in this order:

1. the start request arriving from the replay scheduler, issued in its
   arrival cycle,
2. any start whose first flit has not yet been issued,
3. replay flits (start continuations ahead of the kept engine) and new
   flits, alternating when both wait.

A context whose generation differs from its stream's current one is dropped at
issue, and so is a start or kept engine packet whose first flit has not been
issued once the scheduler flags it acknowledged (section 2.5). A flit is
issued only while the flits in flight are fewer than the free FIFO entries
that the write side sees, registered once more, and a flit stays counted in
flight for one cycle after its FIFO write so that the registered count has
seen the write.
The replay latency bound therefore holds while the link accepts flits.

The issue decision is registered in the arbiter (the issue register) and
again at the bank, so the way across the macro field has a cycle of its own.
A five-stage tag pipeline runs beside the read path and carries each flit's
stream, start, end and replay flags. The generation is checked at issue
only. A rewind increments it at the edge that registers its start request,
so every context of the stream's former generation stops issuing at that
edge, while the flits that it issued before go on to the FIFO. They lie
ahead of the replay's first flit, which is issued in the next cycle at the
earliest. A packet cut by the rewind therefore ends as a fragment, and the
replay's first flit, which has ``eg_sop``, marks the fragment's end at the
receiver. At the FIFO write only the flits of a failed stream are dropped.
Within one stream the packets are contiguous and in sequence order, and
flits of different streams may interleave (interface document, section
*Flit stream*).

2.8 Read pipeline
-----------------

Every flit, first send or replay, passes the same read pipeline. The table
gives the step that ends at each core_clk edge for a flit issued in cycle I.

=========  ================================================  ===============
edge       step                                              place
=========  ================================================  ===============
I          read issue, issue register in the arbiter         east region
I + 1      bank address register                             bank channel
I + 2      macro read (the macro samples its inputs here)    bank channel
I + 3      bank read register                                bank channel
I + 4      bank multiplexer, east register                   central strip,
                                                             east region
I + 5      tag check, egress FIFO entry written              east region
=========  ================================================  ===============

The bank multiplexer has a stage of its own. It is a one-hot AND-OR tree of
three OR levels from the eight read registers into the east register.

2.9 Replay latency
------------------

The replay latency is counted from the edge that registers the nack at the
port to the edge that writes the first replayed flit into the egress FIFO.
The table gives the step that ends at each core_clk edge.

=====  ==============================================================
edge   step
=====  ==============================================================
0      nack registered at the port
1      stream state and comparisons, rewind candidate, table copy
2      decision, epoch search, start request, generation, in replay
3      first flit issued, issue register
4      bank address register
5      macro read
6      bank read register
7      bank multiplexer, east register
8      egress FIFO entry written
=====  ==============================================================

That is 8 core cycles against the bound of 10, and 12 at the port with the
FIFO latency of 4 link cycles (interface document, section *Egress FIFO
latency*). It holds for every nack whatever message follows it, because every
rewind that finds its epoch registers its start request at the end of cycle 2
(section 2.5). The rewind path gained one register stage after the first
placement (R5) showed it too deep, and the issue register came in without a
further cycle, so one of the plan's three spare cycles is used. The bench's
figure, measured at the port, is given in section 11.2.

The count also holds for a rewind that another rewind of the same stream
follows within a few cycles, such as a second nack or a timer that expires
just after the nack. The later rewind stops the earlier one's contexts at
issue, but the earlier first flit, issued at edge 3, is already in the read
pipeline and is still written at edge 8 (section 2.7). When the later
rewind restarts the same epoch, that flit also answers the later nack, and
the receiver discards the fragment that it starts. When the later nack
starts a later epoch, the earlier flit belongs to a packet that the later
nack acknowledged, and the receiver discards it as well. The later rewind's
own first flit is written 8 cycles after the later nack in both cases.

The kit's fakeram views give 218 ps from clock to ``rd_out`` at the typical
corner only, which the constraints derate by 10%, and 50 ps of setup and hold
on every input. The table gives the slack of the read path stages at the
placement of R9 (SS, 5% OCV, ideal clocks).

==================================================  ==========
stage                                               slack
==================================================  ==========
issue register to bank address register             +246.7 ps
macro read to bank read register                    +520.5 ps
bank multiplexer to east register                   +288.2 ps
east register to egress FIFO entry                  +500.1 ps
==================================================  ==========

The bank multiplexer stage, which carries the longest wires across the macro
field, binds. The macro clocks are to be hung about 50 ps early (section
7.2), so the read stage gains 50 ps and the address stage gives up as much.
Timing at the macros rests on a typical-only view, so these slacks stay
estimates until sign-off.

2.10 Restart after a core reset
-------------------------------

A core reset clears the log, so the far receiver must learn that the
sequence numbers start again. Once the restart tag is ready after the reset,
the combiner commits one restart packet per cycle for streams 0 to
STREAMS - 1, at flit i and record i. A restart packet has opcode 3, sequence
0, epoch 0, the restart flag, one flit with the restart tag in bits 79:64 and
the rest of bits 255:64 at 0, and no operation, and it is an epoch of its
own. Once they are committed the first credit message is sent, absolute, with
2,048 - STREAMS flits and 1,024 - STREAMS records.

A stream then waits for its restart ack (kind 2), whose sequence field must
equal the restart tag. Until it arrives the stream sends no other packet and
takes no other ack or nack, which are dropped and counted in DROPPED_ACKS.
Requests of a waiting stream are still logged. The restart ack rewinds the
stream to sequence 1, so the replay sends what was held, with ``eg_replay``
set.

Counted from the edge that registers the restart ack (edge 0), the rewind is
taken when a packet after the restart packet has committed at edge 0 or
earlier, which the last assigned sequence shows in cycle 1. Such a packet can
reach the prefetch register at edge 2, while the stream still waits, and is
skipped there. Without such a packet no rewind is taken. A packet that
commits at edge 1 is registered by the record log and then by the new-record
queue, so it reaches the prefetch register at edge 3 at the earliest. The
stream has stopped waiting at edge 2, so that packet leaves as new, with
``eg_replay`` low. The commit hold keeps the stream from committing at edge
2, and later packets leave as new as well.

A lost restart packet or restart ack is covered by the timeout, which
sends the restart packet again. The resent packet is read from the payload
log, so it carries the same tag.

Because the restart packet carries no operation and is the only packet of its
epoch, a replay of it can never make the receiver execute a packet twice.
Because a stream takes nothing but its restart ack after the reset, an ack
that was in flight across the reset can never free a packet that the receiver
has not seen.

A restart packet sent before a core reset can still reach the receiver after
it, and the receiver answers it then. Without a tag the block would take that
answer as the restart ack of its new restart packet, and a packet of the new
sequence space could be executed after the old one's or never (model
counterexample C1). Discarding the acks in flight at the reset does not help,
because this ack is made after the reset. The restart tag tells the two
apart. It is a count of core resets kept on link_clk by ``u_restart_tag``, and
only the link reset clears it, so it differs from one core reset to the next.
The registers are given below.

==================================  =========  =====================================
register (under u_restart_tag)      clock      function
==================================  =========  =====================================
u_core_reset_link_sync              link_clk   reset synchronizer of core_rst_n
                                               alone, asynchronous assertion
u_reset_status_sync                 link_clk   two-flop synchronizer of that
                                               output as data, reset by the link
                                               reset
core_running_q                      link_clk   previous value, for the edge
count[15:0]                         link_clk   the tag, incremented when the core
                                               reset is seen to assert, cleared
                                               only by the link reset
g_tag_sync[b].u_sync (b = 0 to 15)  core_clk   one synchronizer per bit of count,
                                               without reset, so that it follows
                                               count during the core reset
settle[1:0], tag_ready              core_clk   two cycles after the core reset
                                               release, then ready
tag[15:0]                           core_clk   copy of the synchronized count,
                                               loaded while tag_ready is low and
                                               held until the next core reset
==================================  =========  =====================================

The count changes while the core is in reset, or on a link reset, which the
interface keeps out of the window from 2 core cycles before to 8 core cycles
after core_rst_n is released, while the core copies it. Its bits may therefore cross one by one. It moves about
three link cycles after core_rst_n asserts, and the
core side needs two more core cycles, so the copy holds the new value when
core_rst_n has been low for at least 4 cycles of both clocks. The interface
asks for that length of reset. The copy keeps loading for two cycles after
the core reset synchronizer releases, as margin. A link reset clears the
count but leaves the copy, so the restart packets already made keep their
tag. After power-up with both resets the tag is 0, and each later core reset
alone adds one.

``in_ready`` stays low after a core reset until the fourth core edge after
the edge at which the absolute credit message is accepted on the completion
port. The transmit engine therefore loads the absolute counts before it can
send another beat, and beats sent on credits held from before the reset are
never counted twice.

2.11 Credits and completions
----------------------------

The block returns two kinds of credit, flits and records. Each return is
given in the interface document, section *Credits*. Configuration requests
spend credits like every other request, and all of them are returned once
the request has been decoded. A credit message waits behind read responses,
so a run of reads at one per cycle can use up the engine's credits until the
read queue empties and the message goes out. A freed record returns its flits
and one record credit, registered one cycle after the free.

The credit counters add every return of a cycle. When a credit message is
loaded into the output register, the counters restart from that cycle's
returns. The completion port sends, in this order of priority:

1. the absolute credit message after a core reset,
2. failed-stream errors (one pending bit per stream),
3. ingress errors (a queue of 2),
4. read responses (a queue of 2 in u_config),
5. a credit message, when either count is not zero.

2.12 Link reset
---------------

While the core-side copy of the link reset is asserted, and for one cycle
after, every send engine is stopped and cleared, the tag pipeline, the count
of free FIFO entries and the kept queue are cleared, every walk ends, and
the timers are held. Streams without unacknowledged packets leave replay
with a replay end (section 2.5), so a record that the replay has sent and
that still waits in the new-record queue is skipped. Streams with
unacknowledged packets stay in replay without a walk. On its release every
stream with unacknowledged packets gets a rewind request, which does not
count towards RETRY_LIMIT. A stream whose packets are all acknowledged
before its rewind is taken drops the request and leaves replay by the end on
the acknowledgement. The new engine and the timers wait until these rewinds
have been taken.

3 Memories
==========

3.1 Payload log
---------------

The payload log holds 2,048 flits in 8 banks. Flit f is in bank
4 (f mod 2) + (f mod 8) / 2, at row f / 8, so the even flits are in banks 0
to 3 of the north row and the odd flits in banks 4 to 7 of the south row.
Each bank is a pair of fakeram_256x128 macros, ``u_sram_lo`` holding flit
bits 127:0 and ``u_sram_hi`` bits 255:128, in the instance
``u_payload_log.g_bank[b].u_bank``. Consecutive flits fall into different
banks and alternate between the rows, so a packet's writes and reads spread
over the banks, and its writes over the two write lanes. Lane 0 carries the
north row's writes and lane 1 the south row's, each with its own flit,
data and valid from a register in the combiner.

Each bank has a read address register, loaded in the issue cycle, a
one-entry write buffer and a 256-bit read register. The macros are
single-port, and a read and a write that meet on one bank are resolved as
follows:

- in a cycle with a read, the macros read, and a write arriving on the lane
  goes into the buffer,
- in a cycle without a read, a full buffer is written to the macros and a new
  write takes its place, or else a new write goes straight to the macros,
- a read of the row in the buffer, or of the row written in the same cycle,
  takes its data from the buffer in the next cycle.

The bank's write ready is the inverse of the buffer's next state, which is
formed from the read address register's valid bit, the buffer flag and the
write on the lane, all registers. The buffer is full at the next edge only
when a read meets a write, or a full buffer, in the present cycle. Whether
the bank reads in the next cycle is known only at the arbiter's issue
register, on the east side, too late for the combiner's commit, so a write
is sent only to a bank whose buffer will be free whatever it reads. No write
is lost and no read waits.

A bank therefore takes writes in consecutive cycles unless a read comes
between. A write waits only where the bank's previous write met a read of
the bank. A commit then waits, and a body beat parks in its lane register
(section 2.3), so the stage stalls only when the park lasts two cycles and
the next body beat of that lane arrives. The kit's model drives ``rd_out`` unknown in every cycle
without a read, so the read register is loaded only in the cycle after a
macro read.

3.2 Record log
--------------

The record log holds 1,024 records of 64 bits in 4 fakeram_256x64 macros,
``u_record_log.g_macro[m].u_sram``. Record r is in macro r mod 4, at row r / 4.
A record holds 47 of its 64 bits, laid out as given below. Bits 63:47 are
written as 0.

==============  =======  ==================================================
field           bits     meaning
==============  =======  ==================================================
opcode          46:44    header opcode of the packet (3 for a restart)
epoch           43:36    fence epoch number, as in the header
stream          35:31    stream number
restart         30       restart packet
sequence        29:14    sequence number
flit pointer    13:3     first flit in the payload log
length          2:0      flits in the packet minus 1
==============  =======  ==================================================

Each macro serves one access per cycle, given in this order: the record
write, then the free prefetch read, then the replay walker. A commit in cycle
C is registered and written to its macro in cycle C + 1. The committed
pointer and the push into the new-record queue take effect at the same edge,
so every record in the queue can already be read by the walker. At the
highest record rate (one-flit packets at one per cycle) the write and the
free read each take one macro per cycle, so the walker keeps two macros a
cycle on average, and a replay never stalls ingress or the other streams.

3.3 Freeing
-----------

Freeing is in log order. A prefetch queue of 4 records reads ahead of the
free pointer up to the committed pointer and keeps only stream, sequence and
length. Each entry has a freeable flag, which is recomputed every cycle from
its stream's retired sequence and failed flag. It is set when the stream is
failed or the sequence is at or below the stream's retired sequence. The
flag is one cycle late, which is safe because a retired sequence only grows.
The oldest record is freed, at most one per cycle, when its flag is set and
the free hold is low.

The free hold is high while the free pointer stands at any record that a
replay of any stream still has to read: the sweep position, the position of
each lone walk, the walker's reads in flight, kept records in the queue or in
the arbiter, and the first record of a pending start packet. A walk reads the
records of other streams too in order to pass over them, so the hold cannot
look at the freed record's own stream alone (model counterexample C4). The
hold is also high in cycle 3 of a rewind, until the walk is set up. The
rewound epoch cannot retire before then, because the acknowledgement that
the rewind itself carries does not cover its last sequence. A freed record
returns length + 1 flit credits and one record credit, registered one cycle
later, and the flit free pointer advances by the record's length.

Because freeing is in log order, a stream that never acknowledges would
hold every stream's space. The failed-stream rule of section 2.5 ends that.

3.4 Clock gating of the macros
------------------------------

Each macro's clock is gated when it has no access in the cycle. The gates are
leaf gates of section 7.3.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The block has two clocks, two resets and two modes, named as in the sign-off
limits. The table gives each one's state in each mode.

==========  ======================  ======================  ====================
name        kind                    func mode               shift mode
==========  ======================  ======================  ====================
core_clk    clock, south edge       1.000 ns                10.0 ns
link_clk    clock, south edge       1.000 ns, asynchronous  10.0 ns, timed with
                                    to core_clk             core_clk
core_rst_n  reset, active low       live                    held at 1
link_rst_n  reset, active low       live                    held at 1
scan_en     scan enable             held at 0               held at 1
==========  ======================  ======================  ====================

Setup is met at SS (0.63 V, 100 C) with maximum RC and 5% OCV, and hold at SS
and FF. The uncertainty is 30 ps for setup and 10 ps for hold in both modes.
The SRAM views are typical only and are derated by 10%. In shift mode both
clocks come from the tester and are timed together, because the chains pass
between the domains through lockup latches.

4.2 Crossings
-------------

Flits cross between the clock domains only through the egress FIFO. Its
write and read pointers are 5-bit Gray counts, and each bit crosses through a
two-flop ``rtb_sync_bit``. The FIFO entries are written on core_clk, each
behind its own clock gate, and read into the egress output registers on
link_clk only behind the synchronized write pointer. The restart tag is the
only other data that crosses. It changes while the core is in reset, or on a
link reset, which the interface keeps out of the window from 2 core cycles
before to 8 core cycles after core_rst_n is released, so its bits cross one
by one (section 2.10). The two
resets are asserted
asynchronously, and each domain sees each reset through a reset
synchronizer. The table gives every crossing.

===========================  ===========  ===========  ==========================
signal                       from         to           scheme
===========================  ===========  ===========  ==========================
FIFO write pointer           core_clk     link_clk     Gray code, two flops a bit
FIFO read pointer            link_clk     core_clk     Gray code, two flops a bit
FIFO entries                 core_clk     link_clk     read behind the
                                                       synchronized pointer
core_rst_n                   port         core_clk     u_core_reset_sync
link_rst_n                   port         link_clk     u_link_reset_sync
core_rst_n and link_rst_n    port         core_clk     FIFO write-side reset
                                                       synchronizer
core_rst_n and link_rst_n    port         link_clk     FIFO read-side reset
                                                       synchronizer
core_rst_n                   port         link_clk     u_restart_tag reset
                                                       synchronizer, then a
                                                       two-flop synchronizer
                                                       as data
restart tag count            link_clk     core_clk     two flops a bit, changes
                                                       while the core is in
                                                       reset or on a link
                                                       reset, kept out of the
                                                       8 cycles of the copy
===========================  ===========  ===========  ==========================

Every crossing path is bounded to one period (1.0 ns) of the receiving clock.

4.3 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer (``rtb_reset_sync``, two flops) in its own domain. The
synchronizer flops are the only flops with an asynchronous reset, and they
stay out of the scan chains. Every other register uses a synchronous reset
from its domain's synchronizer, because no ASAP7 scan flop has an asynchronous
reset.

A synchronous reset acts only at the next clock edge. The four handshake
outputs are therefore each ANDed with their domain's synchronizer output,
which asserts at once: ``in_ready``, ``ack_ready`` and ``cpl_valid`` with the
core one, and ``eg_valid`` with the link one and with the FIFO read side's
own reset. No port accepts a transfer while the logic behind it is in reset.

The egress FIFO has two reset synchronizers of its own, one in each domain,
both fed with core_rst_n and link_rst_n together. Either reset therefore
empties both halves of the FIFO at once, and the write-side synchronizer
output is also the core domain's view of the link reset. The egress output
registers do not load while the read side is in reset, so ``eg_data`` and the
tags hold their last value.

A reset of one domain alone has the outcome below. The interface document,
section *Resets*, gives it port by port.

- core_rst_n clears every core register and the log pointers, so the logged
  packets are lost, and it empties the egress FIFO. A packet cut short at
  egress is never finished, and the next flit of its stream starts that
  stream's restart packet (section 2.10). The restart tag goes up by one.
  The reset must be held for at least 4 cycles of both clocks so that the
  tag counts it.
- link_rst_n clears the link registers and empties the egress FIFO. Its core
  side copy stops and clears the send engines and the tag pipeline and holds
  the timers (section 2.12). The log keeps its content. When link_rst_n is
  released, every stream with unacknowledged packets is rewound as on a
  timeout, without counting towards RETRY_LIMIT. The restart tag count is
  cleared, and the core's copy of it is kept until the next core reset.

4.4 Scan
--------

The block has full scan in 16 balanced chains, shifted at 100 MHz. The scan
ports stand in the RTL (``scan_in``, ``scan_out`` tied low, ``scan_en``), and
the flow swaps the flops for scan flops and stitches the chains. ``scan_en``
also drives the test enable of every clock gate, so all clocks run in shift
mode. No chain ends on the first stage of a synchronizer.

5 Ports
=======

The port list, formats and the budgets outside the block are in the
interface document, sections *Port list* and *Port timing*. Every output is
driven by a register at the edge, and every input but ``cpl_ready`` and
``eg_ready`` is sampled by one. The table below gives each group's edge, clock and
pin count, which the floorplan uses.

===========  ============  =====  ==========  ====  =========================
group        prefix        edge   clock       pins  budget outside, in and out
===========  ============  =====  ==========  ====  =========================
ingress      in\_          west   core_clk    284   450 ps
completion   cpl\_         west   core_clk    34    450 ps
ack/nack     ack\_         east   core_clk    66    500 ps
egress       eg\_          east   link_clk    266   400 ps
clocks,      core\_,       south  .           37    30% of the period
resets,      link\_,
scan         scan\_
===========  ============  =====  ==========  ====  =========================

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 10 fF. The
budgets count from the mean clock arrival at the block's registers, except
that core_rst_n and link_rst_n count from their clock's edge at the block's
pin and are bounded to 1,000 ps to their synchronizers, without hold checks.

The two ready inputs set the tightest port paths. ``eg_ready`` arrives 400 ps
into the cycle and must reach the load enables of the 264 egress output
registers and the FIFO read pointer in the 600 ps left, less setup and
uncertainty. ``cpl_ready`` has 550 ps to reach the 33 completion output
registers. These registers are placed at their edge beside the pins.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of 1.6 to 1, long east to west, sized at 52%
utilization (cells and macros over the core area). The floorplan script
derives it from the synthesized netlist. The cell area is the netlist's
standard-cell area plus the growth of every flop that the scan swap will
replace by its scan twin, and the core area is that sum with the macros over
0.52. The height is the larger of the height at 1.6 to 1 and the height that
the macro rows and the central strip need (84.0 + 84.0 + 40 = 208 µm). It is
rounded up to whole rows of 0.27 µm, and the width to whole sites of
0.054 µm. The outline is frozen with the RTL.

The table gives the derivation for the netlist of R9 (STREAMS = 8), beside
the plan's estimate.

=====================================  ==================  ==================
item                                   plan estimate       R9
=====================================  ==================  ==================
fakeram_256x128 (16.72 x 84.0 µm)      16 x 1,404.48 µm²   16 x 1,404.48 µm²
fakeram_256x64 (16.72 x 42.0 µm)       4 x 702.24 µm²      4 x 702.24 µm²
macros                                 25,280.6 µm²        25,280.6 µm²
standard cells                         10,800 µm²          11,904.6 µm²
                                       (50,000 cells)      (86,853 cells)
scan growth (18,850 flops)             .                   1,374.2 µm²
cells and macros                       36,080.6 µm²        38,559.4 µm²
core area at 52%                       69,386 µm²          74,152.8 µm²
height at 1.6 to 1                     208.2 µm            215.28 µm
core                                   333 x 208 µm        344.47 x 215.46 µm
rows                                   771                 798
=====================================  ==================  ==================

The R9 core is 344.47 x 215.46 µm (1.60 to 1, 74,219 µm²), with 798 rows of
6,379 sites and a core margin of 1.08 µm on every side. Its height comes from
the cell area, 7.5 µm above the 208 µm that the macro rows need, so the extra
height widens the central strip. Utilization is 52.0% at the floorplan and
52.6% after placement in R9 and R10, where taps and the scan_en buffers have
been added.

The frozen RTL has less standard-cell area, so the same derivation in R12
gives (12,093.2 + 25,280.6) / 0.52 = 71,872.8 µm² and a core of 339.12 x
211.95 µm (1.60 to 1) in a die of 341.28 x 214.11 µm, with 52.0% at the
floorplan and 52.7% placed. This outline is the one reported for the RTL
freeze.

The RTL is frozen at commit 486ddf7. From then on an RTL change needs a
reason from a report, a review finding or a failing test. The changes made
since are listed in section 13. Release 1.0 is commit 397ff4c, built and
checked from a clean checkout by run V1, and is not signed off. The frozen outline is a die of 341.28 x 214.11 µm (1.59 to 1) around a
core of 339.12 x 211.95 µm (1.60 to 1), read from the placed database of
R12.

6.2 Macro rows
--------------

The macros stand in two rows flush with the north and south core edges.
Each bank is a face-to-face pair of fakeram_256x128 macros, one of them
mirrored, with a channel of about 10 µm between them. The channel holds the
bank's address register, write buffer and read register, and every channel
opens onto the central strip. The kit macros have all their pins on one
edge (M4), so a mirrored pair turns both pin edges to the channel.
Back-to-back pairs abut with a halo and a placement blockage, so no short
rows are left between them.

The sketch shows the arrangement.

.. code-block:: text

                  north edge
     +--------+----------------------------------------------------+--------+
     |        | B0 |c| B0  B1 |c| B1  B2 |c| B2  B3 |c| B3  R |c| R |        |
     |  west  |----------------------------------------------------|  east  |
     | region |                 central strip                      | region |
     |        |----------------------------------------------------|        |
     |        | B4 |c| B4  B5 |c| B5  corridor  B6 |c| B6  B7 |c| B7 |        |
     +--------+----------------------------------------------------+--------+
                  south edge (clocks, resets and scan at the corridor)
     Bn: one fakeram_256x128 of bank n   R: two stacked fakeram_256x64
     c: bank channel

The north row holds banks 0 to 3 and, at its east end, the record log as two
stacks of two fakeram_256x64 facing across their channel. The south row holds
banks 4 to 7, split at the centre by a corridor of about 15 µm, through which
the clocks, resets and scan signals reach the central strip.

The widths along the rows are given below. Back-to-back groups stand two
macro halos (2 x 1.08 = 2.16 µm) apart, and that gap is blocked so that it
leaves no short rows.

==========  =======================================================  ==========
row         content                                                  width
==========  =======================================================  ==========
north       4 bank pairs (16.72 + 10 + 16.72) and the record log     225.84 µm
            pair of stacks (16.72 + 10 + 16.72), 4 gaps of 2.16
south       4 bank pairs, 2 gaps of 2.16 and the corridor of 15 µm   193.08 µm
==========  =======================================================  ==========

The macro stage of R9 placed the north row from x = 60.37 µm, which leaves
west and east regions of 59.29 and 59.33 µm beside it, and wider ones beside
the south row. The central strip between the rows is 47.46 µm high. Outside
the macros the core has 74,219 - 25,281 = 48,938 µm² for the 13,279 µm² of
cells with their scan growth, which leaves room in the strip and the channels
for the bank registers and the buses.

6.3 Regions
-----------

The west region holds ingress, combiner, configuration and completion. The
east region holds the ack decode, epoch tracker, replay scheduler, send
engine, egress arbiter and egress FIFO, with the link_clk registers at the
east edge. The central strip carries the two write lanes east from the
combiner, lane 0 into the channels of the north row and lane 1 into those of
the south row, and the read bus east from the banks to the egress arbiter.

6.4 Buses and tracks
--------------------

Signals route on M2 to M7. The macros block M1 to M4 over their whole area,
so wires over the macro rows use M5 to M7. The read bus and the write lanes run east
along the central strip and may cross the macro rows on M6, with M5 and M7
for the vertical legs into the channels. The power grid over the macro rows
is kept to the straps that the IR limit needs, because the buses compete with
it there.

The track supply across a north-south cut of the R9 core is given below
from the kit pitches.

==========  ======  ==========================  ===========
layer       pitch   where it runs east-west     tracks
==========  ======  ==========================  ===========
M4          48 nm   central strip (47.46 µm)    988
M6          64 nm   whole height (215.46 µm)    3,366
==========  ======  ==========================  ===========

The write lanes need about 2 x 256 data wires and the bank addresses and
enables across any cut of the strip. The read bus needs 256 wires at a cut if the bank mux merges
the banks along the strip, and at most 8 x 256 = 2,048 near the east end if
every bank's read register runs to the east register. Either fits the
4,354 tracks less the straps.

6.5 Pins
--------

The pins lie on the edges that the requirements name: ingress and
completion west, egress and ack/nack east, clocks, resets and scan south at
the corridor. The table gives the demand against the tracks of the pin
layer, with the pin counts and spans of the pin stage of R9.

=====  ====  =========  ================  ==========  ==========
edge   pins  layer      span              tracks      tracks used
=====  ====  =========  ================  ==========  ==========
west   318   M4         217.6 µm          4,533       7.0%
east   332   M4         217.6 µm          4,533       7.3%
south  37    M5         30 µm at the      625         5.9%
                        corridor
=====  ====  =========  ================  ==========  ==========

Macros, pins, blockages and regions are placed by script from queries on the
database, with every position derived from the figures above. Nothing lies
above M7.

7 Clocking
==========

7.1 Clock tree
--------------

core_clk enters at the south corridor, and its tree is built from the centre
of the core, at the north end of the corridor where it meets the central
strip. link_clk enters at the corridor too and serves only the east edge (the
read side of the egress FIFO, the egress output registers and the
synchronizers of that domain).

Registers on port paths must arrive within 50 ps (5% of the period) of the
mean arrival at every corner. The tree is therefore balanced to the port
registers at both edges, and port skew is measured at SS, TT and FF after the
first clock-tree trial.

Clock wires are estimated on M5 during placement, where the kit's RC setting
gives 19.3 Ω/µm and 0.172 fF/µm, in place of the platform's average clock
wire of 51.4 Ω/µm and 0.145 fF/µm. A 100 µm span of M5 alone is then
1.93 kΩ and 17.2 fF, an Elmore delay of about 17 ps, against about 37 ps with
the platform's figure. From the root at the centre to the farthest corner of
the core is about 167 + 104 = 271 µm (Manhattan), so the tree is buffered
along the strip.

7.2 SRAM clock pins
-------------------

The kit's fakeram views need 50 ps of hold on every input at every corner.
The 20 macro clock pins are taken off the clock net before clock-tree
synthesis and hung on the tree after it, one level above their bank's
registers, so that they arrive about 50 ps early. That meets the macros' hold
without strings of delay buffers. The read stage gains the same 50 ps, and
the address stage gives it up (section 2.9).

7.3 Clock gating
----------------

Clock gating is placed in the RTL through ``rtb_clock_gate`` (ICGx1_ASAP7_75t_R,
test enable from ``scan_en``) at two levels. This section gives the leaf
gates, and section 7.5 the branch gates above them. Each leaf gate's
enable combines the unit, stream and bank conditions of its register group,
and the gate is placed with its group, so every gated branch has the same
depth. The RTL has 306 gates at STREAMS = 8. Every register group that is
loaded only now and then has its own gate:

- each bank's address register, write buffer, read register and both macro
  clocks, each record macro, the record write register, each free prefetch
  entry, the walker read register and the east register,
- every egress FIFO entry and the egress output data register,
- the combiner's input stage, each write lane, the head flit and the
  waiting head flit, each stream's slot
  control and each slot word,
- each epoch table entry (first pointers and last sequence apart), each
  stream's epoch state and the rewind table copy,
- the message decision and candidate registers, the start request, the timer
  product, each stream's replay context and timer, each kept queue entry,
- the new engine's prefetch and packet registers, the kept engine, the start
  registers, each new-record queue entry and the tag pipeline,
- each ingress skid entry, the configuration registers, the dropped-ack
  counter, each read response and error entry, the credit counters and the
  completion data register.

A wide register written one entry at a time has a gate per entry, so its
flops need no load enable, which would map to a flop and a multiplexer. Every
gate whose registers have a synchronous reset includes the reset in its
enable, in the form of section 7.5.5, so the reset acts while the group is
gated.

The port input registers, the handshake registers at both edges, the
pointers and valid bits, the synchronizers and a few small control registers
are not gated. An enable could not reach the gate of a port register in time
for the first beat after idle. That leaves 713 flops on the bare core_clk
(about 330 of them port input registers) and 24 on link_clk. The egress
output data register is gated by its load, so ``eg_ready`` drives one gate
enable rather than the enables of 264 flops, and ``eg_valid`` stays ungated.

7.4 Idle power
--------------

At idle (clocks running, no traffic) the tree down to the leaf gates, the
gates' own clock pins and the ungated flops still toggle. The idle power,
with all of these counted, must stay at most 15% of the full-load
standard-cell power, because the card's idle budget counts ports that sit
idle between transfers.

The power check (``make power-check``) simulates the placed netlist with the
workload run of the testbench and takes two windows of it: 12,000 core
cycles of full load, at a throughput of 100%, and 2,000 cycles of idle after
the traffic has drained, both clocks at 1.000 ns. OpenROAD's
``report_power`` reads each activity at TT with placement parasitics. The
macros are left out of both figures. The figures for the placed database of
R8 (STREAMS = 8, 18,771 flops) are given below. R8 failed its floorplan check
only on the position of the north macros, which does not change the power.
The figures are estimates, because the clocks are still ideal and no tree is
in.

==================================  =========  ==========  =========
standard-cell power, TT             full load  idle        idle/full
==================================  =========  ==========  =========
total                               21.219 mW  2.985 mW    14.07%
of which clock network              0.996 mW   0.583 mW    .
==================================  =========  ==========  =========

At idle no flop output toggles, and the idle power is the clock pins of the
ungated flops with the clock nets. R8's netlist still had 1,797 ungated flops
(1,509 on core_clk, 288 on link_clk). The leaf gates added since took that
to the 737 of section 7.3, which has not yet been measured for power. The
clock tree adds buffers and wire that toggle at idle and at full load alike.
On the R8 figures it may add at most (0.15 x 21.219 - 2.985) / 0.85 =
0.23 mW before the ratio reaches 15%.

On the placed database of the frozen RTL (R12, 737 ungated flops) the check
gives 20.473 mW at full load and 1.772 mW at idle, of which the clock network
takes 1.132 mW and 0.635 mW, so idle is 8.65% of full load, with ideal clocks.
With the clock tree built, the same check read 21.58% on R17's tree database
and 24.10% on S2's routed database, against the limit of 15%, and release
1.0's run V1 read 23.03% on the final netlist. The gating above the leaves of
section 7.5 is the cure, and its RTL has not yet been through the power
check.

7.5 Gating above the leaves
---------------------------

With leaf gates alone the idle power misses its limit. R17's power check
read 5.493 mW at idle against 25.449 mW at full load (TT, placement
parasitics), and 4.371 mW of the idle power was in the clock network. S2 read
24.10% on the routed database, with 83.3% of the idle power in the clock
network, and release 1.0's run V1 read 23.03% with 82.8%. At idle the tree
down to the leaf gates, the clock pins of every gate copy (1,313 in R17,
1,414 in N1) and the ungated flops (812 in N1) all toggle. At 15% of
25.449 mW the idle power may be 3.82 mW, so most of the tree must stop at
idle. The RTL therefore gates the clock at a second level, above the leaf
gates. The change and its reason are listed in section 13.5.

7.5.1 Structure
~~~~~~~~~~~~~~~

The clock is gated at two levels. A branch gate sits at the top of each
branch region of section 7.5.2, 33 on core_clk and 1 on link_clk, and drives
the region's leaf gates of section 7.3 and the region's registers that have
no leaf gate. Every branch gate is an ``rtb_clock_gate`` with ``scan_en`` on
its test enable, and its instance name matches ``*u_branch_*``
(``u_branch_<region>``, or ``u_branch_gate`` inside the generate scope of its
stream, bank or slot pair). In the layout a branch gate is one level of its
region's tree (section 7.5.7), never an extra level in series.

A branch enable is the OR of registers, with no other logic: the region's
activity flag, the valid registers or activity flags of the stages that feed
the region, and the reset copies of its domain (section 7.5.5). Every term
is a register on the branch's own clock. A term that falls and a term that
rises at the same edge are simply ORed, so a branch never closes on work
that arrives in the cycle in which its region goes idle.

The activity flag of a region is an always-clocked register, loaded at every
edge with the region's work indicator ORed with the enable's other terms.
The work indicator is high while a register of the region holds work (a
valid bit, a non-empty queue or count, an open slot or epoch, a running
timer or a replay), as the table of section 7.5.2 gives for each region. A
flag loaded in this way is high after edge k whenever the region holds work
after edge k, because the region can only have gained work at edge k from a
term that was high before it. The enable at edge k + 1 is therefore a
superset of every condition that can change a register below the branch at
that edge. The flag holds the branch one edge longer after each wake-up and
keeps its logic shallow. A region that feeds another gives it its activity
flag as a term, in place of its several valid registers.

Registers loaded every cycle from registers of other regions are either
always clocked (the acknowledgement state ``unacked`` and the registered
FIFO free count ``write_free_q``) or loaded only together with their own
valid bit (the walker request fields and the walker reads in flight in
``u_replay_scheduler``), so that nothing below a closed branch follows
another region.

7.5.2 Branch regions
~~~~~~~~~~~~~~~~~~~~

The table gives the 34 branch regions with the leaf gates and registers below
them, what sets each region's work indicator, and the further terms of its
enable. The reset copies are left out of the table. A region marked *none*
holds only storage that loads on a valid register of the stage that feeds it,
so it has no flag.

======  ==========================  ================================  ==========================  ===========================
branch  gate instance               region and registers              work indicator              further terms
======  ==========================  ================================  ==========================  ===========================
W1      ``u_ingress.u_branch_w1``   skid entries (2 leaf gates),      a beat waits in the skid,   ``port_valid``
                                    skid count and pointers, request  or ``return_flit`` or
                                    state, credit return registers    ``return_record`` is set
W2      ``u_combiner.u_branch_w2``  input stage, closed packets,      ``stage_valid``,            ``port_valid``, the flags
                                    head, waiting head, write lanes   ``head_pending``,           of W1 and W3 to W6
                                    (7 leaf gates), restart and       ``request_active``,
                                    request state, write pointer,     ``wait_valid``,
                                    ``saved_credits``,                ``closed_valid``,
                                    ``commit_soon``; the core copy    ``restart_active``,
                                    of the restart tag (``tag``,      ``write_valid``,
                                    ``settle``, ``tag_ready``)        ``parked``, saved
                                                                      credits, or ``tag_ready``
                                                                      low
W3-W6   ``u_combiner``              slots of streams 2k and 2k + 1:   ``open_q`` of either        ``stage_valid``
        ``.g_slot_branch[k]``       control, first element, words 1   stream
        ``.u_branch_gate``          and 2 (8 leaf gates)
W7      ``u_config.u_branch_w7``    configuration registers,          a read response waits, or   ``port_valid``, the W1
                                    dropped-ack counter, response     ``timer_written`` is set    flag, ``dropped_q``,
                                    queue, ``timer_written`` (4 leaf                              ``fail_event``
                                    gates)
W8      ``u_completion``            error queue, failure flags,       ``cpl_valid_q``, an error   ``port_valid``, the flags
        ``.u_branch_w8``            credit counters, ``cpl_data``,    or failure waits, a credit  of W1, W2, W7 and R,
                                    absolute message and ingress      count is not zero, or       ``fail_event``
                                    opening (4 leaf gates)            ``accept_enable`` is low
B0-B7   ``u_payload_log``           address register, write buffer,   ``read_valid_q``,           ``u_combiner.write_valid``,
        ``.g_bank[b].u_bank``       both macro clocks, read register  ``read_pending_q``,         ``u_egress_arbiter``
        ``.u_branch_gate``          (5 leaf gates), ``buffer_full``,  ``read_valid`` or           ``.read_issue``
                                    ``buffer_hit_q``                  ``buffer_full``
B8      ``u_payload_log``           east register (1 leaf gate),      ``read_valid``              ``read_valid`` of the eight
        ``.u_branch_b8``            ``read_valid``                                                banks
R       ``u_record_log``            write register, four macro        ``write_valid_q``, a        the W2 flag,
        ``.u_branch_r``             clocks, fetch entries, walker     record not yet fetched, a   ``u_replay_scheduler``
                                    register (10 leaf gates), all     fetched record not yet      ``.request_valid``
                                    pointers and fetch counts,        freed, a fetch or walker
                                    ``freeable``, ``free_valid``,     read in flight,
                                    ``free_flits``                    ``walker_valid`` or
                                                                      ``free_valid``
T0-T7   ``u_epoch_tracker``         table and state (18 leaf gates),  ``count_q`` not zero, or    the W2 flag,
        ``.g_stream[s]``            ``far_q``                         ``open_flag``               ``u_replay_scheduler``
        ``.u_branch_gate``                                                                        ``.decide_valid``
T8      ``u_epoch_tracker``         rewind table copy (1 leaf gate)   none                        ``message_candidate``,
        ``.u_branch_t8``                                                                          ``pending_any``
S1, S2  ``u_replay_scheduler``      one enable for both. S1:          a message or candidate in   ``message_valid``,
        ``.u_branch_s1``,           decision, candidate, setup,       decision, ``pending_any``,  ``unacked_any``,
        ``.u_branch_s2``            pending pick, walker request and  a rewind in setup, a        ``link_down``,
                                    in-flight registers, kept queue,  walker request or read in   ``link_down_q``,
                                    timer product, release, dropped   flight, a kept record, a    ``u_config``
                                    and failure registers (9 leaf     stream in replay, walking,  ``.timer_written``
                                    gates). S2: the contexts and      with a pending rewind or a
                                    timers of every stream (16 leaf   valid replay end, a
                                    gates)                            running timer
                                                                      (``active_q``),
                                                                      ``timer_written_q``,
                                                                      ``release_busy``,
                                                                      ``fail_event`` or
                                                                      ``dropped_q``
A1      ``u_egress_arbiter``        the 16 new-record queue entries   none                        ``u_record_log``
        ``.u_branch_a1``                                                                          ``.write_valid_q``
A2      ``u_egress_arbiter``        queue pointers and count,         a record queued,            ``u_record_log``
        ``.u_branch_a2``            prefetch, new and kept engines,   ``prefetch_valid``,         ``.write_valid_q``,
                                    start registers, issue register,  ``new_valid``,              ``start_valid``, the S
                                    ``replay_turn``, tag pipeline,    ``kept_cur_valid``, a       flag, ``link_held``
                                    ``outstanding``, ``arrived_q``    start pending,
                                    (5 leaf gates)                    ``read_issue``, a tag
                                                                      valid, ``outstanding`` not
                                                                      zero or ``arrived_q``
F1, F2  ``u_egress_fifo``           write half: entries 0 to 7 with   none                        ``u_egress_arbiter``
        ``.u_branch_f1``,           ``write_pointer`` and                                         ``.tag_valid[4]``
        ``.u_branch_f2``            ``write_gray`` (F1), entries 8
                                    to 15 (F2)
L1      ``u_egress_fifo``           read half on link_clk:            none                        ``not_empty_q``
        ``.u_branch_l1``            ``read_pointer``, ``read_gray``,
                                    output data register (1 leaf
                                    gate)
======  ==========================  ================================  ==========================  ===========================

The regions hold all 306 leaf gates. ``fail_event`` is a register in S1, set
for one cycle at the edge at which a stream fails. ``unacked_any`` is loaded
at every edge with the OR of the next values of ``unacked`` over the streams
that have not failed, because a failed stream keeps unacknowledged packets
for good and needs no clock. ``link_held`` is the OR of ``link_down`` and
``link_down_q``, and ``start_valid`` is ``setup_valid`` with the lookup's
found flag, both from registers. A request in assembly holds W2 open
because ``commit_soon`` then stays set for its stream, and the epoch
tracker's leaf enables of that stream take ``commit_soon``.

7.5.3 Always-clocked registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below stay on the bare clock in the RTL. Everything else is
behind a branch gate. The RTL has no free-running prescaler: each stream's
timer counts core cycles from the product TIMEOUT x (PRESCALE + 1) (section
2.5), and the product registers sit in S1, so nothing of the timers is always
clocked.

======================  =====================================================  ======  ======
group                   registers                                              clock   flops
======================  =====================================================  ======  ======
ingress port            ``port_valid``, ``port_data``, ``port_sop``,           core    283
                        ``port_eop``, ``port_attr``, ``in_ready_q``
ack port                ``ack_ready_q``, ``message_valid``,                    core    34
                        ``message_candidate``, ``message_kind``,
                        ``message_stream``, ``message_select``,
                        ``message_sequence``
completion handshake    ``cpl_valid_q``                                        core    1
egress handshake        ``read_valid_q`` (``eg_valid``)                        link    1
reset synchronizers     ``u_core_reset_sync``, the FIFO's write-side           core    4
                        synchronizer
reset synchronizers     ``u_link_reset_sync``, the FIFO's read-side            link    6
                        synchronizer, ``u_restart_tag``'s core reset
                        synchronizer
synchronizers           FIFO read pointer, restart tag count                   core    42
synchronizers           FIFO write pointer, ``u_reset_status_sync``            link    12
reset copies            ``core_reset_seen``, ``write_reset_seen``              core    2
reset copies            ``read_reset_seen``                                    link    1
restart tag counter     ``core_running_q``, ``count``                          link    17
branch-enable           28 activity flags, ``unacked``, ``unacked_any``,       core    39
registers               ``link_down``, ``link_down_q``
branch-enable register  ``not_empty_q``                                        link    1
follower                ``write_free_q``                                       core    5
total                                                                                  448
======================  =====================================================  ======  ======

The restart tag counter stays clocked because it must count every core
reset, whatever the rest of the link side does. The free count is clocked so
that the first flit issued after idle sees the space that the link has freed
in the meantime.

The RTL places no gate with its enable tied high in front of these
registers. The flow's OpenSTA passes no rising edge through an ICG cell whose
ENA or SE is held at 1, so the registers behind such a gate would be left
untimed. Their balance against the gated registers is made by the clock tree
stage (section 7.5.7).

7.5.4 Wake-up
~~~~~~~~~~~~~

Every path wakes from an always-clocked register, whose valid opens the next
stage's branch for the following edge, so no beat or message waits. The
table gives, for each way out of full idle, the register that takes the
event and the branches that open at each edge after it.

=====================  =======================  =============================================
event                  taken at edge 0 by       branches open at the edges that follow
=====================  =======================  =============================================
first beat after idle  ``port_valid``,          1: W1, W2, W7, W8. 2: W3 to W6
                       ``port_data``            (``stage_valid``). At the commit: R and T0
                                                to T7 (W2 flag), every bank
                                                (``write_valid``) one edge after the write lane
nack                   ``message_valid``,       1: S1, S2, T8. 2: T0 to T7
                       ``message_candidate``    (``decide_valid``). 3: A2 (``start_valid``).
                                                4: the banks (``read_issue``), held by their
                                                flags at 5 and 6. 7: B8. 8: F1 and F2
                                                (``tag_valid[4]``)
timeout                ``unacked`` of the       S1 and S2 stay open while any stream that has
                       stream                   not failed has unacknowledged packets, so the
                                                timer runs and its rewind follows the nack's
                                                path from edge 1
configuration write    ``port_valid``           1: W7, where the write takes effect. A write
or read                                         of PRESCALE or TIMEOUT opens S1 at 2 for the
                                                product. A read response opens W8 at 2
flit into the egress   ``write_gray``           link edges 1 and 2: synchronizer. 3:
FIFO                                            ``not_empty_q``. 4: L1, ``eg_valid``
=====================  =======================  =============================================

For a nack this is the replay latency table of section 2.9 unchanged, 8 core
cycles to the FIFO input. A timer counts only while its stream is active
(section 2.5), and ``unacked_any`` then holds S1 and S2 open, so the pending
rewind reaches ``pending_any`` as it does with leaf gates alone.

On the link side every gate takes its enable from link_clk registers only.
``not_empty_q`` is loaded at every link edge from the synchronized write
pointer compared with the read pointer as it will be after that edge. The
read side loads when ``not_empty_q`` is high, the read side is out of reset,
and ``eg_valid`` is low or ``eg_ready`` is high. ``eg_valid`` (ungated), the
output data register and the read pointer (behind L1) all move at that one
edge, so a word is never offered before it is loaded or offered twice.

The FIFO latency is therefore 4 link cycles: with the FIFO empty and
``eg_ready`` high, a flit written at a core_clk edge is at the egress port,
with ``eg_valid`` high, after the fourth link_clk edge that follows that core
edge (interface document, section *Egress FIFO latency*). The replay latency
to the FIFO input is unchanged, and the bound at the port is 14 cycles.

7.5.5 Reset
~~~~~~~~~~~

Each domain has reset copies: flops on the domain's clock, always clocked
and without reset, each loaded at every edge with the asserted state of one
reset synchronizer's output. A copy is therefore asserted synchronously, at
the first or second edge after its synchronizer asserts, and releases one
edge after it. ``core_reset_seen`` (in ``cholet_rtb``) copies
``u_core_reset_sync``, ``write_reset_seen`` the FIFO's write-side
synchronizer, and ``read_reset_seen`` the FIFO's read-side synchronizer. Both
FIFO synchronizers are asserted by either reset (section 4.3). Each copy
takes a synchronizer output of its own domain, so the change adds no crossing
to the table of section 4.2.

Every branch enable on core_clk ORs both core copies, and the link_clk
branch enable ORs ``read_reset_seen``. A reset thus reaches every register
even from full idle, and a link reset alone reaches the FIFO's write half,
the send engines and every core register that clears on ``link_held``.

A leaf enable is forced on only by the core reset, and only where its
registers have that reset. The gates of section 7.3 that include the reset
take ``leaf_reset`` in place of the synchronizer output, which is
``core_reset_seen`` ANDed with the asserted output of ``u_core_reset_sync``.
The term rises only once the copy is set, while the synchronizer output is
already low, and falls at the edge at which the synchronous reset ends, so the
forced window ends with the reset and no register behind a forced gate takes
an edge after it. The term can change between edges only when a reset is
asserted again in the cycle after a release, while the registers are being
reset. A leaf gate whose registers have no reset is never forced on. Forced
open during a link reset alone, such a gate would load a write lane into a
bank's waiting write buffer and the current commit into every epoch entry,
which the link reset must keep, and the egress output register would change
``eg_data``, which holds its last value in reset.

The minimum reset length follows from the structure. The copy may miss the
first edge after an asynchronous assertion, the gates pass the edge after
the copy is set, and the synchronizer holds its output low for two edges
after the port releases. A reset held for three cycles of a clock therefore
gives every register of that domain at least one edge in reset. Each reset
acts in both domains, so the gating needs three cycles of each clock for
either reset. Section 4.3 already asks four cycles of both clocks, for the
restart tag, and that rule stays the binding one.

7.5.6 Scan
~~~~~~~~~~

Every gate of both levels takes ``scan_en`` on its test enable, so every gate
passes the clock while ``scan_en`` is high and shift clocks every chain. In
capture a branch passes the clock as its terms say. The activity flags and
the reset copies are ordinary scan flops in the chains, so a pattern can open
any branch. Only the reset synchronizer flops stay out of the chains
(section 4.3).

7.5.7 Tree structure and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage report of N1 gives the structure that the branch level goes
into, at SS: core_clk's port and input buffer take 153 ps and the root buffer
reaches 205 ps. Four BUFx12 in series follow, on levels of 12, 8 and 16
buffers, and end at about 490 ps. Below them stand a level of 32 BUFx12
(about 65 ps), the 416 BUFx8 leaf buffers and the leaf gate copies (ICGx5,
about 60 ps). The registers' mean is 582.1 ps with a spread of 130.5 ps
on core_clk, and 415.8 ps on link_clk.

The branch gates take the place of the 32-buffer level. Each is sized like
the buffer it replaces (ICGx5 to ICGx8DC), so that its delay stays within
10 ps of it. Below it stand the region's leaf buffers and leaf gates as
today. The always-clocked registers are balanced to the same depth by the
clock tree stage, with delay cells of matching delay in place of the two
gates, so the gated and ungated registers track across SS, TT and FF, and
the port registers stay within 50 ps of the mean (section 7.1). Gates with
their enable tied high are not used for this, in the RTL or in the tree,
because the flow's OpenSTA passes no rising edge through an ICG cell whose
ENA or SE is held at 1 and would leave every register behind it untimed
(section 7.5.3).

The tree stage as implemented copies each branch gate whose loads span
more than 60 um, one copy for each part, and places every gate and copy
at the centre of its loads. Each branch gate's output is a tree root of
its own, and the core_clk and link_clk trees reach the gates with at most
four to a leaf buffer within 30 um. After the tree builder, a clock pin
more than 45 um from its leaf buffer gets a buffer of its own cluster.
Within each branch the ungated registers are balanced against the gated
ones by delay stages, the branches of a clock are then balanced against
its latest branch by delay stages in front of their gates, and the
ungated registers of each clock come last. An SRAM gate behind a branch
is clocked through a copy of the branch gate beside it, fed from the core
tree. On W2's placement (trials Q4 and Q6, run record Q3) this gives a
core_clk mean of about 615 ps with a spread of about 135 ps at SS, every
port register within 50 ps of its mean and a few clock pins just over
60 ps at TT. The delay stages and copies run with no traffic and raise
the idle power at the tree stage from 5.16% to 8.91% of full load (Q4),
which is within the budget but leaves the idle clock network at
1.97 mW. The link_clk mean of about 516 ps misses the 430 ps target.

Every cell of the tree is LVT: buffers, leaf and delay buffers, branch,
leaf and SRAM gates and the SRAM clock taps. On the placement of run X15
the RVT tree gave a core_clk register mean of 651.7 ps at SS after the
tree stage, and the LVT tree 537.9 ps, with link_clk at 398.2 ps and 1,662
hold buffers against 2,800 (runs X15 and X16).

No branch gate, branch copy or SRAM clock tap stands in a macro row. A
gate whose loads centre on a macro or in a channel of at most 20 um between
two macros of a row goes to the row's edge that faces the core's centre, and
the delay stages in front of it stand beside it. Over the macros M6 is the
only horizontal layer, and in run X1 a trunk net that joined a branch gate
in bank 6's channel with bank 7's delay stages was routed 243 um around the
macros for 70 um between its pins, which clocked both banks about 105 ps
late at global route. With the gates out of
the rows, run X2 read -43.9 ps of setup at SS at global route against
-187.9 ps in X1, and -59.8 ps routed (record X2).

Routing moves the tree away from the tree stage's estimate in two ways. The
leaf nets of gate copies that drive 16 to 24 clock pins over about
20 x 20 um, often on both sides of a macro channel, read under 60 ps of
slew at TT at the tree stage and up to 112 ps routed (X2, 129 pins), and
the register means below the branch gates of core_clk spread from 609 to
709 ps at SS routed. Copying the slow leaf gates and moving the branch
gates toward their clock's median with delay stages was tried on the
extracted route in the ECO stage (run X5) and on the global routes (run X6,
record X6). Two full global routes of the same netlist placed the latest
branch mean 45 ps apart, as much as the correction, so the balance on the
global routes now routes only the changed clock nets again (run X13,
record X13). It measures the register means below each branch gate, each
SRAM gate copy and each clock's ungated registers under the placement
estimate and on the global routes, and adds or removes delay stages until
every group has moved by about the same time, which keeps the skews that
the tree stage repaired against. The repair then runs in a session of its
own on the saved routes. The slow leaf gates are copied on the
extracted route by the ECO stages, which are in the flow in three rounds
(run X10, record X10): each round extracts the routed design, copies the
leaf gates whose clock pins exceed 56 ps at TT, repairs slew, setup and
hold, and routes the whole die again in detail from the guides with every
signal wire destroyed. Routing only the changed nets beside the kept wires
read 4.4 million violations in the router's first pass (runs X5 and X9,
record X9). In X10 the first round's copies took the clock pin slew at TT
from 119.1 ps on 154 pins to at most 57.2 ps.

The insertion-delay target follows from the OCV budget. At 5% OCV the launch
clock is taken 5% late and the capture clock 5% early, so each 100 ps of
insertion that two registers do not share costs about 10 ps of setup.
Registers of different regions share the tree only down to the root buffer
(205 ps in N1), so at S2's insertion of about 580 ps some 380 ps are unshared
and cost about 38 ps of the period. A branch gate in series would add one
gate delay (about 60 ps at SS) to every gated register and about 6 ps of
setup to every path between regions, and the ungated registers would need a
matching stage. A gate in place of a level adds nothing. The targets are
therefore a core_clk mean of at most 600 ps at SS and a link_clk mean of at
most 430 ps, with every port register within 50 ps of its clock's mean at
SS, TT and FF.

A branch enable has less time than a leaf enable, because the branch gate's
clock pin is about 490 ps from the port where the registers that drive its
terms are at 582 ps on average and 647 ps at the latest (N1, SS). With the
gate's setup of about 70 ps, 30 ps of uncertainty and about 35 ps of OCV,
the clock-to-output, the OR and the wire to the gate have about 700 ps. The
gate is placed beside the registers that drive most of its terms, and a term
from another region is buffered to it.

The new level does not change the leaf enables, and the worst setup path of
N1 is one of them (``u_epoch_tracker.g_stream[6].count_q`` into a gate copy's
enable, -79.0 ps routed). A leaf enable that fails setup is registered one
cycle ahead from its feeding stage, as the branch enables are.

7.5.8 Idle power budget
~~~~~~~~~~~~~~~~~~~~~~~

The limit is judged on the routed database only. Routing raised the ratio by
a factor of about 1.12 (R17 placed 21.58%, S2 routed 24.10%), so the budget
at placement is 13.4% of full load, 3.41 mW of R17's 25.449 mW at TT, and
15.0% routed. A placed result between 13.4% and 15% is not a pass.

The estimates below use unit costs from R17 at TT with placement parasitics.
A flop clocked with static data draws 1.36 µW in its own clock pin (idle
power outside the clock network, less leakage, over R17's 737 ungated flops),
and each sink that the tree clocks costs 2.13 µW of clock network (4.371 mW
over 1,313 gate copies and 737 flops). The trunk is counted as N1's 40
BUFx12 above the branch level (the 4 buffers of level 0 and the levels of
12, 8 and 16), at about 16 µW each with their wire. The gates are the 34
branch gates and about 24 delay stages that balance the always-clocked
flops, one for each 24 of them at the leaf level and a few at the branch
level, priced as gates. Behind a closed
branch nothing toggles, so the 34 regions appear only through their branch
gates. The table gives the budget by part, with the region that holds it.

=================================  =================  ============  ==========  ==========
part                               region             sinks         estimate    budget
=================================  =================  ============  ==========  ==========
ingress port and ``cpl_valid_q``   west edge          284 flops     0.99 mW     1.10 mW
ack port registers                 east edge          34 flops      0.12 mW     0.14 mW
synchronizers, reset               south corridor,    67 flops      0.23 mW     0.26 mW
synchronizers and copies           east edge
branch-enable registers and        with their         45 flops      0.16 mW     0.18 mW
follower                           regions
restart tag counter, ``eg_valid``  east edge          18 flops      0.06 mW     0.07 mW
branch gates and balancing         every region       58 cells      0.20 mW     0.25 mW
stages
trunk above the branch level       central strip      40 buffers    0.65 mW     0.75 mW
leakage                            all                              0.12 mW     0.14 mW
margin                                                                          0.52 mW
total at placement                                                  2.53 mW     3.41 mW
share of full load, placement                                       9.9%        13.4%
share of full load, routed                                          11.1%       15.0%
=================================  =================  ============  ==========  ==========

The estimates are not a measurement. The power check on the routed database
judges the total, and the split by part is to be read from the same run's
power by instance, which the check does not yet report.

The first measurement is at the tree stage. On run W2's tree-stage
database with placement parasitics, idle power is 1.405 mW of 27.242 mW at
full load (5.16%), of which 0.732 mW is clock network, against the
estimate of 2.53 mW above. The routed figure is not yet measured.

7.5.9 Verification
~~~~~~~~~~~~~~~~~~

Two kinds of assertion in the RTL check the gating in every bench run. They
are immediate assertions in clocked blocks, as the RTL's other checks, and
synthesis leaves them out.

- Closed branch: every unit checks each of its branches at every edge at
  which the branch enable and ``scan_en`` are low and the reset of the
  registers is released. Every leaf enable below the branch must then be low,
  and every register directly below it must have its next value equal to its
  present one. The registers below a branch are written as a next-value
  expression and a plain register for this check.
- Idle: with both resets released, ``in_valid``, ``ack_valid``,
  ``cpl_valid`` and ``eg_valid`` low, no unacknowledged packet of a stream
  that has not failed, and the free pointer at the committed pointer for 512
  core cycles, every branch enable must be low (``cholet_rtb``, from each
  unit's ``branch_open``). A combining window ends within 256 cycles and
  then logs its packet, so no legal work is left by then. The bench ends
  every run with an idle window of 600 core cycles after its final drain.
  This catches an enable term that stays high at idle, which changes only
  power and which the scoreboard cannot see.

The bench cannot look inside the design, because it must run unchanged on
the netlists, so the idle check is an assertion of the design rather than of
the bench. The figures that these checks and the bench use are given below.

==============================================  =============================
figure                                          value
==============================================  =============================
FIFO latency, empty FIFO, ``eg_ready`` high     4 link cycles
replay latency bound at the port                14 cycles
idle window of the idle check                   512 core cycles
branch gates                                    33 on core_clk, 1 on link_clk
always-clocked flops                            448
==============================================  =============================

The results of the runs are given in section 13.5. The document *cholet_rtb
design review*, section *Gating above the leaves*, lists the cases G1 to G23
with what covers each and what is not yet run.

8 Power grid
============

The package lands VDD and VSS on M7 feed points at a 40 µm pitch. Signals and
the grid share M1 to M7, and nothing lies above M7. The grid is built by
script in these layers.

=====  =============  =========================================================
layer  direction      use
=====  =============  =========================================================
M1     along rows     standard-cell rails
M2     along rows     rails over the M1 rails
M5     vertical       straps over the standard-cell regions and the macros
M6     horizontal     straps joining M5 to M7
M7     vertical       straps through every feed point
=====  =============  =========================================================

Each SRAM has a macro grid that joins its M4 supply pins (horizontal, on a
0.768 µm pitch) to M5 and M6. The via arrays between M6 and M7 use a cut pitch
that meets the deck's V6 spacing. The strap widths and pitches are those of
the grid script.

On the R9 core of 344.47 x 215.46 µm the 40 µm pitch gives 9 columns of 5
feed points for each net, and the grid stage of R9 placed 45 for VDD and 45
for VSS. The feed points are listed as the sign-off power sources.

The static drop is at most 3% per rail, which is 21 mV at the typical corner
(0.70 V). For the analysis each fakeram_256x128 draws 3.0 mW and each
fakeram_256x64 1.8 mW, both estimates at 1 GHz, so the macros draw
16 x 3.0 + 4 x 1.8 = 55.2 mW. With the full-load standard-cell power of
21.2 mW (section 7.4, an estimate without the clock tree) the block draws
about 76.4 mW, 109 mA at 0.70 V, or 2.4 mA a feed point if it spreads evenly.

The sign-off command's ir check on the routed design of N1 gives 2.03% on
VDD and 1.98% on VSS, at 92.4 mW with the workload's activity (record
*Static IR drop, run N1*, made by ``make ir-report``).

9 Technology
============

The requirements drop M8, M9 and their vias. A script run by make derives
the platform from the installed ASAP7 kit into the build folder. It removes
M8, M9, V7 and V8, with the vias and via rules that name them, from the
technology LEF, the routing setup and the extraction rules, and changes
nothing else. The kit's DRC and LVS decks are used unmodified.

The table gives what is removed from the technology LEF.

==============  =====================================
kind            removed
==============  =====================================
layers          V7, M8, V8, M9
vias            VIA78, VIA89, VIA9Pad
via rules       M8_M7, M9_M8, Pad_M9
==============  =====================================

The routing setup loses its M8 and M9 tracks and the V7 and V8 via
resistances, and the extraction rules lose their metal 8 and 9 tables. The
layers that the kit ships above M9 (V9 and Pad) stay as shipped. OpenROAD
numbers the routing layers in order, so after the trim Pad is its eighth
routing layer and V9 the cut between M7 and Pad. No via or via rule reaches
Pad, the routing layers end at M7, and the flow draws nothing on V9 or Pad.

The extraction rules keep Pad's tables under metal 10, while OpenRCX indexes
its rules by routing level. With the trimmed rules as they are, parasitic
extraction in the flow stops with a crash, and with the kit's own rules it
runs on the same database. The derived platform keeps the strict removal.
The flow extracts with the kit's own rules and the platform's via
resistances, as sign-off does. A run-time copy of the trimmed rules with its
levels renumbered, which the flow read before run V1, gave M5 wires up to
twice the kit rules' capacitance, and the final stage of V1 read -144.9 ps
of setup at SS where sign-off read -64.4 ps on the same database (run
record E3).

The routing layers that remain are listed below with their kit pitches.

=====  ==========  ======
layer  direction   pitch
=====  ==========  ======
M1     vertical    36 nm
M2     horizontal  36 nm
M3     vertical    36 nm
M4     horizontal  48 nm
M5     vertical    48 nm
M6     horizontal  64 nm
M7     vertical    64 nm
=====  ==========  ======

RVT is the primary threshold (flops, clock buffers, taps), LVT is used for
the rest, and SLVT for at most 32% of the cells.

The sign-off configuration (``signoff/cholet_rtb.toml``) names no
``[platform]``, so the sign-off command reads the kit's own technology LEF,
with M1 to M9, while the flow routes on the trimmed platform with M1 to M7.
This is deliberate. The trim removes layers and changes nothing else, so
every rule of M1 to M7 is the kit's, and the kit's technology judges the
routing exactly as the trimmed one would. The trimmed platform has a check
of its own, the platform self-test (``make platform`` and its bad-input
test), which finds no M8, M9, V7 or V8 left and every other line as
shipped. That nothing lies above M7 is confirmed by the sign-off command's
routing check (``[routing]`` top layer M7 for signals and supply) and by
``make gds-layers`` on the GDS. Naming the trimmed platform in the
configuration would add nothing to these checks.

10 Sizing
=========

The size is counted as sign-off's placed_cells figure (standard cells with
buffers and the clock tree, without taps, fill and decap), plus the 20
macros. STREAMS moves it most, and the flit rate does not depend on it. The
requirements estimate about 50,000 instances and accept STREAMS from 8 to 24
once trial synthesis has been seen. The plan set STREAMS = 16 and costed a
stream at about 1,400 placed cells.

The estimate is corrected to about 77,000 placed cells and 20 macros at
STREAMS = 8. No STREAMS value from 8 to 24 comes down to 50,000, and
STREAMS = 8, the smallest, routes to 76,836 placed cells in S2 and 77,767
in N1. The derivation follows.

The count is close to F + k x STREAMS, where k is the cost of one stream (its
combining slot, epoch table, replay context and timer) and F the part that
does not depend on STREAMS. In a generic synthesis of the present RTL
(Yosys, no cell library) k is about 4,200 cells and 760 flops, already three
times the plan's 1,400 placed cells, and F is about 35,000 cells. Per stream the epoch tracker
costs most (8 entries of 40 bits, the retirement and closing logic, and its
share of the table copy for the rewind lookup), then the replay context with
its 25-bit timer, then the combining slot.

The measured counts are given below. Synthesis is ORFS with RVT, LVT and SLVT
cells, and placement is the project's own flow up to placed timing.

=================================  ========  ======  ===============  ==========
stage                              STREAMS   run     standard cells   flops
=================================  ========  ======  ===============  ==========
ASAP7 synthesis                    16        R4      117,473          23,863
placement                          16        R5      121,888          .
ASAP7 synthesis                    8         R9      86,853           18,858
placement                          8         R9      86,263           .
placement with setup repair        8         R10     86,263           .
ASAP7 synthesis, frozen RTL        8         R12     73,109           19,136
placement with setup repair        8         R12     73,568           .
routed                             8         S2      76,836           .
ASAP7 synthesis                    8         N1      71,550           19,136
clock tree and hold repair         8         N1      77,340           .
routed                             8         N1      77,767           .
=================================  ========  ======  ===============  ==========

The runs at 16 and at 8 streams used different revisions of the RTL (the
rewind path was restructured in between), so their difference is not a
clean per-stream cost. The generic slope is the better figure for that.

STREAMS was set from the placement at 16 streams. With F alone at about
35,000 generic cells and each stream adding about 4,200, every value from 8
to 24 lies above 50,000, and 8 comes nearest. STREAMS = 8 is therefore the
default of the parameter of ``cholet_rtb`` and of every unit, so the
testbench, synthesis and the flow all build the same design.

The placed count at STREAMS = 8 of the frozen RTL, 73,568 (R12), is about
1.5 times the estimate of about 50,000. From R10 to R12 the leaf gates on the
table entries, slot words and idle registers replaced their load-enable
multiplexers and took 12,700 cells off. The cause is the part that does not depend on
STREAMS, which came to about 35,000 generic cells alone. Most of it is the
data path: the payload log's write buffers, read registers and bank
multiplexer, and the egress FIFO's 16 x 264 entries with their 16:1 read
multiplexer. Synthesized alone, the payload log has 13,322 generic cells and
the egress FIFO 12,473. These registers follow from the 256-bit flit, the
eight banks of the payload log and the 16-entry FIFO, and do not shrink with
fewer streams. The area is nearer the plan than the count. R9 has 11,905 µm² of standard cells against the plan's
10,800 µm², so its cells average 0.14 µm² against the 0.22 µm² that the plan
assumed.

DR7 asks for the count after a trial placement with clock tree and hold
repair. From synthesis to the routed design N1 adds 6,217 cells. Placement
adds 2,593 (2,133 of them buffers of the fanout cap), scan stitching 28,
the clock gate copies 1,372, the tree 584, setup repair 24, hold repair
1,189 and the repair at global route 427.

The table below divides X12's synthesized netlist (the RTL of commit
5c3a6ff at STREAMS = 8) by unit. The netlist is flat, so a cell is counted in the unit
named at the start of its instance name, or else of the net that it drives.
ABC's gates and buffers carry neither, and each is counted in the unit of
the nearest named cell in its fanout. The logic column holds every cell
that is neither a flop nor a clock gate, buffers and inverters included.
The table is generated by ``flow/scripts/unit_cells.py`` from
``1_2_yosys.v``.

.. include:: unit_cells.inc

Four units hold three quarters of the cells. The payload log (its write
buffers, read registers and bank multiplexer) and the egress FIFO (16
entries of 264 bits with their 16:1 read multiplexer) do not depend on
STREAMS, and take 42% together. The epoch tracker and the replay scheduler,
which hold the per-stream tables, timers and contexts, take 33%. At
STREAMS = 8 the part that depends on STREAMS is therefore about a third of
the block, and each further stream adds more than the plan's 1,400 cells,
so no larger STREAMS can bring the count nearer 50,000.

11 Verification
===============

11.1 Plan
---------

The top-level testbench is self-checking and is written from the interface
document, not from the RTL. Its scoreboard is a SystemVerilog reference
model, which predicts what the receiver executes: for each stream, the
operations delivered once and in order, the epochs, the replay starting
points, the credits, the completions and the DROPPED_ACKS count. Where timing
is free (interleaving across streams, window expiry against other streams),
the bench checks properties rather than a cycle trace.

11.2 Bench runs
---------------

The bench has at most 12 runs, all within 40 seconds together. Replay runs
print ``FIGURE replay_latency_cycles``, measured at the port less the FIFO
latency.

The workload run holds both clocks at 1.000 ns. It sends 8-beat puts on six
streams and measures 12,000 cycles of them, which give the activity for
full-load power (``load_start_ns`` to ``load_end_ns``). After a drain comes
an idle window of 2,000 cycles (``idle_start_ns`` to ``idle_end_ns``), and
then the throughput phases given below. Each phase has its own traffic, with
the acks returned 20 to 40 cycles after the packet, and measures 4,000
cycles after 600 cycles of settling, before a drain. It prints ``FIGURE
throughput_NAME_pct``, 100 times the lesser of the beats taken at the ingress
and the flits sent at the egress per core cycle. A combined flit counts once
for each of its elements, so that the two rates compare. ``throughput_pct``
is the least of these figures and of the 8-beat window's
(``throughput_workload_pct``), and the run fails when it is below 99.9. The
phases come after the idle window, so that the power windows keep their
place and the power runs, which stop at the end of their window, do not
simulate them.

=================================  ==============================================
phase                              traffic
=================================  ==============================================
``len1`` to ``len8``               puts of one length, back to back on stream 1
``alt1_8`` to ``alt4_5``           puts of 1 and 8, 2 and 7, 3 and 6 or 4 and 5
                                   beats in turn, each on the next stream
``alt3_6_held``                    400 puts of 3 and 6 beats in turn over the
                                   streams from a quiet block, with the egress
                                   held for the first 24 to 31 cycles, one run
                                   for each hold
``mixed``                          puts of 1 to 8 beats, gets of 1 or 2, atomics
                                   of 1 to 4 and ordered puts of 1 to 8, each on
                                   the next stream
``small``                          small puts, each on the next stream, one
                                   destination per stream, WINDOW 8
``small_ordered``                  the same with ``ordered`` set
``small_scattered``                the same without ``ordered``, to 800
                                   destinations per stream
``small_long``                     a small put of stream s, an 8-beat put of
                                   s + 1 and an 8-beat put of s, then the same
                                   from s + 1, over the streams in turn,
                                   WINDOW 8
``small_mixed``                    40% small puts, the rest puts, gets and
                                   atomics of 1 to 8 beats, on random streams
                                   to destinations 0 to 3, WINDOW 8
=================================  ==============================================

The ``alt3_6_held`` phase measures the beats taken from the first beat to the
last of each run and gives the least of its eight rates. The hold makes the
reads trail the writes, and the eight holds place the reads in every bank
relative to the head flit writes, which come after each packet's last beat.

The table gives the runs and what each covers.

======================  =====================================================
run                     covers
======================  =====================================================
+test=workload          8-beat puts on six streams with the link always
                        ready for full-load power, an idle window for idle
                        power, then the throughput phases and
                        ``throughput_pct``
+test=four_streams      four unfenced streams with a 200-cycle ack latency,
                        epochs closed by their distance from the write
                        position, throughput
+test=combine           combining under several windows, fences, a single
                        unfenced put, implicit epoch closure past two turns
                        of the log, 128 packets in one epoch, credits over
                        several turns
+test=core_reset        core reset alone in mid-traffic and in mid-transfer,
                        with acks in flight and ``cpl_ready`` held low, a
                        late restart ack, a reset while a completion word
                        waits, a reset of exactly 4 cycles from full idle
                        with and without flits held in the FIFO, a restart
                        ack with the stream's first data packet accepted
                        from 8 cycles before to 4 after it, which leaves
                        before the stream's next packet
+test=link_reset        link reset alone in mid-traffic with a flit held at
                        the reset, a transfer in the first cycle after it, a
                        link reset during a replay, a reset of exactly 4
                        cycles from full idle with and without flits held in
                        the FIFO
+test=nack              nacks across the stream's own packet, a nack over
                        several closed epochs, back-to-back nacks, corrupted
                        packets, ``replay_latency_cycles``, a first flit
                        after full idle with ``eg_ready`` high and low,
                        single flits across the FIFO latency, nacks after
                        full idle and after the link drained a full FIFO,
                        two nacks of one stream 1 to 8 cycles apart into the
                        same and the next epoch, each within the replay
                        latency, then a nack whose lookup misses a
                        committing packet with a nack or restart ack of
                        another stream 1 to 4 cycles later, and a 1-beat
                        put of stream 2 taken at edge t with a nack of
                        stream 2 at sequence q - 1 (q its acknowledged
                        sequence) at t + 1 and a nack of stream 5's one
                        outstanding packet at t + 3, and the same at t + 2
                        and t + 4, every replay within the replay latency,
                        then a nack of stream 3 at edge c while 48 flits
                        of other streams hold the egress FIFO full, an ack
                        of all its packets at c + 1 to c + 8 and
                        ``eg_ready`` rising 10 or 30 cycles after the ack,
                        with no replay and the stream's next packet sent
                        once, then an ack of each packet of an 8-packet
                        replay 1 to 20 cycles after its nack, at every
                        load edge of the kept engine, under the rule of
                        interface 5.3
+test=long_replay       a long replay with new records of its stream, the
                        other streams meanwhile, more than a turn of the
                        record log after a replay, replay ends beside other
                        replays, a sweep beside two lone walks that start
                        ahead of it (at most two cycles a record, plus 60),
                        model cases C4 and C5, then replays ended by an ack
                        of the stream's last packet, among them four
                        unacknowledged 8-beat packets of stream 3 nacked at
                        edge c with the ack at c + 12 to c + 16 and a 1-beat
                        put of the stream taken 2 cycles before to 2 cycles
                        after the ack
+test=silent            a destination that never acknowledges, the failed
                        stream, its space returned, its requests dropped, a
                        stream that fails while the rest idles
+test=registers         every register, dropped requests and acks, every
                        error code, stream disables, window and timer
                        changes, a configuration read every microsecond, a
                        write, a read, a dropped restart ack and an ack
                        that frees space, each after full idle
+test=timeout           timeouts racing acks, lost acks, back-to-back nacks,
                        ``eg_ready`` and ``cpl_ready`` back-pressure, the
                        timeout and full replay of a stream with exactly
                        four packets outstanding and every ack lost, a
                        TIMEOUT written at full idle and the timeout of a
                        packet whose ack never comes, an ack registered two
                        cycles after a TIMEOUT write, whose timeout must
                        follow the new value, a nack taken in the cycles
                        before its stream's timer expires, within the
                        replay latency, and a timer expiry from 3 cycles
                        before to 5 after a nack that does not advance,
                        with one or two starts of the epoch's first packet
                        (interface 5.7)
+test=stress +seed=1    every kind of traffic at once, with a reset chosen
                        by the seed, link_clk period 0.93 times core_clk's
+test=stress +seed=2    the same with link_clk period 1.37 times core_clk's
======================  =====================================================

Full idle in these runs is 250 core cycles in which no port carries a
transfer or offers one (``FULL_IDLE_CYCLES``), with both clocks running, so
that every gated clock of section 7.5 can close. The first flit after full
idle must be on ``eg_data`` at the edge at which ``eg_valid`` rises, be taken
exactly once, and leave no later than a put behind a run of 40 others. The
bench reads the FIFO latency from one constant of the reference model
(``FIFO_LATENCY``), which the change of section 7.5.4 sets to 4. These
phases pass on the leaf-gated RTL (run record B2) and on the gated RTL (run
record B3), where the first flit after full idle leaves 15.37 core cycles
after ingress, as on a busy block, and a nack after full idle replays in 8
cycles.

Three cases of ``+test=long_replay`` can also be run alone: ``+test=replay_end``
(a stream acknowledged while a long rewind of another stream holds its walk
back, with every flit's ``eg_replay`` checked from then on),
``+test=freed_under_walk`` (C4) and ``+test=rewind_full_log`` (C5). The
cases of section 13.9 run alone as ``+test=ack_end`` (from
``+test=long_replay``, with the replays ended by an ack), ``+test=rewind_miss``
(``+test=nack``), ``+test=link_end`` (``+test=link_reset``) and
``+test=restart_end`` (``+test=core_reset``), and the full FIFO cases of
``+test=nack`` run alone as ``+test=full_fifo``. A registered run stops at its
first miss, so single cases also run alone, to show which of them fail on an
RTL with several faults: ``+test=release_ack`` and ``+test=reset_after_ack``
(``+test=link_reset``), ``+test=finds_nothing``, ``+test=beside_commit``,
``+test=repeat_nack`` and ``+test=second_nack`` (``+test=nack``),
``+test=lone_read`` and ``+test=ack_commit`` (``+test=long_replay``),
``+test=nack_expiry``, ``+test=expiry`` and ``+test=timeout_commit``
(``+test=timeout``), and ``+test=combine_rates`` (``+test=combine``). The
sign-off command takes at most 12 runs, so none of these is registered on its
own.

An ack or nack taken during a replay leaves out each packet that it covers,
unless the packet's first flit is read within 2 core cycles of the message
(interface document, section 5.3). The read comes 5 cycles ahead of the FIFO
write (section 2.8), so the reference model fails a replayed packet whose
first flit reaches the FIFO 8 or more cycles after a message that covers it.
It bounds the FIFO write from the port in two ways. A flit taken after 17
others (16 FIFO entries and the output register) that were taken after a
time cannot have been in the FIFO at that time, and with ``eg_ready`` high
since before the message a flit waits in the FIFO no longer than the flits
that left just before it. A message counts from the stream's latest rewind,
which for a link reset is up to 300 cycles after the release, and only while
the stream's timer cannot have expired. A nack may then have no replay when a
later ack or nack covers every packet sent, within 2 cycles of the nack or
while the FIFO may be full, and its replay may start past the packets that
such a message covers. The replay latency still applies to every replay that
sends a packet that was sent before.

The replays ended by an ack take their nack, ack and put at set core edges,
and the bench checks each edge. No acknowledged packet may be sent again
whose first flit reaches the FIFO more than 7 cycles after the ack was
taken, and with the ack and the put at c + 14 the replay, which is reading
its second packet, sends its first two packets alone. At every offset the
replayed packets follow in sequence without a gap, and the new packet
leaves once, after the replay's last one.

The bench figures are given below, from ``make function THREADS=8`` on the
RTL of this commit at STREAMS = 8 (run records F8 and F9). Every run with a
replay prints its worst replay latency, and the table gives the worst over
all runs. A run that stops at a failure still prints its worst replay
latency.

==================================  ===========  ========
figure                              target       measured
==================================  ===========  ========
throughput_workload_pct             >= 99.9      100.0
throughput_four_streams_pct         >= 99.9      100.0
throughput_pct, least phase         >= 99.9      100.0
replay_latency_cycles, worst        <= 10        8
==================================  ===========  ========

The bench measures the replay latency at the port, rounds it up to whole
core cycles and takes off the FIFO latency, and its figure equals the stage
count of section 2.9. The figures are those of run record F10, in which
all twelve runs pass.

The bench's receiver returns the restart tag of each restart packet
(section 2.10) in its restart ack, and ``+test=core_reset`` holds model
counterexample C1: a restart packet held in the link across a second core
reset and delivered after it while the new one is lost.

11.3 Protocol models
--------------------

The replay, fence and restart rules are model-checked in Murphi, and ``make
model`` runs the models outside CI. The message model holds one transmitter
and its receiver, with 2 streams, 2 epochs and a lossy link in each
direction. The pipeline model holds the block's tables cycle by cycle, with
the retirement loop, the acknowledgement bypass, the record walker, the
replay ends, the free pointers, the new-record queue and two payload banks
with their write buffers. Their contents, sizes, results and what each leaves
out are given in the document *cholet_rtb protocol model checking*. On the
rules of section 13.10 the message model passes with 7,152,620 states, the
pipeline model with 3,906,500, its progress run with 636,648 and its run in
which one cycle takes a new packet and an ack message with 1,225,208. The
pipeline model checks that a rewind lookup that finds nothing leaves every
packet acknowledged, and that no packet starts to issue once an ack taken
after its rewind and covering it has been applied.

The models found the cases below. Each was decided as the table says, and the
rule stands in the section named.

=====  =========================================  ==============================
case   found                                      decision
=====  =========================================  ==============================
C1     a restart packet sent before a core        restart tag in every restart
       reset reaches the receiver after it, and   packet and its restart ack,
       its restart ack is taken as the answer to  kept as a count of core
       the new restart packet, so a packet of     resets on link_clk (section
       the new sequence space runs in the old     2.10). It replaces the rule
       one or is never executed                   that the link layer discard
                                                  acks in flight at the reset.
C4     a record freed under another stream's      the free hold covers every
       walk, which still has to pass over it      walk and read of every stream
                                                  (section 3.3)
C5     with the log full the walker stands at     wrap bit on record pointers,
       the write pointer index at once and the    walk positions and replay
       replay ends without sending anything       ends (sections 2.5, 2.6)
C6     a stale replay end skips an idle           the free pointer reaching a
       stream's new packets once the log has      replay end clears it
       turned past it                             (section 2.6)
C10    a rewind repeated after its lookup missed  the lookup also answers from
       a committing packet waits behind a nack    the packet committing at the
       or restart ack of another stream           table copy edge, and the
       registered two cycles after its nack, so   rewind candidate's stream
       its first flit reaches the FIFO 12 or 13   does not commit in its
       cycles after the nack                      decision cycle, so no rewind
                                                  is repeated (sections 2.3 to
                                                  2.5)
=====  =========================================  ==============================

C1 and C10 changed the RTL, and C1 the interface as well. C4 to C6 were
already the rules of the RTL, and the models show what breaks without them.
The models also confirm the fixes of the design review: without the implicit
epoch close the message model deadlocks (DR1), without the acknowledgement
bypass the rewind picks an acknowledged epoch (DR8), and a walker that stops
at the write pointer of the rewind loses a packet logged during the replay
(DR4). Without the leave-out of section 2.5 an acknowledged packet is sent
again after the ack that covers it. Each counterexample becomes a bench case
(document *cholet_rtb design review*).

11.4 Own scripts
----------------

The project's own scripts cover what the sign-off command does not measure.
The table lists them.

=========================================  ===================================
check                                      target
=========================================  ===================================
scan shift through every chain             16 chains shift a pattern intact
four-state reset simulation (Icarus)       no control output unknown after
                                           reset
idle and full-load power ratio             at most 15%
SLVT share                                 at most 32% of the cells
utilization at the first placement         52%
port-register skew and insertion delay     within 50 ps of the mean at SS,
                                           TT and FF
floorplan and scan check (in CI)           outline, keep-outs, pin sides,
                                           macro orientation, chains,
                                           routing layers
hand-off views against the flat block      interface slack within the
                                           tolerance of section 12.1, pins
                                           equal to the RTL ports
=========================================  ===================================

12 Integration notes
====================

The NIC places four cholet_rtb blocks, one per port. Each block is flat and
is handed over as GDS, a LEF abstract, Liberty models at SS, TT and FF, the
netlist, SPEF and the SDC of each mode, built by ``make views``. Pins,
clocks, resets, port budgets, scan, power feed and the placement of the
four copies are given in the document *cholet_rtb integration datasheet*,
with the requirements on the transmit engine and the link layer. The
static drop limit of 3% per rail is shared with the NIC top, because their
drops add.

12.1 Hand-off views
-------------------

``make views`` writes the views into ``build/views`` from the final
database. The abstract and the three timing models are also committed under
``views/``, and the sign-off command's rebuilt check compares them with the
ones just built. The table lists the views.

=============  ===============================  ==============================
view           file                             source
=============  ===============================  ==============================
layout         cholet_rtb.gds                   the flow's GDS, streamed with
                                                the platform's layer map
abstract       cholet_rtb.lef                   write_abstract_lef
timing models  cholet_rtb_SS.lib, _TT, _FF      write_timing_model, one
                                                session for each corner
early models   cholet_rtb_SS_early.lib, _TT,    the same session, output arcs
               _FF                              moved to the earliest path
netlist        cholet_rtb.v                     the final netlist
parasitics     cholet_rtb_SS.spef, _TT, _FF     the one extraction of the
                                                flow, as ASAP7 has one rule
                                                set
constraints    cholet_rtb_func.sdc, _shift.sdc  each mode as the timer wrote
                                                it, with all three corners
                                                loaded
=============  ===============================  ==============================

The abstract is 341.28 x 214.11 µm with the pins of section 6.5, VDD and
VSS on the M7 straps, and M1 to M7 obstructed over the whole outline.

Each timing model is written from the functional constraints without
``set_driving_cell`` and ``set_load``, because the top drives and loads the
pins itself, and a driver or load in the model would be counted twice.
write_timing_model sets every derate aside, so the 5% derates (10% on the
SRAMs) are folded into the delays before the model is written, as annotated
delays. An output buffer timed into the 10 fF load would keep that delay,
and the model's load table would add the top's load a second time (29 ps on
the in_ready and eg_valid arcs at SS in the views of run V1). The model's
second line states the early and late clock arrival at the register nearest
the mean, counted from the block's clock pin. The top's outside registers
are balanced to that arrival (late for setup, early for hold), and the port
budgets count from them.

write_timing_model gives each output one clock-to-output arc, from the
latest path with late delays. A top that took it for hold too would read the
output hold of run V1 up to 316.9 ps better than flat timing at SS (in_ready)
and 44.8 ps better at FF (cpl\_ outputs). Each session therefore also writes
an early model, in which every clock-to-output arc is moved by the earliest
arrival with early delays less the latest with late delays. The top reads
the early model for min analysis (``read_liberty -min``) and the other for
max analysis. The input setup and hold arcs are the same in both.

The view check places the block through its LEF and models in a top of one
instance, with the drivers, loads and budgets of section 5, and times it at
SS and FF. The worst setup and hold slack of each interface's inputs, and
apart of its outputs, must lie within 20 ps of the flat block's, timed from
its netlist, SPEF and functional constraints. The tolerance covers the
models' pin checks, which are taken at zero input transition while the flat
block sees its drivers' transition (up to 16 ps apart on the database of
run N1, 10.4 ps on that of V1). The LEF pins must equal the RTL ports, on
the sides and layers of sections 5 and 6.5.

13 Changes after the RTL freeze
===============================

Sections 13.1 to 13.3 are made for a line of a timing report and leave the
behaviour at the ports cycle for cycle as it was. Section 13.4 is made for a
failing bench run and changes when a replay ends. Section 13.5 is made for
the idle power of release 1.0 and adds one link cycle to the egress FIFO
latency. Section 13.6 is made for failing bench cases and changes which
flits of a rewound stream enter the egress FIFO. Section 13.7 is made for
the throughput requirement and changes when a payload bank takes a write.
Section 13.8 is made for the ingress rate of small puts and replaces the
flush choice of 13.2. Section 13.9 is made for bench cases written from the
interface's replay and ordering rules, and changes when a replay ends and
what a rewind without a walk leaves behind. Section 13.10 is made for two
faults of the replay end and the replay latency, and changes which
acknowledged packets a replay leaves out and when a rewind's stream may
commit. Section 13.11 is made for the ingress rate of small puts among
longer requests and changes when a closed packet takes its flit. Section
13.12 is made for the same ingress rate with random requests and gives the
combiner two write lanes and a second head register. Section 13.13 is made
for the timing reports of runs X15 and X16 and, like 13.1 to 13.3, leaves
the behaviour at the ports cycle for cycle as it was. The
figures of 13.1 to 13.3 are in run record T2
(``runs/t02_gate_enable_setup.rst``).

13.1 Epoch table gate enables
-----------------------------

Reason: the final timing report of run N1 at SS (``final_timing.rpt``)
starts with -79.0 ps at the enable of
``u_epoch_tracker.g_stream[5].g_entry_gate[4].u_last_gate``, launched by
``g_stream[6].count_q[0]``. Of the 30 worst core_clk paths, 10 end at the
enables of the tracker's entry and state gates, 8 to 15 cells deep. Each
enable held the whole commit decision (epoch full and open flags, bank write
ready, the stream select) and the tail as head plus count, and a gate's
enable is due about one leaf insertion delay ahead of its registers' data.

Change: the combiner registers ``commit_soon``, one bit per stream, which is
set for the next cycle when the stream's slot is due, its beat is staged or
arrives at the stage, a closed packet of it waits (section 13.8), its
request is in assembly, or the restart counter points at it or at the
stream before it. It may name streams that then do not commit, but never
misses one that does. The tracker keeps the tail as a one-hot register
(``tail_select``) next to head and count. Its gates are enabled as the table
gives.

=====================  ==========================================  ==============================
gate                   enable                                      write condition in the flops
=====================  ==========================================  ==============================
entry first pointers   commit_soon, tail entry, table not full     none
entry last sequence    commit_soon, newest entry (before the       none, loads ``assigned``
                       tail)
open epoch pointers    commit_soon                                 commit of a new epoch
stream state           commit_soon, ack, failure, retirement,      head_covered only: an event
                       idle close, reset                           of the stream
=====================  ==========================================  ==============================

An extra load of the first pointers lands on the entry at the tail, which
lies outside the table unless it is full, so it is never read. The newest
entry's last sequence always equals the stream's last assigned sequence, so
the table reads it from ``assigned``, and the entry's own register takes a
copy of ``assigned`` in every enabled cycle. The copy stops changing when a
new epoch opens behind the entry, which is a cycle with the gate enabled, so
an extra load only repeats the value. This costs a multiplexer on the read
side of each of the 1,024 last-sequence registers, from registers alone. The
open epoch's pointers are read in every cycle, so their 168 flops hold by
their write condition. Assertions in ``rtb_epoch_tracker`` check in every
bench run that each write of an entry, of the open epoch's pointers and of
the stream state falls in a cycle with its gate enabled, that an extra
first-pointer load falls outside the table, and that ``tail_select`` equals
head plus count.

13.2 Combiner flush choice
--------------------------

Reason: in the same report the flush registers (``u_combiner.flush_payload``
and its fields) follow with -71.7 ps from ``u_combiner.write_valid``, 18 to 19
cells deep, and 13 of the 30 worst paths end there. The commit decision
removed the flushing slot from the candidates, and the lowest remaining slot
then selected 207 bits from the eight slots.

Change: the next choice is either the present one, whose contents the flush
registers already hold, or the lowest due slot other than the present one.
That slot's contents are selected from registers alone, and the commit only
decides whether they are loaded (``flush_take``). The flush gate is enabled
when such a slot exists. An assertion in ``rtb_combiner`` checked that the
slot loaded, or the one held, is the slot that the former choice picks.
Section 13.8 replaced this choice with the closed packet entries.

13.3 Write bus select
---------------------

Reason: 3 of the 30 paths end at ``u_combiner.write_data`` (-67.3 ps, 14 cells
deep), where ``commit_ok`` chose between the packet header and a body beat.

Change: within a cycle with the write gate open, ``commit_ok`` equals
``commit_want``, because a body beat is written only while no commit is
wanted. The select uses ``commit_want``, which is formed from registers, and
an assertion checks the equality in every cycle.

13.4 Replay end
---------------

Reason: the bench runs ``+test=replay_end`` and ``+test=long_replay``
failed on the frozen RTL. A packet logged after its stream was acknowledged
and its space returned left with ``eg_replay`` set, when another stream's
long rewind slowed the stream's walk (run record F3,
``runs/f1_replay_end_rule.rst``). The table gives the change.

======  =================================  ====================================  ==============================
change  RTL                                what changed                          reason
======  =================================  ====================================  ==============================
F3      ``rtb_replay_scheduler.sv``        a replay also ends once its stream's  ``+test=replay_end`` and
                                           last assigned sequence is             ``+test=long_replay`` failed:
                                           acknowledged (section 2.5)            a packet logged after its
                                                                                 stream was acknowledged and
                                                                                 its space returned left with
                                                                                 ``eg_replay`` set
======  =================================  ====================================  ==============================

The run record of F3 gives the failing lines and the figures after the
change. The protocol models hold the new end condition (section 11.3).

13.5 Gating above the leaves
----------------------------

Reason: the power check of release 1.0's run V1 (``make power-check`` on the
final netlist, TT) read the idle power at 23.03% of full load against the
limit of 15%, with 82.8% of the idle power in the clock network.

Change: the two-level gating of section 7.5 is in the RTL. Every unit holds
the branch gates of its regions, their activity flags and the checks of
section 7.5.9. The reset copies and ``leaf_reset`` come from ``cholet_rtb``
and ``u_egress_fifo``. The egress read side loads from the registered
``not_empty_q``, so the FIFO latency is 4 link cycles in place of 3 and the
replay latency bound at the port is 14 cycles in place of 13. The plan was
changed where the RTL showed it wrong or incomplete, as the table gives.

=========================================  =============================================  ================================
plan                                       RTL                                            reason
=========================================  =============================================  ================================
flag loaded from the region's next state,  flag loaded from the present work indicator    one definition, and the one
or from the present state ORed with the    ORed with the enable's other terms             that needs no next-state logic
other terms                                                                               in the flag (design review G14)
W2 flag without ``request_active``         ``request_active`` sets the W2 flag            ``commit_soon`` stays set while
                                                                                          a request waits for its next
                                                                                          beat, and it opens the leaf
                                                                                          gates of T0 to T7
S flag without ``dropped_q`` and           both set the S flag                            ``dropped_q`` falls one edge
``pending_any``                                                                           after it is set (G14), and
                                                                                          ``pending_any`` is read by T8
A2 term ``setup_valid``                    ``start_valid``, and ``link_held`` for the     a start request without a found
                                           two link terms                                 epoch changes nothing in A2
walker request fields and reads in flight  loaded only with a request or a read           they followed other regions at
loaded at every edge                                                                      every edge, and changed below a
                                                                                          closed S branch
leaf gates forced by ``core_reset_seen``   forced by ``core_reset_seen`` ANDed with the   the forced window ends with the
                                           asserted synchronizer output                   synchronous reset (G16)
always-clocked registers behind            always-clocked registers on the bare clock     OpenSTA passes no rising edge
enable-tied gates                                                                         through an ICG cell with ENA or
                                                                                          SE held at 1 (section 7.5.3)
``absolute_sent`` beside ``cpl_valid_q``   ``absolute_sent`` behind W8, ``cpl_valid_q``   only the handshake register is
                                           always clocked                                 always clocked
=========================================  =============================================  ================================

The RTL was run as given below. The output folders lie under the build
folder's ``signoff`` folder, and synthesis is ``make synth``.

========================================  =============================================  ====================
run                                       result                                         output
========================================  =============================================  ====================
bench, coverage and mutants               12 of 12 runs pass; lines 99.31%, branches     ``function``
                                          97.88%; mutants 28 of 30, and 19 of 20 in
                                          control logic
bench, coverage and mutants with the      12 of 12 runs, 16 of 16 items; every phase     ``function``
phases from full idle (run record B3)     from full idle passes; lines 99.31% (1,588
                                          of 1,599), branches 97.88% (461 of 471);
                                          mutants 28 of 30, and 19 of 20 in control
                                          logic, with the same three survivors; worst
                                          replay latency 9 cycles
closed-branch check, ``read_issue``       fails all 12 runs at the assertion of          ``fail_branch_term``
taken out of the bank branch enable       ``rtb_payload_bank``, at the first read
                                          (27 ns)
idle check, S enable on every             fails ``+test=silent`` at the idle assertion   ``fail_idle_check``
stream's ``unacked``                      of ``cholet_rtb``, the other 11 runs pass
idle check, F1 and F2 enables tied        fails all 12 runs at the idle assertion        ``mutant10``
high (survivor 10 of the first mutant
run)
synthesis (ORFS, Yosys ``read_slang``)    76,215 standard cells and 20 macros, against   ``synth``
                                          75,747 in V1; 19,243 flops, 339 clock gates
                                          (305 leaf, 34 branch)
size                                      passes, synth_cells 76,215                     ``logic``
early run on the synthesized netlist      sdc, constrained and exceptions pass           ``early_synth``
gate-level simulation, synthesized        all 12 runs pass from three random starts      ``gatesim``
netlist                                   and from all ones; the final netlist part
                                          fails, as no final database exists
crossings, on a database read from the    passes, 8 of 8, the FIFO words qualified       ``logic_netlist``
synthesized netlist alone                 through the registered ``not_empty_q``
structure, on the same database           fails on the scan ports and the lockup         ``logic_netlist``
                                          latch, which come in with scan insertion;
                                          its other 4 items pass
four-state reset script                   passes, with no assertion message; its         ``reset``
                                          self-test fails as it must; the same again     (build folder)
                                          on the RTL of run record B3
bench, coverage and mutants with the      12 of 12 runs, 16 of 16 items; lines 99.31%,   ``mut``
phases for survivors 5 and 100 (run       branches 97.88%; mutants 28 of 30, and 20 of
record B4)                                20 in control logic; survivors 10 and 12
========================================  =============================================  ====================

The first mutant run left four survivors. One, ``commit_hit`` stuck at 1 in
``far_next`` of stream 1, is now caught by a phase of ``+test=combine`` in
which an epoch must close by its span of the log while every other packet is
fenced (the run fails with "stays in epoch 13, which is closed (log span)").
Two more are caught by bench phases written from section 2.5 (run record
B4):

- ``timer_written`` inverted takes a write of TIMEOUT or PRESCALE into the
  timer product one cycle late, so a timer that restarts at edge 4 after the
  write's beat counts from the old value. ``+test=timeout`` now registers an
  ack two cycles after a write of TIMEOUT from 400 to 150 and requires the
  timeout replay at the port 150 to 180 cycles after the ack. The replay
  comes 165.4 cycles after it on the RTL and 415.4 cycles after it with the
  mutant.
- ``setup_record < sweep`` stuck at 1 takes the sweep forward to a new walk
  that starts ahead of it, and the streams joined to the sweep go on alone
  and share the lone turns. ``+test=long_replay`` now rewinds two streams
  ahead of a third stream's sweep and requires that stream's replay to pass
  its 323 records within two cycles a record plus 60 (706 cycles). It takes
  646 cycles on the RTL and 946 with the mutant.

Two survive, and the bars of 26 of 30 and 14 of 20 are met. Both hold a
branch gate open at idle, which changes only power:

- ``write_arrive`` stuck at 1 in the F1 and F2 enable keeps the FIFO's write
  half clocked. The tool's proof finds a difference in the first cycle from a
  start of zeros without a reset. With a reset held as section 4.3 asks, both
  forms reset the write half, which is inferred here and not proved.
- ``branch_terms`` stuck at 1 in bank 6 of the payload log keeps that bank's
  branch clocked. It was not among the survivors of run record B3, and in B4
  the tool's proof and its check for changes that only reach a RAM's pins
  both ended without a verdict. The bench before B4 does not catch it
  either.

After a reset neither mutant changes a port, because the registers behind
the open branch load only the values they hold. The bench reads the ports
alone, because the sign-off rules keep it from reaching inside the design
and gate-level simulation runs it unchanged on flattened netlists, so no
bench check can read a gate enable. The idle check of section 7.5.9, an RTL
assertion, fails every run with the first change and ``+test=silent`` with
the second (the one run tried), but the mutant runs leave assertions out.
Both stay listed as survivors.

Not yet run on the change: the clock tree stage with the branch level, the
power check, timing, gate-level simulation of the final netlist and
equivalence.


13.6 Rewind latency
-------------------

Reason: two bench cases failed on the RTL of commit bef56c8 (run record L1,
``runs/f3_rewind_latency.rst``). Two nacks of one stream 3 to 5 cycles
apart, and a nack taken one or two cycles before its stream's timer
expires, put the first nack's first replayed flit 11 to 13 core cycles
after the nack at the egress FIFO input, against the bound of 10. The
second rewind's generation increment dropped the first rewind's start flit
at the FIFO write while that flit was in the read pipeline. The table gives
the change.

======  =================================  ====================================  ==============================
change  RTL                                what changed                          reason
======  =================================  ====================================  ==============================
L1      ``rtb_egress_arbiter.sv``          the generation is checked at issue    ``+test=nack`` and
                                           only, the FIFO write drops only the   ``+test=timeout`` failed: the
                                           flits of a failed stream, and the     first replayed flit came 11 to
                                           tag pipeline no longer carries the    13 cycles after the nack
                                           generation (sections 2.7 and 2.9)
======  =================================  ====================================  ==============================

The flits that a stream's former generation issued before its rewind now
enter the FIFO ahead of the replay's first flit, which ends the fragment as
before. The replay scheduler is unchanged. The tag pipeline loses its 15
generation flip-flops, and the FIFO write enable loses the generation
multiplexer and compare. The bench, coverage and mutant groups pass on the
change, and synthesis, timing, gate-level simulation and equivalence have
not been run on it. The pipeline model of the protocol models holds the
change (section 11.3).

13.7 Payload bank write buffer
------------------------------

Reason: the throughput phases of the workload run (section 11.2) took 7-beat
puts at 0.778 beats per core cycle in and out, 1- and 8-beat puts in turn
and 2- and 7-beat puts in turn at 0.818, and a mix of lengths and opcodes at
0.958. A bank refused a write in the cycle after a write to it, and the head
flit's write is followed by one to the same bank after a 7-flit packet and
after an 8-flit packet with a one-flit packet behind it. Each such pair cost
two ingress cycles (run record F4, ``runs/f4_bank_writes.rst``).

Change: a bank's write ready is taken from its buffer's next state, so that
a write is refused only where the buffer will be full at the next edge
(section 3.1). The read path, its stages and the replay latency are as they
were. The table gives the change.

======  =================================  ====================================  ==============================
change  RTL                                what changed                          reason
======  =================================  ====================================  ==============================
F4      ``rtb_payload_bank.sv``,           write ready from the buffer's next    7-beat puts ran at 0.778 and
        ``rtb_payload_log.sv``             state, formed in the bank from its    alternating 1 and 8 or 2 and 7
                                           read valid bit, buffer flag and the   beats at 0.818 beats per cycle
                                           write on the bus
======  =================================  ====================================  ==============================

The bank keeps one buffer entry, and the change adds no register. An
assertion in each bank checks that a read never meets a full buffer and a
write together. With the write ready held at 1 it fails in the nack, timeout
and second stress runs.

13.8 Combiner slot hand-over
----------------------------

Reason: small puts on every stream in turn to scattered destinations, at
WINDOW 8 and STREAMS = 8, were taken at 0.728 beats per cycle against the
one beat per cycle of section 1.1. A small put that its stream's open slot
could not take made the slot due and waited in the input stage until the
flush choice of 13.2 had picked the slot and committed it, and every first
beat waited while a slot flush was pending (run record F5,
``runs/f5_combiner_slot.rst``).

Change: the staged beat hands its stream's slot over in its own cycle. The
slot's packet commits at once or waits in one of two closed packet entries,
and a small put opens the slot again in the same cycle (section 2.3). The
flush choice, its registers and ``u_flush_gate`` are removed. The gate
enables change as the table gives.

=====================================  ==================================  ==================================
gate                                   enable before                       enable now
=====================================  ==================================  ==================================
``g_slot[s].u_control_gate``           ``leaf_reset``, ``open_q``, or the  ``leaf_reset``, ``open_q``, or a
                                       put opens the slot (through         small put of the stream is staged
                                       ``commit_ok``)
``g_slot[s].u_data_gate``,             the put opens or merges (through    the put opens or merges, from
``u_word1_gate``, ``u_word2_gate``     ``commit_ok``)                      combiner registers alone
``g_closed[k].u_entry_gate``           .                                   ``leaf_reset``, or a push may go
                                                                           to entry k
``u_write_gate``                       ``commit_ok`` or a body beat        ``commit_want`` or a body beat
                                       written
=====================================  ==================================  ==================================

A write gate load that is not written is left out by ``write_valid``.
``commit_soon`` also names the stream of a beat that arrives at the stage
and the streams of the closed packets, because a slot's packet can commit
in the first cycle of the beat that closes it. The W2 region holds 5 leaf
gates in place of 4.

The RTL was run as given below. Synthesis, timing, gate-level simulation,
equivalence and the power check have not been run on the change.

========================================  =============================================  ====================
run                                       result                                         output
========================================  =============================================  ====================
bench and coverage                        12 of 12 runs pass; lines 99.32%, branches     ``cov``
                                          97.88%; the seven sustained sequences of
                                          ``+test=combine`` run at 1.0000 beats per
                                          cycle
``+test=combine`` on the RTL of bef56c8   the seven sequences run at 0.251 to 0.729      build folder
                                          beats per cycle and fail
four-state reset script                   passes                                         ``reset``
bench and mutants                         mutants 29 of 30, and 19 of 20 in control      ``mut``
                                          logic; survivors 10 and 99
========================================  =============================================  ====================

Survivor 10 is the one of section 13.5. Survivor 99 is ``commit_hit`` stuck
at 1 in ``far_next`` of stream 1, which the log-span phase of
``+test=combine`` caught before the change. That phase relied on the
commit's new-epoch flag being high in cycles without a commit. The flag now
follows the oldest closed packet entry, which keeps the last pushed
stream, so it is often low in those cycles, and the epoch then closes by
its span in the gaps between the fenced puts.

13.9 Replay end and rewinds without a walk
------------------------------------------

Reason: bench cases written from the interface's rules (sections *Flit
stream*, *Acknowledgement rules*, *Rewind and replay* and *Resets*) failed on
the RTL of commit bef56c8. A replay acknowledged in full went on sending, a
record kept in the cycle of the replay's end was sent after it beside a new
packet of its stream, a packet already sent by a rewind or replay was sent
again as new, a rewind that missed a committing packet stranded it until a
timeout, and a stream left in replay by a link reset sent nothing once its
packets were acknowledged (run record F6, ``runs/f6_replay_end_repair.rst``).
The table gives the changes, all in ``rtb_replay_scheduler.sv``.

==========================================  ==========================================  ==========
what changed                                reason                                      section
==========================================  ==========================================  ==========
the end on the acknowledgement waits only   the walk refilled the kept queue with       2.5
for the stream's packet in progress, in     acknowledged records, so the replay ran to
every walk state                            the write position
records of a fully acknowledged stream are  a record kept in the end's cycle was sent   2.5
not kept, and kept records of a stream out  after the end, interleaved with a new
of replay or fully acknowledged are         packet of the stream
dropped at the queue head
a rewind of a waiting stream latches a      the restart record left in the new-record   2.5, 2.6
replay end                                  queue was sent again as new
a rewind that finds nothing latches a       the records it left in the new-record       2.5, 2.6
replay end when every packet is             queue were sent again as new, or the
acknowledged, and is taken again at once    packet missed by the lookup was skipped
otherwise                                   until a timeout
a link reset ends the replay of a fully     a record sent by the replay was sent again  2.12
acknowledged stream with a replay end       as new after the release
==========================================  ==========================================  ==========

The bench model now fails a replay packet whose first flit reaches the
egress FIFO input more than 10 cycles after its stream was acknowledged in
full, reads the restart tag of the core reset for restart packets across a
link reset, and accepts a first restart packet sent by a release rewind. The
RTL was run as given below, on STREAMS = 8.

================================  ================================================
run                               result
================================  ================================================
bench                             12 of 12 runs, 16 of 16 items; the new cases
                                  fail on the RTL of bef56c8 (4 of the 12 runs)
coverage                          lines 99.44%, branches 98.12%
mutants                           28 of 30, and 19 of 20 in control logic
================================  ================================================

The mutant survivors are ``write_arrive`` stuck at 1 in the egress FIFO's
write branch enable (as in 13.5), the stream match of a kept record stuck
at 1 in the scheduler's ``stream_busy``, which delays the end at the write
position while other streams' records are kept, and a term of the epoch
tracker's ``stay_write`` stuck at 1. Not yet run on the change: synthesis,
timing, gate-level simulation and equivalence. The new terms feed the kept queue's valid output
and the rewind candidate's select from registers, and their timing is
unchecked.

13.10 Acknowledged packets and the rewind lookup
------------------------------------------------

Reason: three faults were found on the RTL of commit 707be65. A replay that
its stream's full acknowledgement had cut short sent acknowledged packets
again when the stream's next packet committed before the end, because a kept
record was dropped only while every packet of its stream was acknowledged. A
start packet whose first flit waited for FIFO space was sent however long
after an acknowledgement that covered it. A rewind whose lookup missed a
packet committing beside it was repeated through the candidate slot, and a
nack or restart ack of another stream registered two cycles after the first
nack took that slot, so the first replayed flit reached the egress FIFO input
12 cycles after the nack (run record F7, ``runs/f7_repeat_latency.rst``). The
table gives the changes.

==========================================  ==========================================  ==========
what changed                                reason                                      section
==========================================  ==========================================  ==========
the packet of the rewind candidate's        the lookup missed it and was repeated       2.4
stream that commits at the copy edge is
registered beside the table copy and
answers the lookup when no entry does
the rewind candidate's stream does not      the lookup missed a packet committing in    2.3, 2.5
commit in its decision cycle, held by a     that cycle, and the hold runs from the
register of its own                         east region to the combiner's commit
                                            decision in the west region
the repeated rewind is removed, and a       no lookup misses a packet any more          2.5, 2.6
lookup that finds nothing leaves replay
with a replay end
an acknowledgement moves a walking          acknowledged packets were sent again after  2.5, 2.7
stream's next sequence past the packets     the acknowledgement that ended the replay
it covers and flags the kept queue
entries, the kept engine's packet and
the start packet that it covers
==========================================  ==========================================  ==========

A packet whose commit is held in the decision cycle of a rewind that then
finds nothing is sent as new, with ``eg_replay`` low. The commit hold and
the start flags come from registers in the scheduler, the other acknowledged
flags from the decision cycle's registers, and the registered packet from
the commit, which reaches the tracker already. The RTL was run as given
below, on STREAMS = 8 (run record F8).

================================  ================================================
run                               result
================================  ================================================
bench, 12 registered runs         11 pass, with a worst replay latency of 8
                                  cycles. ``+test=workload`` fails only on the
                                  throughput of ``small_mixed`` (section 13.11).
coverage, mutants                 not run, since ``+test=workload`` fails
four-state reset script           passes
protocol models                   pass (section 11.3)
trial placement of commit         +1.3 ps setup at SS after the placement
8aeccad, without the start        repair
flags
================================  ================================================

Not yet run on the change: synthesis and timing of the final form, gate-level
simulation and equivalence.

13.11 Closed packet flits
-------------------------

Reason: two inputs at WINDOW 8, with requests back to back and the acks
returned 20 to 40 cycles after each packet, were taken below the one beat
per cycle of section 1.1. In the first, a small put of stream s, an 8-beat
put of stream s + 1 and an 8-beat put of stream s follow each other, with s
taking each of the 8 streams in turn. It ran at 17 beats in 19 cycles. The
first beat of the put of s met the open slot of s in the cycle in which the
head flit of s + 1 took the commit, so the slot was pushed and the beat
waited one cycle for its commit, and the ingress lost a second cycle behind
the beat. The second input is random requests on random streams, 40% small
puts and the rest puts, gets and atomics of 1 to 8 beats, to destinations 0
to 3. It lost cycles to the same wait and to first beats that waited for
the oldest closed packet.

Change: only ``rtb_combiner.sv`` changes, as the table gives. The closed
entries gain an 11-bit flit and a flag each, and no gate is added.

=============================================  ============================================
what changed                                   reason
=============================================  ============================================
a push takes the packet's flit from the        a first beat taken in the push's cycle
write pointer (``closed_flit``)                follows the packet's flit, so the flits
                                               stay in commit order
a closed packet ahead of the request           the request's first beat no longer
commits before its head flit, in a cycle       waits for it
without a body beat, and one pushed while
a head flit waits is marked behind it
(``closed_behind``)
a first beat waits for no closed packet and    the wait cost the ingress two cycles
for no commit of its stream's slot
a due slot is pushed only outside a            a request's beats take consecutive flits
request's body beats
=============================================  ============================================

The table gives the rates in beats per core cycle at the ingress, over 4,000
cycles after 600, from testbench runs with the two inputs added as phases
(seed 1). The egress rates agree to within 0.001. Every throughput phase of
the workload run and every sustained sequence of ``+test=combine`` stays at
100.000% and 1.0000.

==============================  =======  ==========  ==========
input                           STREAMS  before      after
==============================  =======  ==========  ==========
small put, two 8-beat puts      8        0.8945      1.0000
small put, two 8-beat puts      24       0.8945      1.0000
random requests                 8        0.9050      0.9343
random requests                 24       0.8952      0.9277
==============================  =======  ==========  ==========

The random input stays below one beat per cycle. Few of its small puts
merge, so the write bus carries 0.997 flits per beat at STREAMS = 8 and
0.998 at 24, and nearly every cycle of a request holds a body beat. A
closed packet pushed beside a request's first beat therefore commits after
the request's last beat, and the first beat of a following request waits
one cycle (section 2.3). Every wait at the combiner in these runs was of
this kind, except one body beat that waited for its bank (section 3.1) and,
at STREAMS = 24, one small put that found both entries full.

Section 13.12 takes the random input, the bench phase ``small_mixed``, to
one beat per cycle.

13.12 Write lanes and a waiting head flit
-----------------------------------------

Reason: the random input of section 13.11 (phase ``small_mixed`` of section
11.2) was taken at 0.9355 beats per cycle in the bench, against one flit
per core cycle in section 1.1. With one write bus, the bus carried 0.997
flits per beat, so every cycle of a request held a body beat or a head flit
and a closed packet found no cycle for its write.

Change: ``rtb_combiner.sv``, ``rtb_payload_log.sv`` and the top level
change, as the table gives.

=============================================  ============================================
what changed                                   reason
=============================================  ============================================
two write lanes from two registers in the      a commit takes the lane that the body
combiner, lane 0 for even flits and lane 1     beat of its cycle leaves free, so closed
for odd flits                                  packets and head flits commit between a
                                               request's body beats
flit f in bank 4 (f mod 2) + (f mod 8) / 2,    each lane feeds one macro row, and a
even flits in the north row and odd flits in   request's flits alternate between the lanes
the south row
a waiting head register (``wait_*``) behind    a first beat is taken while one head flit
the head register                              waits to commit
a closed entry counts the head flits ahead     the commits keep the flit order with two
of it (``closed_heads``)                       head flits pending
a body beat whose bank is not ready parks in   the stage does not stall on a bank whose
its lane register (``parked``), and no head    previous write met a read, and a packet is
flit commits while a beat is parked            logged only once its flits are written
=============================================  ============================================

The table gives the ingress rates in beats per core cycle over 4,000 cycles
after 600, from the workload run (seed 1, run record F10), the STREAMS = 24
row from a build of the bench with that value. Every other throughput phase
of the workload run stays at 100.000%.

==============================  =======  ==========  ==========
input                           STREAMS  before      after
==============================  =======  ==========  ==========
random requests                 8        0.9355      1.0000
random requests                 24       0.9277      1.0000
==============================  =======  ==========  ==========


13.13 Merge check, commit choice and the next head entry
---------------------------------------------------------

Reason: after global route, run X16 ends at -78.2 ps setup at
``u_epoch_tracker.g_stream[4].head_last[12]`` and at -65.8 ps at
``u_config.dropped_acks``. Both paths start at
``u_combiner.stage_select[3]`` and hold about 940 ps of logic in some 20
cells. With ideal clocks, the detailed route of run X15 fails at 75
endpoints. The stage select starts the paths to ``head_last`` (16 endpoints,
down to -34.3 ps), to the closed packet entries (-13.4 ps) and to the write
lanes (-11.4 ps), and ``head_q`` starts the paths to ``head_covered``
(-23.7 ps). The stage select takes the slot's 192-bit payload, destination
and count from every slot, so it drives several hundred loads through
buffers. The merge check compared the destination after this multiplexer.
The handoff then chose the commit kind, the kind chose the commit select,
and the select chose the stream's last sequence, which was incremented
before it reached the epoch tracker's head registers. The handoff also
reached ``in_ready`` through the take of a first beat. In the tracker, the
entry after the head was found by adding 1 to ``head_q`` and decoding the
result, ahead of a 16-bit comparison.

Change: ``rtb_combiner.sv`` and ``rtb_epoch_tracker.sv`` change as the
table gives. Every port keeps its value in every cycle.

==============================================  ==============================================
what changed                                    reason
==============================================  ==============================================
each slot is matched against the staged beat    the comparison does not wait for the select's
from registers, and ``first_select``, a copy    buffers, and the copy has three loads a bit
of the select loaded with the first flag,
picks the match, the open flag and the
commit stop
the commit kinds are one-hot flags from         the handoff is the last term of ``commit_ok``
registers, and the bank ready, epoch room and
rewind hold of each source are formed in
parallel
each source's sequence and epoch are            no adder follows the kind
incremented before the choice
the commit fields of the registered kinds are   the handoff drives one 2-to-1 select
chosen first, and the slot's fields last
the slot of the stage and the picked slot are   the handoff drives one 2-to-1 select
both read for a push
a first beat of a request is taken without      such a beat is no small put, so an open slot
the merge check                                 is always handed over
the tracker keeps a one-hot copy of the head    the entry after the head is read without an
(``head_select``)                               adder or a decoder
==============================================  ==============================================

Three assertions check the change in every bench run. ``first_select``
equals the stage select of a staged first beat, the open slot of a staged
first beat that is no small put is handed over, and ``head_select`` equals
1 shifted left by ``head_q``.

Both RTL versions were synthesized by the flow's synthesis target and timed
with OpenSTA on the netlist at SS with the functional constraints, ideal
clocks and no wire load. The table gives the worst path of each family,
with its cells from clock-to-Q to D.

=====================================================  ==============  ==============
path family                                            before          after
=====================================================  ==============  ==============
any core_clk register to register                      150.8 ps, 24    232.0 ps, 16
stage select to ``head_last``                          175.4 ps, 23    298.8 ps, 20
any start to ``head_last``                             175.4 ps, 23    277.1 ps, 18
stage select to ``dropped_acks``                       150.8 ps, 24    365.5 ps, 16
stage select to ``u_ingress`` registers                153.8 ps, 25    355.3 ps, 18
stage select to ``write_data``                         187.7 ps, 20    335.2 ps, 16
stage select to ``g_closed[*].payload_q``              366.9 ps, 14    373.6 ps, 12
head position to ``head_covered``                      174.6 ps, 21    373.3 ps, 16
any start to ``head_covered``                          162.1 ps, 18    258.0 ps, 19
``snap_last`` to ``start_record`` (unchanged)          189.5 ps, 19    283.7 ps, 18
``message_select`` to ``lookup_sequence`` (unchanged)  180.8 ps, 19    276.4 ps, 19
replay timer (unchanged)                               202.6 ps, 12    314.4 ps, 11
``buffer_hit_q`` to ``read_data`` (unchanged)          707.2 ps, 5     707.2 ps, 5
reset synchronizer to ``cpl_valid`` (unchanged)        153.8 ps, 6     133.0 ps, 7
=====================================================  ==============  ==============

The stage select families are the stage select and ``first_select`` after
the change. Paths whose logic did not change gained 94 to 112 ps, because
ABC maps the whole flattened design again. A trial change of the rewind
lookup's answer alone, which gave no fewer cells and was not kept, moved
every family outside the lookup by +9 to -46 ps. Slack differences of that
size are
therefore not a result of the change, and the cell counts are the firmer
figure. The worst slack of the netlist moved from 150.8 ps to 133.0 ps,
at the reset output path of the last row, whose logic did not change and
which placement buffers again. The table gives the cell counts of the two
netlists.

=====================  ==========  ==========
cells                  before      after
=====================  ==========  ==========
flops                  20,164      20,236
buffers, inverters     14,461      14,349
logic                  46,985      48,147
standard cells         81,954      83,076
SLVT share             12.0%       13.8%
=====================  ==========  ==========

On the change, the bench passes 16 of 16 items, coverage reaches 99.60% of
lines and 98.44% of branches, and the mutants run catches 29 of 30 (20 of
20 in control logic). The survivor is mutant 11 in ``u_egress_fifo``, whose
logic did not change. Placement, clock tree, routing, extraction,
gate-level simulation, equivalence and the power check have not been run
on it, so the layout figures of runs X15 and X16 are not measured again.
