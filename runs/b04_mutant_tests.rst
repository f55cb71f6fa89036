.. ===========================================================================
.. b04_mutant_tests.rst : bench phases for the surviving mutants
.. ===========================================================================

B4 Bench phases for the surviving mutants
=========================================

Run B3 left three mutants alive on the gated RTL: 5 (``timer_written``
inverted), 10 (``write_arrive`` stuck at 1 in the F1 and F2 enable) and 100
(``setup_record < sweep`` stuck at 1). B4 adds two bench phases, written from
section 2.5 of the specification, and runs the sign-off function groups on
them. The RTL is that of B3 and was not changed.

Cause and phases
----------------

Mutant 5 loads the timer product one cycle late after a write of TIMEOUT or
PRESCALE. Counted from the edge that registers the write's beat, the product
is new from edge 3, and a timer restarted at edge 4 or later must count from
the new value. An ack restarts its timer at the end of its cycle 2, so an
ack registered two cycles after the write's beat is the first that must take
the new value, and the mutant gives it the old one. The new phase at the end
of ``+test=timeout`` holds one of two packets of stream 4 unacknowledged,
writes TIMEOUT from 400 to 150 and has the link layer offer the ack of the
first packet so that it is registered exactly two cycles after the write's
beat. The timeout replay of the second packet must reach the port 150 to 180
core cycles after the ack.

Mutant 100 treats a walk that starts ahead of the sweep as one that starts
behind it. The sweep jumps forward to the new walk, and the streams joined
to it go on alone, where they share the lone turns and read at a quarter of
the port. The new phase of ``+test=long_replay`` logs a packet of stream 5,
a second one five records later, one packet each of streams 6 and 7 eleven
records apart, and then one packet of stream 5 in every ten records, 323
records in all with filler packets of stream 1. Streams 5, 6 and 7 are
nacked in turn. Stream 5 holds the sweep and 6 and 7 walk alone ahead of it,
so stream 5 passes the log at one record in two cycles, and its last packet
must be replayed within 2 x 323 + 60 = 706 cycles of the nack. Stream 5's
second packet lies behind the lone walks' first records. A walk ahead of
stream 5's own walk therefore passes its later packets before they are due
and cannot keep them, so the replay moves at the pace of stream 5's own
walk.

The first form of the timer phase read the ingress port in the ack driver.
That changed the order in which Verilator runs the bench's always blocks,
which share one random generator, so the random traffic of ``+test=timeout``,
``+test=registers`` and both stress runs changed as well. The ack is now
offered by the link layer, armed by the transmit engine when it sees the
write's beat taken, and the ten runs without a new phase repeat B3's traffic
exactly (the same summary lines in the hand runs below).

Hand runs
---------

Each mutant was made by hand in a copy of the RTL under the build folder and
the bench was built with Verilator 5.046, with the clock gate and SRAM models
of the power scripts. The mutant runs are made with ``+verilator+noassert``,
as the sign-off mutant runs leave assertions out. The table gives the new
phases' figures.

=============================================  ===============  ===============
figure                                         RTL              mutant
=============================================  ===============  ===============
timer restart after a TIMEOUT write, replay    165.4 cycles     415.4 cycles,
at the port after the ack (150 to 180)                          run fails
sweep beside two lone walks, stream 5 replay   646 cycles       946 cycles,
over 323 records (at most 706)                                  run fails
=============================================  ===============  ===============

With the ack registered one cycle after the write's beat instead of two, the
unchanged RTL also replays 415.4 cycles after the ack. The phase therefore
sits on the one edge that the mutant moves. That variant was a throwaway
copy of the bench and is not kept. All 12 runs pass on the unchanged RTL
with assertions on. ``+test=long_replay`` grows from 51,973 to 53,564 core
cycles and ``+test=timeout`` from 22,256 to 22,846. In the sign-off run
below the 12 runs took 17.8 s of simulation together (rtl_simulation_s,
limit 40 s).

Sign-off run
------------

The table gives the command and its result, on the bench as committed. The
output folder is ``build/signoff/mut``. An earlier run of the same command,
on the first form of the timer phase, gave the same figures and survivors.

=====================================================  ===================================================
command                                                result
=====================================================  ===================================================
signoff run signoff/cholet_rtb.toml --only             lock and design pass; bench 12 runs, 16 of 16 items;
lock,design,bench,coverage,mutants -j 2 --out          lines 99.31% (1,588 of 1,599), branches 97.88% (461
build/signoff/mut                                      of 471); mutants 28 of 30 (bar 85%) and 20 of 20 in
                                                       control logic (bar 70%) caught, 1 more proved
                                                       equivalent; bench 385 s, coverage 381 s, mutants
                                                       992 s; SIGNOFF PARTIAL
=====================================================  ===================================================

Mutants 5 and 100 are now caught by ``+test=timeout`` and
``+test=long_replay``. The run printed two survivors:

::

    survivor 10 (all): rtl/rtb_egress_fifo.sv:80: u_egress_fifo.write_arrive
      stuck at 1 in 'write_arrive || core_reset_seen', in the logic of
      u_egress_fifo.write_branch_enable
    survivor 12 (all): rtl/rtb_payload_bank.sv:38:
      u_payload_log.g_bank[6].u_bank.branch_terms stuck at 1

The table compares the mutant figures with B3.

==================================  ==============  ==============
figure                              B3              B4
==================================  ==============  ==============
mutants caught, all modules         28 of 30        28 of 30
mutants caught, control logic       19 of 20        20 of 20
survivors                           5, 10, 100      10, 12
==================================  ==============  ==============

Open
----

Survivors 10 and 12 each hold a branch gate open at idle (the FIFO's write
half and payload bank 6), which changes only power. Neither changes a port,
and the bench may not read inside the design, so no bench check can catch
them. The idle assertion of section 7.5.9 fails with either change made in
the RTL, but mutant runs leave assertions out. Survivor 12 was not a
survivor in B3, although the RTL is the same. In both B4 runs the tool's
proof and its check for changes that reach only a RAM's pins ended without a
verdict and left empty logs. The bench of B3 does not catch it either (hand
run with bank 6's ``any_write`` input held high, which feeds only
``branch_terms``: 12 of 12 runs pass without assertions), and
``+test=silent`` fails at the idle assertion with assertions on.

Not run: gate-level simulation, the power check and everything after
synthesis. The README's results table still gives release 1.0's bench figures.
