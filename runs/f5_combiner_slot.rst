.. ===========================================================================
.. f5_combiner_slot.rst : combiner slot hand-over, run F5
.. ===========================================================================

F5 Combiner slot hand-over
==========================

F5 is the sign-off command's bench, coverage and mutant groups (``--only
lock,design,bench,coverage -j 4`` and ``--only lock,design,bench,mutants
-j 4``) on the RTL and bench of the commit that holds this record. It closes an ingress rate below the one beat per cycle
of the requirements for small puts (specification, section *Combiner*).

1 Failing case
--------------

Small puts go to every stream in turn (STREAMS = 8) at WINDOW 8, each to a
random destination. Each put finds its stream's slot open with another
destination, eight cycles after the slot opened. On the RTL of bef56c8 the
block takes 2,000 such puts in 2,748 cycles, and ``in_ready`` is low in 748
of them. The same cause slows every sequence in which a first beat meets an
open slot of its stream that cannot take it, as the table of section 4
shows.

2 Cause and fix
---------------

A small put that its stream's open slot could not take made the slot due
and waited in the input stage. The flush choice picked the due slot into
its registers one cycle later, the slot committed in the cycle after that,
and only then was the put taken into the closed slot, about three cycles
per put. A request of another kind for a stream with an open slot waited in
the same way, and every first beat of a request waited while any slot flush
was pending.

The staged beat now hands its stream's slot over in its own cycle. The
slot's packet commits straight from the slot when no head flit or restart
packet takes the commit and no closed packet waits. Otherwise it is pushed
into one of two closed packet entries, which commit oldest first, and a
small put opens the slot again in the same cycle. A request's first beat is
taken in the cycle in which the slot's packet or the oldest closed packet
commits, at the flit after it. Due slots that the stage does not hand over
are pushed in cycles in which the stage pushes nothing. The flush choice
and its gate are removed. Only ``rtb_combiner.sv`` changes.

A push needs an entry that was free at the start of the cycle, so the
commit decision does not reach the slot gate enables. The enable of
``g_slot[s].u_control_gate`` is ``leaf_reset``, ``open_q`` or a staged small
put of the stream, all registers. The data gates of the slots no longer
depend on ``commit_ok``, and the write bus gate opens on ``commit_want`` or
a body beat. In a synthesis of the combiner alone (Yosys ``read_slang``,
ABC to the kit's RVT cells at SS, ``ltp`` over each enable's cone) the
depths are as given below. These are cell counts, not timing.

==============================  ========================  ====================
gate enable                     bef56c8                   F5
==============================  ========================  ====================
``g_slot[5].u_control_gate``    11, with the inputs       3, registers only
                                ``epoch_full``,
                                ``write_ready`` and
                                ``queue_almost_full``
``g_slot[5].u_data_gate``       10, with those inputs     11, registers only
``g_closed[0].u_entry_gate``    .                         8, registers only
``u_head_gate``                 9, with those inputs      10, with those inputs
``u_write_gate``                8, with those inputs      9, none of them
==============================  ========================  ====================

3 Bench cases
-------------

The cases run inside ``+test=combine`` (task ``combine_rate_cases``). Each
pushes its requests back to back into a quiet block and requires at least
0.999 beats per cycle from the first beat to the last. The reference model
checks every packet's content and the combining rules.

=================================================  =========================================
case                                               sequence
=================================================  =========================================
small puts on every stream in turn                 2,000 puts, random destinations
small puts on every stream in turn, two            2,000 puts, slots of up to three
destinations                                       elements
small puts on one stream                           1,000 puts, random destinations
ordered and fenced small puts                      1,000 puts, two in a row per stream,
                                                   four in five ordered, one in 13 fenced
small put and a request of its stream              600 pairs, the request a 2-beat put, a
                                                   get or an atomic
requests and small puts of one stream              400 puts of 1 to 7 beats on streams 1 to
                                                   7, each followed by a small put of
                                                   stream 0 (two destinations)
small puts at WINDOW 0                             1,000 puts, four in a row per stream
=================================================  =========================================

The requests of the sixth case are at most 7 beats, because the payload
log's bank write rule slows a head flit that falls 8 flits behind the next
write, which is a separate fault.

4 Figures
---------

The table gives each case's rate on the RTL of bef56c8 (the bench of this
commit built with the ``rtl/`` files of bef56c8, with the stop after the
first failure left out so that every case runs) and on F5. The bench
reports, on bef56c8::

   sustained rate, small puts on every stream in turn: 2000 beats in 2748 cycles (0.7278 per cycle), in_ready low in 748 cycles
   BENCH FAIL small puts on every stream in turn: 0.7278 beats per cycle, below 0.999 (2000 beats in 2748 cycles) (at 28892.501 ns)
   BENCH FAIL small puts on one stream: 0.2506 beats per cycle, below 0.999 (1000 beats in 3990 cycles) (at 36458.501 ns)
   BENCH FAIL small puts at WINDOW 0: 0.4008 beats per cycle, below 0.999 (1000 beats in 2495 cycles) (at 48474.501 ns)

and on F5::

   sustained rate, small puts on every stream in turn: 2000 beats in 2000 cycles (1.0000 per cycle), in_ready low in 0 cycles

==================================================  ==============  ==============
case (beats per cycle)                              bef56c8         F5
==================================================  ==============  ==============
small puts on every stream in turn                  0.7278          1.0000
small puts on every stream in turn, two             0.7294          1.0000
destinations
small puts on one stream                            0.2506          1.0000
ordered and fenced small puts                       0.4769          1.0000
small put and a request of its stream               0.4125          1.0000
requests and small puts of one stream               0.7176          1.0000
small puts at WINDOW 0                              0.4008          1.0000
==================================================  ==============  ==============

The function groups before and after are given below. Before is the same
command on bef56c8 without the new cases.

================================  ==========================  ==========================
figure                            before (bef56c8)            after (F5)
================================  ==========================  ==========================
bench items                       16 of 16                    16 of 16
lines covered                     99.31% (1,588 of 1,599)     99.32% (1,609 of 1,620)
branches covered                  97.88% (461 of 471)         97.90% (466 of 476)
bench simulation time             9.1 s of 40 s               9.7 s of 40 s
mutants, all                      28 of 30 (record B4)        29 of 30
mutants, control logic            20 of 20 (record B4)        19 of 20
replay_latency_cycles, worst      9                           9
throughput_pct (workload)         100                         100
================================  ==========================  ==========================

The mutant run (``--only lock,design,bench,mutants -j 4``) leaves survivors
10 and 99. Survivor 10 is the known one of the egress FIFO's write branch.
Survivor 99 is ``commit_hit`` stuck at 1 in ``far_next`` of stream 1, which
the log-span phase of ``+test=combine`` caught before. That phase relied on
the commit's new-epoch flag being high in cycles without a commit. The flag
now follows the oldest closed packet entry, which keeps the last pushed
stream, so it is often low in such cycles, and the epoch closes by its span
in the gaps between the fenced puts. A variant of the phase with fast acks
and the stream's next put right behind the fenced puts was tried and still
passed with the mutant made by hand, so it was not kept. The bars of 26 of
30 and 14 of 20 are met.

5 Not checked
-------------

Two sequences still lose a cycle, because the write bus carries one flit a
cycle and both are full: a request whose stream's slot is open, and a
request that meets a closed packet, each in the cycle in which the previous
request's head flit commits. A small put waits when both closed packet
entries are full, which happens only while commits are held. STREAMS = 24
was not simulated, since the bench keeps the parameters. Synthesis of the
block, timing, gate-level simulation, equivalence and the power check have
not been run on the change. The four-state reset script passes.
