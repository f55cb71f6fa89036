.. ===========================================================================
.. f10_write_lanes.rst : two write lanes and a waiting head flit, run F10
.. ===========================================================================

F10 Two write lanes and a waiting head flit
===========================================

F10 is ``make function THREADS=4`` on commit bd7def0 (the combiner change
of specification 13.12 with the bench cases for design review findings H1,
H3 and H4), after the bench's single runs on the way. It changes the
combiner, the payload log's flit-to-bank map and the top level.

1 Input and cause
-----------------

The workload run's phase ``small_mixed`` takes random requests on random
streams, 40% small puts and the rest puts, gets and atomics of 1 to 8
beats, to destinations 0 to 3, at WINDOW 8, with acks 20 to 40 cycles
after each packet. On the RTL before the change (record F9) the workload
run gave::

   FIGURE throughput_small_mixed_pct 93.550
   BENCH FAIL throughput 93.550% is below 99.9% (at 103788.501 ns)

Few of its small puts merge, so the one write bus carried 0.997 flits per
beat. A closed packet found a write cycle only after a request's last beat,
where it held that request's head flit, and the head flit held the next
first beat.

2 Steps
-------

Each step was a bench build of the worktree and ``+test=workload`` at seed
1, with a probe in the combiner, not committed, that printed every cycle in
which the input stage held a beat that it did not take, with the commit
state. The table gives the phase's figure and the stalled cycles that the
probe printed over the phase.

=====================================================  =========  ==========================================
step                                                   small_     stalls printed
                                                       mixed
=====================================================  =========  ==========================================
two lanes by row (flit bits 2), a waiting head         99.350     17: 11 body beats whose bank was not
register, a closed entry counting the head flits                  ready, 5 first beats behind two head
ahead of it                                                       flits, 1 small put with both entries full
lanes by flit parity (bank 4 (f mod 2) + (f mod 8) /   99.475     10, every one a body beat whose bank was
2, each row one lane), waiting head released in its               not ready
own commit cycle
a body beat whose bank is not ready parks in its       100.000    none
lane register, no head flit commits while a beat is
parked
=====================================================  =========  ==========================================

A body beat whose bank is not ready meets a bank whose previous write, one
cycle before, met a read of the egress. With the lanes by row, the next
body beat of a request takes the same lane in three of four cycles, so a
parked beat would hold the lane. With the lanes by parity, consecutive body
beats alternate between the lanes, and the beat after a parked one takes
the other lane.

3 Results
---------

``make function THREADS=4`` on commit bd7def0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 416 s
   SIGNOFF PARTIAL cholet_rtb (not signed off): 5 passed; not run: ...

Every throughput phase reads 100.000, ``bench_throughput_pct`` 100 and
``bench_replay_latency_cycles`` 8. Coverage reads lines 99.59% and branches
98.46%, and mutants 96.67% of the draw with 100.0% in control logic. The
one survivor is mutant 11, ``write_arrive`` stuck at 1 in the egress
FIFO's write branch enable, which holds a clock gate open and changes only
power. The mutant of bank 6's ``branch_terms`` that survived in record F9
was set aside by the command's rule this time.

The same command on commit 53bc158, which adds the bench cases of design
review sections 5 and 6 and the closed-branch term of finding J6, gave the
same verdict and figures: bench 16 of 16 (253 s), coverage 3 of 3, mutants
2 of 2, lines 99.59%, branches 98.46%, 29 of 30 and 20 of 20 mutants
caught, survivor 11 again, ``bench_replay_latency_cycles`` 8 and every
throughput phase 100.

Synthesis (``make synth`` in the change's worktree, the RTL of this commit)
gives 81,954 standard cells, against 80,849 in X14, with 3,544 flops in
the combiner against 3,013. The bench cases of design review H1, H3 and
H4 pass on this RTL as on the one before (design review, section 5).

4 Not checked
-------------

The registered runs are at STREAMS = 8. A bench build of the change at
STREAMS = 24 (``STREAMS`` set to 24 in a copy of the top level, not
committed) ran ``+test=workload`` alone and passed, with ``small_mixed`` at
an ingress rate of 1.0000 and an egress rate of 0.9998 (figure 99.975) and
every other phase at 100.000. The other eleven runs were not run at
STREAMS = 24. The Murphi models do not hold the
combiner (model checking document, section 3.4) and were not run again;
their files are unchanged since record M3. Timing and layout of the change
are those of run X15, which had not finished when this record was written.
