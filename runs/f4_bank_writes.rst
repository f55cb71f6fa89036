.. ===========================================================================
.. f4_bank_writes.rst : throughput phases and payload bank writes, run F4
.. ===========================================================================

F4 Throughput phases and payload bank writes
============================================

F4 is the sign-off command's bench and coverage groups (``--only
lock,design,bench`` and ``--only lock,design,bench,coverage -j 4``) on the
RTL and bench of the commit that holds this record, against the same groups
on the RTL of commit bef56c8. Before F4 the workload run measured 8-beat puts
alone. F4 adds throughput phases for the other request lengths and kinds,
and mends the payload bank's write rule, which the phases found below one
flit per cycle.

1 Throughput phases
-------------------

The workload run now ends with 16 sustained phases after its idle window
(specification 11.2): puts of each length from 1 to 8 on one stream, the
pairs 1 and 8, 2 and 7, 3 and 6, and 4 and 5 in turn over the streams, a mix
of puts, gets, atomics and ordered puts of all lengths, and small puts to one
destination per stream, with the ordered flag, and to 800 destinations per
stream. Each phase measures 4,000 cycles with the acks returned 20 to 40
cycles after the packet. ``throughput_pct`` is the least phase figure, in
beats per core cycle at the ingress and flits per core cycle at the egress.

The phases come after the idle window rather than before the 8-beat window.
The power windows then keep their times (``load_start_ns`` 3226.5,
``load_end_ns`` 15226.5, ``idle_start_ns`` 15617.5, ``idle_end_ns``
17617.5, the same on both RTLs), the full-load window still holds the 8-beat
traffic alone, and the power check's dump runs, which stop at the end of
their window, do not simulate the phases on the netlist.

On the RTL of bef56c8 the run fails::

   FIGURE throughput_len7_pct 77.800
   throughput len7 over 4000 cycles: ingress 0.7780 beats per core cycle, egress 0.7780 flits per core cycle, in_ready low 888 cycles
   throughput alt1_8 over 4000 cycles: ingress 0.8185 beats per core cycle, egress 0.8183 flits per core cycle, in_ready low 726 cycles
   throughput alt2_7 over 4000 cycles: ingress 0.8185 beats per core cycle, egress 0.8183 flits per core cycle, in_ready low 726 cycles
   throughput mixed over 4000 cycles: ingress 0.9575 beats per core cycle, egress 0.9575 flits per core cycle, in_ready low 170 cycles
   throughput small_scattered over 4000 cycles: ingress 0.7278 beats per core cycle, egress 0.7275 flits per core cycle, in_ready low 1089 cycles
   FIGURE throughput_pct 72.750
   BENCH FAIL throughput 72.750% is below 99.9% (at 94441.501 ns)

2 Cause and fix
---------------

A bank refused a write in the cycle after a write to it, because with one
buffer entry a second write could meet a full buffer and a read in the same
cycle. The head flit is written in the cycle after the packet's last beat.
After a 7-flit packet at flit p the next write is the following packet's
second beat, p + 8, and after an 8-flit packet with a one-flit packet behind
it the next write is that packet's head, also p + 8. Both fall in the bank
of p in the cycle after the head. The commit or the body beat waited, and
each such pair cost two ingress cycles: 7 beats in 9 cycles for 7-beat puts,
9 in 11 for the pairs 1 and 8 and 2 and 7.

The refusal was stricter than the buffer needs. A write is lost only where
a read meets a full buffer and a write in one cycle, and whether the buffer
is full at the next edge is known from registers: the read address
register's valid bit, the buffer flag and the write on the bus. The bank's
write ready is now the inverse of that next state (specification 3.1). A
write to a bank whose previous write went straight to the macros is taken in
the next cycle, and a write waits one cycle only where the previous write
met a read of the bank. The ready cone reads the same registers as before,
the read path keeps its stages, and no register is added. An assertion in
``rtb_payload_bank`` checks that a read never meets a full buffer and a
write together. With the write ready held at 1 in a scratch copy it failed
in the nack, timeout and second stress runs::

   %Error: rtb_payload_bank.sv:128: Assertion failed in cholet_rtb_tb.dut.u_payload_log.g_bank[1].u_bank: 'assert' failed.

The first mend (commit 77a1416) gave each bank a second buffer entry and
took a write while the entries in use and the write on the bus came to at
most one. It gave the same phase figures, but added 2,160 flip-flops and
about 4,100 multiplexers to the payload log, and a trial placement of it
with the combiner's change of specification 13.8 (flow to global placement
at 8 threads) gave 91,763 placed cells against 78,992 on bef56c8. It was
replaced by the present rule before any layout.

The nack run then failed on the mended RTL with ``BENCH FAIL stream 4 nack
of packet 155 produced no replay (at 21024.501 ns)``. The stream was
acknowledged to 154, a nack of 153 was taken at 20936.5 ns, and its next put
was accepted 4 cycles later and sent as new, as interface section *Rewind
and replay* allows. The reference model had marked that nack optional, but
its periodic check of pending rewinds did not skip optional ones, as its
other checks do. It now skips them. The nack run passes on both RTLs with
the change.

3 Figures
---------

The table gives the phase figures of the workload run on the RTL of
bef56c8 and on that of commit 5c3a6ff, which holds the present bank rule with
the combiner's slot hand-over (specification 13.8) and the replay repairs
(13.6, 13.9), both with the new bench. Every figure after is 100.000.

================================  ==========  ==========
figure                            bef56c8     5c3a6ff
================================  ==========  ==========
throughput_workload_pct           100.000     100.000
throughput_len1_pct to len6_pct   100.000     100.000
throughput_len7_pct               77.800      100.000
throughput_len8_pct               100.000     100.000
throughput_alt1_8_pct             81.825      100.000
throughput_alt2_7_pct             81.825      100.000
throughput_alt3_6_pct             100.000     100.000
throughput_alt4_5_pct             100.000     100.000
throughput_mixed_pct              95.750      100.000
throughput_small_pct              100.000     100.000
throughput_small_ordered_pct      100.000     100.000
throughput_small_scattered_pct    72.750      100.000
throughput_pct                    72.750      100.000
================================  ==========  ==========

The function groups of the sign-off command (``make function THREADS=3``)
on 5c3a6ff gave the figures below. The coverage figures before are with the
bench of bef56c8, and the mutant figures before are run record B4's.

================================  ====================  ==========================
figure                            bef56c8               5c3a6ff
================================  ====================  ==========================
bench items                       16 of 16, and 15 of   16 of 16
                                  16 with the new
                                  bench
lines covered                     99.31% (1,588 of      99.45% (1,618 of 1,627)
                                  1,599)
branches covered                  97.88% (461 of 471)   98.14% (476 of 485)
mutants, all                      28 of 30 (B4)         29 of 30 (survivor 10)
mutants, control logic            20 of 20 (B4)         20 of 20
replay_latency_cycles, worst      9                     8
================================  ====================  ==========================

The 12 runs took 15.1 s together on 5c3a6ff, run one after another from the
command's own command files, against about 9.3 s on bef56c8 and the bar of
40 s. The workload run alone takes 3.0 s.

4 Not checked
-------------

The pairs 3 and 6 and 4 and 5 measure 100.000 on both RTLs here. On
bef56c8 they lose cycles only when a head flit's write meets a read of its
bank, which the strict alternation of this bench does not produce, so no
phase shows that case being mended.

A write still waits one cycle where the bank's previous write met a read of
the bank and the next write goes to the same bank. The phases run without
replays and did not lose a cycle to it. With replays in progress the read
pattern is irregular, and no bench figure measures the rate then. The
assertion's failures with the ready held at 1 show that the case occurs in
the nack, timeout and stress runs.

Gate-level simulation, equivalence and timing of the change come with the
layout of the repaired RTL (record X12). The Murphi pipeline model has not
been run with the change.
