.. ===========================================================================
.. f11_stream_counts.rst : registered bench runs at 16 and 24 streams, run F11
.. ===========================================================================

F11 Registered bench runs at STREAMS = 16 and 24
================================================

F11 runs the twelve registered bench runs of ``design.json`` at STREAMS = 8,
16 and 24 on the RTL of commit 75a6826, whose last RTL change is 8730224 and
whose bench and model last changed in 00f05eb. The RTL is unchanged. The
requirements take STREAMS from 8 to 24 and state that the flit rate does not
depend on it, so every run should pass at each count with the throughput
phases at 100 and the replay latency within 10 core cycles.

``scripts/bench_streams.sh`` builds the bench with Verilator from the files
and options of the sign-off command's bench build, with the kit's SRAM
models (write corrected to a plain store) and a latch model of the clock
gate cell. The bench reads STREAMS from the ID register and sizes its
reference model from it, so only the instance of ``cholet_rtb`` in a copy of
the bench in the build folder takes the parameter. The committed bench is
not changed. Each run has the registered plusargs, ``+verilator+seed+1`` and
``+period_ns=1``, as the command runs them.

1 Results
---------

At STREAMS = 8 the script's twelve runs print exactly the lines of the
sign-off command's bench check on the same commit (``signoff run
signoff/cholet_rtb.toml --only lock,design,bench -j 2``, bench 16 of 16
items passed), so the build is the registered one. The table gives each
run's verdict and its simulated core cycles, or the section below that
gives the failure.

=====================  ===============  ===============  ===============
run                    STREAMS = 8      STREAMS = 16     STREAMS = 24
=====================  ===============  ===============  ===============
workload               pass 104,635     pass 104,410     pass 104,182
four_streams           pass 14,973      pass 14,997      pass 15,021
combine                pass 48,100      pass 57,391      fail (2.1)
core_reset             pass 29,189      pass 29,904      pass 30,184
link_reset             pass 16,708      pass 18,801      fail (2.2)
nack                   pass 112,533     fail (2.3)       fail (2.3)
long_replay            pass 130,989     pass 154,137     fail (2.3)
silent                 pass 11,098      pass 11,290      pass 11,355
registers              pass 24,711      pass 24,968      pass 24,821
timeout                pass 39,972      pass 39,689      pass 39,329
stress, seed 1         pass 16,531      pass 16,961      pass 17,189
stress, seed 2         pass 16,750      pass 17,702      pass 17,495
=====================  ===============  ===============  ===============

Run F10 had run ``+test=workload`` alone at STREAMS = 24, with the same
figures as here. F11 is the first run of the other eleven at 16 and 24.

The table gives the bench's figures. Throughput is the workload run's
phases and ``+test=four_streams``, and the replay latency is the worst that
a run printed.

=================================  ===========  ============  ============
figure                             8            16            24
=================================  ===========  ============  ============
workload phases other than         100.000      100.000       100.000
small_mixed (18 phases)
small_mixed                        100.000      99.975        99.975
four_streams                       100.000      100.000       100.000
worst replay latency (cycles)      8            8             8
wall time of the 12 runs (s)       17.0         25.9          43.1
=================================  ===========  ============  ============

The latency at 16 is that of long_replay and timeout, and at 24 that of
timeout. The failing runs print no latency figure, and no latency line that
they printed before the failure reads more than 8 cycles. The wall time is
the sum of Verilator's figures for the runs. At 24 it is above the 40
seconds that the sign-off command allows the bench's runs together, with
four of them cut short by their failures.

2 Failures
----------

Each failure below comes from a budget or a hold time of the bench that
was set at STREAMS = 8, and no port rule of the interface was seen broken
in them. The diagnostic builds named
here were made in the build folder from a copy of the bench and were not
committed. Their runs are not registered and count as no pass.

2.1 Timeout replays in combine at 24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=combine`` at 24 stops at core cycle 20,862 with::

   BENCH FAIL stream 19 replays from packet 1 with no nack, link reset or timeout expected (at 20840.870 ns)
   BENCH FAIL stream 20 replays from packet 1 with no nack, link reset or timeout expected (at 20843.870 ns)
   BENCH FAIL stream 21 replays from packet 1 with no nack, link reset or timeout expected (at 20846.870 ns)

and the same for streams 22 and 23. Each is a replay start at the egress
port (a start flit with ``eg_replay`` set and ``eg_stream`` 19 to 23) in the
case in which every stream in turn asks for a ninth epoch. The case holds
the acks of every stream from its start and releases them one stream at a
time, and the run expects no timeout. At the reset values (TIMEOUT 64 units
of PRESCALE + 1 = 64 cycles) a timer expires after 4,096 cycles, as
interface section 5.6 requires. Streams 0 to 18 are released before their
timers expire and streams 19 to 23 are not. At 16 streams the last one is
released in time. The same build with ``+allow_timeouts``, the bench's own
switch that judges such replays by the timeout rules, passes with 5 rewinds
by timeout, each after its timer's bound and from the right epoch (66,745
cycles).

2.2 Full payload log in link_reset at 24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=link_reset`` at 24 prints::

   BENCH FAIL watchdog: link_reset did not finish in 60000 core cycles (at 60000.501 ns)

Its link reset case of acknowledged replays pushes 12 eight-beat puts on
every stream with the acks held for 100,000 ns, which is 2,304 flits at 24
streams against the 2,048 of the payload log. The engine then waits for
credits, and these come back only with the held acks. A diagnostic build
with every watchdog four times longer passes the run in 216,740 cycles, and
its samples of the beat and flit counts every 250 cycles show no beat and
no flit from cycle 10,250 to 108,250 and from 111,250 to 209,000, once for
each of the case's two reset delays. The case's puts fit the log up to 21
streams (2,016 flits).

2.3 Run length in nack and long_replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=nack`` at 16 and 24 and ``+test=long_replay`` at 24 stop at their
watchdogs::

   BENCH FAIL watchdog: nack did not finish in 120000 core cycles (at 120000.501 ns)
   BENCH FAIL watchdog: long_replay did not finish in 170000 core cycles (at 170000.501 ns)

Both runs hold loops over every stream, so their length grows with STREAMS,
and their watchdogs were set from the runs at 8. The diagnostic builds, with
the nack run's watchdog at 400,000 at 16 and every watchdog four times
longer at 24, pass them, and their samples show no span of 2,000 cycles
without a beat or a flit.

The table gives each run's watchdog and its core cycles at each count, at
16 and 24 from the diagnostic builds where the registered run stopped.

=================  ===========  ===========  ===========  ===========
run                watchdog     8            16           24
=================  ===========  ===========  ===========  ===========
nack               120,000      112,533      145,693      176,608
long_replay        170,000      130,989      154,137      177,758
=================  ===========  ===========  ===========  ===========

2.4 small_mixed at 16 and 24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figure of ``small_mixed`` at 16 and 24 is above the bench's bar of
99.9% but not at 100. Its line at 16 reads::

   throughput small_mixed over 4000 cycles: ingress 1.0000 beats per core cycle, egress 0.9998 flits per core cycle, in_ready low 0 cycles

and at 24 the same. Ingress took a beat in every cycle of the window, and
egress sent 3,999 elements in its 4,000 cycles. In the samples of the
diagnostic build the elements taken and not yet sent stay between 11 and 14
at 16 streams and between 5 and 7 at 24 over the window, with no growth, and
the count is one higher at the window's end than at its start. The missing
element is therefore one more element in flight at the window's end, not a
lower rate. At 8 the same window reads egress 1.0003.

3 Commands
----------

From the worktree's root, with ``build`` a link to the build folder::

   scripts/bench_streams.sh 8 1
   scripts/bench_streams.sh 16 1
   scripts/bench_streams.sh 24 2
   signoff run signoff/cholet_rtb.toml --only lock,design,bench -j 2 --out build/signoff/bench

Each script run writes ``build/bench_streams/streams_N/summary.txt`` and a
log for each run. The diagnostic builds came from a copy of the script that
also set longer watchdogs in the bench copy (the nack run's at 400,000 at
16, every watchdog four times longer at 24) and added a print of the beat
and flit counts every 250 core cycles. The switch ``+allow_timeouts`` was
given to the STREAMS = 24 build of the script itself::

   build/bench_streams/streams_24/obj/bench +verilator+seed+1 +test=combine +allow_timeouts +period_ns=1

4 Not run
---------

The sign-off command's bench check runs only the default STREAMS = 8,
because its bench may not override parameters, so the figures at 16 and 24
are the script's alone. Gate-level runs, coverage and mutants were not run
at 16 or 24, and no synthesis, layout, timing or power was made at those
counts. The bench cases that are not registered (``+test=replay_end`` and
the other single cases) were not run at 16 or 24. The failing runs were not
made to pass, and the bench and its watchdogs are unchanged. The Murphi
models were not run.
