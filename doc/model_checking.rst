.. ===========================================================================
.. model_checking.rst : Murphi models of the replay and fence protocol
.. ===========================================================================

=======================================
cholet_rtb protocol model checking
=======================================

The replay, fence and restart rules of cholet_rtb are checked in two Murphi
models before and beside the RTL. The message model holds one transmitter,
which behaves as the block does at its ports, and one receiver, joined by a
lossy link in each direction. The pipeline model holds the block's own
tables cycle by cycle: the epoch tables with their retirement loop, the
acknowledged sequence and its bypass, the record walker, the replay ends,
the record and flit free pointers, the new-record queue, the read issue and
the payload banks with their write buffers. Both are small instances of the
real block, at the smallest sizes at which its requests collide.

Each model checks ownership, data, order and deadlock. Every counterexample
that a model produced is listed in section 4 with the rule that removes it
and the bench case that covers it.

1 Running the models
====================

``make model`` installs the checker when it is missing (Debian package
``rumur``), turns each model into C with ``rumur --threads 4
--deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -lpthread`` and
runs it under a 300 s limit. A run passes when the verifier ends with "No
error found" and exit status 0. Any error, a deadlock, a liveness failure or
a run past the limit fails the target. Output goes to ``build/model``, one
log per run, which holds the counterexample trace when there is one.

``make model-selftest`` plants a known fault in a copy of each model under
``build/model/selftest`` and runs ``make model`` on the copy, which must fail
with the expected error. The message model gets no implicit epoch close and
must report a deadlock. The pipeline model gets a rewind without the
acknowledgement bypass and must report a rewind to the wrong epoch.

The three runs of ``make model`` are given below. Times are wall-clock on 4
threads of a shared machine, after compilation.

=======================  =============  =============  ===========  ======
run                      states         rules fired    time         result
=======================  =============  =============  ===========  ======
rtb_messages             8,627,189      58,411,629     150 s        pass
rtb_pipeline             3,465,412      18,637,048     106 s        pass
rtb_pipeline_progress    1,171,265      6,415,837      188 s        pass
=======================  =============  =============  ===========  ======

These figures are of the models before sections 13.6, 13.7 and 13.9 of the
specification. Run record M2 brings the models to those sections and adds
a fourth run, in which one cycle can take a new packet and an ack message.
There the message model passes with 7,874,778 states in 144 s, the
pipeline model with 4,971,481 states in 220 s and the progress run with
765,706 states in 143 s, on 3 threads, and the fourth run fails after
11,755 states with ``first replayed flit later than the bound of its
nack`` (case C7 of the specification's section 11.3). The sections below
describe the models as they were before M2.

The progress run is the pipeline model with its ``PROGRESS`` constant set,
which selects one-flit packets and turns on the liveness property. The make
target derives it from the model file with ``sed``. Compiling the three
verifiers takes about two more minutes.

Each model also has constants that switch one rule of the protocol on or
off. ``make model`` runs every rule on, except ``DISCARD_AT_RESET``, an
earlier rule that the restart tag replaced, and section 4 lists what each
model reports when one is changed.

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
  epochs and frees records in log order. After a core reset every stream
  logs a restart packet with the restart tag in an epoch of its own, waits
  for the restart ack that returns the tag and drops other acks meanwhile.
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
more than one core reset after power-up. Ack messages are not coalesced. Two
ack messages in flight were run once without the liveness pass (section
2.5) and are left out of ``make model``, because the liveness pass then
takes far longer than the limit.

2.5 Results
-----------

The run of ``make model`` explores 8,627,189 states in 150 s without an
error, the liveness pass included. With the earlier discard of ack messages
at a core reset added to the restart tag, the same run explored 8,593,617
states in 144 s without an error. A separate run with two ack messages in
flight (``UP_DEPTH`` = 2, no liveness property, the discard also on)
explored 54,338,173 states in 272 s without an error.

2.6 Decisions
-------------

The interface document leaves the receiver to the link layer, so the model
gives it the plainest behaviour: one ack for each packet executed, an ack of
the last executed sequence for a duplicate, and a nack at the expected
sequence for a gap or a corrupted packet. An ack or nack beyond the last
assigned sequence, which the block drops and counts, is an error in the
model, because a correct receiver never sends one once the restart
handshake is right; it is the first symptom of case C1 in section 4. Each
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
takes one input, either a new packet on the write side or one message on
the ack port, and updates every table from the values of the cycle before,
as registers do. The units and their per-cycle behaviour are given below.

====================  ======================================================
unit                  behaviour per cycle
====================  ======================================================
write side            starts a packet only with a free record and room for
                      its flits; writes one flit to its bank; at the last
                      flit writes the record, pushes the new-record queue
                      and joins or opens an epoch; stalls on a full buffer
                      of the target bank, a full queue, or a closed newest
                      epoch with no free entry
epoch tables          per stream up to 2 entries (first record, first flit,
                      last sequence, size, closed); the newest closes at 2
                      records, or when the acknowledged sequence covers it
                      and no packet joins it in that cycle, each only while
                      an entry is free; the oldest closed entry retires in
                      the cycle after the acknowledged sequence covers it
ack port              stage 0 registers the message; stage 1 writes the
                      acknowledged sequence and, for a nack, picks the
                      oldest entry whose last sequence is not below the
                      first unacknowledged sequence, the nack's own
                      acknowledgement included
replay contexts       per stream: walker position, flit pointer and flits
                      left; the first flit of the rewind epoch is read from
                      the entry's first flit pointer before its record
record walker         one read per cycle on a macro left free by the record
                      write and the free read, for one stream in turn; it
                      passes over other streams' records and follows the
                      record write pointer; the replay ends when the walker
                      stands at the write pointer and its last packet is
                      issued, and the write pointer is latched as the
                      replay end with a valid bit
send engine           pops the new-record queue; skips a record whose
                      stream is in replay, which lies before a valid replay
                      end, or which is already freed; clears the replay end
                      when it takes a record of that stream
read issue            the first flit of a rewound stream first, then replay
                      and new flits in turn; a flit of a stream rewound in
                      the issue cycle still reads its bank and is dropped at
                      egress
payload banks         2 banks of single-port memory, each with a one-entry
                      write buffer; the read goes first, the write waits in
                      the buffer, the buffer drains in the bank's next idle
                      cycle, and a read of a buffered row is served from the
                      buffer
free                  reads the oldest record into a register, then frees
                      it when its epoch has retired and no replay of any
                      stream still has to read it; the flit free pointer
                      advances by the record's length; a replay end that
                      the free pointer reaches is cleared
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
MAX_LEN             2      flits per packet (1 in the progress run)
EPOCHS              2      epoch entries per stream
EPOCH_SIZE          2      records that close an epoch
QUEUE               2      new-record queue entries
SEQ_MOD             16     sequence range, compared in serial arithmetic
==================  =====  ==================================================

The state is 439 bits. To keep the state count down, every stream's
sequences are turned at the end of each cycle so that its acknowledged
sequence is 0, and both rings are turned by whole rows so that each free
pointer is 0 or 1. All compares are serial or in ring distance, and a turn
keeps every record in its macro and every flit in its bank, so a turned
state behaves exactly as the original. Slots, entries and registers that
hold nothing are undefined.

3.3 Properties
--------------

The properties are given below.

===================  =========================================================
property             check
===================  =========================================================
ownership            a record is written only to a free slot, and every flit
                     of a logged record holds that record's data, in its bank
                     or in the bank's write buffer (invariant)
ownership of frees   at each free the record's sequence is acknowledged
ownership of reads   the walker never reads a freed slot, and no flit leaving
                     egress was read from freed or unwritten space
data                 each flit leaving egress carries the stream, sequence and
                     index that were written for it
order                per stream, packets leave in sequence order without a
                     gap and the flits of a packet in order; after a rewind
                     the next packet is the first packet of the epoch that
                     holds the first unacknowledged sequence, and only that
                     start may cut a packet short
rewind point         the entry that the rewind picks is the epoch of the first
                     unacknowledged packet, found from the records themselves
sequence window      no stream holds more sequences than half the range
progress             from every state a state is reachable with the log empty
                     and nothing under way (liveness, progress run only)
===================  =========================================================

3.4 Left out
------------

The pipeline model leaves out fences (epochs close at 2 records and by
acknowledgement only), the closes at 512 flits and 256 records, ingress,
combining and credits, the completion port, failed streams, both resets,
the egress FIFO and the link clock (egress always takes a flit), and the
replay latency bound. The read path is two register stages (issue, then
bank read and egress) instead of the six of the specification, and the
walker reads a stream's next record only once that stream's current packet
is issued. Each replaying stream has its own walker position and the
streams share one read port, while the specification's walker serves all
replaying streams in one pass (specification, section *Replay scheduler*),
so the model checks the rules that any walker must keep rather than that
structure. In one cycle the write side starts a packet or the ack
port takes a message, not both; the message is decoded a cycle later, so
races between the decode and a record write are still reached. The
progress run uses one-flit packets, because the liveness pass re-fires
every rule and takes too long at full size.

3.5 Results
-----------

The run of ``make model`` explores 3,465,412 states in 106 s, and the
progress run 1,171,265 states in 188 s, the liveness pass included, both
without an error.

3.6 Decisions
-------------

The plan leaves some timing open, and the model fixes it as follows.

- The record write goes first on a macro that the free read also needs,
  and the walker takes a macro only when neither wants it.
- The free logic reads the oldest record once into a register and frees it
  from there. Reading it again in every cycle while it waits would keep its
  macro busy, and a walker standing at that record could then never read
  it.
- The write side stalls on a full write buffer even in a cycle in which the
  buffer drains, because the stall is taken from registers.
- A rewind takes effect at the end of its decode cycle. Read issue in that
  cycle still works from the old context, and the flit that it issues is
  dropped at egress, which is the drop of the rest of a packet in progress.
- The first flit of a replay is read from the epoch entry's first flit
  pointer, and the length of that packet comes from its record when the
  walker reaches it.
- The ack port takes one message per cycle, and the write side and the ack
  port do not both take an input in the same cycle.

4 Counterexamples
=================

The table lists every counterexample that the models produced, with the
constant or change that brings it back. A fault is one of the protocol, of
the specification's wording, or of the model itself, or it confirms a fix
of the design review by showing the failure when the fix is removed.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 12 24

   * - id
     - change
     - failing case
     - class
     - rule and cover
   * - C1
     - message model, ``RESTART_TAG`` off and ``DISCARD_AT_RESET`` on (the
       interface before the restart tag)
     - The block sends a restart packet and is reset before the receiver
       takes it. The receiver takes it after the reset and answers, and the
       block takes that answer as the restart ack of its new restart packet.
       With a packet lost on the link as well, a packet of the new life is
       never executed and the next one runs in the old sequence space
       (401 states, 4 steps; 18 steps for the lost packet). Discarding
       acks in flight at the reset does not help, because this ack is sent
       after it.
     - protocol
     - restart tag, now in the interface document; bench case with a
       restart packet held in flight across a second core reset
   * - C2
     - message model, ``IMPLICIT_CLOSE`` off
     - Unfenced packets are all acknowledged but their epochs stay open,
       nothing retires, the log stays full and the engine has no credit.
       Deadlock (915,734 states, 4 s).
     - confirms DR1
     - implicit close; ``+test`` of DR1
   * - C3
     - message model, ``RESTART_ALONE`` off
     - Data sent before the restart ack reaches a receiver that has taken
       no restart packet, or runs in the old life's sequence space
       (217 states).
     - confirms R1, R2
     - restart packet alone; ``+test=core_reset``
   * - C4
     - pipeline model, free hold on the record's own stream only
     - A walker passing over another stream's record finds it freed, since
       that record's epoch retired while the walk had still to pass it
       (669,942 states).
     - wording
     - a record is held while any replay still has to read it;
       bench case of a long replay beside a fast stream
   * - C5
     - pipeline model, record pointers without the wrap bit
     - With the log full the write pointer equals the free pointer, so a
       walker rewound to the oldest record stands "at the write pointer",
       the replay ends at once and a new packet leaves ahead of the
       replayed ones (655,482 states).
     - protocol
     - wrap bit on record pointers and replay ends; bench case of a nack
       with the record log full
   * - C6
     - pipeline model, ``END_CLEARED_BY_FREE`` off (the second review's R5
       fix alone)
     - A stream replays, then idles while another stream turns the log.
       The free pointer passes its replay end, which then measures almost a
       whole turn, and its next new packets are skipped as if replayed
       (3,522,553 states).
     - protocol
     - the free pointer reaching a replay end clears it, or the end is a
       sequence; bench case of an idle stream after a replay
   * - C7
     - pipeline model, ``REWIND_BYPASS`` off
     - A nack acknowledges the whole of an epoch that has not yet retired,
       and the rewind picks it and resends acknowledged packets
       (82 states).
     - confirms DR8
     - bypass of the acknowledgement; ``+test=nack``
   * - C8
     - pipeline model, ``WALKER_FOLLOWS`` off
     - A packet logged during a replay is dropped by the send engine and
       never reached by the walker, and the next one leaves first
       (36,487 states).
     - confirms DR4
     - walker follows the write pointer; ``+test=long_replay``
   * - C9
     - message model, first version
     - The receiver's expected sequence did not fit the ack's sequence
       field.
     - model
     - field widened

With the replay end latched as the stream's next sequence and compared in
serial arithmetic (``END_BY_SEQUENCE`` on), the pipeline model also passes
(3,041,516 states, 92 s). Without the skip of records freed while they wait
in the new-record queue it passes as well, with the same 3,465,412 states,
so at these sizes no record is freed while queued. The block's queue holds
16 records, and the skip stays in the rule.

5 Rules for the specification
=============================

The models rest on the rules below. The first was added to the interface
document after case C1. The others are in the specification or follow from
its wording, and the models show what breaks without them.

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
6. The walker follows the write pointer while its stream replays, and the
   replay ends only when the walker stands at the write pointer with its
   last kept packet issued.
7. An implicit close waits while all epoch entries are in use, and is
   skipped in a cycle in which a packet joins the epoch.
