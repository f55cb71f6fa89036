.. ===========================================================================
.. x17_present_rtl.rst : layout of the RTL of specification 13.13, run X17
.. ===========================================================================

X17 Layout of the RTL of specification 13.13
============================================

X17 is the first layout of the RTL of specification 13.13, which holds
every repair of sections 13.6 to 13.13, with the LVT clock tree of section
7.5.7. It is one ``make -j3 signoff`` from a clean clone of commit 1f7ac0c,
with an empty build folder and ``HOME``::

    make -j3 signoff THREADS=12 FLOW_THREADS=12 ECO_ROUNDS=1 SIGNOFF_FLAGS=--record

The make started at 06:14:24 UTC on 2026-12-27 and, after the detailed
route, went on with no ECO round (section 5). Every figure is at SS in
func mode unless it says otherwise, from the stage summaries in
``build/pnr/reports``.

1 Synthesis and placement
-------------------------

Synthesis took 272 s and gave 83,076 standard cells and 20 macros, the
count of record F13. The placement stages took 7.6 minutes. The placed
design has 85,449 cells (54.7% utilization with taps and macros), 7.7% of
them SLVT, and meets setup with ideal clocks (+2.1 ps, 2,509 endpoints
before the placement repair at -245.4 ps).

2 Tree stage
------------

The tree stage took 1,225 s (X16: 4,077 s on X15's placement). Its
summary, against X16's::

    worst slack, setup and hold (ps)                  SS                TT                FF
    after the tree                       -248.8    -99.3     67.7    -82.8    225.8    -70.9
    after setup repair                   -102.9    -99.3    178.6    -82.8    242.3    -70.9
    after hold repair, legal                0.2      3.2    153.9     -7.2    237.2    -13.5
    hold buffers                           1692
    placed cells after repair             90380

The hold repair ended at +10.0 ps within its own margin, and the setup
repair that follows it took the worst endpoint from -102.9 to +0.1 ps with
216 resized cells. The stage's closing line still reads -7.2 ps of hold at
TT and -13.5 ps at FF after legalization.

=======================================  ===============  ===============
figure (tree stage)                      X16              X17
=======================================  ===============  ===============
setup at the end of the stage            -12.7 ps         +0.2 ps
hold at the end, SS / TT / FF            +7.6 / +1.5 /    +3.2 / -7.2 /
                                         -10.6 ps         -13.5 ps
hold buffers                             1,662            1,692
core_clk register latency, mean at SS    537.9 ps         529.0 ps
core_clk latency, least to most, SS      487.0 to 652.4   490.0 to 631.9
link_clk register latency, mean at SS    398.2 ps         416.0 ps
worst port register off its clock's      37.8 ps          34.1 ps
mean at SS, core_clk
clock pin slew at TT, worst              74.4 ps, 28      70.0 ps, 11
                                         pins over 60     pins over 60
=======================================  ===============  ===============

3 Global route
--------------

The branch balance on the global routes added 209 delay stages (X16: 59)
and moved the median core_clk group from 586.6 to 631.4 ps. The stage took
818 s for the clock routes and 885 s for the repair::

    worst slack, setup and hold (ps)                  SS                TT                FF
    after global route                   -190.3    -57.0     95.8    -72.2    217.3    -80.8
    after branch balance                 -196.6     -7.4     73.9    -13.1    226.7    -33.7
    after repair                          -88.6     28.2    132.9     17.3    217.0      5.1
    cells added by setup repair              1027
    hold cells                                559
    placed cells                            92172

Before repair the stage reads -190.3 ps against X16's -362.6 ps, so the
shorter stage select and head entry cones of specification 13.13 remove
the family that led X16. After repair it ends at -88.6 ps (X16: -78.2 ps).
The worst paths now start at ``u_replay_scheduler.link_down`` and end at
the retry counters of the replay contexts (-88.6 ps). The launch clock of
``link_down`` passes seven delay stages and two route stages of the
ungated register group, and arrives at 635.7 ps against 545.7 ps at the
capturing context gate, and the data take 957 ps through a fanout tree
with four buffers. The next families are
``u_epoch_tracker.g_stream[*].assigned`` to ``head_last`` (-48.9 ps) and
the egress FIFO's ``read_pointer`` to ``read_entry`` (-17.0 ps).

4 Detailed route
----------------

The detailed route started at 07:19 UTC. Its violation count fell as
X16's did for the first passes and then slowed in one spot::

    pass         0       1       2      3      4      5     6     7     8     9
    violations   70,627  21,711  18,968 4,180  2,394  1,569 1,138 995   822   691
    pass         10      11      12     13     14     15    16    17    18    19
    violations   357     174     115    82     50     46    40    52    32    21

Passes 4 to 13 took 2 to 6 minutes each, but passes 15, 16 and 18 took 11
to 16 minutes and pass 19 took 57 minutes, each spent almost wholly in one
worker (pass 15: 11 min 52 s of CPU time in 11 min 31 s). The violations of
pass 15 all lie in one area of about 25 x 40 µm at the die's centre (x 165
to 190 µm, y 90 to 130 µm): 21 on M2, 10 on M3 and 11 on M4, mostly
end-of-line keep-out and spacing (23), shorts (9) and corner spacing (7),
12 of the 46 with a clock net. On the global route database, the box from
x 165 to 185 µm and y 95 to 130 µm holds 2,397 cells on 51.9% of its
area, against 32.9% for the standard cells and taps over the core outside
the macros, with 37 clock gates, 19 tree buffers, 15 delay stages of the
branch balance and 29 hold cells among them. The clock gates there are 1.5
times as dense as over the core as a whole (1,600 gates, copies included).
The cause was read from these counts only; no congestion map or picture of
the area was drawn.

The route reached no violation after pass 33, at 10:43 UTC, having held
at one violation from pass 22 to pass 32. It took 12,426 s (3 h 27 min,
peak 34.1 GB at 12 threads), against 4,039 s for X16, and left 1,169,023
µm of signal wire with no antenna violation.

5 No ECO round
--------------

An ECO round's detailed route of the whole die starts again from the
guides, so on this placement it would take about as long again, and the
chain would not have finished within the session. The make was therefore
stopped as round 1 began, before it wrote anything, and started again with
no ECO round, at commit ca71548, whose flow differs from 1f7ac0c only in
the ECO stages (``ECO_ROUNDS=0`` accepted, and the swap stage's renaming
of nets named as a cell)::

    make -j3 signoff THREADS=12 FLOW_THREADS=12 ECO_ROUNDS=0 SIGNOFF_FLAGS=--record

The clone was pulled to commit d9398a0 for this, which adds the bench
phase ``alt3_6_held`` and the records of F14. ``settings_route.tcl``, an
input of every stage from the tree on, changed only in the ECO round count
that it accepts, so it was given back its former date and make started at
``5_3_eco``. Each ECO stage wrote its source database unchanged (2 to 3 s
each), and the threshold swap stage read the detailed route as the last
route.

The swap stage's extraction of the detailed route reads (SS, TT, FF)::

    worst slack, setup and hold (ps)                  SS                TT                FF
    routed, extracted                    -174.3     19.1    110.2      5.8    209.8     -2.1

The route reads 85.7 ps worse than the global route stage's end, and 68.9
ps worse than X16's route before its ECO rounds. A separate session on the
same database (its script was not committed) and extraction (SS, the worst path to each of 400 endpoints,
every one failing; TNS -25.6 ns over all endpoints) gives these families,
with their endpoints among those 400.

===========================================================  =========  ==========
family (start to end)                                        worst      endpoints
===========================================================  =========  ==========
``u_replay_scheduler.unacked`` to ``g_context[*].retries``   -174.3 ps  4
``g_context[*].active_q`` to ``g_context[*].timer``          -111.5 ps  95
``u_egress_fifo.write_reset_seen`` to record log gate ENA    -91.1 ps   4
payload bank ``buffer_full`` to SRAM ``wd_in``               -88.3 ps   64
epoch tracker ``assigned`` to ``head_last``                  -74.3 ps   13
epoch tracker ``assigned`` to state gate copies' ENA         -73.1 ps   25
``message_candidate`` to ``u_epoch_tracker.snap_before``     -66.1 ps   32
===========================================================  =========  ==========

The worst path is the GRT stage's family, with a new start: from
``unacked[3]`` through an inverter and an AND3 into a fanout tree of two
buffers and two long-wire buffers (``wire23281``, ``wire23152``), whose
stages read 124.4 and 60.4 ps and whose loads read 106.3 and 121.3 ps,
against 109.5, 52.1, 88.8 and 102.1 ps at the global route stage. The data
take 1,048.5 ps, against 956.7 ps on the global routes, so the long wires
read about 90 ps slower routed than estimated. The launch clock still runs
through the seven delay stages of the ungated register group (598.5 ps
against 515.9 ps at the capturing context register).

6 Threshold swaps
-----------------

The swap stage, whose margin of 15 ps takes in every failing path here,
swapped 1,920 cells one flavour faster in four passes (846, 801, 232 and
41) in 924 s, took none back for hold, and made 1,834 swaps on the saved
route. No wire changed. It read (SS, TT, FF)::

    worst slack, setup and hold (ps)                  SS                TT                FF
    routed, extracted                    -174.3     19.1    110.2      5.8    209.8     -2.1
    swapped, extracted                    -72.2     19.1    122.5      5.8    216.0     -2.1
    slew misses, after                       18     75.0

7 Final database, views and sign-off
------------------------------------

The final stage (152 s) read the same slack as the swap stage, with 92,172
placed cells, and the views were written from 11:02 to 11:06 UTC. The LEF
and the SS, TT and FF models were copied into the clone's ``views/`` as
each was written, before the sign-off run began, and are the ones now
committed. The sign-off command ran with ``--record`` from 11:10 UTC, with the
pending list of d9398a0, which held only the slack row. Its verdict::

    SIGNOFF FAIL cholet_rtb (not signed off): 24 passed; failed: gatesim, drc,
    clocks, electrical; open: slack; not applicable: frozen, antenna, levels,
    faults, record

The run ended at 12:33 UTC (4,880 s). The table gives each failed or open
check with its figure, and the main figures of the checks that passed.

=============  ========================================================
check          figure
=============  ========================================================
slack (open)   setup func SS -72.2 ps on 55 of 44,493 endpoints (TNS
               -0.83 ns), from ``u_egress_fifo.write_reset_seen`` to the
               record log gate enables; hold FF -2.1 ps on 23 endpoints,
               bank 2's ``buffer_data`` to SRAM ``wd_in``, both modes
clocks         core_clk port registers 53.0, 54.1 and 55.4 ps off their
               mean at SS, TT and FF (2 of 419, bank 6's
               ``buffer_data``); clock pin slew 86.4 ps at TT, 34 of
               20,237 pins over 60 ps
electrical     slew over 0.32 ns on 18 pins at SS (worst 0.395 ns), 7 at
               TT and 4 at FF, in both modes
drc            3 markers of V1.S.2 at (181.55, 95.75), (155.84, 126.53)
               and (230.68, 101.15) µm on the 154 of 770 windows sampled
gatesim        22 of 24: ``+test=timeout`` fails on the synthesized and the
               final netlist from all four start states
bench          16 of 16, throughput 100% in every phase, replay latency 8
coverage       lines 99.60%, branches 98.44%
mutants        29 of 30 (survivor 11), 20 of 20 in control logic
rtl, equiv     pass; 11 of 63,685 compare points on 20,000 random cycles
power, ir      102.3 mW at TT on the workload; VDD 2.24%, VSS 2.25%
routing, lvs   pass; 0 opens, shorts or rule violations, nothing above M7
goals          throughput 100, replay latency 8, die 73,071 µm²
rebuilt        5 of 5, with X17's views in ``views/``
=============  ========================================================

The command wrote ``runs/signoff.csv`` with ``--record``, and that file is
now committed.

The gate-level failure was looked at further. The RTL bench passes
``+test=timeout`` from random start states (``+verilator+rand+reset+2``
with seeds 1 and 2, and ``+verilator+rand+reset+1``), the rtl check proves
the final netlist's register state equal to the RTL's but for 11 of 63,685
compare points left to 20,000 random cycles, and the equiv check passes.
The gatesim check alone (``signoff run ... --only gatesim``) on the
synthesized netlist of the RTL of specification 13.12 (commit 8730224, in a
separate clone) fails in the same run at the same time with the same
lines, so the fault predates specification 13.13. Its cause was not found.

The make's own checks began at 12:34 UTC. scan-shift passed (16 chains,
2,594 shift cycles, no mismatch). reset-check failed because it could not
run: Icarus Verilog 13 stops with a syntax error at
``rtl/rtb_combiner.sv:917``, the assignment pattern ``'{default: '0}`` to
``closed_heads_next``, a line of specification 13.12's write lanes, so the
four-state reset simulation has not run on the RTL since that change.
power-check was still running when the session ended, so neither it nor
the checks after it in the make have a result from the make.
layout-report, gds-layers and view-check were run by hand on the same build
(``make layout-report``, ``make gds-layers`` and ``make view-check``)
while power-check ran. layout-report and gds-layers passed: SLVT 9.4% (8,676 of 92,172 logic cells, limit 32%) and no
shape on M8, M9, V7, V8 or V9 in the GDS. view-check, run the same way, passed: every
interface's inputs and outputs lie within 17.6 ps of flat timing at SS and
4.0 ps at FF (tolerance 20 ps), and the 687 LEF signal pins equal the RTL
port bits.

8 Not done
----------

No ECO round ran, so the hold, slew and setup repair on the extracted
route and the long-net split of the last round are missing from this
layout. The drc markers were not located on a picture. power-check,
the self-tests of the own checks and the idle power figure have no result. The cause of the
gate-level failure of ``+test=timeout`` was not found, and the present
bench was not run on the netlist of ed025da.
