.. ===========================================================================
.. f9_combiner_throughput.rst : small puts among longer requests, run F9
.. ===========================================================================

F9 Small puts among longer requests
===================================

F9 is ``make bench`` and ``make function THREADS=8`` on the commit that
holds this record, with two throughput phases added to the workload run
beforehand on the RTL of commit 707be65. It changes the combiner
(specification 13.11). One of the two inputs still misses the throughput
target, which is listed in ``signoff/pending``.

1 Inputs and cause
------------------

Both phases queue requests back to back at WINDOW 8, with acks 20 to 40
cycles after each packet. ``small_long`` takes, over the streams in turn, a
small put of stream s, an 8-beat put of stream s + 1 and an 8-beat put of
stream s. ``small_mixed`` takes random requests on random streams, 40% small
puts and the rest puts, gets and atomics of 1 to 8 beats, to destinations 0
to 3. On 707be65 the workload run gave::

   FIGURE throughput_small_long_pct 89.450
   FIGURE throughput_small_mixed_pct 90.075
   BENCH FAIL throughput 89.450% is below 99.9% (at 103916.501 ns)

In ``small_long`` the first beat of s's 8-beat put met s's open slot in the
cycle in which the head flit of s + 1 took the commit. The slot was pushed
into a closed entry, the beat waited a cycle for that entry's commit, and
the ingress lost a second cycle behind it.

2 Fix
-----

A push into a closed entry now takes the packet's flit from the write
pointer, so a first beat taken in the same cycle follows it and flits stay
in commit order. A closed packet pushed before or beside a request's first
beat commits ahead of that request's head flit, in a cycle without a body
beat, and one pushed while a head flit waits is marked behind it. The first
beat waits neither for the slot's commit nor for the oldest closed packet,
and a due slot is pushed only outside a request's body beats.

3 Results
---------

The table gives the ingress rate in beats per core cycle over 4,000 cycles
after 600, from the combiner's own trial runs (seed 1 of ``small_mixed``)
and, for STREAMS = 8, the registered workload run.

==============================  =======  ==========  ==========
phase                           STREAMS  707be65     after
==============================  =======  ==========  ==========
``small_long``                  8        0.8945      1.0000
``small_long``                  24       0.8945      1.0000
``small_mixed``                 8        0.9050      0.9343
``small_mixed``                 24       0.8952      0.9277
==============================  =======  ==========  ==========

The registered workload run reads ``FIGURE throughput_small_mixed_pct
93.550`` and fails on it, and every other phase reads 100.000.

4 Attempts on the random input
------------------------------

Few small puts merge in ``small_mixed``, so the write bus carries 0.997
flits per beat at STREAMS = 8 and 0.998 at 24, and nearly every cycle of a
request holds a body beat. A closed packet pushed beside a first beat can
commit only after that request's last beat, and the first beat of the
request after it then waits. A 1-beat request whose slot holds a packet,
right after another request, needs three commits before the head register
is free. Three further changes were tried on the combiner and not kept. The
table gives them.

=============================================  =================  ==========
trial                                          ``small_mixed``,   cost
                                               STREAMS = 8
=============================================  =================  ==========
one-entry hold register, a held beat written   0.957              small
one cycle after its packet commits
two write lanes, one for each macro row        0.979              second
                                                                  256-bit bus
two write lanes and a second head register     0.994 (0.9915 to   second bus,
                                               0.9968 at 24)      about 500
                                                                  flops
=============================================  =================  ==========

A cycle model of the combiner alone put two lanes and two head registers at
0.999 to 1.000 with ideal banks, and one bus would need about six head
registers and four closed entries. None of these was taken into the RTL,
since each adds a second bus across the macro field or a deep queue of head
flits, and none reached the target in the bench. The miss stays open with
its figure.

5 Not checked
-------------

Because the workload run fails, the sign-off command's coverage and mutant
groups cannot run on this RTL (both need every registered run to pass), and
they are listed as open. A diagnostic run outside the repository, on a copy
of commit c85df6d whose bench prints the least throughput instead of
failing on it (``signoff run --only lock,design,bench,coverage,mutants -j
6``), gave 16 of 16 bench items, lines 99.59% (1,682 of 1,689), branches
98.41% (494 of 502), and mutants 28 of 30 caught with 20 of 20 in control
logic. Its two survivors are ``write_arrive`` stuck at 1 in the egress
FIFO's write branch enable and ``branch_terms`` stuck at 1 in bank 6, both
of which hold a clock gate open and change only power. These figures are
not the sign-off command's on the committed bench. The registered runs at STREAMS = 24 were not run,
since the bench is sized for 8 streams. Synthesis and timing of the change
are those of run X14 (placement only).
