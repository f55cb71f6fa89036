.. ===========================================================================
.. f3_rewind_latency.rst : replay latency beside a second rewind, run L1
.. ===========================================================================

L1 Rewind latency
=================

L1 is the sign-off command's bench, coverage and mutant groups (``--only
lock,design,bench,coverage -j 4`` and ``--only lock,design,bench,mutants
-j 4``) on the RTL and bench of the commit that holds this record, and its
bench group on the RTL of commit bef56c8 with the new bench cases. It
closes a miss of the replay latency bound (interface document, section
*Replay latency*) when a second rewind of the same stream follows a nack
within a few cycles.

1 Failing cases
---------------

Stream 2 logs four 4-flit packets, the first with the fence flag, and its
acks are held. A nack at packet 2 is taken at core cycle c and a nack at
packet 3 at c + d, for d = 1 to 8. In a second pass packet 3 also carries
the fence, so the second nack starts the next epoch. Stream 1 logs one
2-flit packet with TIMEOUT 100, PRESCALE 2 and RETRY_LIMIT 0, and a nack of
it is taken 294 to 306 cycles after its request, which sweeps the nack
across the timer's expiry. For each nack the bench finds the first replay
start flit at the nack's target that entered the FIFO after the nack, and
holds its latency, measured at the port less the FIFO latency, to 10
cycles. On the RTL of bef56c8 both runs fail::

   +test=nack
   BENCH FAIL stream 2 replay latency 11 core cycles, limit 10 (at 65956.870 ns)
   +test=timeout
   BENCH FAIL nack 301 cycles after its packet: nack 1 replay latency 13 core cycles at packet 255, limit 10 (at 25384.501 ns)

The bench stops 20 cycles after its first failure. A local build, not
committed, ran the new cases first and without that stop. The table gives
the latency of the first and the second nack in each case, in core cycles.

============================  ===================  ==============
case                          bef56c8              L1
============================  ===================  ==============
same epoch, d = 1             9, 8                 8, 7
same epoch, d = 2             10, 8                8, 6
same epoch, d = 3             11, 8                8, 5
same epoch, d = 4             12, 8                8, 4
same epoch, d = 5             13, 8                8, 3
same epoch, d = 6 to 8        8, 1 to 8            8, 1 to 8
next epoch, d = 1 to 5        no start, 8          8, 8
next epoch, d = 6 to 8        8, 8                 8, 8
nack 301 cycles after         13                   8
nack 302 cycles after         12                   8
other nack offsets            8                    8
============================  ===================  ==============

In the same epoch, a second nack whose latency is below 8 is answered by
the first rewind's start flit, which enters the FIFO after it. On bef56c8
the next-epoch cases fail with lines such as ``nacks 1 cycles apart, next
epoch: nack 1 at 2289.501 ns has no replay start at packet 33``. The line
of d = 5 lies past the bench's limit of 10 failure messages, and its
summary line gives only the second nack's latency. The timeout run also
fails its check that some case was reached, because no second start shows
within 5 cycles of the first.

2 Cause and fix
---------------

A rewind increments its stream's generation at the end of its decision
cycle. The egress arbiter kills a context of a stale generation at issue,
and it also dropped a flit at the FIFO write when the flit's generation no
longer matched its stream. A nack's start flit is issued at edge 3 and
written at edge 8. A second rewind decided up to edge 7, which is a second
nack 1 to 5 cycles later or a timer expiry that the first rewind does not
take with it (interface document, section *Requests that meet*), dropped
that flit in the read pipeline. The first flit then came from the second
rewind, 6 cycles after that rewind's decision.

The generation is now checked at issue only (``rtb_egress_arbiter.sv``,
``tag_write``). The pipeline is in order, and a rewind stops every context
of the stream's former generation at the edge that registers its start
request, so the flits issued before then reach the FIFO ahead of the new
replay's first flit, and none follows it. A packet cut by the rewind ends
as a fragment, as before. The FIFO write drops only the flits of a failed
stream, whose failure also increments the generation, so a failure leaves
the port as before. The tag pipeline no longer carries the generation,
which takes 15 flip-flops and the generation multiplexer and compare off
the FIFO write enable. ``rtb_replay_scheduler.sv`` is unchanged.

The bound means the same whether the second rewind restarts the first
one's epoch or the next. In the same epoch, the first rewind's start flit
is the same packet as the second's, answers both nacks, and the receiver
discards the fragment that it starts. In the next epoch, the first start
flit belongs to a packet that the second nack acknowledged, and the second
rewind's own start flit follows 8 cycles after its nack. The block cannot
know at the first nack that a second will come, so each nack's own start
flit must leave within the bound, and the bench checks it at each nack's
own target.

3 Bench cases
-------------

The sign-off command takes at most 12 runs and the bench has 12, so the
cases run inside existing runs, in one group of tasks beside
``timer_restart_after_write``. Each nack's latency also feeds
``replay_latency_cycles``.

=========================  ==================  ==========================================
case                       run                 covers
=========================  ==================  ==========================================
second nack latency        ``+test=nack``      two nacks of stream 2, 1 to 8 cycles
                                               apart, into the same epoch and into the
                                               next
nack beside expiry         ``+test=timeout``   a nack of stream 1's one packet at 13
                                               offsets across its timer's expiry, with
                                               a check that the timeout's rewind came
                                               within 5 cycles of the nack's in one of
                                               them
=========================  ==================  ==========================================

4 Figures
---------

The table gives the figures of the function groups before and after.
Before is bef56c8 with its own bench, from a copy of that commit in the
build folder. The bench time is the command's ``rtl_simulation_s``, which
varied from 8.7 to 12.6 s on the same bench with the load of the machine.

================================  ==========================  ==========================
figure                            before (bef56c8)            after (L1)
================================  ==========================  ==========================
bench items                       16 of 16                    16 of 16
lines covered                     99.31% (1,588 of 1,599)     99.31% (1,581 of 1,592)
branches covered                  97.88% (461 of 471)         97.88% (461 of 471)
mutants, all                      .                           29 of 30
mutants, control logic            .                           20 of 20
replay_latency_cycles, worst      9                           8
core cycles of ``+test=nack``     66,120                      68,133
core cycles of ``+test=timeout``  22,846                      28,955
bench simulation time             8.7 s of 40 s               8.9 s of 40 s
================================  ==========================  ==========================

The worst latency before, 9 cycles, came from the back-to-back nacks of
``+test=nack``. The mutant survivor after is ``write_arrive`` stuck at 1 in
the FIFO's write branch enable, one of the two survivors that specification
section 13.5 lists.

5 Not checked
-------------

Synthesis, timing, gate-level simulation and equivalence have not been run
on the change, and the layout of X11 does not hold it. The pipeline model
of the protocol models still drops at egress a flit of a stream rewound in
its issue cycle and has not been run with the change.
