.. ===========================================================================
.. f6_replay_end_repair.rst : replay end and rewinds without a walk, run F6
.. ===========================================================================

F6 Replay end and rewinds without a walk
========================================

F6 is the sign-off command's groups ``--only
lock,design,bench,coverage,mutants -j 4`` on the RTL and bench of the commit
that holds this record, at STREAMS = 8.
It closes six misses of the interface's replay and ordering rules (interface
document, sections *Flit stream*, *Rewind and replay* and *Resets*) in the
replay end and rewind logic of ``rtb_replay_scheduler.sv``. The changes are
listed in specification section 13.9.

1 Failing cases
---------------

Each case was written from an input that breaks a rule, and each was first
run on the RTL of commit bef56c8 with the new bench and model. The bench was
built from a copy of the tree with ``rtl/`` taken from bef56c8. The lines
below are the first failures of each case alone. A run stops 20 cycles after
its first failure, so the lines of cases that follow another case in the
same run come from a development build of the same tasks with a case
selector.

================  ============================================  ========================================
fault             case                                          first failure on bef56c8
================  ============================================  ========================================
end on ack        24 packets of one epoch acknowledged as the   ``stream 1 replay sends packet 6 18 core
                  replay's first flit reaches the port          cycles after every packet was
                                                                acknowledged``
end on ack        4 packets, a new packet 11 cycles after the   ``stream 1 packet 5 logged 11 cycles
                  ack                                           after its replay was acknowledged in
                                                                full is first sent with eg_replay set``
kept at the end   sweep and a lone walk that reads the joined   offset 15 of 40: ``stream 1 replays
                  stream's next packet, ack at 40 offsets       from packet 2 with no nack, link reset
                                                                or timeout expected``, then ``stream 1
                                                                flit without a start flit``
restart rewind    core reset with egress held, link reset 9     ``stream 3 restart packet sent twice
                  to 30 cycles after its release (6 resets)     without a replay``
link reset        lone walk held in replay by a sweep, its      ``stream 2 new packet 2 after packet 2
                  packet sent and acknowledged as a link reset  (highest sent 2)``
                  begins
nothing found     ack of 3, then a nack of 2 below it, with 3   ``stream 1 new packet 3 after packet 3
                  still queued behind other streams             (highest sent 3)``
missed commit     nack below the acknowledged sequence 0 to 5   offset 0: ``stream 2 new packet 2 after
                  cycles after the next put is accepted         packet 0 (highest sent 0)``
ack at release    every stream in replay at a link reset, each  ``stream 2 packet 5 not sent in 300
                  acknowledged right after the release          cycles`` in the first development
                                                                build, before the model's check of the
                                                                end on ack took its final form; in the
                                                                final bench that check fails first,
                                                                on stream 0
================  ============================================  ========================================

With every new case in place, 4 of the 12 registered runs fail on bef56c8::

   fail run/test=core_reset: BENCH FAIL stream 3 restart packet sent twice without a replay (at 16216.870 ns)
   fail run/test=link_reset: BENCH FAIL stream 2 replay sends packet 216 46 core cycles after every packet was acknowledged (at 10343.870 ns)
   fail run/test=nack: BENCH FAIL stream 1 new packet 395 after packet 395 (highest sent 395) (at 62429.870 ns)
   fail run/test=long_replay: BENCH FAIL stream 6 replay sends packet 2 11 core cycles after every packet was acknowledged (at 9027.870 ns)

The failures of ``link_reset`` and ``long_replay`` come from the model's new
check of the end on the acknowledgement in phases that were already in those
runs, ahead of the new cases.

2 Cause and fix
---------------

The end on the acknowledgement required the stream to be idle, with no read
in flight by its own walk or the sweep and nothing in the kept queue. The walk kept
every record whose sequence was the stream's next one, acknowledged or not,
so it refilled the kept queue and the replay ran on to the write position.
The same end did not count reads of another lone walk, although such a read
can keep a record for the stream, so the end could fall in the cycle in
which a record was kept, and that record was sent after the end beside the
stream's new packets. The end now waits only for the stream's packet in
progress at egress, in every walk state. While a stream is fully
acknowledged its walk holds its next sequence at the last assigned one plus
1, and a kept record whose stream has left replay or is fully acknowledged
is dropped at the head of the kept queue.

Three paths left a stream neither in replay nor with a replay end, so the
new-record engine sent a record that a replay or rewind had already sent.
The rewind of a stream waiting for its restart ack, a link reset of a fully
acknowledged stream in replay, and a rewind whose lookup found nothing now
latch a replay end. A lookup that finds nothing while packets are
unacknowledged has missed a packet that committed during the table copy.
The stream now stays in replay and is the rewind candidate again in the same
cycle, so the repeated rewind is taken one cycle later and sends the packet
in order. A stream left in replay without a walk by a link reset leaves it by
the end on the acknowledgement when its release rewind is no longer needed.
``rtb_epoch_tracker.sv`` and ``rtb_egress_arbiter.sv`` are unchanged.

The model changed as listed below.

- It fails a replay packet whose first flit reaches the FIFO input more than
  10 cycles after its stream was acknowledged in full. The FIFO write is
  bounded from below by the time at the port less the FIFO latency and the
  flits that left just before.
- It keeps the restart tag of the core reset for the restart packets across
  a link reset, and accepts a first restart packet sent by a release rewind.
- A nack that leaves nothing to resend no longer needs a replay.
- A replay packet may follow the replay's previous one after a gap of
  acknowledged packets.

3 Bench cases
-------------

The sign-off command takes at most 12 runs, so the cases run inside four
registered runs, as the table gives, and each group can also be run alone.
The inputs at STREAMS = 24 of the second and fifth cases cannot be run,
because the bench may not override parameters. The same causes are built at
STREAMS = 8: the lone read of the joined stream's packet is made the only
read in flight by holding egress until the kept queue is full, and the link
reset case holds the stream in replay by another stream's sweep over 700
records.

==================================  ===================  ======================================
case                                run (alone)          covers
==================================  ===================  ======================================
replay ended by the ack, 24 and 4   long_replay          end on the acknowledgement while the
packets                             (``ack_end``)        walk refills, a packet logged 0 and 11
                                                         cycles after the ack
ack beside a lone read              long_replay          the record kept in the end's cycle, at
                                    (``ack_end``)        40 offsets
rewind that finds nothing           nack                 a nack below the acknowledged sequence
                                    (``rewind_miss``)    with the replayed packet still queued
rewind beside a commit              nack                 a lookup that misses a committing packet,
                                    (``rewind_miss``)    6 offsets
release after the full ack          link_reset           streams in replay without a walk after a
                                    (``link_end``)       link reset, acknowledged before their
                                                         release rewinds
link reset after the replay's ack   link_reset           a fully acknowledged stream in replay at
                                    (``link_end``)       a link reset
restart rewind at a link reset      core_reset           release rewinds of waiting streams, 6
                                    (``restart_end``)    resets
==================================  ===================  ======================================

4 Figures
---------

The table gives the figures before and after. Before is the command's bench
group on bef56c8 with the bench of bef56c8.

================================  ==============  =================================
figure                            before          after (F6)
================================  ==============  =================================
bench items                       16 of 16        16 of 16
bench runs failing on bef56c8     .               4 of 12
lines covered                     not run         99.44%
branches covered                  not run         98.12%
mutants, all                      not run         28 of 30
mutants, control logic            not run         19 of 20
replay_latency_cycles, worst      9               9
core cycles of the four runs      149,053         191,464
CPU time of the four runs         4.9 s           6.0 s
bench simulation time             10.9 s          10.4 s of 40 s
================================  ==============  =================================

The bench time is the command's ``rtl_simulation_s``, which varies by about
a second from one run to the next on the shared machine. The CPU time of the
four changed runs rose by about 1.1 s. The mutant survivors are
``write_arrive`` stuck at 1 in the egress FIFO (a survivor before), the
stream match of a kept record stuck at 1 in the scheduler's ``stream_busy``,
and a term of the epoch tracker's ``stay_write`` stuck at 1 for stream 0::

   note: survivor 2 (all): rtl/rtb_replay_scheduler.sv:886: 'queue_stream[q] == 5'(s)' stuck at 1 in 'queue_valid[q] && queue_stream[q] == 5'(s)', in the logic of u_replay_scheduler.stream_busy
   note: survivor 10 (all): rtl/rtb_egress_fifo.sv:80: u_egress_fifo.write_arrive stuck at 1 in 'write_arrive || core_reset_seen', in the logic of u_egress_fifo.write_branch_enable
   note: survivor 90 (control): rtl/rtb_epoch_tracker.sv:133: 'count_q[ENTRY_BITS-1:0] == 3'd0' stuck at 1, in the logic of u_epoch_tracker.g_stream[0].stay_write

The first delays the end at the write position while other streams' records
are kept. No case shows that as a packet sent with ``eg_replay`` set, now
that the end on the acknowledgement no longer waits for the kept queue.

5 Not checked
-------------

A rewind missed by a committing packet repeats its lookup, and its first
flit reaches the FIFO input 10 cycles after the nack (14.4 ns at the port in
``rewind_miss``), at the bound. The model does not measure it, because it
takes such a nack as one that may need no replay. The timeout form of that
race was not built as a case. No case makes a packet commit between the
acknowledgement and the end, so the replay of a packet after a gap of
acknowledged packets, which the model now accepts, has not been seen. A
rewind that finds nothing still cuts a packet of its stream in progress at
egress without a replay flit to end the fragment. Synthesis, timing,
gate-level simulation and equivalence have not been run on the changed RTL,
and the Murphi pipeline model has not been run with the new end conditions.
The valid output of the kept queue now holds a compare of each stream's
acknowledged and last assigned sequences, and the rewind candidate's select
a choice on the registered lookup result, so their timing is unchecked.
