.. ===========================================================================
.. runs.rst : table of the runs of cholet_rtb
.. ===========================================================================

Runs
====

The table lists every flow run that decided something. Timing is at SS
(0.63 V, 100 C) in func mode with 5% OCV (10% on the SRAM macros), 30 ps
setup uncertainty, scan flops and clock gates in, and ideal clocks before
the clock tree. Hold before the tree is with ideal clocks and says little.
From the clock tree on, hold is the worst of SS and FF with propagated
clocks. Overflow is global routing's, and DRC is the detailed router's
count at the end of routing. Area is the standard-cell area of the placed
design (taps, fill and macros excluded). The records beside this table give
the cause and fix of each.

=====  ========  ========  ============  =========  ==========  ========  ========  ===  ==========  ==========  ================================
run    STREAMS   stage     WNS (ps)      TNS (ns)   hold (ps)   overflow  util.     DRC  area (um2)  cells       record
=====  ========  ========  ============  =========  ==========  ========  ========  ===  ==========  ==========  ================================
R1     .         platform  .             .          .           .         .         .    .           .           r01_technology.rst
R4     16        synth     .             .          .           .         .         .    15,719      117,473     r05_first_placement.rst
R5     16        placed    -431.5        -2,210.7   +11.4       0         53.3%     .    .           121,888     r05_first_placement.rst
R7     16        placed    -340.4        -1,210.2   +11.4       0         53.1%     .    16,738      128,855     r05_first_placement.rst
R8     8         placed    -326.1        -412.0     +11.7       0         52.9%     .    .           90,251      r08_macro_off_core.rst (failed)
R9     8         placed    -112.1        -14.9      +11.9       0         52.6%     .    11,905      86,263      r05_first_placement.rst
R10    8         placed    +2.3          0          +11.9       0         52.6%     .    11,905      86,263      r10_placement_repair.rst
R12    8         placed    +2.7          0          +11.7       0         52.7%     .    12,239      73,568      r12_final_placement.rst
C1     8         placed    +2.7          0          +11.7       0         52.7%     .    12,239      73,568      c01_clean_clone.rst
T1     8         cts       about -260    .          .           .         .         .    .           .           t01_trial_clock_tree.rst (stopped)
C2     8         cts       -132.9        .          -1.2        .         .         .    .           82,422      r17_clock_tree_route.rst
C3     8         cts       -92.9         .          +2.5        .         .         .    .           76,629      r17_clock_tree_route.rst
C4     8         grt       -131.7        .          +3.6        0         .         .    .           77,523      r17_clock_tree_route.rst
R17    8         grt       -100.8        .          +7.8        0         .         .    .           76,816      r17_clock_tree_route.rst
R17    8         routed    -91.3         -1.82      -8.8        0         53.6%     0    12,880      76,816      s1_first_signoff.rst (S1)
S2     8         routed    -89.2         -1.82      -7.8        0         53.6%     0    12,887      76,836      s2_complete_signoff.rst
N1     8         cts       -8.5          .          -12.5       .         .         .    .           77,340      n1_flow_fixes.rst
N1a    8         grt       -74.6         .          -59.4       0         .         .    .           .           n1_flow_fixes.rst
N1c    8         grt       -22.5         .          +8.3        0         .         .    .           77,767      n1_flow_fixes.rst
N1c    8         routed    -79.0         .          -8.0        0         .         0    .           77,767      n1_flow_fixes.rst
N1d    8         grt       -44.8         .          -2.8        0         .         .    .           77,968      c1_estimate_and_spread.rst
T2     8         placed    +1.6          0          +12.0       .         52.9%     .    12,724      78,254      t02_gate_enable_setup.rst
N1s    8         routed    -43.0         -7.07      +0.2        0         .         0    .           77,767      n1_flow_fixes.rst (command)
E1     8         eco       -17.7         .          +10.0       .         .         .    .           78,134      e1_eco_stage.rst (stopped)
K1     8         cts       +0.4          .          -12.9       .         .         .    .           .           k1_clock_port_skew.rst
V1     8         routed    -64.4         -2.32      -40.4       0         54.4%     0    13,490      82,617      v1_release_run.rst (release 1.0)
H1     8         views     .             .          .           .         .         .    .           .           h1_view_check.rst (V1's database)
E3     8         eco       -53.4         .          .           .         .         .    .           .           e3_extraction.rst (stopped)
K2     8         cts       +0.7          .          -11.8       .         .         .    .           .           p1_gated_tree.rst
K2     8         grt       -112.5        .          -138.3      .         .         .    .           .           p1_gated_tree.rst (stopped)
P1     8         placed    +1.6          .          .           .         53.4%     .    .           78,992      p1_gated_tree.rst (gated RTL)
P1     8         cts       -52.5         .          -78.2       .         .         .    .           86,380      p1_gated_tree.rst (gated RTL)
W2     8         placed    +1.6          0          .           .         53.4%     .    12,779      78,992      w2_gated_run.rst
W2     8         cts       -52.5         .          -78.2       .         .         .    .           86,380      w2_gated_run.rst
W2     8         grt       -118.7        .          -17.5       0         .         .    .           .           w2_gated_run.rst (stopped in detailed route)
Q2     8         cts       .             .          .           .         .         .    .           .           p1_gated_tree.rst (trial, before repair)
W2     8         routed    -126.4        -25.92     -22.7       0         .         0    14,030      .           w2_gated_run.rst (resumed, SIGNOFF FAIL)
Q3     8         cts       -406.7        .          -159.6      .         .         .    .           81,249      q3_branch_balance.rst (trial, before repair)
Q4     8         cts       -241.8        .          .           .         .         .    .           81,723      q3_branch_balance.rst (trial, before repair)
Q5     8         cts       -4.1          .          +3.2        .         .         .    .           83,657      q3_branch_balance.rst
Q5     8         grt       -112.0        .          -17.7       0         .         .    .           84,963      q3_branch_balance.rst
Q6     8         cts       .             .          .           .         .         .    .           .           q3_branch_balance.rst (trial, before repair)
X1     8         cts       -0.6          .          -3.8        .         .         .    .           83,585      x1_row_detours.rst
X1     8         grt       -187.9        .          -27.3       0         .         .    .           85,765      x1_row_detours.rst (stopped in detailed route)
X2     8         cts       +0.8          .          -6.3        .         .         .    .           83,789      x2_strip_run.rst
X2     8         grt       -43.9         .          -9.0        0         .         .    .           84,320      x2_strip_run.rst
X2     8         routed    -59.8         -10.2      -0.6        0         .         0    13,773      84,320      x2_strip_run.rst (SIGNOFF FAIL)
X3     8         cts       -1.9          .          +0.3        .         .         .    .           83,951      x2_strip_run.rst (trial, taps in the channels)
X4     8         grt       -79.3         .          -38.5       0         .         .    .           84,465      x2_strip_run.rst (taps in the channels, reverted)
X5     8         eco       -21.1         .          +10.0       0         .         .    .           84,792      x6_route_clocks.rst (ECO on X2's route, stopped in detailed route)
X6     8         grt       -138.0        .          -130.1      0         .         .    .           .           x6_route_clocks.rst (clock steps at global route, stopped)
X7     8         grt       -49.0         .          +9.6        0         .         .    .           84,674      x6_route_clocks.rst
X7     8         routed    -57.2         -12.7      +1.8        0         .         0    13,846      84,674      x6_route_clocks.rst (SIGNOFF FAIL)
X8     8         cts       0.0           .          -0.4        .         .         .    .           86,811      x6_route_clocks.rst (trial, leaf groups of 12)
X9     8         grt       -49.0         .          +9.6        0         .         .    .           84,674      x9_eco_route.rst
X9     8         eco       -8.5          .          +10.0       .         .         .    .           85,058      x9_eco_route.rst (route stopped)
X9     8         routed    -57.2         -12.7      +1.8        0         .         0    13,846      84,674      x9_eco_route.rst (SIGNOFF OPEN)
X10    8         eco1      -35.5         .          -0.0        .         .         0    .           85,058      x10_eco_full_route.rst (round 1 routed)
X10    8         eco2      -3.5          -0.011     +7.3        .         .         0    .           85,139      x10_eco_full_route.rst (round 2 routed)
X10    8         eco3      +6.2          .          +7.0        .         .         0    .           85,166      x10_eco_full_route.rst (round 3 routed)
X10    8         routed    -0.4          -0.0004    .           .         .         0    .           85,166      x10_eco_full_route.rst (SIGNOFF FAIL on slack)
X10    8         swapped   +15.5         0          +7.0        .         .         0    .           85,166      x10_eco_full_route.rst (flow; sign-off failed lvs, drc)
X10    8         routed    +15.5         0          +7.0        0         .         0    13,908      85,166      x10_eco_full_route.rst (SIGNOFF PASS)
X11    8         routed    +15.5         0          +7.0        0         .         0    13,908      85,166      x11_clean_make.rst (SIGNOFF PASS, clean make)
L1     8         bench     .             .          .           .         .         .    .           .           f3_rewind_latency.rst (RTL change, function groups)
F4     8         bench     .             .          .           .         .         .    .           .           f4_bank_writes.rst (RTL of the payload bank change)
F5     8         bench     .             .          .           .         .         .    .           .           f5_combiner_slot.rst (bench, coverage, mutants)
F6     8         bench     .             .          .           .         .         .    .           .           f6_replay_end_repair.rst (bench, coverage, mutants)
M1     8         bench     .             .          .           .         .         .    .           .           m1_survivor_tests.rst (bench, coverage, mutants)
M2     .         model     .             .          .           .         .         .    .           .           m2_pipeline_model.rst (Murphi models, inputs run fails)
F7     8         bench     .             .          .           .         .         .    .           .           f7_repeat_latency.rst (+test=repeat_slot fails at 12 cycles, RTL unchanged)
B      8         cts       +0.8          .          -6.3        .         .         .    .           83,789      x12_repaired_rtl.rst (bef56c8, for comparison)
B      8         grt       -49.0         .          +9.6        0         .         .    .           84,674      x12_repaired_rtl.rst (bef56c8, for comparison)
X12    8         placed    +1.7          0          +11.7       0         54.0%     .    13,193      81,942      x12_repaired_rtl.rst
X12    8         cts       -5.8          .          -19.9       .         .         .    .           87,812      x12_repaired_rtl.rst
X12    8         grt       -373.1        .          -18.6       0         .         .    .           90,021      x12_repaired_rtl.rst
X12    8         routed    -251.5        .          -5.4        .         .         0    .           .           x12_repaired_rtl.rst (before the ECO rounds)
X13    8         grt       -154.7        .          -61.3       0         .         .    .           .           x13_route_balance.rst (after the branch balance, before repair)
X13    8         grt       -153.2        .          -17.6       0         .         .    .           89,873      x13_route_balance.rst
X13    8         routed    .             .          .           .         .         183  .           .           x13_route_balance.rst (stopped in detailed route, not converging)
F8     8         bench     .             .          .           .         .         .    .           .           f8_acknowledged_replay.rst (bench; coverage and mutants not run)
F9     8         bench     .             .          .           .         .         .    .           .           f9_combiner_throughput.rst (workload fails at 93.55%)
M3     .         model     .             .          .           .         .         .    .           .           m3_repaired_models.rst (Murphi models, all four runs pass)
X14    8         placed    +1.5          0          +12.0       0         54.4%     .    13,466      84,746      runs.rst (commit 3dcdad3, placement only)
X14    8         cts       -63.4         .          .           .         .         .    .           87,575      runs.rst (after the tree and its setup repair; stopped in hold repair)
F10    8         bench     .             .          .           .         .         .    .           .           f10_write_lanes.rst (bench, coverage and mutants pass)
X15    8         placed    +2.9          0          +11.7       0         54.7%     .    13,669      85,756      x15_write_lanes_layout.rst (commit 72200ca)
X15    8         cts       -22.7         .          -14.5       .         .         .    .           91,597      x15_write_lanes_layout.rst
X15    8         grt       -225.1        .          +1.3        0         .         .    .           92,971      x15_write_lanes_layout.rst (first 5_1_grt, with buffer removal)
X15    8         grt       -82.5         .          +1.3        0         .         .    .           92,974      x15_write_lanes_layout.rst (5_1_grt without buffer removal)
X15    8         route     -87.0         -35.5      -7.7        0         .         0    .           92,974      x15_write_lanes_layout.rst (detailed route, before the ECO rounds)
X16    8         cts       -12.7         .          -10.6       .         .         .    .           90,459      x16_lvt_clock_tree.rst (LVT tree on X15's placement, commit 44241b2)
X16    8         grt       -78.2         .          +8.2        0         .         .    .           91,629      x16_lvt_clock_tree.rst
X16    8         route     -105.4        -44.3      -2.5        0         .         0    .           91,629      x16_lvt_clock_tree.rst (detailed route, before the ECO rounds)
F13    8         function  .             .          .           .         .         .    .           83,076      spec.rst 13.13 (bench 16 of 16, lines 99.60%, branches 98.44%, mutants 29 of 30; cells synthesized)
F11    16, 24    bench     .             .          .           .         .         .    .           .           f11_stream_counts.rst (combine, link_reset, nack and long_replay fail at 24, nack at 16)
F12    8, 24     bench     .             .          .           .         .         .    .           .           f12_ingress_rates.rst (ingress below 1.0 beside replays and nack storms, a nack every cycle fails)
F14    8         bench     .             .          .           .         .         .    .           .           f14_fault_cases.rst (cases of the eight repaired faults fail on ed025da or 707be65 and pass at 1f7ac0c; pair 3/6 slowed after an egress hold, phase alt3_6_held; pair 4/5 not slowed)
F15    8         function  .             .          .           .         .         .    .           .           runs.rst (commit d9398a0: bench 16 of 16, lines 99.60%, branches 98.44%, mutants 29 of 30)
X17    8         placed    +2.1          0          +11.8       0         54.7%     .    13,711      85,449      x17_present_rtl.rst (commit 1f7ac0c, RTL of specification 13.13)
X17    8         cts       +0.2          .          -13.5       .         .         .    .           90,380      x17_present_rtl.rst
X17    8         grt       -88.6         .          +5.1        0         .         .    .           92,172      x17_present_rtl.rst
X17    8         route     -174.3        -25.6      -2.1        0         .         0    .           92,172      x17_present_rtl.rst (detailed route, no ECO round)
X17    8         routed    -72.2         -0.83      -2.1        0         .         0    14,988      92,172      x17_present_rtl.rst (after the threshold swaps; SIGNOFF FAIL)
=====  ========  ========  ============  =========  ==========  ========  ========  ===  ==========  ==========  ================================

N1s is N1's routed database as the sign-off command's slack group judged
it, and V1's figures are the command's, from release 1.0's complete run. E1's figures are after repair and before routing, with the new nets
unextracted. From N1d on, global-route figures use the wire capacitance fitted to the
extraction, which reads N1c's global-route database 31.7 ps worse in setup
at SS than the platform's values do. E3's figure is after repair and
before routing, on the flow's former extraction. P1 is the first run of the
gated RTL (specification 7.5), and its figures were read from logs that
were not kept. W2 repeated P1's tree exactly, and its routed figures are
the sign-off command's. Q3 to Q6 ran on W2's placement; Q3 and Q4 give
setup and hold before repair. X1 and X2 are complete runs from a clean checkout (X1 stopped
in detailed route); X3 ran the tree stage of commit 640db1d on X2's
placement, and X4 was the complete run of that commit, stopped in
detailed route. X2's routed figures are the sign-off command's. X5 and X6
started from X2's databases: X5's figures are after the ECO stage's repair
with the new nets unextracted, and X6's after the leaf gate copies of its
fourth start, before repair. X7 ran from X2's clock tree database through
routing and sign-off, and its routed figures are the sign-off command's; X8
ran the tree stage alone on X2's placement. X9 is a complete run from a
clean clone of commit 3773913 and repeats X7's figures and final database
exactly; its ECO row gives the repair with the new nets unextracted. The
ECO route read 4,414,824 violations after its first pass over the kept
wires and was stopped there, so the chain to GDS does not use it. X10
continued X9's build through three ECO rounds, each routing the whole die
again: its eco rows give each round's route on the flow's extraction (the
TNS of round 2 is the sign-off command's, on its final database), and its
routed row the command's slack check on round 3's final database, stopped
after that check (record X10). X11 is one make from a clean clone of
commit ed025da; its stage databases equal X10's, and its row is the sign-off
command's (record X11). L1 ran only the function groups of the sign-off
command on a change of the egress arbiter, F4 ran the bench and coverage
groups alone on a change of the payload banks, and F5 ran the bench,
coverage and mutant groups on the combiner's slot hand-over, and F6 the
same groups on the replay end and rewind repairs. No layout holds any of the
four. M1 ran the same groups with new bench cases and no RTL change, and
M2 the Murphi models of ``make model``. F7 added the bench case of the
fault that M2 found, which fails, and changed no RTL. X12 is the layout of the repaired RTL (commit 5c3a6ff), and B the same
stages on bef56c8, whose RTL is X11's. X13 ran the flow of commit f753dbe,
with the branch balance on the global routes, from X12's tree stage
database. F8 and F9 ran the bench, coverage and mutant groups on the
lookup, leave-out and closed packet changes, where coverage and mutants
could not run, and M3 the Murphi models of the same rules. X14 is ``make
place THREADS=8 FLOW_THREADS=8`` from a clean clone of commit 3dcdad3, the
RTL of F8 and F9, and stopped after placement for want of time in its
session (80,849 cells synthesized, SLVT 5.4% placed). A later ``make
route THREADS=12 FLOW_THREADS=12`` on the same build ran the tree stage:
-324.9 ps setup at SS after the tree, -63.4 ps after its setup repair
(2,059 s), with hold at -145.4 ps before hold repair. It was stopped
during hold repair, whose last printed row read +8.3 ps, because the RTL of
F10 replaced the netlist. F10 ran the function groups on the combiner's two
write lanes, and X15 is the layout of that RTL, unfinished (its record
names the commits that its clone was pulled to). F11 ran the twelve
registered bench runs at STREAMS = 16 and 24 on commit 75a6826, in a bench
build outside the sign-off command, with no RTL change. F12 measured
the ingress rate beside replays and nack storms in the same build, with a
case of its own, at STREAMS = 8 and 24. X16 is X15 again from the tree
stage with the LVT tree of commit 44241b2. F13 is ``make function
THREADS=3`` on the RTL of specification 13.13 (commit 238b14c). F14 ran
the registered bench runs and their single cases against the RTL of
ed025da, 707be65 and 1f7ac0c (its record). F15 is ``make function
THREADS=6`` on commit d9398a0, whose RTL is that of specification 13.13
and whose bench holds the phase ``alt3_6_held``; its figures are in the
README. X17 is one ``make signoff`` from a clean clone of commit 1f7ac0c,
the layout of the RTL of specification 13.13, which went on after its
detailed route at commit d9398a0 with no ECO round; its routed row gives
the sign-off command's figures.

Runs R4 to R10 ran RTL that was being tuned and was not committed on its
own: R4 and R5 the RTL between commits 05c4b90 and 93c595d, R7 and R8 between
93c595d and 361088d, R9 and R10 between 361088d and b08202f (R10 on R9's
netlist, kept as a snapshot). R12 ran the RTL of commit 486ddf7 with the
stages of commit 3a4c67d. The area of R4, R7 and R9 is the synthesized
standard-cell area.
