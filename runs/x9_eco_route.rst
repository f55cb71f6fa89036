.. ===========================================================================
.. x9_eco_route.rst : the ECO route on kept wires, and a clean run of X7's flow
.. ===========================================================================

E9 to E11 and X9 The ECO route on kept wires, and a clean run of X7's flow
==========================================================================

X5 (record ``x6_route_clocks.rst``) ran the ECO stage on X2's route: its
repair reached -21.1 ps at SS with the new nets unextracted, but the
detailed route of the 1,025 changed nets read 1.7 million violations at
30% of its first pass and held 39 GB at 12 threads, so the stage stayed
outside the chain to GDS. The open classes after X7 (setup at SS, signal
slew on 4 pins, clock pin slew and port skew behind slow leaf nets) are
the ones that the ECO stage repairs, so this record takes up the cause of
those violations. X9 is also the clean run of X7's flow that the records
lacked: X7 started from X2's clock tree database.

1 The cause looked for: every net's guides
------------------------------------------

X5's log shows that the detailed router read 998,699 guides, as for the
whole block, and that track assignment laid 785,108 wires, as X2's own
detailed route did (779,827). The routed database keeps every net's
guides from the global-route stage, so the router took every net again,
not only the 1,025 whose wires the stage had destroyed. As OpenROAD's
public router source reads, a net with wires counts as initial routing
and the first three passes skip it, but track assignment takes every net
that has guides, so its wires for the kept nets would lie over the kept
wires. The fix tried: clear the guides of every net that keeps its wires,
so that only the changed nets carry guides into the router.

2 E9: the repair stage on X7's route with the guides cleared
------------------------------------------------------------

E9 ran the ECO stage of commit 3773913 with that change (in a scratch
worktree) on X7's ``5_2_route.odb`` at 4 threads, by the stage's
environment of ``flow.mk``. Its summary up to the detailed route::

    routed, extracted                     -57.2      2.5    138.7      5.2    199.4      1.8
    slew misses, before                       4     21.9
    clock pins over 60.0 ps at TT           154    119.1
    clock pins over 56.0 ps at TT           389    119.1
    leaf gates split                         25
      gate copies added                      54
    cells added                             384
      of them delay cells at port loads        2
    cells resized                            20
    threshold swaps in place                641
    nets routed again                       829
    repaired, new nets unextracted         -8.5     10.1    148.3     13.3    204.7     10.0
    nets with wires destroyed               445
    nets whose guides were cleared        86571
    nets without wires                      829

The figures before repair equal X7's sign-off figures (setup -57.2 ps,
hold +2.5 / +5.2 / +1.8 ps, 154 clock pins over 60 ps at TT, worst
119.1 ps), so the stage reads the same design as the sign-off command.
The router then read 15,722 guides and track assignment laid 11,206 wires
(6,205 vertical, 5,001 horizontal), against 785,108 in X5. Its first pass
read no violation at 10% and 20%, but held 17.6 GB at 10% and 32.9 GB at
20% with the stage's timing data loaded (6.0 GB before the first pass).
X9's global-route stage was running beside it, and a memory guard
stopped E9 at 15:31 UTC when 6 GB of the machine were left.

3 E10: the ECO in two stages
----------------------------

Commit 63d1b4b split the ECO into two stages and put them in the chain to
GDS: ``5_3_eco`` (extraction, leaf gate copies, slew, setup and hold
repair, legalization, global route of the changed nets) and
``5_4_eco_route`` (a session without timing data: the guides of every net
with wires cleared, detailed route, extraction and the figures after),
with fill reading the second. E10 ran the first stage on X7's route at 3
threads: the same summary as E9 in 714 s. A probe of the second stage's
opening (the stage script cut before the detailed route) read E10's
database and found 86,571 routed nets whose guides it cleared and 829
nets to route, with 15,722 guides left, so the guides of the changed nets
pass through the saved database.

4 X9: a clean run, and the ECO route in the chain
-------------------------------------------------

X9 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
in a clean clone of commit 3773913, started at 14:58 UTC. The global-route
stage's summary is X7's line for line::

    after global route                   -137.6    -23.1    125.1    -36.3    201.9    -46.2
    after repair                          -49.0      9.8    143.8     14.7    204.6      9.6
    cells added by setup repair               483
    hold cells                                402
    placed cells                            84674

The detailed route took 3,679 s and ended with no violation (X7: 3,377
s). The make was then stopped, the clone pulled commit 63d1b4b (which
changes only the ECO stages, fill's input and ``flow.mk``), and the same
make continued at 16:51 UTC. The ECO repair stage took 611 s with E10's
summary line for line, so it repeats across 3 and 12 threads. The route
stage held 3.0 GB before its first pass (6.0 GB in E9 with the timing
data), and its first pass ran::

    Completing 10% with 0 violations.        elapsed time = 00:00:46, memory = 16658.34 (MB)
    Completing 20% with 0 violations.        elapsed time = 00:01:47, memory = 31429.20 (MB)
    Completing 30% with 1707323 violations.  elapsed time = 00:02:49, memory = 35302.84 (MB)
    Completing 50% with 2614145 violations.  elapsed time = 00:05:11, memory = 35002.46 (MB)
    Completing 80% with 3783393 violations.  elapsed time = 00:07:54, memory = 37256.98 (MB)
    Completing 100% with 4414360 violations. elapsed time = 00:10:18, memory = 36123.29 (MB)
    [INFO DRT-0199]   Number of violations = 4414824.
    peak = 38698.14 (MB)

The second pass still read 4,407,541 violations at 50%, and the run was
stopped at 17:24 UTC. Clearing the guides took track assignment from
785,108 wires to 11,206, but the first pass read the same 1.7 million
violations at 30% as X5, so the guides were not their cause. The router
wrote no violation report, since it was stopped, and the cause is not
found. The pass ran in the incremental mode in which the router leaves
every net with wires alone, so the next passes could not have removed
violations on kept wires, and a full search-and-repair over 4.4 million
markers would take longer than a full detailed route.

Commit 964ed2d took the ECO stages out of the chain again (``make eco``
runs both on the routed database), with fill reading the detailed route as
in X7. The files that the chain's stages read are the same in 964ed2d as
in 3773913. X9's clone pulled 964ed2d, and the same make continued at
17:25 UTC from fill.

5 X9: sign-off
--------------

The final stage's summary is X7's line for line (setup / hold -57.2 /
+2.5 ps at SS, +138.7 / +5.2 ps at TT, +199.4 / +1.8 ps at FF, 84,674
placed cells), the final DEF and netlist are byte for byte X7's, and the
LEF and the three Liberty views equal the committed ones (X7's) below
their first line. Fill, final and GDS took 289 s, and the sign-off command
ran from about 17:37 to 18:24 UTC (2,802 s for its slowest check,
routing), the own checks until 18:54.

The verdict of the sign-off command::

    SIGNOFF OPEN cholet_rtb (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, levels, faults, record

Every miss is the one that ``signoff/pending`` lists, so the three classes
read open rather than failed, and the rebuilt check passes now that the
committed views are the ones this flow builds. The lock check does not
apply in the clone's folder, which has no copy of the locked limits beside
it; the repository's copy was compared with the locked limits by
``rsync -rlnci`` on the same day and is identical. ``make signoff`` ended
with status 0.

==============  =========================================================================
check           X9 (equal to X7 in every figure)
==============  =========================================================================
slack           setup at SS -57.2 ps (-0.057199 ns), 756 of 42,363 endpoints, TNS
                -12.74 ns, worst ``u_replay_scheduler.g_context[7].failed_q`` into
                ``timer[2]``; hold met at every corner in both modes
clocks          port registers: 2 of 419 over at SS (60.1 ps,
                ``g_bank[6].read_data[126]``), none at TT or FF; clock pin slew at TT
                119.14 ps, 154 of 19,244 pins over 60 ps, worst
                ``g_bank[7].read_data[187]``
electrical      slew over the limit on 4 pins at SS in each mode, worst
                ``u_payload_log.read_data[169]/D`` 0.3419 ns (limit 0.32); none at TT
                or FF
passed          rebuilt, size, structure, design, bench (16 of 16), coverage, grid,
                mutants (survivors 10 and 12, as in record B4), equiv, lvs, gatesim,
                crossings, power, placement, drc, macros, rtl, ir (VDD 1.94%, VSS
                2.01%), parasitics, corners, exceptions, constrained, sdc, routing
                (1,071,556 um of wire), goals
==============  =========================================================================

The command wrote ``runs/signoff.csv`` with ``--record``; it is X7's file
unchanged. Own checks: scan-shift, reset-check, power-check (idle 10.23% of
full load at TT, the clock network 79.9% of idle), layout-report (SLVT
7.0% of 84,674 logic cells), gds-layers and view-check passed, and their
six self-tests failed on their bad inputs, as they must.

6 Open
------

- The ECO route: the first pass over kept wires reads millions of
  violations whether or not the kept nets carry guides. Their kind is in
  section 7; how to route changed nets beside kept wires with this router
  is open.
- Setup, clock pin slew, port skew and the 4 slew pins stay as in X7
  (record ``x6_route_clocks.rst``, section 5).

7 E11: the violations of the ECO route
--------------------------------------

E11 ran the route stage's script on E10's database (X7's route after the
ECO repair) with the machine otherwise idle, at 12 threads, with two
passes (``-droute_end_iter 1``), and wrote the router's violation report
(a copy of ``5_4_eco_route.tcl`` that stops after the report). The passes
read 4,414,824 and 4,404,892 violations and took 1,832 s. The report holds
at most 10,000 entries of each kind: short, metal spacing, corner spacing,
min area, rect only, end-of-line spacing, end-of-line keep-out and
enclosure each reach that cap, with 75 cut spacing and 13 NS metal entries
besides. The shorts lie on M2 (2,455), M3 (4,852), M4 (2,553), M5 (122) and
M6 (18). The first ones in the report are between nets that the stage did
not touch and that keep their wires in the database, for example::

    violation type: Short
        srcs: net:in_data[215] net:in_data[239]
        bbox = (0.6120, 79.2030) - (0.6300, 79.2210) on Layer M3

The sign-off command's drc and routing checks pass on the same route (X7,
X9), so these shorts and spacing errors come from the way the router reads
kept wires back from the database, not from the wires or from the ECO's
changes. The ECO stages stay outside the chain until the changed nets can
be routed beside kept wires. A detailed route of the whole die from the
repaired database, with every wire destroyed and the guides kept, is the
other way; it would take about as long as the detailed-route stage (an
hour here) and was not run.
