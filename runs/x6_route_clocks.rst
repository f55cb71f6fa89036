.. ===========================================================================
.. x6_route_clocks.rst : clock balance and leaf slew on routed parasitics
.. ===========================================================================

X5 to X8 Clock balance and leaf slew after the tree stage
=========================================================

X2 (record ``x2_strip_run.rst``) left three classes open whose cause lies in
the clock tree as routing changes it: the worst setup path ran between two
parts of one branch gate whose subtrees routing had moved about 100 ps
apart, 129 clock pins were over 60 ps of slew at TT behind leaf gate copies
whose routed wires the placement estimate had missed, and two port
registers on those leaf nets arrived over 50 ps after the mean. X5 tried to
correct both on the extracted route in the ECO stage, with that stage in
the chain to GDS. X6 makes the same corrections in the global-route stage
on the global routes, before detailed routing.

Both runs start from X2's databases. X2 is ``make signoff`` from a clean
checkout of commit 3b803f1 at ``THREADS=12 FLOW_THREADS=12``; its build
folder was copied, and ``make -t`` marked the stages up to the one that
changed as built. The stages before it are X2's: their scripts changed only
in ways that leave their result as it was (the tree stage reads its
grouping procedures from ``clock_common.tcl`` unchanged, and
``settings_route.tcl`` gained settings that only the later stages read).

1 X5: the ECO stage on X2's route
---------------------------------

X5 ran ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on commit 0879f42, with fill reading the ECO stage's database. The ECO stage
(``flow/stages/5_3_eco.tcl``) extracted X2's route, copied each leaf gate
with a clock pin over 56 ps at TT for groups of at most 12 pins over 15 um,
repaired slew, setup and hold, legalized the new and resized cells and
routed the changed nets again. Its summary up to the detailed route::

    routed, extracted                     -59.8     -0.6    138.9      2.4    200.7      3.6
    slew misses, before                      99     90.4
    clock pins over 60.0 ps at TT, before      129    112.0
    clock pins over 56.0 ps at TT           397    112.0
    leaf gates split                         26
      gate copies added                      55
    cells added                             472
    cells resized                            27
    threshold swaps in place                481
    nets routed again                      1025
    repaired, new nets unextracted        -21.1     10.4    150.7     11.5    206.0     10.0
    nets with wires destroyed               553
    nets without wires                     1025

Extraction took 47 s, design repair 38 s (105 buffers in 106 nets), setup
repair 101 s (to -21.1 ps on the unextracted new nets, RSZ-0062) and hold
repair 239 s (312 cells). Global routing of the 1,025 changed nets took 60 s
and pin access 6 min 20 s. The detailed router then read 998,699 guides, as
for the whole block, and its first pass ran::

    Completing 10% with 0 violations.        elapsed time = 00:01:03, memory = 20060.96 (MB)
    Completing 20% with 0 violations.        elapsed time = 00:02:33, memory = 34701.92 (MB)
    Completing 30% with 1695746 violations.  elapsed time = 00:03:58, memory = 38668.68 (MB)
    Completing 40% with 1695746 violations.  elapsed time = 00:05:20, memory = 38983.78 (MB)

With 4 GB of the machine's 47 GB left, the run was stopped by hand. X2's
own detailed route peaked at 30.4 GB at the same thread count and read
10,983 violations at 30% of its first pass; the ECO stage holds the timing
data and three corners of parasitics on top of that (5.7 GB before the
router started). The cause of the 1.7 million violations was not found.
The ECO stage is therefore outside the chain to GDS again (commit 743b2b3),
and ``make eco`` runs it alone.

A trial of the stage's clock steps alone (the stage copied to a scratch
folder with an exit before its route, on X2's route at 3 threads) also
moved the branch gates toward their clock's median: 18 delay stages added
and 15 taken away, for a core_clk branch spread of 625.5 to 709.0 ps at SS
against 608.8 to 709.0 ps before, new wires unextracted. That trial was
stopped with X5.

2 X6: the clock steps in the global-route stage
-----------------------------------------------

The same two corrections moved into the global-route stage, on the global
routes and before the design repair (commits 743b2b3, a6a1130, ee56aa9 and
d0d8b20, ``flow/stages/clock_common.tcl``): copy each leaf gate with a
clock pin over 52 ps at TT, and move each branch gate toward its clock's
register-weighted median at SS with delay stages. X6 ran ``make -j3
signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` on X2's
``4_1_cts.odb``; it was started four times and stopped each time in the
global-route stage.

==========  =========  ======================================================
start       commit     end
==========  =========  ======================================================
1           743b2b3    error: the branch balance had no block handle
2           a6a1130    EST-0104 (inconsistent parasitics state) at the design
                       repair, after the clock steps inside the incremental
                       route
3           ee56aa9    EST-0104 again, with the changed nets routed
                       incrementally and estimated before the repair
4           d0d8b20    stopped by hand after the leaf copies and a second full
                       global route read hold at SS -130.1 ps
==========  =========  ======================================================

The stage's summary of the second start gives X2's clock pins under the
global routes before any change, and the steps' counts::

    after global route                   -137.6    -23.1    125.1    -36.3    201.9    -46.2
    clock pins over 40 ps at TT            7264     99.1
    clock pins over 50 ps at TT            1327     99.1
    clock pins over 56 ps at TT             495     99.1
    clock pins over 60 ps at TT             214     99.1
    delay stage at SS (ps)                 38.8
    core_clk branch means, SS, median     630.9    735.7    667.2
    delay stages added                       20
    delay stages removed                     16
    leaf gates split                         53
      gate copies added                     106
    after clock balance                  -132.9    -79.1     76.0    -90.6    139.2    -93.0

Under the global routes 214 clock pins read over 60 ps at TT (worst
99.1 ps), where the routed database read 129 (worst 112.0 ps), so the
estimate finds the slow leaf nets. The second start's order (balance first,
then copies) moved hold at FF from -46.2 to -93.0 ps and TT setup from
+125.1 to +76.0 ps: the balance took stages away from branches that were
late from a slow leaf net, and the copies then made those leaves fast.

The fourth start copied the leaf gates first, routed the design again in
full and estimated it, and only then read the branches::

    after leaf gate copies               -138.0   -130.1    129.7   -125.0    200.9   -122.1
    clock pins over 60.0 ps at TT, after        0     55.7
    core_clk branch means, SS, median     641.0    868.4    704.1

The copies took every clock pin under 60 ps at TT on the estimate, but
hold fell to about -125 ps at every corner, and the branch means, which
spread from 630.9 to 735.7 ps under the first route, read 641.0 to 868.4 ps
with a median 37 ps later. The second global route had no overflow and
1.2% more wire than the first (1,274,926 against 1,260,237 um), so a change
in congestion does not explain a shift of every branch; the cause was not
found before the run was stopped. The clock steps were taken out of the
global-route stage again (commit 19e906e) and stay in ``clock_common.tcl``
for the ECO stage.

A probe after X6 read X2's ``4_1_cts.odb`` with the global-route stage's
settings (``set_routing_and_rc``, the fitted layer RC, the layer
adjustments, clock rules cleared) at 3 threads, ran ``global_route`` and
``estimate_parasitics -global_routing``, and then did both again with no
change to the design::

    first global route                   -137.6    -23.1    125.1    -36.3    201.9    -46.2
      core_clk branch means, SS, median     630.9    735.7    667.2
    second global route, no change       -110.7    -40.7    155.9    -48.6    217.5    -55.9
      core_clk branch means, SS, median     633.8    781.0    677.5

The first route repeats the global-route stage exactly. A second route of
the same design in the same session moves the latest branch mean by 45 ps
and worst hold at SS by 17.6 ps; the trunk net ``clknet_2_3_0_net126``
reads 40.76 fF of wire after the first route and 35.63 fF after the second.
Part of X6's shift after its second full route therefore comes from the
router and not from the copies, and a clock decision taken on one global
route is worth no more than that spread. Clock steps that change nets after
the global route must be routed incrementally, which the design repair
then refuses (EST-0104), or judged on the routed database.

3 Trial X8: smaller leaf groups at the tree stage
-------------------------------------------------

Trial X8 ran the tree stage alone on X2's ``3_6_scan_chains.odb`` at 3
threads, with the flow of commit 19e906e copied to a scratch folder and the
leaf gate groups cut from 24 pins over 30 um to 12 pins over 15 um
(``gate_cluster_size`` and ``gate_cluster_span``). Its summary against
X2's tree stage, under the placement estimate:

=========================================  ====================  ====================
figure                                     X2 (24 pins, 30 um)   X8 (12 pins, 15 um)
=========================================  ====================  ====================
leaf gate copies added                     1,011                 2,335
setup at SS after the tree, before repair  -286.5 ps             -293.1 ps
setup / hold after repair (SS)             +0.8 / -4.3 ps        0.0 / -0.4 ps
hold buffers                               1,992                 3,125
placed cells after repair                  83,789                86,811
core_clk mean and spread, SS               615.3 / 142.4 ps      624.3 / 140.2 ps
port registers over 50 ps, SS              0                     4 (worst +70.5 ps)
clock pins over 60 ps at TT                11 (worst 76.4 ps)    6 (worst 76.8 ps)
=========================================  ====================  ====================

Halving the groups more than doubles the copies, adds 1,133 hold buffers
and 9 ps of insertion, and leaves four port registers over the limit at
SS. The clock pins over 60 ps at the tree stage fall from 11 to 6, and the
worst of them, on an SRAM gate's clock input, stays at about 77 ps. The trial was not routed, so whether the smaller
groups hold the leaf nets under 60 ps after routing is not known; the
setting is not changed.

4 X7: slew margin at global route, X2's tree
--------------------------------------------

X7 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on commit 19e906e, started at 07:33 UTC from X2's ``4_1_cts.odb`` (as
described above). Against X2's flow it changes one thing: the global-route
stage's design repair aims 20% under Liberty's slew and capacitance limits
(``grt_slew_margin``, ``grt_cap_margin``). The commits after it until the
one that lands these records change the ECO stage, which is outside the
chain to GDS, and drop procedures that the tree stage does not call, so a
clean run of that flow repeats X7 from the global route on at 12 threads.

==================  ========  ====================================================
stage               seconds   note
==================  ========  ====================================================
global route        1,188     repair_design 249 s; 84,674 placed cells (X2 84,320)
detailed route      3,377     0 violations after the 5th pass (X2: 3,276 s)
fill, final, GDS    309
sign-off command    about     08:59 to 09:49 UTC, 2,802 s for its slowest check
                    3,000
own checks          1,680     09:50 to 10:17 UTC
==================  ========  ====================================================

The global-route summary against X2's::

    X2  after repair                          -43.9      9.8    143.6     11.6    204.4     -9.0
    X7  after repair                          -49.0      9.8    143.8     14.7    204.6      9.6
    X7  cells added by setup repair               483    (X2: 128; design repair included)
    X7  hold cells                                402    (X2: 403)

The final stage read -57.2 / +2.5 ps at SS, +138.7 / +5.2 ps at TT and
+199.4 / +1.8 ps at FF (setup / hold) on its extraction.

The verdict of the sign-off command was ``SIGNOFF FAIL cholet_rtb (not
signed off): 25 passed; failed: rebuilt; open: slack, clocks, electrical``,
as X2's. ``make signoff`` ended with status 2 from that verdict, and every
own check and self-test passed.

==============  ====================================================  ====================================
check           X7                                                    X2
==============  ====================================================  ====================================
slack           setup at SS -57.2 ps, 756 of 42,363 endpoints, TNS    -59.8 ps, 615 endpoints, TNS
                -12.74 ns, worst ``u_replay_scheduler.g_context[7]``  -10.2 ns, same path into timer[4];
                ``.failed_q`` into ``timer[2]``; hold met at every    hold -0.6 ps at SS
                corner in both modes (+2.5 / +5.2 / +1.8 ps at SS,
                TT, FF)
clocks          port registers: 2 of 419 over at SS (60.1 ps,         2 over at SS (63.2 ps), 1 at TT
                ``g_bank[6].read_data[126]``), none at TT or FF;      (50.9 ps); 129 pins over 60 ps,
                clock pin slew at TT 119.1 ps, 154 of 19,244 pins     worst 112.0 ps
                over 60 ps, worst ``g_bank[7].read_data[187]``
electrical      slew over the limit on 4 pins at SS in each mode,     99 pins at SS (worst 0.410 ns),
                worst ``u_payload_log.read_data[169]/D`` 0.342 ns     4 at TT, 4 at FF
                (limit 0.32); none at TT or FF
rebuilt         fail: the committed Liberty views were X2's (674      fail: release 1.0's views
                entries of the SS model differ); X7's are committed
==============  ====================================================  ====================================

The command wrote with ``--record`` (``runs/signoff.csv``): setup
-0.057199 ns, hold +0.0018 ns, 1,071,556 um of wire, 13,845.6 um2 of cell
area, 76,215 synthesized cells and 95.25 mW at the workload, macros
included. Bench, coverage (lines 99.31%, branches 97.88%), mutants (28 of
30, survivors 10 and 12 as in record B4), crossings, equiv, rtl (10 of
60,703 compare points on 20,000 random cycles, the rest proved), gatesim,
lvs, drc, grid, ir (VDD 1.94%, VSS 2.01%, record ``ir_report_x7.rst``),
power, routing, the constraint checks and the die-area goal passed.

Own checks: scan-shift (16 chains, 0 mismatches), reset-check,
power-check (idle 10.23% of full load at TT, limit 15%; the clock network
79.9% of idle power), layout-report (SLVT 7.0% of 84,674 logic cells),
gds-layers, and view-check (X7's views within 12.6 ps of flat timing at SS,
on ``ack_`` input hold, and 3.7 ps at FF; tolerance 20 ps). Their six
self-tests failed on their bad inputs, as they must.

The slew margin took the electrical misses from 99 pins to 4 and put hold
within its limits at every corner, at the cost of 355 more cells than X2's
repair and 5.1 ps of setup at global route. Setup and the clock classes
keep X2's causes: the worst path still runs between parts 5 and 1 of
``u_replay_scheduler.u_branch_s2``, and routing left more leaf nets over
60 ps than in X2 (154 pins against 129), all behind leaf gate copies.
X7's LEF and Liberty views are committed in ``views/`` and its picture in
``doc/images/routed_x7.png``.

5 Open
------

- Setup at SS (-57.2 ps): skew between parts of one branch gate after
  routing, and the combiner's slot gate enables, which the specification
  registers one cycle ahead (7.5.7) and the RTL does not yet. The enable
  of ``g_slot[s].u_control_gate`` may be widened to registered terms only
  (``leaf_reset || open_q || stage_valid && stage_select[s]``), since, as
  the RTL reads, the slot's registers hold when none of their conditions
  is true; that change has not been made or verified.
- Clock pin slew at TT (154 pins, 119.1 ps) and two port registers at SS
  (60.1 ps), on slow leaf nets that the tree stage reads under 60 ps. The
  leaf copies on the extracted route (ECO stage) could not be routed, on
  the global routes the estimate of a second route moved by as much as the
  correction, and smaller groups at the tree stage (trial X8) cost hold
  buffers and port skew without a routed result.
- Electrical: 4 slew misses at SS, the worst two on the D pins of
  ``u_payload_log.read_data[169]`` and ``[85]`` (0.342 and 0.326 ns); the
  ECO stage that would repair them is outside the chain.
- The ECO stage's detailed route takes the whole die: 39 GB at 12 threads,
  1.7 million violations at 30% of the first pass (X5), cause not found.
