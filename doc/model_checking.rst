.. ===========================================================================
.. model_checking.rst : Murphi models of the replay and fence protocol
.. ===========================================================================

=======================================
cholet_rtb protocol model checking
=======================================

The replay, fence and restart rules of cholet_rtb are checked in two Murphi
models beside the RTL. The message model holds one transmitter, which
behaves as the block does at its ports, and one receiver, joined by a lossy
link in each direction. The pipeline model holds the block's own tables
cycle by cycle: the epoch tables with their retirement loop and the rewind
lookup, the acknowledged sequence and its bypass, the record walker, the
replay contexts and replay ends, the record and flit free pointers, the
new-record queue, the read issue and the payload banks with their write
buffers. Both are small instances of the real block, at the smallest sizes
at which its requests collide.

Each model checks ownership, data, order and deadlock. Every counterexample
that a model produced is listed in section 5 with the rule that removes it
and the bench case that covers it.

1 Running the models
====================

``make model`` installs the checker when it is missing (Debian package
``rumur``), turns each model into C with ``rumur --threads N
--deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -lpthread`` and
runs it under a 300 s limit. ``MODEL_THREADS`` sets N, 4 by default. A run
passes when the verifier ends with "No error found" and exit status 0. Any
error, a deadlock, a liveness failure or a run past the limit fails the
target. Output goes to ``build/model``, one log per run, which holds the
counterexample trace when there is one.

The four runs are listed below. The last two are the pipeline model with
one constant set, which the make target derives from the model file with
``sed``.

=======================  ======================================================
run                      model
=======================  ======================================================
rtb_messages             message model
rtb_pipeline             pipeline model, one input per cycle
rtb_pipeline_progress    pipeline model with ``PROGRESS``: one-flit packets and
                         the liveness property
rtb_pipeline_inputs      pipeline model with ``BOTH_INPUTS``: one cycle can
                         take a new packet and an ack message, one-flit packets
=======================  ======================================================

``make model-selftest`` plants known faults in copies of the models under
``build/model/selftest``, one rule switched off in each, and runs ``make
model`` on every copy on one thread. Each copy must fail with the error that
its rule prevents. On one thread the search is breadth first, so the error
found is the one of the shortest trace. Section 4.2 lists the faults.

Each model also has constants that switch one rule of the protocol on or
off. ``make model`` runs every rule on, except ``DISCARD_AT_RESET``, an
earlier rule that the restart tag replaced, and ``END_BY_SEQUENCE``, the
other form of the replay end.

2 Message model
===============

2.1 Contents
------------

``model/murphi/rtb_messages.m`` has four actors.

- The transmit engine spends one record credit for each request, on a stream
  and with or without a fence, and gets credits back when records are freed.
- The transmitter logs each request as a packet record in a shared log,
  keeps per stream the sequence to assign, the first unacknowledged
  sequence, the next sequence to send and a table of epochs (first and last
  sequence, closed), sends packets, rewinds on a nack or a timeout, retires
  epochs and frees records in log order. An ack leaves out every packet that
  it covers and that the replay has not yet sent again. A nack's own
  acknowledgement does not, so the acknowledged packets of the rewound epoch
  are sent again, and a rewind that finds every packet acknowledged sends
  nothing. After a core reset every stream logs a restart packet with the
  restart tag in an epoch of its own, waits for the restart ack that returns
  the tag and drops other acks meanwhile.
- The link carries packets in order to the receiver and ack messages in
  order back. A packet can be lost or corrupted, and an ack message can be
  lost.
- The receiver keeps the next expected sequence of each stream. It executes
  the packet with that sequence and acknowledges it, acknowledges again on a
  duplicate, nacks at the expected sequence on a gap or a corrupted packet,
  and answers a restart packet with a restart ack after setting its
  expected sequence to 1.

A timeout can fire at any time while a stream has sent packets that are not
acknowledged, so every race between a timeout and the link is covered.
Retirement and freeing take effect as soon as the rules allow, which gives
credits back at the earliest moment.

2.2 Size
--------

The model's constants are given below.

==================  =====  ==================================================
constant            value  meaning
==================  =====  ==================================================
STREAMS             2      streams, a symmetric type
LAST_SEQ            2      data packets per stream after each reset
EPOCHS              2      epochs not yet retired, per stream
EPOCH_SIZE          2      packets that close an epoch (128 in the block)
LOG_SIZE            4      records in the log, 2 of them restart packets
DOWN_DEPTH          2      packets in flight
UP_DEPTH            1      ack messages in flight
RESETS              1      core resets after power-up
==================  =====  ==================================================

The state is 126 bits.

2.3 Properties
--------------

The properties are given below. A message that a state does not expect
stops the run with an error.

===================  =========================================================
property             check
===================  =========================================================
data                 at each execution the packet is the next one of its own
                     life, and of the life whose restart packet the receiver
                     took last, so nothing runs twice or out of order
ownership            at each free the receiver has executed the record's
                     packet, and an invariant holds the acknowledged sequence
                     to what the receiver took
ownership of reads   each packet sent is still in the log
credits              engine credits plus records in use equal the log size in
                     every state, and a request never finds the log full
leave-out            after an ack, no packet that it covers is left to send
unexpected messages  an ack or nack beyond the last assigned sequence of a
                     stream that does not wait, or a data packet before any
                     restart packet, is an error
deadlock             every state other than "all delivered" has an enabled
                     rule
progress             from every state a state is reachable in which every
                     logged packet is executed, acknowledged and freed
                     (liveness)
===================  =========================================================

The review cases are covered by these properties: a restart packet resent
after a core reset must not make the receiver execute anything twice
(second review R1), an ack from before a core reset must not free new
packets (R2), and an unfenced stream must free its space (DR1).

2.4 Left out
------------

The message model leaves out the following: flits and packet lengths
(every packet is one record), combining, the absolute credit message and its
timing (the engine loads it at once), the closes at 512 flits and 256
records, stream enables, failed streams, the link reset, timer values and
more than one core reset after power-up. Ack messages are not coalesced, and
only one is in flight, because the liveness pass with two takes far longer
than the limit. Every step is atomic, so an ack leaves out the packets that
it covers at once. The window of 2 core cycles in which the block still
sends such a packet is in the pipeline model.

2.5 Decisions
-------------

The interface document leaves the receiver to the link layer, so the model
gives it the plainest behaviour: one ack for each packet executed, an ack of
the last executed sequence for a duplicate, and a nack at the expected
sequence for a gap or a corrupted packet. An ack or nack beyond the last
assigned sequence, which the block drops and counts, is an error in the
model, because a correct receiver never sends one once the restart
handshake is right. It is the first symptom of case C1 in section 5. Each
core reset starts a new life, which only the ghost checks see. The restart
tag is the life's number, which is exact with one core reset in the model.

An epoch that holds ``EPOCH_SIZE`` packets stays open until the stream's
next packet opens a new one or the acknowledgement close takes it, while
the specification closes it at the packet that fills it. Both models do
this. The rewind point and the retirement are the same either way when the
acknowledgement close is on, but with it off (case C2) the full epochs stay
open too.

3 Pipeline model
================

3.1 Contents
------------

``model/murphi/rtb_pipeline.m`` has one rule per core cycle. Each cycle
takes its inputs, a new packet on the write side or one message on the ack
port (both in the inputs run), and updates every table from the values of
the cycle before, as registers do. The units and their behaviour per cycle
are given below.

====================  ======================================================
unit                  behaviour per cycle
====================  ======================================================
write side            Starts a packet only with a free record and room for
                      its flits, and writes one flit to its bank. At the
                      last flit it writes the record, pushes the new-record
                      queue and joins or opens an epoch. It stalls on a bank
                      whose buffer is full at the start of the cycle, a full
                      queue or a closed newest epoch with no free entry, and
                      at the last flit while its stream is the nack in
                      decode (commit hold).
epoch tables          Up to 2 entries per stream (first record, first flit,
                      first length, last sequence, size, closed). The
                      newest closes at 2 records, or when the acknowledged
                      sequence covers it and no packet joins it in that
                      cycle, each only while an entry is free. The oldest
                      closed entry retires in the cycle after the
                      acknowledged sequence covers it.
ack port              Stage 0 registers the message. For a nack it also
                      registers whether its stream commits a packet in that
                      cycle and whether that packet opens an epoch (the late
                      packet). Stage 1 writes the acknowledged sequence and,
                      for a nack, looks up the rewind.
rewind lookup         Searches the epoch table as it stood before the late
                      packet for the oldest entry whose last sequence is not
                      below the first unacknowledged sequence, the nack's
                      own acknowledgement included. When none does and the
                      late packet does, the newest entry is the answer. A
                      lookup that finds nothing ends the replay.
replay contexts       Per stream the walk position, the walk's next
                      sequence and the packet in progress (sequence, flit
                      pointer, flits left, whether its first flit is issued,
                      whether it is the start packet). The start packet
                      comes from the entry's first flit and first length,
                      and the walk starts at the record after it.
record walker         One read per cycle on a macro left free by the record
                      write and the free read, for one stream in turn, once
                      that stream's packet in progress is issued. It keeps
                      the stream's record with the next sequence, passes the
                      others and follows the record write pointer.
ack during a replay   At the end of its decode cycle the ack moves the walk's
                      next sequence past the packets that it covers. It
                      drops the packet in progress that it covers while that
                      packet's first flit is not issued, the start packet
                      included.
replay end            At the write pointer with the last packet issued, or
                      once every packet is acknowledged and none is in
                      progress. The write pointer is latched as the replay
                      end with a valid bit.
send engine           Pops the new-record queue. It skips a record whose
                      stream is in replay or rewound in that cycle, which
                      lies before a valid replay end, or which is already
                      freed, and clears the replay end when it takes a
                      record of that stream.
read issue            The start flit goes first, then replay and new flits
                      in turn. A rewind stops its stream's packets at issue,
                      and flits issued before it still leave.
payload banks         2 banks of single-port memory, each with a one-entry
                      write buffer. The read goes first and the write waits
                      in the buffer, which drains in the bank's next idle
                      cycle. A read of a buffered row is served from the
                      buffer.
free                  Reads the oldest record into a register, then frees it
                      when its epoch has retired and no walk or packet in
                      progress of any stream still needs it. The flit free
                      pointer advances by the record's length, and a replay
                      end that the free pointer reaches is cleared.
====================  ======================================================

A ghost receiver behind egress keeps the next sequence of each stream and
takes packets in order. The ack port input offers, for each stream, an ack
of everything the receiver has taken, a nack at the receiver's next
sequence, and a timeout (a nack at the first unacknowledged sequence). Older
acks and nacks are the same messages sent earlier.

3.2 Size
--------

The model's constants are given below.

==================  =====  ==================================================
constant            value  meaning
==================  =====  ==================================================
STREAMS             2      streams, a symmetric type
RECORDS             4      records in 2 macros, record r in macro r mod 2
POINTERS            8      record pointers with a wrap bit
FLITS               4      flits in 2 banks, flit f in bank f mod 2
MAX_LEN             2      flits per packet (1 in the progress and inputs runs)
EPOCHS              2      epoch entries per stream
EPOCH_SIZE          2      records that close an epoch
QUEUE               2      new-record queue entries
SEQ_MOD             16     sequence range, compared in serial arithmetic
==================  =====  ==================================================

The state is 496 bits, and 475 with one-flit packets. To keep the state
count down, every stream's sequences are turned at the end of each cycle so
that its acknowledged sequence is 0, and both rings are turned by whole rows
so that each free pointer is 0 or 1. All compares are serial or in ring
distance, and a turn keeps every record in its macro and every flit in its
bank, so a turned state behaves exactly as the original. Slots, entries,
registers and context fields that hold nothing are undefined.

3.3 Properties
--------------

The properties are given below.

=====================  =======================================================
property               check
=====================  =======================================================
ownership              a record is written only to a free slot, and every flit
                       of a logged record holds that record's data, in its
                       bank or in the bank's write buffer (invariant)
ownership of frees     at each free the record's sequence is acknowledged
ownership of reads     the walker and the start packet never read a freed
                       record, and no flit leaving egress was read from freed
                       or unwritten space
data                   each flit leaving egress carries the stream, sequence
                       and index that were written for it
order                  per stream, packets leave contiguous and in sequence
                       order, with a gap only past acknowledged packets, and
                       the flits of a packet in order. Only a replay's first
                       flit may cut a packet short. No packet leaves again
                       without a rewind, and none leaves as new after a
                       replay sent it.
rewind point           the entry that the lookup picks, and the packet of the
                       replay's first flit, are the first of the epoch that
                       holds the first unacknowledged packet, found from the
                       records themselves
complete lookup        a lookup that finds nothing leaves every packet of the
                       stream acknowledged, a packet committing in the decode
                       cycle included
leave-out              once an ack taken after the rewind is applied, no
                       packet that it covers starts to issue
replay end             no replay flit is issued after its replay ended
replay latency         the start flit is issued in the cycle after the
                       decode, so it enters the egress FIFO 8 cycles after
                       the nack (the bound is 10)
write buffer           a read never meets a full write buffer and a write
sequence window        no stream holds more sequences than half the range
progress               from every state a state is reachable with the log
                       empty and nothing under way (liveness, progress run
                       only)
=====================  =======================================================

3.4 Left out
------------

The pipeline model leaves out fences (epochs close at 2 records and by
acknowledgement only), the closes at 512 flits and 256 records, ingress,
combining and credits, the completion port, failed streams, both resets,
the restart packet and its rewinds, the link reset, timeouts as pending
rewind requests (a nack at the first unacknowledged sequence stands for a
timeout), the egress FIFO and the link clock (egress always takes a flit),
the kept queue, the shared sweep and the prefetch register.

The write side writes one flit a cycle in flit order. The combiner of the
block has two write lanes, a waiting head register and parked body beats
(specification, section *Combiner*), none of which the model holds. The
block logs a packet only once all its flits have reached their bank or its
write buffer, which is the order that the model's write side assumes.

The read path is two register stages (issue, then bank read and egress)
instead of the six of the specification. Each replaying stream has its own
walk position and holds at most one kept packet, its packet in progress,
because the walker reads a stream's next record only once that packet is
issued. The acknowledged flags of the kept queue are therefore stood for by
the drop of that one packet, which also covers a record kept in the ack's
own decode cycle. The model checks the rules that any walker must keep
rather than the structure of the shared sweep (specification, section
*Replay scheduler*).

A replay end with no queued record of its stream before it is dropped at
once, because it can skip nothing more. The block keeps it until the free
pointer or the send engine clears it. The progress and inputs runs use
one-flit packets, because at full size they take longer than the limit. The
inputs run with two-flit packets had explored 4,850,000 states on 3
threads, with 156,269 still queued, when the limit of 300 s stopped it.

3.5 Decisions
-------------

The plan leaves some timing open, and the model fixes it as follows.

- One decode cycle stands for the block's cycles 1 and 2 of a message. The
  edge that registers the nack stands for the block's table copy at the end
  of cycle 1, so a packet of the nack's stream that commits in the nack's
  own input cycle is the late packet, and one that commits a cycle earlier
  is in the copy. The commit hold covers the decode cycle, which stands for
  the decision cycle.
- An ack acts at the end of its decode cycle, which stands for the end of
  the block's cycle 2. A first flit issued in that cycle counts as read
  within 2 core cycles of the message and still leaves. One issued in any
  later cycle must not, if the ack covers its packet.
- The start flit must be issued in the cycle after the decode, the block's
  cycle 3, which gives the 8 cycles of the specification's section *Replay
  latency*. The check is 2 cycles tighter than the bound of 10, because the
  model has no other source of delay.
- The start packet is dropped like a kept packet when an ack covers it, as
  the interface document states (section *Rewind and replay*). Its first
  flit always issues in the cycle after the decode, before a later ack is
  applied, so the rule is never exercised, and neither is the case that
  the specification's section *Replay scheduler* excludes from the drop.
- The record write goes first on a macro that the free read also needs,
  and the walker takes a macro only when neither wants it.
- The free logic reads the oldest record once into a register and frees it
  from there. Reading it again in every cycle while it waits would keep its
  macro busy, and a walker standing at that record could then never read
  it.
- A bank's write ready is its buffer's next state registered in the cycle
  before. The model decides and writes in one cycle, so the ready is the
  buffer flag at the start of the write cycle.
- A rewind takes effect at the end of its decode cycle. Read issue in that
  cycle still works from the old context, and the flit that it issues leaves
  ahead of the replay's first flit, which ends the fragment.
- The ack port takes one message per cycle. Outside the inputs run, the
  write side starts no packet in a cycle in which a message arrives, but a
  packet already under way still commits in that cycle.

4 Results
=========

4.1 Runs
--------

The runs of ``make model MODEL_THREADS=3`` are given below. Times are
wall-clock on a shared machine, after compilation, and the progress run's
time includes its liveness pass. Compiling the four verifiers takes about
two and a half minutes more.

=======================  ===========  =============  ======  ======
run                      states       rules fired    time    result
=======================  ===========  =============  ======  ======
rtb_messages             7,152,620    48,698,935     127 s   pass
rtb_pipeline             3,906,500    20,078,940     169 s   pass
rtb_pipeline_progress    636,648      3,503,400      114 s   pass
rtb_pipeline_inputs      1,225,208    8,264,820      74 s    pass
=======================  ===========  =============  ======  ======

4.2 Self-test
-------------

The planted faults of ``make model-selftest`` are given below, with the
states that the copy explored on one thread up to its error. Every fault
was found.

=================================  ==================================  ===========  =========
rule switched off                  error                               model        states
=================================  ==================================  ===========  =========
``IMPLICIT_CLOSE``                 deadlock                            messages     1,138,166
``ACK_LEAVES_OUT``                 packet left to send again after an  messages     6,398
                                   ack that covers it
``REWIND_BYPASS``                  rewind to another epoch than the    pipeline     945
                                   one of the first unacknowledged
                                   packet
``WALKER_FOLLOWS``                 packet leaves out of sequence       pipeline     24,501
                                   order
``STOP_AT_ISSUE``                  flit without its packet start       pipeline     110,217
``WALK_AFTER_START``               packet sent again without a rewind  pipeline     25,281
``NEW_SKIPS_REPLAY`` and           packet sent again as new            pipeline     70,813
``END_LATCHED``
``ISSUE_CHECK_ONLY``               first replayed flit dropped         pipeline     1,997
``FIRST_FLIT_AHEAD``               first replayed flit later than 8    pipeline     471
                                   cycles after its nack
``END_WAITS_FOR_PACKET``           replay flit issued after its        pipeline     63,822
                                   replay ended
``COMMIT_HOLD``                    rewind lookup missed a committed    pipeline     28
                                   packet
``LATE_PACKET``                    rewind found no epoch for an        pipeline     85
                                   unacknowledged packet
``WALK_PASSES_ACKED``              packet sent again after an ack      pipeline     38,226
                                   that covers it
``KEPT_DROP``                      packet sent again after an ack      pipeline     16,443
                                   that covers it
``WRITE_READY_FROM_BUFFER``        read meets a full write buffer and  pipeline,    58,756
                                   a write                             8 flits
=================================  ==================================  ===========  =========

4.3 Not exercised and not run
-----------------------------

At these sizes three rules of the pipeline model are never needed. The drop
of a start packet is never reached, which an assertion over the whole
pipeline run confirmed. With ``WRITE_READY_FROM_BUFFER`` off, and with
``END_LATCHED`` off, the pipeline run explores the same 3,906,500 states
without an error, because a log of 4 flits never makes a write meet a full
buffer and no record of a replaying stream waits in the new-record queue
past its replay's end. These two rules are checked only through their
planted faults, the first in a copy with 8 flits.

The variant with ``END_BY_SEQUENCE``, the message model with two ack
messages in flight or with ``DISCARD_AT_RESET``, the changed free hold and
pointers of cases C4 and C5, and the copy with 8 flits to the end of its
search were not run on the present models.

5 Counterexamples
=================

The table lists every counterexample that the models produced, with the
constant or change that brings it back. A fault is one of the protocol, of
the specification's wording, of the design or of the model itself, or it
confirms a fix by showing the failure when the fix is removed. The state
counts are of the present models, where the case was run on them.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 12 24

   * - id
     - change
     - failing case
     - class
     - rule, and the bench case that covers it
   * - C1
     - message model, ``RESTART_TAG`` off and ``DISCARD_AT_RESET`` on (the
       interface before the restart tag)
     - The block sends a restart packet and is reset before the receiver
       takes it. The receiver takes it after the reset and answers, and the
       block takes that answer as the restart ack of its new restart packet.
       With a packet lost on the link as well, a packet of the new life is
       never executed and the next one runs in the old sequence space
       (279 states, 4 steps, on one thread). Discarding acks in flight at
       the reset does not help, because this ack is sent after it.
     - protocol
     - restart tag, now in the interface document, and a restart packet
       held in flight across a second core reset in ``+test=core_reset``
   * - C2
     - message model, ``IMPLICIT_CLOSE`` off
     - Unfenced packets are all acknowledged but their epochs stay open,
       nothing retires, the log stays full and the engine has no credit.
       Deadlock (1,138,166 states on one thread).
     - confirms DR1
     - implicit close, and the ``+test`` of DR1
   * - C3
     - message model, ``RESTART_ALONE`` off
     - Data sent before the restart ack reaches a receiver that has taken
       no restart packet, or runs in the old life's sequence space
       (341 states on one thread).
     - confirms R1, R2
     - restart packet alone, and ``+test=core_reset``
   * - C4
     - pipeline model, free hold on the record's own stream only
     - A walker passing over another stream's record finds it freed, since
       that record's epoch retired while the walk had still to pass it.
     - wording
     - a record is held while any replay still has to read it, and
       ``+test=freed_under_walk``
   * - C5
     - pipeline model, record pointers without the wrap bit
     - With the log full the write pointer equals the free pointer, so a
       walker rewound to the oldest record stands "at the write pointer",
       the replay ends at once and a new packet leaves ahead of the
       replayed ones.
     - protocol
     - wrap bit on record pointers and replay ends, and
       ``+test=rewind_full_log``
   * - C6
     - pipeline model, ``END_CLEARED_BY_FREE`` off (the second review's R5
       fix alone)
     - A stream replays, then idles while another stream turns the log.
       The free pointer passes its replay end, which then measures almost a
       whole turn, and its next new packets are skipped as if replayed
       (``packet leaves out of sequence order``, 2,991,586 states on 3
       threads).
     - protocol
     - the free pointer reaching a replay end clears it (or the end is a
       sequence), and a bench case of an idle stream after a replay
   * - C7
     - pipeline model, ``REWIND_BYPASS`` off
     - A nack acknowledges the whole of an epoch that has not yet retired,
       and the rewind picks it and resends acknowledged packets
       (945 states on one thread).
     - confirms DR8
     - bypass of the acknowledgement, and ``+test=nack``
   * - C8
     - pipeline model, ``WALKER_FOLLOWS`` off
     - A packet logged during a replay is dropped by the send engine and
       never reached by the walker, and the next one leaves first
       (24,501 states on one thread).
     - confirms DR4
     - walker follows the write pointer, and ``+test=long_replay``
   * - C9
     - message model, first version
     - The receiver's expected sequence did not fit the ack's sequence
       field.
     - model
     - field widened
   * - C10
     - pipeline model with a repeated rewind, inputs run (the design of
       commit 707be65)
     - A nack of stream 1 arrives while its packets are all acknowledged,
       and stream 1 commits a packet in the nack's decision cycle. The
       lookup misses it, and the repeated rewind waits behind a nack of
       stream 0 registered in the next cycle, so the first replayed flit
       comes one cycle late (11,755 states on 3 threads). RTL simulations
       gave 12 and 13 cycles from the nack to the egress FIFO input,
       against 10.
     - design
     - late packet and commit hold, no repeated rewind (specification,
       sections *Epoch tracker* and *Replay scheduler*), and ``+test=nack``
       and ``+test=repeat_slot``
   * - C11
     - pipeline model, ``COMMIT_HOLD`` or ``LATE_PACKET`` off
     - A nack finds every packet acknowledged, and a packet of its stream
       commits in the decode cycle (28 states), or a packet commits as the
       nack is registered and the lookup searches only the copy (85
       states). The lookup finds nothing, and the replay end latched then
       lies past an unacknowledged packet.
     - confirms C10
     - late packet and commit hold, and ``+test=rewind_miss`` and
       ``+test=repeat_slot``
   * - C12
     - pipeline model with ``WALK_PASSES_ACKED`` or ``KEPT_DROP`` off, or
       message model with ``ACK_LEAVES_OUT`` off
     - An ack during a replay covers a packet that the walk has not yet
       kept (38,226 states), or the packet in progress before its first
       flit is issued (16,443 states), and the packet is sent again. In
       the message model the replay is left to send an acknowledged packet
       (6,398 states).
     - confirms the leave-out
     - an ack leaves out each packet that it covers, and
       ``+test=long_replay`` and ``+test=ack_end``

6 Rules for the specification
=============================

The models rest on the rules below. The first was added to the interface
document after case C1, and the eighth and ninth came with the mend of
case C10 and the leave-out. The others are in the specification or follow
from its wording, and the models show what breaks without them.

1. Every restart packet carries a restart tag that differs from the tag of
   the restart before it, and its restart ack returns the tag. A stream
   takes a restart ack only with the tag of its own restart packet, and
   drops and counts any other. The tag must survive a core reset, so it is
   a count of core resets held on link_clk. The message model runs with the
   tag and without the earlier discard of acks in flight at a core reset,
   which the tag replaces.
2. A record is freed only when its epoch has retired and no replay of any
   stream still has to read it, its own stream's or one that passes over
   it.
3. Record pointers, walker positions and replay ends carry the wrap bit.
4. A replay end is cleared when the free pointer reaches it, and a record
   that was freed while it waited in the new-record queue is skipped.
5. The rewind picks the oldest epoch whose last sequence is not below the
   first unacknowledged sequence, the acknowledgement of the same message
   included, without waiting for retirement.
6. The walker follows the write pointer while its stream replays. The
   replay ends when the walker stands at the write pointer with its last
   kept packet issued, or once every packet is acknowledged and no packet of
   the stream is in progress.
7. An implicit close waits while all epoch entries are in use, and is
   skipped in a cycle in which a packet joins the epoch.
8. The rewind lookup also answers from the packet of its stream that
   commits at the table copy edge, and the rewind candidate's stream does
   not commit in the decision cycle. A lookup that finds nothing then
   leaves every packet acknowledged, and no rewind is repeated.
9. An ack taken during a replay leaves out each packet that it covers
   unless the packet's first flit was issued by the end of the ack's
   decision cycle. The rewind's own acknowledgement leaves out nothing.
