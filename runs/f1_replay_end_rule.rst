.. ===========================================================================
.. f1_replay_end_rule.rst : replay end on full acknowledgement, run F3
.. ===========================================================================

F3 Replay end rule
==================

F3 is the sign-off command's function groups (``--only
lock,design,bench,coverage,mutants -j 3``) on the RTL and bench of the
commit that holds this record. It closes the miss that the bench checks of
F2 had found on the frozen RTL (interface document, section *Rewind and
replay*).

1 Failing case
--------------

Stream 4 logs two 8-flit packets and stream 6 then 100. Stream 4 is nacked
at its first packet and stream 6 at its first packet 20 to 70 cycles later,
and stream 4 is acknowledged 200 cycles after that. Once stream 4's space has
come back in credits, the bench logs one more packet of stream 4 and fails on
any flit of that stream with ``eg_replay`` set. The case is
``+test=replay_end`` alone and part of ``+test=long_replay``. On the frozen
RTL both fail at the first offset::

   +test=replay_end
   BENCH FAIL stream 4 flit with eg_replay set after its replay was over (at 1845.870 ns)
   BENCH FAIL stream 4 packet 3 logged after its stream was acknowledged and its space returned is first sent with eg_replay set (at 1846.501 ns)
   +test=long_replay
   BENCH FAIL stream 4 flit with eg_replay set after its replay was over (at 29709.870 ns)
   BENCH FAIL stream 4 packet 424 logged after its stream was acknowledged and its space returned is first sent with eg_replay set (at 29710.501 ns)

2 Cause and fix
---------------

Stream 6's rewind lies behind the sweep, so it takes the sweep back, and
stream 4 goes on alone from where the sweep stood. Stream 6's kept records,
eight flits each, fill the kept queue, and every walker read waits for queue
room, so stream 4's walk crawls through stream 6's records. The frozen RTL
ended a replay only when its walk stood at the committed pointer. Stream 4
stayed in replay after it was acknowledged and its records freed, and its
walk picked up the new packet and sent it as a replay.

A replay now also ends when its stream's last assigned sequence equals its
acknowledged sequence, with the same conditions on reads in flight, kept
records and walk set-up as before (``rtb_replay_scheduler.sv``, the
``all_acked`` compare and the stream's ``end_hit``). Both sequences are
registers of the epoch tracker that change at the same edge as the
committed pointer, so the replay end latched in that cycle never lies past
an unacknowledged packet. ``rtb_epoch_tracker.sv``, ``rtb_combiner.sv`` and
``rtb_record_log.sv`` are unchanged.

The acknowledged packets that such a replay has not yet sent again are not
sent. The interface document now says so in sections *Flit stream* and
*Rewind and replay*, and the reference model accepts a new packet after a
replay with a gap of acknowledged packets, and a replay that stops short
once its stream is acknowledged.

3 Bench cases
-------------

The bench cases added with the fix are given below. The sign-off command
takes at most 12 runs and the bench had 12, so the cases run inside
``+test=long_replay``. Each can also be run alone with the ``+test`` shown.

==============================  ======================  ==========================================
case                            alone                   covers
==============================  ======================  ==========================================
replay end beside long rewind   ``replay_end``          the failing case at offsets 20, 45 and 70
lone walk end                   ``replay_end``          a walk alone ahead of a long replay ends at
                                                        the write pointer with acks held, for
                                                        every stream
freed under walk (C4)           ``freed_under_walk``    a walk over another stream's acknowledged
                                                        records while its first epoch retires,
                                                        log full
freed ahead of walk (C4)        ``freed_under_walk``    the same with the walk stopped by a kept
                                                        queue that held egress fills
rewind of a full log (C5)       ``rewind_full_log``     every record in use, the stream rewound at
                                                        the oldest record
==============================  ======================  ==========================================

The first F3 attempt left two mutants of ``rtb_replay_scheduler.sv``
alive: the free hold of the scheduler stuck at 0, and the lone walk's
compare with the committed pointer stuck at 0 for stream 0. The fix had
made the second one visible only while a stream's acknowledgements are
held. The "freed ahead of walk" and "lone walk end" cases were written for
them, and each was first seen to fail in the bench's own build with the
mutant made by hand (``stopped walk on to the stream's last packet``, and
``stream 2 flit with eg_replay set after its replay was over`` with the
compare stuck for every stream). F3 catches both.

4 Figures
---------

The table gives the figures of the function groups before and after.
Before is S2's (commit 6a6c7cf, frozen RTL, without the new cases). The
bench time is the command's ``rtl_simulation_s``, against the 40 s of the
design file, which stays as it is.

================================  ==============  ========================
figure                            before (S2)     after (F3)
================================  ==============  ========================
bench items                       16 of 16        16 of 16
lines covered                     99.21%          99.21% (1,384 of 1,395)
branches covered                  97.95%          97.95% (477 of 487)
mutants, all                      30 of 30        30 of 30
mutants, control logic            20 of 20        20 of 20
replay_latency_cycles, worst      9               9
bench simulation time             .               7.4 s of 40 s
================================  ==============  ========================

5 Not checked
-------------

The Murphi pipeline model still ends a replay only at the write pointer and
has not been run with the new end condition. Gate-level simulation,
equivalence and the later sign-off groups have not been run on the changed
RTL.
