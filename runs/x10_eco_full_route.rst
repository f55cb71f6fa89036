.. ===========================================================================
.. x10_eco_full_route.rst : the ECO route of the whole die, two rounds
.. ===========================================================================

X10 The ECO route of the whole die, in two rounds
=================================================

Records ``x9_eco_route.rst`` (E9 to E11, X9) left the ECO stages outside
the chain to GDS: routing only the 829 changed nets beside the kept wires
read 4.4 million violations between kept nets that the stage had not
touched. The sign-off command's help (section "closing", asap7 at 20,000
cells and more) reports an ECO whose detailed route destroyed every wire
and kept the guides, with slack within 7 ps of the incremental route. X10
takes that way: the ECO route stage destroys the wires of every signal
net, keeps every net's guides (those of the global-route stage for kept
nets, those of the ECO stage's global route for changed ones) and routes
the whole die again.

1 The change
------------

Commit 4dcfe47: ``5_4_eco_route.tcl`` destroys the wires of every signal
net with two or more pins (it fails if one has no guides), and the stage
is back in the chain to GDS, fill reading its database. The retry on
DRT-1231 (a pin without access point) routes the named nets globally
again and runs the router again.

2 X10, round 1
--------------

X10 continues X9's build (a clean clone of 3773913, continued with 63d1b4b
and 964ed2d; record ``x9_eco_route.rst``), whose chain up to the ECO repair
(``5_3_eco.odb``) is unchanged by 4dcfe47. The clone pulled 4dcfe47 and the
same make (``make -j3 signoff THREADS=12 FLOW_THREADS=12
SIGNOFF_FLAGS=--record``) continued at about 20:30 UTC with the ECO route.

The stage destroyed the wires of 86,571 nets and found guides on all of
them; the router read 997,751 guides (X9's detailed route: 998,699). Its
passes read::

    X10 ECO route  49,340  11,612  10,377  838  178  26  16  15  15  0
    X9 route       48,512  11,562  10,475  1,023  195  72  22  17  17  0

so the repaired design routes like the original one. The route took
55 min 22 s of the stage's 3,939 s, with a peak of 32.3 GB at 12 threads,
and left 1,073,827 um of signal wire (X9's route: 1,076,711 um). The
stage's figures after the route, on its own extraction::

    worst slack, setup and hold (ps)                  SS                TT                FF
    routed, extracted (before ECO)        -57.2      2.5    138.7      5.2    199.4      1.8
    repaired, new nets unextracted         -8.5     10.1    148.3     13.3    204.7     10.0
    routed again, extracted               -35.5      8.7    146.0     10.9    200.8     -0.0
                                           pins    worst
    slew misses, before                       4     21.9
    slew misses, after                       43    254.4
    clock pins over 60.0 ps at TT, after      0     57.2
    placed cells                          85058

The leaf gate copies closed the clock pin slew class in the flow's
reading (worst 57.2 ps at TT, against 119.1 ps on 154 pins), and setup
gained 21.7 ps, but the new wires read 27 ps worse than the repair's
estimate, and 43 pins are over the slew limit, worst by 254.4 ps. The
stage wrote no list of those pins (it counted them only); the stages now
write the violators to ``reports/eco_electrical_before.rpt`` and
``_after.rpt``.

Fill, final and GDS ran on round 1's route, and the make was stopped
during the views at 21:39 UTC, for round 2.

3 X10, round 2
--------------

Commit 38378cf adds a second round: the same two stages on round 1's
route (``5_5_eco2``, ``5_6_eco2_route``, thin wrappers that set the round
and source ``5_3_eco.tcl`` and ``5_4_eco_route.tcl``), with fill reading
its route. The ECO stages also write their slew, capacitance and fanout
violators to ``reports/TAG_electrical_before.rpt`` and ``_after.rpt``. The
clone pulled 38378cf. The changes to ``5_3_eco.tcl``, ``5_4_eco_route.tcl``
and ``eco_common.tcl`` name the round's files by the round and add the
report; round 1's databases do not depend on them, so ``5_3_eco.odb`` and
``5_4_eco_route.odb`` were touched rather than rebuilt, and the make
continued at 21:40 UTC with round 2.

Round 2's repair found round 1's 43 slew misses on 12 gate copies'
enable and test-enable nets of ``u_epoch_tracker.g_stream[2].u_state_gate``
(up to 574 ps against the limit of 320 ps) and on the select nets
``net15133`` and ``net15124``. repair_design buffered 17 nets; setup repair
took the estimate from -35.5 to +0.4 ps by 116 threshold swaps, hold
repair added 61 hold buffers, and 178 nets were routed again (450 s). The
full route of 87,303 nets read 49,525 violations after its first pass and
none after the last, and the stage took 4,018 s::

    routed again, extracted                -3.5      9.4    145.6     11.4    201.6      7.3
    slew misses, after                       10     88.8
    clock pins over 60.0 ps at TT, after      0     57.0
    placed cells                          85139

The 10 slew misses lie on the two select nets, which run from the
``u_replay_scheduler.message_candidate`` register through an AO21 and
buffers to wide OAI22 multiplexers: ``net15133`` is driven by a BUFx12f at
(229, 108) um, with 10 loads within 25 um and 5 loads 66 to 111 um away,
the far ones reaching 409 ps. A session on the round's database with the
stage's extraction read the same 10 pins, and repair_design with the
stage's margins reported three slew violations and inserted nothing:
it judges its fixes with its own wire estimate, while the slew comes from
the resistance of the routed wire.

Fill, final and GDS ran on round 2's route, and the make was stopped
during the views at 23:02 UTC. The sign-off command (version 1.6d) then
ran its slack, clocks and electrical checks alone on round 2's final
database (``signoff run signoff/cholet_rtb.toml --only
slack,clocks,electrical`` with a build folder of its own, ``-j 3``, beside
round 3's route, 23:01 to 23:58 UTC)::

    FAIL  clocks       16 of 17 items passed, 3258 s
            fail pending/*: nothing fails under the pending row cholet_rtb:clocks: remove the row
    OPEN  slack        38 of 39 items passed, 1276 s
            fail setup/func/SS: -0.003516 ns (at least 0), u_egress_arbiter.tag_valid[0]$_SDFF_PP0_/QN
            to u_payload_log.g_bank[7].u_bank.u_branch_gate.u_icg_part1/ENA; 7 of 42420 endpoints miss,
            by 0.01104 ns in all
    OPEN  electrical   7 of 13 items passed, 1274 s
            fail slew/func/SS: 10 pins over; worst clone23312/A 0.4005 ns (at most 0.32),
            place15133/A 0.3949 ns (at most 0.32)

The clocks class passes in every item on round 2's database: every port
register within 46.8 ps of its clock's mean (limit 50 ps), clock pin slew
at most 57.0 ps at TT (limit 60 ps), core_clk insertion 597 ps and link_clk
536 ps at SS. The command's setup figure equals the stage's (-3.5 ps), and
its slew misses are the stage's 10 pins on the two select nets. Hold is
+9.4, +11.4 and +7.3 ps at SS, TT and FF.

4 X10, round 3
--------------

Commit d1cb51d adds a third and last round (``5_7_eco3``,
``5_8_eco3_route``). In it, setup is repaired to a margin of 10 ps
(``eco_last_setup_margin``), since each full route read worse than its
round's estimate (27 ps in round 1, 3.9 ps in round 2), and every signal
net that is still over the slew limit on the extracted wires after
repair_design gets a buffer (BUFx6f) halfway between its driver and the
centre of its far loads (those beyond half the farthest load's distance),
which then drives them. Rounds 1 and 2 do neither: they ran before the
step was written, and running them so would need a new run from the
detailed route. ``settings_route.tcl`` gained the round's settings, which
no earlier stage reads, so the databases from the tree stage to round 2
were touched rather than rebuilt, and the make continued at 23:12 UTC.

Round 3's repair (461 s)::

    routed, extracted                      -3.5      9.4    145.6     11.4    201.6      7.3
    slew misses, before                      10     88.8
    leaf gates split                          1
    slow nets split                           2
    cells added                              27
    threshold swaps in place                282
    nets routed again                        65
    repaired, new nets unextracted          9.8     10.1    145.6     14.1    201.6     10.0

with the two splits::

    Slow net net15133: 5 of 15 loads up to 111.4 um away, buffer at (188.5, 109.9)
    Slow net net15124: 7 of 9 loads up to 117.6 um away, buffer at (176.6, 103.2)

The route of 87,443 nets read 49,370 violations after its first pass and
none after its twelfth (3,885 s of the stage's 4,104 s, peak 32.4 GB at 12
threads, 1,073,663 um of signal wire)::

    routed again, extracted                 6.2     11.3    145.6     14.2    201.4      7.0
    slew misses, after                        0      0.0
    capacitance misses, after                 0      0.0
    fanout misses, after                      0      0.0
    clock pins over 60.0 ps at TT, after        0     55.8
    placed cells                          85166

The three rounds in figures (the flow's extraction; setup and hold at the
worst corner, in ps)::

    stage                         setup    hold   slew pins  clock pins > 60 ps  cells
    detailed route (X9)           -57.2    +1.8        4         154             84,674
    round 1, routed               -35.5    -0.0       43           0             85,058
    round 2, routed                -3.5    +7.3       10           0             85,139
    round 3, routed                +6.2    +7.0        0           0             85,166

Each round's route takes about an hour at 12 threads, so the three rounds
add about 3 h 40 min to the chain (repair 450 to 616 s, route 3,939 to
4,104 s a round).

5 X10, first sign-off
---------------------

Fill, final, GDS and the views ran on round 3's route (00:17 to 00:30
UTC). The views differ from the committed ones (X7's) in their timing
arcs, and the LEF is unchanged. Commit b80e96c committed the new views and
took the rows for slack, clocks and electrical out of ``signoff/pending``,
since round 3's stage figures met every limit that the flow measures and
the command's clocks check had passed on round 2's database. The clone
pulled it, and the same make ran the sign-off command from 00:35 UTC. Its
checks up to macros passed (rebuilt, size, structure, design, bench 16 of
16, coverage, crossings, mutants, equiv, lvs, gatesim 24 of 24, drc, rtl,
placement, grid, parasitics, electrical 13 of 13, corners, power, macros),
and slack failed on one endpoint::

    FAIL  slack        38 of 39 items passed, 2047 s
            fail setup/func/SS: -0.000436 ns (at least 0), ack_data[63] to
            u_replay_scheduler.message_candidate$_SDFF_PN0_/D; 1 of 42421 endpoints miss,
            by 0.000436 ns in all

The path runs from the input port through two hold cells (HB4xp67 and a
BUFx4), the input buffer, an XOR2 and an AND3 into the register, with the
input delay of 500 ps after the mean arrival of the port registers' clock.
The stage read +6.2 ps as the worst setup slack of the whole design, so
this path reads 6.6 ps or more worse in the command's sessions, which load
one corner at a time, than in the flow's, which load the three corners
together; register-to-register paths agreed to within 0.1 ps in round 2
(-3.5 ps in both). The make was stopped at 01:25 UTC, before the command's
remaining checks (ir, routing, timing groups, goals) had reported.

6 The threshold swap stage
--------------------------

Commit 95ce385 adds ``5_9_eco_swap`` after round 3's route: on the
extracted route, with the flow's three corners, the cells of every setup
path under 15 ps (the 6.6 ps gap and about 8 ps of margin) go one
threshold flavour faster (R to L, L to SL), registers, latches, clock
gates, hold cells and macros excepted. ASAP7's flavours of a cell share
its footprint and pin shapes, so no wire changes and the route stays as
it is. A swap that would take a hold path through the cell under 3 ps is
taken back. A trial of the stage script on round 3's route at 4 threads
swapped 86 cells in its first pass and 1 in its second, took none back,
and read::

    routed, extracted                       6.2     11.3    145.6     14.2    201.4      7.0
    swapped, extracted                     15.5     11.3    145.6     14.2    201.4      7.0

The clone pulled 95ce385 and the make continued at 01:25 UTC with the
stage, which at 12 threads gave the trial's summary line for line (87
cells swapped, none taken back, +15.5 ps, 270 s). Fill, final, GDS and the
views followed (01:30 to 01:42 UTC); the views differ from b80e96c's in the
timing arcs of the swapped paths only (70 lines in each Liberty file, the
LEF unchanged), and commit 2483fa3 committed them. The clone pulled it and
the same make ran the sign-off command from 01:43 UTC.

7 X10, second sign-off: patches lost
------------------------------------

The sign-off command ran on the swapped route from 01:43 UTC. Slack passed
(39 of 39 items), with rebuilt, size, structure, design, bench, coverage,
equiv, mutants, gatesim, rtl, crossings, grid, parasitics, electrical
(13 of 13), corners, macros and power, but lvs and drc failed::

    FAIL  lvs          6 of 7 items passed, 2238 s
            fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS:
            on M2 at 200.634 44.163 um, on M2 at 200.634 51.885 um, ... and 12 more
    FAIL  drc          2 of 8 items passed, 2330 s
            fail rule/V1.M2.EN.2: 33188 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M2.S.6: 43 ..., rule/M3.S.6: 31 ..., rule/V1.S.3: 12 ..., rule/M2.S.2: 1 ...

On round 3's own route (first sign-off) both had passed. The swap stage
saved the database of its timing session, after extraction, and the
command's help (layout, routing) says that extract_parasitics drops the
router's patches: the M2 end caps that enclose V1 and the small M2 and M3
patches were gone from the database, and with them from the DEF and the
GDS. The make was stopped at 02:27 UTC, before the routing, ir, timing
group and goals checks had reported.

Commit ab9b927: the swap stage no longer saves its session's database. It
writes the swaps to ``reports/eco_swap_cells.txt``, and a second script,
``5_9_eco_swap_apply.tcl``, reads round 3's route as saved, makes each swap
(it fails on a name it cannot find or on a footprint that differs) and
saves ``5_9_eco_swap.odb``. The clone pulled ab9b927 and the same make ran
again from the swap stage at 02:27 UTC: the same 87 swaps (222 s), made on
the saved route in 4 s. The DEF of ``5_9_eco_swap.odb`` and that of round
3's ``5_8_eco3_route.odb``, both written by ``write_def`` in sessions of
their own, have byte-identical NETS and SPECIALNETS sections (same MD5),
and their COMPONENTS sections differ in the 87 swapped masters only.

8 X10, third sign-off
---------------------

The fill, final, GDS and views stages ran on the corrected swap stage's
database (02:33 to 02:42 UTC); the views equal the committed ones
(2483fa3's), and the sign-off command ran from 02:42 UTC. By 03:42 UTC
these checks had reported, all passing::

    PASS  rebuilt      5 of 5      PASS  rtl          7 of 7
    PASS  size         2 of 2      PASS  drc          3 of 3
    PASS  structure    7 of 7      PASS  crossings    6 of 6
    PASS  design      14 of 14     PASS  grid         7 of 7
    PASS  bench       16 of 16     PASS  power        4 of 4
    PASS  coverage     3 of 3      PASS  parasitics   3 of 3
    PASS  equiv        6 of 6      PASS  electrical  13 of 13
    PASS  mutants      2 of 2      PASS  slack       39 of 39
    PASS  placement    4 of 4      PASS  corners     11 of 11
    PASS  gatesim     24 of 24     PASS  ir           2 of 2
    PASS  lvs          7 of 7      PASS  macros      11 of 11

with lock and frozen not applicable in the clone's folder (no copy of the
locked limits beside it; the repository's copy equals them by ``rsync
-rlnci`` and ``signoff lock`` on the same day) and antenna not applicable
(the kit has no antenna rules). The remaining checks then reported::

    PASS  constrained 19 of 19     PASS  sdc         23 of 23
    PASS  clocks      16 of 16     PASS  routing      6 of 6
    PASS  exceptions   3 of 3      PASS  goals        4 of 4
    figures: ... setup_slack_ns=0.015536 hold_slack_ns=0.007043 timed_endpoints=854 ...
    SIGNOFF PASS cholet_rtb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The report gives port skew 47.1 ps, clock pin slew 55.76 ps at TT, hold
+11.3, +14.2 and +7.0 ps at SS, TT and FF, static drop 2.01% (14.1 mV),
power 95.43 mW, 85,166 placed cells and 1,073,664 um of signal wire. The
command wrote ``runs/signoff.csv`` (``--record``), committed with this
record. Of the own checks of ``make signoff``, scan-shift and reset-check had
passed at 04:06 UTC and power-check was running; power-check,
layout-report, gds-layers, view-check and the six self-tests have no
result on record for X10.

9 Own checks on X10's build
---------------------------

The make of section 8 had passed scan-shift and reset-check, and
power-check passed after the record above was written (its log in X10's
build: ``power-check PASS``, idle 10.24% of full load against the limit of
15%). The make was then stopped. The remaining own checks
were run on 2026-12-25 from 04:30 UTC in X10's build, each by ``make
<check>`` in the same way as the signoff target runs them, with nothing
rebuilt (``make -n`` listed only the checks' own commands). Their results,
with the run time of each::

    PASS scan-shift              (section 8)
    PASS reset-check             (section 8)
    PASS power-check             (after section 8)
    PASS layout-report           16 s
    PASS gds-layers              11 s
    PASS view-check             252 s
    PASS scan-shift-selftest    128 s
    PASS reset-check-selftest     1 s
    PASS power-check-selftest   266 s
    PASS layout-report-selftest  24 s
    PASS gds-layers-selftest     17 s
    PASS view-check-selftest    177 s

The checks' own lines give these figures.

==========================  ==================================================
check                       figure
==========================  ==================================================
scan-shift                  16 chains, 2,470 cycles, no mismatch; chain 0
                            1,203 cells with the lockup latch, chains 1 to 15
                            1,202 each
reset-check                 in_ready, cpl_valid, ack_ready, eg_valid and
                            scan_out known on every sample
power-check                 idle / full load 10.24%; clock network 33.8% of
                            full-load power and 79.4% of idle power
layout-report               SLVT 8.2% (7,026 of 85,166 logic cells), LVT
                            10.3%, RVT 81.4%; standard cells and macros 55.0%
                            of the core
gds-layers                  no shape on M8, M9, V7, V8 or V9; M7 2,481 shapes
                            in cells and 9,845 placed
view-check                  687 RTL port bits, 687 LEF signal pins on their
                            sides; worst difference from flat timing 14.9 ps
                            at SS (ack_ inputs, hold) and 4.9 ps at FF (scan_
                            inputs, hold), tolerance 20 ps
==========================  ==================================================

``make clock-report`` on the same database (``scripts/layout/clock_report.tcl``,
2 threads) gives the register insertion delay, the port registers and the
SRAM clock lead that ``doc/integration.rst`` quotes: core_clk mean 599.0,
418.5 and 317.2 ps at SS, TT and FF, link_clk 541.0, 376.5 and 283.7 ps,
SRAM clock lead 64.5 to 124.2 ps at SS. ``make ir-report`` on the sign-off
output of section 8 wrote ``runs/ir_report_x10.rst`` and its drop map.

10 Open
-------

- The chain is not one make from a clean checkout of its last commit:
  X10 continued X9's clean build of 3773913 through commits 63d1b4b,
  964ed2d, 4dcfe47, 38378cf, d1cb51d, b80e96c and 95ce385, with the
  databases from the tree stage to round 2 touched, not rebuilt, where
  only the names of ECO files, reports or settings that those stages do
  not read had changed (sections 3 and 4). A clean run of the whole chain
  takes about 7 h 20 min at 12 threads (X9's stages to detailed route,
  three ECO rounds of about 75 minutes, views, sign-off and own checks).
  Run X11 (record X11) is that make from a clean clone of ed025da, and
  rebuilt every stage database byte for byte equal to X10's.
- Rounds 1 and 2 repair setup to 0 ps and do not split slow nets; only
  round 3 does.
