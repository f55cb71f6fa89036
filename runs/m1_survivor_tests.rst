.. ===========================================================================
.. m1_survivor_tests.rst : bench cases for three mutant survivors, run M1
.. ===========================================================================

M1 Bench cases for the survivors of F5 and F6
=============================================

M1 is the sign-off command's bench, coverage and mutant groups (``make
function THREADS=2``) on the bench of the commit that holds this record. The
RTL is that of 5c3a6ff and is unchanged. Runs F5 and F6 left three mutants
that no bench case caught, each drawn for one stream or one kept queue
entry, and F6 left the repeated rewind's latency unmeasured and its timeout
form untested. Five bench cases close these, with checks taken from the
interface document.

1 Cause
-------

On the present RTL the command's own draw holds the same three places as
mutants 2, 90 and 99, one instance each, and the bench of 4415ba0 already
catches those instances (in ``stress`` with seed 2, ``combine`` and
``workload``). The survivors of F5 and F6 were drawn on those runs' own RTL.
The same mutants at the other streams and queue entries were made by hand
(section 3), and most of them pass the bench of 4415ba0.

``commit_hit`` stuck at 1 in ``far_next`` of one stream
(``rtb_epoch_tracker.sv``, line 330) clears the stream's log-span register
in every cycle in which the commit's new-epoch flag is high, with or without
a commit. In a cycle without a commit the flag follows the oldest closed
packet entry, so it can be low between the fenced packets of the old
log-span phase of ``combine``, and in such a cycle the epoch still closes by
its span. Only the throughput phases of ``workload`` met the mutant, and
only at streams 1, 3 and 5.

The stream match of a kept record stuck at 1 in ``stream_busy``
(``rtb_replay_scheduler.sv``, line 885) lets a record of any stream in one
kept queue entry delay a replay's end at the write position. While another
replay runs that entry is popped every few cycles, and each pop leaves a
cycle with no walker read in flight, in which the delayed end is taken. In
a traced case the end moved by 21 cycles, and the old cases log the
stream's next packet 200 cycles after the nack.

The term ``count_q == 0`` stuck at 1 in ``stay_write`` of one stream
(``rtb_epoch_tracker.sv``, line 133) writes the sequence of a packet that
opens a new epoch into the head epoch's last sequence. The head epoch then
retires only once the newer epoch's first packet is acknowledged. The bench
of 4415ba0 caught it only through its effect on the ingress rate
(``ordered and fenced small puts: 0.9497 beats per cycle``), and no case
checked the retirement itself.

2 New cases
-----------

The cases are listed below with the rule that each checks. A case runs at
every stream where the mutant is of one stream or one queue entry.

==============================  ============  ==========================================
case                            run           check
==============================  ============  ==========================================
span close among fences,        combine       a stream's epoch followed by 296 fenced
every stream                                  packets of the other streams is closed, so
                                              the stream's next packet starts a new
                                              epoch (*Fence epochs*)
retirement under a newer        combine       an older epoch acknowledged while a newer
epoch, every stream                           one waits returns its flits and record
                                              within 40 cycles (*Fence epochs*,
                                              *Credits*)
replay end beside held          long_replay   a replay of one single-flit packet is over
egress, every stream, two                     once that flit is in the FIFO, so the
delays                                        stream's next packet leaves with
                                              ``eg_replay`` low (*Rewind and replay*)
nack beside a commit,           nack          the replay that sends a packet committing
6 offsets                                     beside a nack meets the replay latency,
                                              and its latency enters the figure
                                              (*Replay latency*)
timeout beside a commit,        timeout       a packet committing as its stream's timer
24 ack and request times                      expires leaves exactly once, in order,
                                              within 40 cycles of its request (*Timeouts
                                              and failed streams*)
==============================  ============  ==========================================

The bench tasks are ``span_close_among_fences``,
``retire_under_newer_epoch``, ``replay_end_beside_held_egress``,
``rewind_beside_commit`` and ``timeout_beside_commit``, in the order of the
table. ``check_nack_latencies`` now passes over a nack that no replay start
follows when the case allows that, and counts the nacks that it measures.

Two fenced small puts at WINDOW 0 pass through both closed packet entries
before each span case, so that the commit offers no packet of an open epoch
in any cycle of the phase. Without them the span mutant still passes at
streams 0, 1 and 5, as F5 found. In the replay end case egress is held from
the cycle after the nack, while the FIFO still has space, and at the second
delay the other replay stands two packets further on. With one delay the
case caught the mutant at only one or two of the four queue entries of each
stream.

The nack beside a commit at offset 0 meets the repeated lookup of
specification 2.5. Its replay reaches the FIFO input 10 cycles after the
nack, at the bound, against 8 at the other offsets::

   nack 0 cycles after the request beside its commit: replay latency of each nack 10 core cycles, 1 replay starts
   nack 1 cycles after the request beside its commit: replay latency of each nack 8 core cycles, 1 replay starts

In the timeout case 7 of the 24 packets are first sent by the timeout's
replay, 4 of them after a lookup that found nothing. The second count comes
from a trace of the scheduler in a scratch copy of the RTL, not from the
bench::

   timeout beside a commit: 7 of 24 packets first sent by the timeout's replay

3 Mutants made by hand
----------------------

Each mutant was made in a scratch copy of ``rtl/``, which is not committed,
and simulated with assertions off, as in the command's mutant runs. One copy
selects each mutant for one stream, or one stream and queue entry, by a run
option, and was run with the bench of 4415ba0 and with the new bench. The
table counts the instances that some run fails.

==========================  ===========  ============================  ============================
mutant                      instances    bench of 4415ba0              new bench
==========================  ===========  ============================  ============================
``far_next``, line 330      8 streams    3 (streams 1, 3, 5, in        8 (``combine``)
                                         ``workload``)
``stream_busy``, line 885   32 pairs     3 (stream 6, entries 1 to 3,  32 (``long_replay``)
                                         in ``stress`` seed 2)
``stay_write``, line 133    8 streams    8 (``combine``, ingress       8 (``combine``)
                                         rate)
==========================  ===========  ============================  ============================

Three further copies hold one mutant each as a plain edit: ``far_next`` of
stream 1 and ``stay_write`` of stream 0, as F5 and F6 drew them, and
``stream_busy`` with the stream match removed for every stream and entry.
Each fails the new bench, and every run passes on the unmodified RTL
(``make bench``, 16 of 16 items). The first failures are::

   combine (far_next, stream 1): BENCH FAIL stream 1 packet 71 stays in epoch 58, which is closed (log span) (at 22882.870 ns)
   long_replay (stream_busy, stream 0, entry 0): BENCH FAIL stream 0 flit with eg_replay set after its replay was over (at 40651.870 ns)
   combine (stay_write, stream 0): BENCH FAIL stream 0 epoch of packet 322 acknowledged while the next epoch waits: space not returned in 40 core cycles, engine holds 2043 flits and 1022 records (at 29916.501 ns)

The ``stream_busy`` line is of the selected instance, because the plain
edit for every entry is already caught by an older case at 31,663 ns.

4 Figures
---------

The table gives the command's figures before and after the new cases.

================================  ====================  ====================
figure                            before (4415ba0)      after (M1)
================================  ====================  ====================
bench items                       16 of 16              16 of 16
lines covered                     99.45% (1,618 of      99.45% (1,618 of
                                  1,627)                1,627)
branches covered                  98.14% (476 of 485)   98.14% (476 of 485)
mutants, all                      29 of 30              29 of 30
mutants, control logic            20 of 20              20 of 20
replay_latency_cycles, worst      8                     10
core cycles of the four runs      222,105               244,653
bench simulation time             18.5 s of 40 s        15.5 s of 40 s
================================  ====================  ====================

The four runs are ``combine``, ``long_replay``, ``nack`` and ``timeout``.
The bench time is the command's ``rtl_simulation_s``, which varies by
several seconds from one run to the next on the shared machine (14.9 s in
``make bench`` on the same commit). The draw's survivor is mutant 10 in both
runs. Mutant 99 is now caught first in ``combine``, where it was caught in
``workload``, and mutants 2 and 90 in the same runs as before::

   PASS  mutants      2 of 2 items passed, 523 s
           note: survivor 10 (all): rtl/rtb_egress_fifo.sv:80: u_egress_fifo.write_arrive stuck at 1 in 'write_arrive || core_reset_seen', in the logic of u_egress_fifo.write_branch_enable
   99,control,caught,test=combine,"rtl/rtb_epoch_tracker.sv:330: u_epoch_tracker.g_stream[1].commit_hit stuck at 1 in 'commit_hit && commit_new_epoch', in the logic of u_epoch_tracker.g_stream[1].far_next"

5 Not checked
-------------

The command's draw holds one instance of each mutant, which the old bench
already caught, so its mutant figures do not show the new cases. The other
instances were judged only by hand. The nack offsets, the timeout grid and
the two delays of the held egress reach their conditions through the
present pipeline's cycle counts, and a change of those counts can move them
out of reach. The nack and timeout cases require only that a replay sent
the packet, which the port shows, and not that the lookup found nothing.
STREAMS = 24 was not simulated. Nothing outside the bench changed, so
synthesis, gate-level simulation and the layout were not run.
