.. ===========================================================================
.. e1_eco_stage.rst : the ECO stage on a copy of N1's route
.. ===========================================================================

E1 ECO stage on N1's route
==========================

Stage 5_3_eco (``flow/stages/5_3_eco.tcl``, ``make eco``) reads ``5_2_route.odb``,
extracts it with OpenRCX and the final stage's rules, repairs slew and
capacitance, setup and then hold on those parasitics, legalizes only the new
and resized cells, and routes the changed nets again. E1 ran the stage script alone on a copy of N1's
``5_2_route.odb`` with N1's trimmed platform and rules, 6 threads and the
stage environment of ``flow.mk``::

    env PROJECT_ROOT=/work/w_eco PLATFORM_DIR=.../nextbuild/platform/asap7 \
        PNR_DIR=<copy> FLOW_THREADS=6 RCX_RULES=<copy>/rcx_rules_in_order.rules \
        openroad -exit -no_splash -threads 6 flow/stages/5_3_eco.tcl

The run was stopped in detailed routing, so E1 has no routed result, and
fill and the final stage were not run on it.

1 Repair
--------

The figures before repair equal N1's final report, so the stage's extraction
and constraints match the final stage's. The figures after repair are from
the extraction for unchanged nets and from no wire at all for the new and
split nets (EST-0027), so they are optimistic until the nets are routed and
extracted again.

==================================  ==========================  ==========================
figure                              routed, extracted (before)  repaired, before routing
==================================  ==========================  ==========================
setup SS / TT / FF (ps)             -79.0 / +167.7 / +225.9     -17.7 / +167.7 / +225.9
hold SS / TT / FF (ps)              -1.1 / +2.9 / -8.0          +10.4 / +15.1 / +10.0
slew misses (report lines)          161, worst 377.4 ps         not measured
capacitance and fanout misses       0 and 0                     not measured
==================================  ==========================  ==========================

The changes are listed in the following table.

==================================  ========
change                              count
==================================  ========
buffers from repair_design          130 in 108 nets, 8 cells resized
cells added                         367
delay cells at port loads           4
cells resized to a new footprint    54
threshold swaps in place            491
nets routed again                   842
==================================  ========

repair_design, with a margin of 10% on the slew and capacitance limits, took
31 s. Setup repair (10% of the 886 violating endpoints, 5 passes) took 272 s
and ended at -17.7 ps with RSZ-0062. Hold repair took 193 s, inserted 232
cells and stopped with RSZ-0064 at -8.0 ps on the shift path to
``u_payload_log.g_bank[5].u_bank.buffer_data[182]$_DFF_P_/SI`` (scan_en
free). Functional hold is met within the margin at every corner.

The shared part of each input's net, from the port through its buffers to
the first fork (1,427 nets), is held during hold repair. Four loads on those
nets that still missed got a delay cell at their own pin. N1 already has such
cells between a port and its input buffer (scan_en, ack_valid) and on
cpl_ready's fork, which the stage leaves in place.

2 Routing
---------

Three runs reached detailed routing, and none finished.

==============================  ==========  ============  ===========================================
run                             stage time  peak memory   end
==============================  ==========  ============  ===========================================
default allocator               1,257 s     23.1 GB       stopped by the 23 GB guard at 10% of the
                                                          first iteration (18.7 GB there, 0
                                                          violations)
MALLOC_ARENA_MAX=2              1,602 s     6.4 GB        stopped by hand in pin access, about four
                                                          times slower, since it could not end
                                                          before the deadline
8 threads, no memory guard      1,800 s     37.4 GB       stopped by hand at 60% of the first
                                                          iteration with 2,345,741 violations
==============================  ==========  ============  ===========================================

The third run shows the cause. The router read 913,131 guides for all
80,719 nets and started a full first iteration, as on an unrouted block,
so the stage's incremental global route handed it every net and not only
the 842 that changed. A full detailed route takes about 80 minutes on this
block, so the stage is taken out of the chain to GDS until it routes only
the changed nets, and ``make eco`` runs it alone::

    [INFO DRT-0157] Number of guides:     913131
        Completing 60% with 2345741 violations.
        elapsed time = 00:10:42, memory = 37422.95 (MB).

Pin access for the 9,576 pins of the changed cells took 6.4 minutes, and
the repair before it about 12. The router's memory grew from 8.0 GB to
18.7 GB in the first tenth of its first iteration. N1's own detailed route
peaked at 28.5 GB with 7 threads, so a route of the whole block in one
session does not fit under 24 GB, with or without the timing data that the
stage holds.

3 Open
------

- The stage hands every net to the detailed router. Its guides must be
  limited to the changed nets (or the routed wires of the others kept as
  they are) before it can join the chain to GDS.
- The stage is not proven through detailed routing. DRT-1231 was not met,
  and the retry for it (wires of the named nets destroyed, route again, at
  most three times) has not run.
- The after figures of the summary (extraction after routing, slew and
  capacitance counts) and the stage's exit on violations have not run.
- Memory: detailed routing needs more than 24 GB on this block.
- Shift hold of -8.0 ps at ``buffer_data[182]/SI`` is left by the hold
  repair.
- 6_1_fill and 6_2_final were not run on an ECO database.

4 E2: routing only the changed nets
-----------------------------------

E1's detailed route took up every net because ``global_route
-end_incremental`` destroys the wires of every net on a cell that repair
resized, swapped or moved (moves that repair undid included) and of every
net in a congested tile. The stage now leaves the incremental global route
out. After legalization it destroys the wires of the touched nets only,
hands those nets to ``global_route -allow_congestion`` alone, and stops if
any net with two or more terminals outside the touched set has no wires.
The detailed router keeps every net that still has its wires in its first
three passes (incremental rip-up) and routes the nets without wires. A
threshold swap in place keeps its wires when the new master's pin and
routing-layer shapes equal the old one's, which holds for all 424 R/L/SL
pairs of the kit's cells (implant obstructions aside).

E2 ran the stage on a new copy of N1's ``5_2_route.odb`` with 4 threads, in
two sessions so that the repair did not wait for memory. The first ran the
stage up to its detailed route, wrote the database there and ended. The
second read that database and ran the stage's remaining lines (detailed
route, retry, violation exit, extraction and summary). Session A took
13:39 min with a peak of 5.6 GB.

The repair reproduced E1. The summary lines of session A are::

    routed, extracted                     -79.0     -1.1    167.7      2.9    225.9     -8.0
    slew misses, before                     161     57.4
    cells added                             367
      of them delay cells at port loads        4
    cells resized                            51
    threshold swaps in place                494
    nets routed again                       842
    repaired, new nets unextracted        -17.7     10.4    167.7     15.1    225.9     10.0
    nets with wires destroyed               475
    nets without wires                      842

The touched set holds the 367 new nets and 475 nets that had wires. Global
routing of the 842 nets took 63 s with no overflow (25,881 um). Every other
net keeps its wires and its guides from N1, so the router still reads about
918,000 guides (917,932 in the database), but only 842 nets have no wires.
The guard was seen to fail on session A's database with the wires of one
untouched net (``_000000_``) destroyed, and to pass on the database as
written.

Session B waited until more than 30 GB of memory was free (another detailed
route held up to 31 GB of the machine) and started its detailed route at
05:58 UTC. It did not finish. A watchdog that ends the session when free
memory falls below 5 GB stopped it 5.5 minutes into the first iteration,
when other jobs had started beside it. The router's figures up to then are
given in the following table.

==================================  ================================================
figure                              E2, 4 threads
==================================  ================================================
guides read                         917,932 (all nets, 842 of them without wires)
pin access                          9:40 min for 9,576 pins, 1,077 unique
                                    instance patterns
track assignment                    35 s
first iteration at 10%              2:20 min, 0 violations, 14.9 GB
session size when stopped           21.4 GB, about 5.5 min into the first
                                    iteration
end                                 stopped by the memory watchdog
==================================  ================================================

The log line at 10% is::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:20, memory = 14919.32 (MB).

The violation count stays at 0, where E1 had millions, so the kept wires are
left alone as intended. Each of the three incremental passes still walks the
whole die, however, and each worker loads every wire in its clip. The first
pass would take about 23 minutes at this rate, and its memory grew as in a
full route (N1 had 17.4 GB at 2:31 min into its first iteration with 7
threads). The time and memory of the detailed route are therefore set by the
block's area and not by the 842 changed nets.

5 E2 open
---------

- The detailed route did not finish, so the stage's exit on violations,
  the retry for DRT-1231 and the after lines of the summary (extraction
  after routing, slack at SS, TT and FF, slew misses) have not run, and no
  ``5_3_eco.odb`` exists. The figures after repair above are still the
  unextracted ones.
- A route in one session needs about 25 GB for the router on this block,
  even when only 842 nets are routed. It must run alone on the machine.
- 6_1_fill and 6_2_final were not run on an ECO database.
- The global route of the touched nets does not see the wires of the other
  nets, so its guides are those of an empty block. The detailed router
  found no violation at 10% of its first pass, but the effect at the end is
  unknown.
- The stage's figures counted in E1 and E2 differ slightly because
  threshold swaps whose nets changed now count as swaps: 51 cells resized
  and 494 swaps in E2, against 54 and 491 in E1.
