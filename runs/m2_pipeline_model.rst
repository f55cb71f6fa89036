.. ===========================================================================
.. m2_pipeline_model.rst : pipeline model of the repaired replay rules, run M2
.. ===========================================================================

M2 Pipeline model of the repaired replay rules
==============================================

M2 is ``make model`` and ``make model-selftest`` with ``MODEL_THREADS=3``
on the commit that holds this record, on a shared machine. It brings the
Murphi pipeline model to the RTL changes of specification sections 13.6,
13.7 and 13.9, adds the checks that those changes imply, and adds a run in
which one cycle takes a new packet and an ack message together. That run
finds a fault of the RTL, and ``make model`` fails on it.

1 Model changes
---------------

The start packet of a rewind now comes whole from the epoch table's first
flit and first length, as in specification 2.4, and the walk starts at the
record after it. The model before read the first flit blind and
took its length from the record later. A rewind stops its stream's packets
at issue only (13.6), so a flit issued in the rewind's cycle still leaves,
and the ghost egress takes the cut at the replay's first flit instead of at
the rewind. A replay also ends once every packet of its stream is
acknowledged and none is in progress, in every walk state, and a fully
acknowledged walk passes acknowledged records by (13.9). A rewind whose
lookup finds nothing latches a replay end when every packet is acknowledged
after that cycle's commit. Otherwise the stream stays in replay without a
walk and its rewind is taken in the next cycle, or later when a nack is
decoded in that cycle, as the RTL's pending path does. The model makes the
RTL's cycle 3 check in the lookup's own cycle, because one decode cycle of
the model stands for two of the block. The bank's write ready is the buffer
flag at the start of the write cycle, which is the registered next state of
13.7, and the bank follows the RTL's case split. The message model's replay
also ends on the full acknowledgement, which leaves out the acknowledged
packets not yet resent.

To keep the pipeline run under the limit, a replay end with no queued
record of its stream before it is dropped at once, since it can skip
nothing more. The block keeps it until the free pointer or the send engine
clears it. The checks added are given below, each with the rule that its
planted fault switches off in ``make model-selftest``, and every one of
these faults was found.

==========================================  ===================================  ===========
check (error text)                          planted fault                        states to
                                                                                 the error
==========================================  ===================================  ===========
packet sent again as new                    no replay end latched, and the send  47,426
                                            engine holds a replaying stream's
                                            record instead of skipping it
packet sent again without a rewind          walk begins at the start packet      30,553
flit without its packet start               new packet not stopped at issue by   127,567
                                            a rewind
packet leaves out of sequence order         walker stops at the rewind's write   29,558
                                            pointer
first replayed flit dropped                 flit of the rewind's cycle dropped   2,380
                                            at egress (before 13.6)
first replayed flit later than the bound    first flit takes turns with new      2,838
of its nack                                 flits
replay flit issued after its replay ended   end on the acknowledgement with a    19,718
                                            packet in progress
read meets a full write buffer and a write  write ready held at 1, in a copy     61,777
                                            with 8 flits
==========================================  ===================================  ===========

The contiguity check also fails as ``packet of a stream interleaved`` when the
send engine takes a replaying stream's record as new. The rewind point is
now checked at the replay's first flit as well (``replay starts at another
packet than the first of its epoch``), beside the check at the lookup that
the bypass fault of the self-test still trips.

The model counts the replay latency from the cycle in which the nack
enters to the cycle in which its first replayed flit leaves egress. It is 3
cycles when the lookup finds the epoch and 4 when it is repeated, which
stand for the 8 and 10 cycles of specification 2.9 and 2.5, and any later
flit in the model is at least one more cycle in the block. Each planted
copy runs on one thread, so its search is breadth first and the error is
the one of the shortest trace. The self-test ended with
``model-selftest: every planted fault found``.

2 Results
---------

The runs of ``make model`` gave::

   rtb_messages             PASS     7874778 states   144 s
   rtb_pipeline             PASS     4971481 states   220 s
   rtb_pipeline_progress    PASS      765706 states   143 s
   rtb_pipeline_inputs      FAIL  exit 1 after 1 s, see build/model/rtb_pipeline_inputs.log

   Assertion failed: build/model/rtb_pipeline_inputs.m:1176.7-93: first replayed flit later than the bound of its nack

The table gives the runs before the change (the parent commit, run the same
way) and after it. The progress run's liveness pass is included in its
time. Compiling the four verifiers takes about three more minutes.

======================  =========================  =========================================
run                     before                     after
======================  =========================  =========================================
rtb_messages            8,627,189 states, 144 s    7,874,778 states, 144 s, pass
rtb_pipeline            3,465,412 states, 129 s    4,971,481 states, 220 s, pass
rtb_pipeline_progress   1,171,265 states, 184 s    765,706 states, 143 s, pass
rtb_pipeline_inputs     .                          11,755 states, 1 s, fails
pipeline state          439 bits (422 with         480 bits (459 with one-flit packets)
                        one-flit packets)
======================  =========================  =========================================

The pipeline run takes 220 s of the limit of 300 s. The first form of the
change, which kept every replay end and gave the check after an empty
lookup a cycle of its own, took 505 s for 12,485,715 states. Dropping the
idle replay ends brought it to 6,211,279 states in 257 s, and the check in
the lookup's cycle to the figure above. With the check of the bound taken
out of the inputs run, the rest of that run passes with 1,883,032 states in
128 s. With the free pointer no longer clearing replay ends (case C6 of the
model checking document), the pipeline run still fails with ``packet leaves
out of sequence order`` after 4,712,022 states.

3 Fault found
-------------

The shortest trace of the inputs run, on one thread, is five cycles. A nack
of stream 1 arrives while its packets are all acknowledged. In the next
cycle stream 1 commits a packet, and a nack of stream 0 arrives. The lookup
of the first nack finds nothing, and the packet committed in its cycle
keeps stream 1 in replay without a walk. In the third cycle stream 0's
nack is decoded and takes the cycle of the repeated rewind, which follows
in the fourth, so stream 1's first replayed flit would leave 5 cycles after
its nack against the model's 4.

The RTL does the same. The repeat is the rewind candidate of cycle 3 only
when no message candidate is registered, and a nack or restart ack of any
stream registered 2 cycles after the first nack takes that place, whether
the block later drops it or not. The repeat then goes by the pending path.
A Verilator simulation of the RTL outside the committed bench, with plain
behavioural models of the kit's SRAM and clock gate, ran the bench's case of
a nack below the acknowledged sequence beside a commit, with a nack of
stream 5 two cycles after stream 2's. It gave::

   CHK 984 message kind 1 stream 2 seq 0
   CHK 986 message kind 1 stream 5 seq 2
   CHK 987 setup stream 2 found 0
   CHK 989 setup stream 5 found 0
   CHK 992 setup stream 2 found 1
   CHK 997 replay start stream 2

That is 13 cycles from the nack to the first replayed flit at the egress
FIFO input, against the bound of 10, and 10 cycles without stream 5's nack.
The inputs are legal by the interface, and specification 2.5 gives this
path 10 cycles, so the fault is the design's and not the model's. The bench
passes because its reference model takes such a nack as one that may need
no replay. By the same rule a message in each later cycle delays the
repeat further, which was not simulated. The RTL has not been changed.

The two runs that take one input per cycle cannot reach the fault at their
size. There the write side commits in the cycle of a message only after a
stall, and a log of 4 flits never stalls it. With 8 flits the pipeline run
reaches the same failure in 11 cycles, behind a stalled write.

4 Not checked
-------------

``make model`` fails on the inputs run until the RTL gives the repeated
rewind its cycle. At 4 flits no write meets a full buffer, so the rule of
13.7 and its check are not exercised by the runs, and the planted fault is
found only in a copy with 8 flits. That copy, with the check of the bound
taken out, passed to a depth of 16 cycles (21,773,000 states in 883 s) and
was not run to the end. No record of a replaying stream waits in the
new-record queue past its replay's end at these sizes. With no replay end
latched the pipeline run gives the same 4,971,481 states, and with the
rewind that finds nothing left as before 13.9 it passes with 4,264,789.
Both rules are therefore checked only through the planted fault that holds
such records in the queue.

The models still leave out the restart packet and its rewinds, the link
reset, timeouts as pending requests (a nack at the first unacknowledged
sequence stands for them), the kept queue and the shared sweep, the prefetch
register and egress back-pressure, so the restart and link reset repairs of
13.9 are not modelled. The variants with ``END_BY_SEQUENCE`` and the model
cases C4 and C5 were not run again. The document *cholet_rtb protocol model
checking* and specification 11.3 still describe the earlier model and its
figures.
