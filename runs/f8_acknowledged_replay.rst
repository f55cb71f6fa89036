.. ===========================================================================
.. f8_acknowledged_replay.rst : rewind lookup and acknowledged replay packets, run F8
.. ===========================================================================

F8 Rewind lookup and acknowledged replay packets
================================================

F8 is ``make bench`` and ``make function THREADS=8`` on the commit that
holds this record, with bench cases written from the interface document
beforehand on the RTL of commit 707be65. It mends two faults of that RTL
(specification 13.10) and removes the replay latency miss of run F7.

1 Faults
--------

An acknowledgement that covered every packet of a replaying stream ended
the replay only once no packet of the stream was in progress at egress.
When the stream's next packet committed before that, the kept records of
the acknowledged packets were live again, because a kept record was dropped
only while every packet of its stream was acknowledged. With four 8-beat
puts of stream 3 (sequences 51 to 54), a nack of 51 at cycle c, and an ack
of 54 with a 1-beat put of the stream at c + 14, the replay sent 51, 52,
54 and then 55, with packet 54's first flit at the port 14 cycles after its
ack. A start packet that waited for FIFO space was sent however long after
an ack that covered it.

A rewind whose lookup missed a packet committing at the table copy or in the
decision cycle was repeated through the candidate slot, and a nack or restart
ack of another stream registered two cycles later took that slot first
(record F7). The new bench case ``repeat_beside_nack`` (stream 2 fully
acknowledged at q, a 1-beat put of stream 2 at t, a nack of q - 1 at t + 1,
a nack of stream 5 at t + 3) failed on 707be65 with::

   BENCH FAIL stream 2 put at t, its nack at t + 1, stream 5 nack at t + 3: nack 1 replay latency 12 core cycles at packet 532, limit 10 (at 69763.501 ns)

and ``ack_end_beside_commit`` with::

   BENCH FAIL stream 3 ack 14 cycles and put 14 cycles after the nack: the replay sends acknowledged packet 4901 after packet 4899, so it went on past the ack that ended it (at 93707.501 ns)

2 Fix
-----

The epoch tracker registers, beside the table copy, the packet of the rewind
candidate's stream that commits at the copy edge. When no copied entry
covers the first unacknowledged sequence and that packet does, the lookup
answers with the newest entry (the packet joined the open epoch) or with
the packet itself (it opened one). The candidate's stream does not commit in
its decision cycle, held by a register of the scheduler that the placer can
put beside the combiner. A lookup therefore never misses a packet, and the
repeated rewind is removed. Each ack that advances the acknowledged
sequence moves a walking stream's next sequence past the packets it covers
and flags the kept queue entries, the kept engine's packet and the start
packet that it covers. A flagged packet whose first flit has not been issued
is dropped. A packet whose first flit is issued by the second edge after the
ack's port register edge still leaves, and one issued later never does, on
every path (start register, kept engine, kept queue, walker).

3 Results
---------

The table gives the bench before and after, with the cases of this record
in the registered runs.

=================================  =============================  ============================
check                              707be65                        after
=================================  =============================  ============================
``+test=nack`` (repeat cases)      fails, 12 cycles               passes, 8 cycles
``+test=long_replay`` (ack end)    fails, packet 54 resent        passes
``+test=nack`` (full FIFO case)    fails, start packet sent       passes
                                   12 cycles after its ack
bench replay latency figure        10 (cases outside the runs)    8
=================================  =============================  ============================

A packet whose commit is held in the decision cycle of a rewind that then
finds every packet acknowledged leaves as new with ``eg_replay`` low, which
interface section *Rewind and replay* allows. The check of ``+test=nack``
that each case beside a commit measures a replay was relaxed to that rule.
``make model`` on the same rules passes (record M3).

4 Not checked
-------------

Synthesis, timing, gate-level simulation and equivalence of this RTL were
not run here, apart from a trial ``make place THREADS=4`` of commit 8aeccad
(the lookup and leave-out change without the start flags), which closed
placement at +1.3 ps. A nack storm on one stream holds that stream's
commits for as long as it lasts, one cycle per message. The start flag
rests on the start packet lying at or before the first unacknowledged
sequence, which an assertion checks in simulation only. No case covers a
nack with FIFO space whose replay an ack empties within 2 cycles.
