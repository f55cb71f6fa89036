.. ===========================================================================
.. f12_ingress_rates.rst : ingress rate beside replays and nack storms, run F12
.. ===========================================================================

F12 Ingress rate beside replays and nack storms
===============================================

F12 measures the ingress rate of cholet_rtb while another stream is
replayed without pause and while the link layer sends a storm of nacks on
one stream. The throughput phases of the registered bench (specification
11.2) hold neither. The RTL and the registered bench are those of commit
44241b2 and are unchanged.

The case is ``tests/cases/bench_rates.sv``, which
``scripts/bench_streams.sh`` includes at the end of a copy of the bench
module in the build folder when it is given the case file. The runs are
the lines of ``tests/cases/bench_rates.runs``. The build is the one of
record F11, with the files and options of the sign-off command's bench
build. The case reads seven signals of the combiner through the
hierarchy (``stage_valid``, ``stage_done``, ``parked``, ``commit_hold``,
``queue_almost_full``, ``wait_valid`` and ``head_pending``) and drives
nothing.

1 Traffic
---------

Every run starts as the registered runs do, writes TIMEOUT = 1000
(64,000 cycles at PRESCALE 63), and then sends 8-beat puts, or puts of 1
to 8 beats with ``+rate_mixed``, on every stream in turn. The receiver
acks each packet 16 to 36 ns after it, and both ``eg_ready`` and
``cpl_ready`` stay high. A window is 4,000 core cycles. The rate stream S
is stream 3.

- Replay case (a). The receiver holds S's acks back for 300 ns, so that S
  keeps packets unacknowledged, and a nack of S is sent every P cycles.
  The window starts 600 cycles after the first nack.
- Storm case (b). After 600 cycles of traffic, a nack of S is sent every
  P cycles for 4,000 cycles, which form the window, and a second window
  of 2,000 cycles follows without nacks. With ``+rate_quiet`` S has no
  traffic of its own, only one packet before the storm.

The traffic keeps to the interface document. Requests follow section
*Requests* (first beat with ``in_sop``, attributes on it, header bits at 0,
no interleaving). The transmit engine sends a beat only with a flit
credit and a first beat only with a record credit (section *Credits*).
Each nack names S's first unacknowledged sequence once that packet's
first flit has left the block, and otherwise S's acknowledged sequence, so
that no nack covers a packet that has not left and none lies beyond the
last assigned sequence (section *Acknowledgement rules*). Messages keep
their order, and one is taken in each cycle. No reset is given. The
TIMEOUT value follows section *Timeouts and failed streams*, since a
storm holds S's progress far longer than the reset value allows. The
receiver's nacks are sent whatever it has received, which a real link
layer would not do, but the interface allows it.

2 Results
---------

The table gives the rates over each window at STREAMS = 8. Ingress counts
``in_valid`` and ``in_ready`` both high, per core cycle, for every stream,
for S and for the others. Egress counts every flit taken at the port per
core cycle (both clocks at 1.000 ns), with the replay flits in
parentheses. "no credit" counts the cycles with ``in_ready`` high and
``in_valid`` low, in which the engine held too few credits for its next
request.

=====================  =======  ==============================  ===============  ========  =========  ======================
case                   spacing  ingress all / S / others        egress (replay)  in_ready  no credit  cause (section 3)
                                                                                 low
=====================  =======  ==============================  ===============  ========  =========  ======================
no nack, 8 beats       .        1.0000 / 0.1260 / 0.8740        1.0000 (0)       0         0          .
no nack, 1 to 8 beats  .        1.0000 / 0.1153 / 0.8848        1.0000 (0)       0         0          .
replay, 8 beats        256      0.8500 / 0.1060 / 0.7440        0.9998 (0.2545)  600       0          queue
replay, 8 beats        128      0.7340 / 0.0920 / 0.6420        1.0000 (0.3573)  1,064     0          queue
replay, 8 beats        64       0.3633 / 0.0460 / 0.3173        0.9675 (0.6200)  1,067     1,480      queue, full log
replay, 8 beats        32       0.3705 / 0.0460 / 0.3245        0.9457 (0.5913)  1,178     1,340      queue, full log
replay, 1 to 8 beats   128      0.5783 / 0.0703 / 0.5080        0.9415 (0.4340)  1,063     624        queue, full log
replay, 1 to 8 beats   64       0.3533 / 0.0465 / 0.3068        0.7602 (0.4350)  626       1,961      queue, full log
storm                  8        0.5042 / 0.0640 / 0.4402        0.9998 (0.5587)  1,750     233        queue, hold
storm                  4        0.4610 / 0.0580 / 0.4030        0.9998 (0.6218)  2,156     0          queue, hold
storm                  2        0.3190 / 0.0400 / 0.2790        1.0000 (0.7460)  2,724     0          queue, hold
storm                  1        0.0050 / 0.0020 / 0.0030        0.0060 (0)       3,980     0          hold (run fails)
storm, S quiet         2        1.0000 / 0 / 1.0000             1.0000 (0)       0         0          .
storm, S quiet         1        0.4803 / 0 / 0.4803             0.4860 (0)       0         2,079      ack port
=====================  =======  ==============================  ===============  ========  =========  ======================

The table gives the same cases at STREAMS = 24.

=====================  =======  ==============================  ===============  ========  =========  ======================
case                   spacing  ingress all / S / others        egress (replay)  in_ready  no credit  cause (section 3)
                                                                                 low
=====================  =======  ==============================  ===============  ========  =========  ======================
no nack, 8 beats       .        1.0000 / 0.0420 / 0.9580        1.0000 (0)       0         0          .
no nack, 1 to 8 beats  .        1.0000 / 0.0415 / 0.9585        1.0000 (0)       0         0          .
replay, 8 beats        256      0.9627 / 0.0400 / 0.9227        1.0000 (0.0780)  149       0          queue
replay, 8 beats        128      0.9190 / 0.0380 / 0.8810        1.0000 (0.1340)  324       0          queue
replay, 8 beats        64       0.6713 / 0.0280 / 0.6432        0.9597 (0.3020)  772       543        queue, full log
replay, 8 beats        32       0.3410 / 0.0140 / 0.3270        0.6528 (0.2938)  427       2,209      queue, full log
replay, 1 to 8 beats   128      0.9400 / 0.0310 / 0.9090        0.9990 (0.0912)  240       0          queue
replay, 1 to 8 beats   64       0.3312 / 0.0147 / 0.3165        0.4040 (0.0775)  26        2,649      full log
storm                  8        0.4890 / 0.0220 / 0.4670        0.9998 (0.5587)  2,044     0          queue, hold
storm                  4        0.4250 / 0.0180 / 0.4070        0.9998 (0.6218)  2,300     0          queue, hold
storm                  2        0.2950 / 0.0140 / 0.2810        1.0000 (0.7460)  2,820     0          queue, hold
storm                  1        0.0050 / 0.0020 / 0.0030        0.0060 (0)       3,980     0          hold (run fails)
storm, S quiet         2        1.0000 / 0 / 1.0000             1.0000 (0)       0         0          .
storm, S quiet         1        0.4903 / 0 / 0.4903             0.4960 (0)       0         2,039      ack port
=====================  =======  ==============================  ===============  ========  =========  ======================

Without nacks the ingress takes one beat in every cycle of the window at
both counts. Every figure of a replay or a storm with S busy is below 1.0
flit per cycle, and each is a finding. In the 2,000 cycles after a storm
of 2, 4 or 8 cycles the ingress reads 0.88 to 0.92 at STREAMS = 8 and 0.95
to 0.97 at 24, and 1.000 in the second 1,000 cycles. Every run with a replay prints a worst
replay latency of 8 cycles or less.

3 Causes
--------

The probes give the cause of each cycle with ``in_ready`` low. In every
row marked "queue" the input stage held a beat in nearly every such cycle
(559 of 600 at P = 256), and the new-record queue held 13 or more entries
for most of the window (2,396 cycles at P = 256), so the combiner's commit
waited for the queue (specification 2.3). The egress carries one flit per
cycle in all, and replay and new flits alternate while both wait
(interface, section *Arbitration*). A replay that is always in progress
therefore takes up to half the egress, and the new flits that wait for
their first sending are bounded by the queue to 13 packets. The ingress
of the other streams then falls to the egress rate left for new flits
(0.7440 in, 0.7452 new out at P = 256), and S's own packets leave within
its replay, although the log has more than 1,100 flits free. Note that the
interface's section *Ingress flow control* names a ninth epoch and a full
log write side as the causes of ``in_ready`` low, and not this one.

The parked body beat of the open list is not the cause. With 8-beat puts
no beat parked in any window, since a packet's writes and the reads of
another 8-flit packet step through the banks in the same order. With
puts of 1 to 8 beats a beat was parked in 10 and 6 cycles of the two
windows at STREAMS = 8 and in 10 and 4 at 24.

In the rows marked "full log" the nacks come faster than S's replay
reaches S's first unacknowledged packet. Each nack rewinds S to the start
of the epoch that holds it, the acknowledged packets are sent again, and
S makes no progress. Its oldest epoch does not retire, freeing in log
order stops (specification 3.3), the engine runs out of credits and the
ingress stops. The egress then carries S's replay alone, which the record
walker paces over a log full of other streams' records, so the egress
also falls below 1.0 (0.315 and 0.076 flits per cycle in the last 1,000
cycles of the two worst rows at STREAMS = 24). Each such run drains and
passes once the nacks stop and S's acks are released.

In the storm rows with S busy, S's rewinds take most of the egress (0.56
to 0.75 replay flits per cycle), because each nack restarts S's replay and
the first flit of a rewound stream goes ahead of all others. The commit
hold of design review H6 adds one held cycle per nack (500, 1,000 and
1,999 cycles of S's hold at P = 8, 4 and 2), and two head flits were
pending in 1,770 to 2,724 cycles. With a nack in every cycle S is the
rewind candidate in every cycle, so S's head flit never commits, the
waiting head flit holds the next first beat of every stream, and the
ingress stops for the storm's whole length (two head flits pending in
3,981 of 4,000 cycles, 20 beats taken). S's packet commits only after the
storm and leaves as new. A storm on a stream with no traffic of its own
costs the ingress nothing at P = 2. At P = 1 its nacks take every cycle of
the ack port, no ack of another stream is taken, and the log fills after
about 2,000 cycles, after which ingress and egress stop.

The storm of every cycle with S busy fails the bench at both counts::

   BENCH FAIL stream 3 nack of packet 10 produced no replay (at 960.501 ns)
   BENCH FAIL stream 3 nack of packet 4 produced no replay (at 992.501 ns)

S's request had been accepted before the storm, and the bench takes a
request as assigned within 24 cycles. The held commit assigns it only
after the storm, so each rewind finds every packet acknowledged and sends
nothing, which the interface allows, and the bench expects a replay. The
figures of that row come from the same run with ``+rate_no_latency``,
which turns off the bench's replay latency checks. That run also fails,
at the drain, since the nacks it no longer checks are left pending::

   BENCH FAIL run did not settle: stream 3 has a nack with no replay (at 46852.501 ns)

Both runs stay in the run list as misses. No port rule was seen broken in
any run.

4 Commands
----------

From the worktree's root, with ``build`` a link to the build folder::

   scripts/bench_streams.sh 8 2 tests/cases/bench_rates.sv
   scripts/bench_streams.sh 24 1 tests/cases/bench_rates.sv
   scripts/bench_streams.sh 8 3

Each writes ``build/bench_streams/streams_N_rates/summary.txt`` with the
verdict and the rate lines of each run. The STREAMS = 8 build gives 13 of
15 runs passing, the STREAMS = 24 build the same, and the two failures of
each are the storm of every cycle with S busy. The STREAMS = 8 build was
made a second time from the committed case, whose comments had changed,
and printed the same verdicts and rate lines. The last command repeats
the registered runs at STREAMS = 8 without the case, after the change to
the script. All 12 pass, with the core cycles of record F11 in every run
(104,635 for ``+test=workload``) and every throughput phase at 100.000.

5 Not run
---------

STREAMS = 16 was not run. The case is not registered, so the sign-off
command's bench check does not run it. No gate-level run, coverage,
mutant run, synthesis, layout or Murphi model was run for this record.
Storms of restart acks and nack spacings other than 1, 2, 4 and 8 were not
measured. The case has one seed and one rate stream. The RTL and the
registered bench are unchanged, and neither the failing runs nor the
rates below 1.0 were made to pass.
