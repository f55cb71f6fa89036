.. ===========================================================================
.. t02_gate_enable_setup.rst : gate enables and flush path at SS, in RTL
.. ===========================================================================

T2 Gate enables and the flush path at SS
========================================

N1's final database reads -79.0 ps of setup at SS in the flow's extraction
(``runs/n1_flow_fixes.rst``). T2 reads its 30 worst setup paths, changes the
RTL of the epoch tracker and the combiner for the three groups that are
logic-deep, and judges the change through synthesis and placement only
(``make synth`` and ``make place`` with 3 threads). The clock tree, routing
and the final stage were not run, so the routed effect is not measured.

1 Worst paths in N1
-------------------

The paths were read with OpenSTA on a copy of N1's ``6_final.odb``, with the
SS corner's libraries loaded as ``load_corners`` does, the functional SDC
(``scan_en`` at 0), propagated clocks and ``6_final.spef`` read for SS
(``report_checks -group_path_count 30 -endpoint_path_count 1``). The worst
30 core_clk paths fall into four groups. Depth counts the cells between the
launching register and the endpoint, buffers and inverters included.

====================================  =====  ==============  =============  ======================================
group                                 paths  slack (ps)      depth (logic)  kind
====================================  =====  ==============  =============  ======================================
tracker entry and state gate enables  10     -79.0 to -57.1  8-15 (5-10)    enable: commit decision and tail
                                                                            into ``u_first_gate``, ``u_last_gate``
                                                                            and ``u_state_gate``
combiner flush registers              13     -71.7 to -57.7  18-19 (12-13)  data: ``write_valid`` through
                                                                            ``commit_ok``, the flushing slot's
                                                                            removal and the 8:1 select
combiner write bus                    3      -67.3 to -59.0  14 (8)         data: ``commit_ok`` as the select of
                                                                            ``write_data``
payload log east gate                 4      -68.7 to -62.0  8 (2)          enable: ``read_valid`` of bank 3 and
                                                                            6 buffers into ``u_east_gate`` copies
====================================  =====  ==============  =============  ======================================

The first group starts at ``g_stream[6].count_q[0]`` (the epoch full and
open flags), at ``u_combiner.write_valid`` (bank write ready) or at
``head_q[0]`` (the tail as head plus count). Every one of them passes the
commit decision of the combiner, or the tail adder, before its gate. The
gate's clock pin arrives with the leaf, one gate delay ahead of its
registers, and its setup time is about 100 ps, against about 35 ps for a
flop::

   u_epoch_tracker.g_stream[6].count_q[0]  ->  g_stream[5].g_entry_gate[4].u_last_gate.u_icg_clone3/ENA
    114.7 1456.4 ^ _116000_/Y (AND3x1_ASAP7_75t_SL)
     0.5 1495.8 ^ u_epoch_tracker.g_stream[5].g_entry_gate[4].u_last_gate.u_icg_clone3/CLK (ICGx5_ASAP7_75t_R)
   -100.6 1400.4   library setup time
           -79.0   slack (VIOLATED)

The east gate group is a fanout and placement problem of the payload log,
which T2 does not change. The link_clk paths of the egress FIFO (-17.0 ps
at worst) are not in the 30 and were not looked at.

2 Changes
---------

The RTL changes are described in the specification, section 13. In short:

- The combiner registers ``commit_soon``, a superset of the next cycle's
  committing stream, and the tracker keeps its tail as a one-hot register.
  Every tracker gate's enable is formed from these registers alone.
- The newest epoch entry reads its last sequence from ``assigned``, and the
  entry register only keeps a copy, so no write condition is needed on it.
  The first pointers need none either, because an extra load lands outside
  the table. The open epoch's pointers (168 flops) and ``head_covered`` hold
  by their own write condition.
- The next flush choice is the held slot or the lowest other due slot, whose
  contents are selected from registers, and ``commit_ok`` only decides the
  load.
- The write bus selects on ``commit_want``, which equals ``commit_ok`` in
  every cycle with the write gate open.

Assertions in both modules check in every bench run that each gated write
happens with its gate enabled and that the flush and write-bus selects equal
the former ones. As a check of the check, a copy with the due-slot term of
``commit_soon`` removed failed 8 of the 16 bench runs on these assertions
(``rtb_combiner.sv`` and ``rtb_epoch_tracker.sv``, ``Assertion failed``).

A first form of the change (commit e958b08) held every last-sequence register
by its write condition instead. It moved the commit decision onto 1,024 flop
inputs: before setup repair that group read -232.2 ps with 1,139 failing
endpoints, and it was replaced by the form above.

3 Figures
---------

Synthesis (``build/synth/cell_count.txt``): 75,551 standard cells against
71,550 in N1 (+4,001, +5.6%), 19,208 flops against 19,136 (the 64 tail
registers and the 8 ``commit_soon`` bits) and 305 clock gates in both. The
floorplan derives the core from the synthesized area, so it grew from
338.742 x 211.950 µm to 340.524 x 213.030 µm, a die of 342.684 x 215.190 µm
(73,742 µm², 1.0% more).

Placement, from ``placed_summary.txt``, SS with ideal clocks::

                                  N1                 T2
                              before   after     before   after   (repair)
   setup WNS (ps)             -343.3     1.6     -176.5     1.6
   setup TNS (ps)          -239950.0     0.0   -25984.3     0.0
   setup violations             2551       0        573       0
   placed cells                74143              78254

The groups were timed with OpenSTA on copies of both runs' databases, with
the functional SDC, ``scan_en`` at 0 and placement parasitics, before setup
repair (``3_4_resized.odb``) and after it (``3_5_placed.odb``). The table
gives the worst slack in ps, with the failing endpoints in parentheses.

==============================  ===============  ===============  =============  =============
group (endpoints)               N1 before        T2 before        N1 after       T2 after
==============================  ===============  ===============  =============  =============
tracker entry gate enables      -86.3 (21)       +380.6 (0)       +122.2         +383.6
tracker state and table gates   -17.9 (3)        +172.4 (0)       +152.4         +170.5
tracker entry and state flops   -88.2 (357)      -53.6 (3)        +4.7           +7.5
combiner flush registers        -280.1 (207)     -87.2 (127)      +32.2          +5.3
combiner flush gate enable      +59.3            +441.6           +208.3         +440.4
combiner write bus              -340.6 (253)     +69.2 (0)        +25.1          +70.0
``commit_soon``                 .                +201.9           .              +202.8
==============================  ===============  ===============  =============  =============

With ideal clocks a gate's clock pin is not early, so the enable figures
understate N1's problem. The depth of the worst path shows the change
better: an entry gate's enable is now 5 cells from ``tail_select`` (1 of
them logic) against 8 to 15, and the state gate's worst enable is the idle
close's sequence compare from ``acked``, 15 cells, with no commit term in
it. The worst flush path still starts at ``head_pending`` and passes
``commit_ok`` into the load select, 17 cells (10 logic) against 19 (13),
and after repair it holds the least margin of the groups (+5.3 ps).

4 Function
----------

``signoff run signoff/cholet_rtb.toml --only lock,design,bench,coverage,mutants
-j 2 --out build/signoff/function`` on the final RTL passed every item:

==========  =========================================================
check       result
==========  =========================================================
lock        2 of 2
design      14 of 14
bench       16 of 16 runs, replay latency 9 cycles, throughput 100%
coverage    lines 99.23%, branches 98.04%
mutants     29 of 30 drawn over all modules, 20 of 20 in control logic
==========  =========================================================

The one survivor (15) is bit 2 of the serial difference in
``u_replay_scheduler.unacked`` (``rtl/rtb_pkg.sv``, ``seq_greater``) stuck at
0, which hides a stream with exactly 4 unacknowledged packets from the retry
timer. It is outside the changed modules. The first form of the change had
the same survivor. No run on the RTL before T2 was made here, so whether the
draw had it before is not known. It has no better test yet.

5 Open
------

- Only synthesis and placement were run. The clock tree, routing and the
  final stage were not, so the -79.0 ps is not yet re-measured. The flush
  registers remain the group closest to failing after the tree (+5.3 ps
  placed, 17 cells through ``commit_ok``).
- The payload log's east gate enable (4 of the 30 paths, -68.7 ps) and the
  egress FIFO's link_clk paths (-17.0 ps) are not changed.
- The synthesized design has 5.6% more cells, and the floorplan derives a
  die of 73,742 µm², above the 73,100 µm² of the frozen outline's goal,
  unless the outline is held.
- ``commit_soon`` and the wider enables open the tracker's gates in cycles
  without a write. Idle and full-load power were not measured.
- The sign-off command's rtl, gatesim and equiv checks were not run on the
  new netlist.
- Mutant 15 survives and needs a test with exactly 4 packets outstanding on
  a stream whose acknowledgements are lost.
