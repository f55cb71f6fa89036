.. ===========================================================================
.. f14_fault_cases.rst : bench cases of the repaired replay and rate faults, run F14
.. ===========================================================================

F14 Bench cases of the repaired faults
======================================

F14 runs the twelve registered bench runs of ``design.json``, and the cases
of those runs one at a time, with the bench and reference model of the
commit that holds this record against three RTL trees: that of commit
ed025da (the RTL of layout X11, before the replay, rewind and rate repairs),
that of commit 707be65 (after the first repairs) and that of commit 1f7ac0c,
the present RTL. Each of the eight faults that the repairs mend must have a
case in a registered run that fails on the RTL that showed it and passes on
the present RTL. Every fault had one except the pair 3 and 6 of fault 4, and
the workload run gained the phase ``alt3_6_held`` for it (section 4). The
bench also gained names that run single cases alone.

1 Runs
------

``make bench`` (``signoff run signoff/cholet_rtb.toml --only
lock,design,bench``) passed 16 of 16 items on 1f7ac0c and again on the
commit that holds this record, with every throughput figure at 100 and a
worst replay latency of 8 core cycles. With the phase ``alt3_6_held`` it
passed 16 of 16 again on the present RTL, with ``throughput_alt3_6_held_pct``
100.000 (1800 beats in 1800 cycles at each hold). The workload run then
takes 120,099 core cycles (104,635 before) and 3.1 s, its watchdog is
140,000 cycles, and the twelve registered runs take 14.3 s together.

For the old RTL the bench was built outside the sign-off command with the
command's own Verilator line and options (``--timing --x-initial unique
--x-assign unique``, ``-DFUNCTIONAL``, ``-O1``) and its SRAM models, with
the ``rtl/`` files of ed025da or 707be65 in place of the present ones and
``tb/`` and ``model/`` of this commit. The port list is the same at both
commits, so the bench compiled unchanged with no port tied. Each run was
started as the command starts it, for example::

   obj/bench +verilator+seed+1 +test=nack +period_ns=1

The same build of the present RTL printed exactly the lines of the sign-off
command's own runs in the workload, nack, long_replay, timeout and second
stress runs. A registered run stops at its first miss, so each case was
also run alone under the name in parentheses in the table (``+test=NAME``).
A case run alone starts from a reset block with acks returned 60 to 120 ns
after each packet, not from the state that the earlier parts of its
registered run leave.

2 Cases
-------

The table gives each fault's case, its result on the present RTL and its
first failure on the RTL that showed the fault. A message is the text after
``BENCH FAIL``, from the case run alone unless it says otherwise. The rate
figures are the workload run's ``throughput_*_pct`` figures. Every case
passes on the present RTL both in its registered run and alone.

=====  ========================  ===========  ============================  ============  =======  ==================================================
fault  breaks                    run          case (alone)                  1f7ac0c       RTL      first miss there
=====  ========================  ===========  ============================  ============  =======  ==================================================
1      replay end at a link      link_reset   release_after_full_ack        passes        ed025da  stream 0 replay sends packet 2 18 core cycles
       reset release (interface               (release_ack)                                        after every packet was acknowledged (at
       5.3, 7, requirements 2)                                                                     639.870 ns)

2      rewind lookup beside a    nack         rewind_beside_commit,         passes        ed025da  stream 2 new packet 2 after packet 0 (highest sent
       commit (interface 5.2,                 offsets 0 to 5                                       0) (at 310.870 ns)
       5.3)                                   (beside_commit)

2      the same after a timer    timeout      timeout_beside_commit         passes        ed025da  stream 1 packet 18 not sent in 40 cycles (at
       expiry                                 (timeout_commit)                                     2778.501 ns)

3      replay end beside a kept  long_replay  ack_end_beside_lone_read,     passes        ed025da  stream 1 replay sends packet 47, which the
       record (interface 4.2)                 offsets 0 to 39 (lone_read)                          acknowledgement of 47 taken at 12638.501 ns
                                                                                                   covers: its first flit reaches the FIFO 28 or more
                                                                                                   core cycles after that, limit 7 (at 12682.870 ns)

4      rate of 7-beat puts and   workload     phases len7, alt1_8, alt2_7   passes,       ed025da  77.800, 81.825 and 81.825, throughput 72.750% is
       of the pairs 1/8 and 2/7                                             100.000 each           below 99.9% (at 119404.501 ns)
       (requirements 2)

4      rate of the pair 3/6      workload     phase alt3_6_held             passes,       ed025da  99.889, 1800 beats in 1802 cycles after an egress
       after an egress hold                                                 100.000                hold of 28 cycles (1800 at holds 24 to 27 and 29
       (requirements 2)                                                                            to 31), in the run's miss throughput 72.750% (at
                                                                                                   119404.501 ns)

4      rate of the pair 4/5      workload     none                          .             ed025da  no input found that slows it (section 4)
       (requirements 2)

5a     small puts on every       combine,     combine_rate_cases            passes,       ed025da  small puts on every stream in turn: 0.7278 beats
       stream in turn            workload     (combine_rates), phase        1.0000 and             per cycle, below 0.999 (2000 beats in 2748 cycles)
       (requirements 2)                       small_scattered               100.000                (at 36173.501 ns), and small_scattered 72.750

5b     small put, then 8-beat    workload     phase small_long              passes,       707be65  89.450, throughput 89.450% is below 99.9% (at
       puts of two streams                                                  100.000                103916.501 ns)
       (requirements 2)

5c     random requests, 40%      workload     phase small_mixed             passes,       707be65  90.075, in the same run and failure as 5b
       small puts (requirements                                             100.000
       2)

6      acknowledged packets      long_replay  replay_ended_by_ack, 24       passes        ed025da  stream 1 replay sends packet 5, which the
       sent again by a replay                 packets (ack_end)                                    acknowledgement of 24 taken at 517.501 ns covers:
       (interface 5.3)                                                                             its first flit reaches the FIFO 14 or more core
                                                                                                   cycles after that, limit 7 (at 547.870 ns)

6      the same beside a commit  long_replay  ack_end_beside_commit,        passes        707be65  stream 3 ack 14 cycles and put 14 cycles after the
       of the stream (interface               offsets 14 and 14                                    nack: the replay sends acknowledged packet 4 after
       5.3)                                   (ack_commit)                                         packet 2, so it went on past the ack that covers
                                                                                                   it (at 459.501 ns)

7a     restart packet sent       core_reset   restart_rewind_at_link_reset  passes        ed025da  stream 3 restart packet sent twice without a
       again as new (interface                (restart_end)                                        replay (at 331.870 ns), and in the registered run
       4.2)                                                                                        at 16216.870 ns

7b     acknowledged replay       link_reset   link_reset_after_replay_ack   passes        ed025da  stream 2 new packet 2 after packet 2 (highest sent
       packet sent again after                (reset_after_ack)                                    2) (at 1509.870 ns)
       a link reset (interface
       4.2)

7c     packet sent again after   nack         rewind_finds_nothing          passes        ed025da  stream 1 new packet 3 after packet 3 (highest sent
       a rewind that finds                    (finds_nothing)                                      3) (at 569.870 ns)
       nothing (interface 4.2)

8a     replay latency of a       nack         second_nack_latency           passes, 8     ed025da  nacks 3 cycles apart, same epoch: nack 1 replay
       second nack (interface                 (second_nack)                 cycles                 latency 11 core cycles at packet 9, limit 10 (at
       5.4, requirements 6)                                                                        982.501 ns)

8a     replay latency of a nack  timeout      expiry_after_nack_cases       passes, 8     ed025da  timer expiry 3 cycles after a nack that does not
       beside a timer expiry                  (expiry), nack_beside_expiry  cycles                 advance: nack 1 replay latency 12 core cycles at
       (interface 5.4,                        (nack_expiry)                                        packet 25, limit 10 (at 3005.501 ns), and nack 301
       requirements 6)                                                                             cycles after its packet: nack 1 replay latency 13
                                                                                                   core cycles at packet 8, limit 10 (at 3745.501 ns)

8b     replay latency of a       nack         repeat_beside_nack, delays 1  passes, 8     707be65  stream 2 put at t, its nack at t + 1, stream 5
       repeated rewind beside a               and 2 (repeat_nack)           cycles                 nack at t + 3: nack 1 replay latency 12 core
       nack of another stream                                                                      cycles at packet 3, limit 10 (at 549.501 ns)
       (interface 5.4,
       requirements 6)
=====  ========================  ===========  ============================  ============  =======  ==================================================

The message of fault 1 comes from the reference model's check that a replay
sends no packet once every packet of its stream is acknowledged, and that
of fault 3 from its check that a replay leaves out the packets that an
acknowledgement covers. Both fail before the cases' own checks (every
stream sends its next packet within 300 cycles, and no replay flit follows
the replay's end), which ed025da therefore does not reach. Fault 3 is stated
at STREAMS = 24, and its case runs at 8, as every registered run does. The
messages of 2, 7a, 7b and 7c are the model's checks of first sendings (each
in order, and a restart packet once), that of 2 after a timer expiry the
case's own check that the packet leaves within 40 cycles, and those of 8a
and 8b the bench's replay latency check. In ``expiry_after_nack_cases`` the
expiries 1 and 2 cycles after the nack meet the latency on ed025da (8
cycles), and the first miss is at 3 cycles by the bench's count.

3 Registered runs on the old RTL
--------------------------------

The registered runs stop at these first misses::

   ed025da   workload      throughput 72.750% is below 99.9% (at 119404.501 ns)
   ed025da   combine       small puts on every stream in turn: 0.7278 beats per cycle, below 0.999 (2000 beats in 2748 cycles) (at 36173.501 ns)
   ed025da   core_reset    stream 3 restart packet sent twice without a replay (at 16216.870 ns)
   ed025da   link_reset    stream 2 replay sends packet 216, which the acknowledgement of 218 taken at 10277.501 ns covers: its first flit reaches the FIFO 50 or more core cycles after that, limit 7 (at 10343.870 ns)
   ed025da   nack          stream 3 replay sends packet 80, which the acknowledgement of 82 taken at 16397.501 ns covers: its first flit reaches the FIFO 8 or more core cycles after that, limit 7 (at 16409.870 ns)
   ed025da   long_replay   stream 1 replay sends packet 186, which the acknowledgement of 221 taken at 5974.501 ns covers: its first flit reaches the FIFO 19 or more core cycles after that, limit 7 (at 6009.870 ns)
   ed025da   timeout       stream 5 replay sends packet 5, which the acknowledgement of 9 taken at 882.501 ns covers: its first flit reaches the FIFO 10 or more core cycles after that, limit 7 (at 915.870 ns)
   707be65   workload      throughput 89.450% is below 99.9% (at 103916.501 ns)
   707be65   combine       stream 4 replay sends packet 2090, which the acknowledgement of 2095 taken at 43448.501 ns covers: its first flit reaches the FIFO 10 or more core cycles after that, limit 7 (at 43474.870 ns)
   707be65   nack          stream 3 replay sends packet 80, which the acknowledgement of 82 taken at 16493.501 ns covers: its first flit reaches the FIFO 8 or more core cycles after that, limit 7 (at 16505.870 ns)
   707be65   long_replay   stream 1 replay sends packet 186, which the acknowledgement of 221 taken at 5974.501 ns covers: its first flit reaches the FIFO 19 or more core cycles after that, limit 7 (at 6009.870 ns)
   707be65   timeout       stream 0 replay sends packet 6, which the acknowledgement of 7 taken at 563.501 ns covers: its first flit reaches the FIFO 15 or more core cycles after that, limit 7 (at 597.870 ns)

The ed025da workload line is from the run with the phase ``alt3_6_held``,
which prints ``FIGURE throughput_alt3_6_held_pct 99.889`` before it. The
707be65 lines, and those of the other runs, are from the bench before that
phase. The workload run was not run again on 707be65.

The four_streams, silent, registers and both stress runs pass on both old
trees, and core_reset and link_reset pass on 707be65. The core_reset miss on
ed025da is in the case of fault 7a. A rerun with ``+trace_stream=3``
prints the run's first link reset at 16171.270 ns, after the core reset at
16155.801 ns, just before the miss. The other
replay runs stop long before their cases, at the reference model's check
that a replay leaves out the packets that an acknowledgement covers (the
rule of fault 6), so only the cases run alone show that each of them fails.

4 The pairs 3/6 and 4/5
-----------------------

On ed025da a bank's write ready is low in the cycle after a write to the
bank is on the write bus, and while its one-entry buffer is full. The buffer
fills when a read of the bank meets a write on the bus, and it empties in
the next cycle without a read of the bank. A write is therefore refused
where the write before it went to the same bank, or where the write two
cycles before it did and the bank was read in between.

A packet of n beats at flit p writes its body beats to p + 1 to p + n - 1,
one a cycle, and its head flit to p in the cycle after the last beat, and
the next request's body beats follow. With 3 and 6 beats from flit p the
writes run p + 1, p + 2, p, p + 4 to p + 8, p + 3, p + 10, p + 11, p + 9,
and so on. Two writes to one bank in a row come only after a 7-flit packet
(p, then p + 8) or an 8-flit packet with a 1-flit packet behind it, which
is the fault's loss for 7-beat puts and the pairs 1/8 and 2/7. Two writes to
one bank with one cycle between them come only after a 6-flit packet with a
packet of 3 or more flits behind it (head p + 3, then p + 10 and p + 11),
and the second waits when a read of that bank meets the head write. With 4
and 5 the nearest pair is three cycles apart (head p + 4, then p + 10 to
p + 12), and the buffer stays full that long only when the bank is read in
two cycles in a row. Reads of new flits go through the log in order and
never do that. A loss of the pair 4/5 therefore needs replay reads beside
the new ones, and no such input was tried, because a replay takes egress
cycles from new flits.

A trace of the payload log in a scratch copy of the bench (not kept) gave
the read of a new packet's first flit issued 4 cycles after its head write
is on the bus, and at the bank one cycle later. With 3/6 the reader waits
for each 6-flit packet's head, so the read in the cycle of that head write
is of the flit 5 places before it, in another bank. A read of the head's
bank needs the reads 3 cycles later (or 11, 19 and so on). While the reader
waits for the commits, a lost write delays the reads by as much, so
back-to-back traffic from a quiet block never loses a cycle. Once the reads
trail the writes, after the egress has been held, they no longer wait for
the commits. The lost write then costs the ingress 2 cycles and moves the
reads off the head's bank, so it happens once after each hold.

The scratch bench measured 400 puts of the pairs over the streams from a
quiet block, with the egress held for 0 to 90 cycles from the first push.
The table gives the cycles from the first beat to the last, 1800 being one
beat per cycle.

============================  ========================================  ====================================
input                         ed025da                                   1f7ac0c
============================  ========================================  ====================================
3/6, holds 0 to 81            1802 (0.9989) at holds 28, 36, 44, 52,    1800 at every hold
                              60, 68 and 76, 1800 at the others
3/6 on stream 1 alone, and    1802 at the same holds                    not run
6/3 over the streams
4/5, holds 0 to 82            1800 at every hold                        1800 at every hold
3/6 and 4/5, longer holds     1802 to 1810 from hold 82 or 83 on        1800 up to hold 85, 1802 to 1806
                                                                        from hold 86 on
============================  ========================================  ====================================

Above the holds in the last row the held packets reach the 13 that may wait
for their first sending (interface section 2.5), and the ingress stops on
both RTLs, so those figures measure the hold and not the banks. The case
``held_egress_pairs`` of the phase ``alt3_6_held`` pushes the 400 puts of
3/6 with holds of 24 to 31 cycles, one run for each, so that one hold puts
the reads in the head's bank whatever the pipeline depth, and it fails below
0.999 beats per cycle. The pair 4/5 has no failing case, because no input of
4- and 5-beat puts without replays slows it on ed025da. No input here gave
a sustained rate below one beat per cycle for either pair on ed025da, so the
loss of 3/6 is 2 cycles after a hold.

Coverage, mutants, the Murphi models and the gate-level runs were not run.
The old trees were run at 1.0 ns on both clocks only, as registered, and at
STREAMS = 8.

5 Run table
-----------

The row of this run in the table of runs::

   F14    8         bench     .             .          .           .         .         .    .           .           f14_fault_cases.rst (cases of the eight repaired faults fail on ed025da or 707be65 and pass at 1f7ac0c; pair 3/6 slowed after an egress hold, phase alt3_6_held; pair 4/5 not slowed)
