.. ===========================================================================
.. x15_write_lanes_layout.rst : layout of the two-lane combiner RTL, run X15
.. ===========================================================================

X15 Layout of the two-lane combiner RTL
=======================================

X15 is the layout of the RTL of record F10. It is one ``make -j3 signoff
THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` with an empty ``HOME``
in a clean clone of commit 72200ca, with ``build/`` a link to a cache
folder. The clone was pulled to later commits while the run went on:

- before the route stage: a0ae0c2 (the detailed route writes its violation
  report every 5 passes), dc847cd (hold cell sizes in ``5_1_grt``) and
  8730224 (one closed-branch assertion in ``rtb_combiner.sv``);
- after the first ``5_1_grt``: 619c21a (setup repair in ``5_1_grt`` without
  buffer removal), upon which the run was stopped in its first minutes of
  detailed route and started again, and ``5_1_grt`` ran again.

8730224 changes one assertion, which synthesis leaves out: ``make synth``
on 8730224 writes a netlist byte-identical to X15's (md5 83505bcd), so the
file's date was set back after the pull and no stage ran again for it.
Every figure below is at SS in func mode unless it says otherwise, from the
stage summaries in ``build/pnr/reports``.

1 Stages
--------

========================  =========  ====================================================
stage                     time (s)   result
========================  =========  ====================================================
synthesis                 229        81,954 standard cells, 20 macros
global placement          344        .
placed timing and scan    201        85,756 placed cells (13,668.8 µm²), utilization
                                     54.7%, SLVT 6.1%, setup -179.2 ps before repair,
                                     +2.9 ps after, with ideal clocks
tree stage ``4_1_cts``    6,489      after the tree -334.9 ps setup, -120.4 / -99.9 /
                                     -97.5 ps hold (SS / TT / FF); after setup repair
                                     -110.9 ps; after hold repair and the last setup
                                     pass -22.7 ps setup, hold -5.1 / -3.5 / -14.5 ps;
                                     2,800 hold buffers, 91,597 placed cells
global route and branch   695        after global route -168.9 ps setup, hold -22.7 /
balance ``5_0``                      -21.9 / -23.6 ps; 120 delay stages added, 1
                                     removed; median core_clk group 713.0 -> 744.5 ps;
                                     after the balance -171.4 ps, hold -22.2 / -14.7 /
                                     -14.1 ps
first ``5_1_grt``         1,642      after repair -225.1 ps setup, hold +9.1 / +13.1 /
                                     +1.3 ps; 637 cells from setup repair, 618 hold cells,
                                     92,971 placed cells; 13 hold cells made smaller, no
                                     change to the worst slack
second ``5_1_grt``        1,489      setup repair -171.4 -> -109.2 ps; after repair
(619c21a)                            -82.5 ps setup, hold +9.1 / +13.1 / +1.3 ps; 643
                                     cells from setup repair, 615 hold cells, 92,974
                                     placed cells; 13 hold cells made smaller, no change
                                     to the worst slack; 0 global route overflow
========================  =========  ====================================================

The tree stage's clock figures: core_clk register latency 651.7 ps mean at
SS (582.2 to 749.1), link_clk 464.3 ps; port registers within 55.4 ps of
their clock's mean at SS (2 of 422 core_clk port registers over 50 ps, 0
at TT and FF), within 26.1 ps on link_clk; clock pin slew at TT at most
79.3 ps, 63 pins over 60 ps.

2 The first 5_1_grt
-------------------

The setup repair of the first ``5_1_grt`` took the worst endpoint from
-171.4 to -136.7 ps in 35 iterations, and then, in one move that removed a
buffer and inserted one (iteration 40), to -226.6 ps. It never came back
(-226.1 ps at its end). The worst path after the stage, from
``u_replay_scheduler.lookup_sequence[0]`` to ``start_record[5]``, holds a
BUFx12f of 245.0 ps and an OR4x2 of 166.9 ps, both driving the wire that
the removal had merged. X13's route stage made the same jump, from -96.8 to
-219.9 ps on ``start_record[4]`` (record X13). The removal is judged on the
parasitics of the merged net's shorter part, which are estimated again only
later. ``5_1_grt`` now repairs without buffer removal
(``-skip_buffer_removal``), as the tree stage's last setup pass already did.
With that, the second ``5_1_grt`` ended at -82.5 ps, against -225.1 ps in
the first and -153.2 ps in X13. Its worst paths run from
``u_replay_scheduler.lookup_sequence[0]`` to ``start_record[5]`` (-82.5 ps)
and ``start_record[2]`` (-64.1 ps), and from ``u_combiner.stage_select[3]``
to ``u_ingress.request_class[1]`` (-55.5 ps).

The hold cell sizes of commit dc847cd were tried first on X13's
``5_1_grt.odb`` (a probe with the stage's own sequence): 42 hold cells made
smaller, setup -153.2 -> -126.3 ps, hold at FF -17.6 -> -17.7 ps. On X15
they found 13 cells and left the worst slack as it was, since its worst
paths hold no hold cell.

3 Detailed route
----------------

The session that ran the detailed route was stopped in its second pass,
and the stage ran again from ``5_1_grt.odb`` with the same figures: 63,691
violations after pass 0 and 17,510 after pass 1. It reached none after its
17th pass (3,797 s, peak 33.6 GB at 12 threads), with 1,142,209 µm of
signal wire and no antenna violation. The reports of passes 5, 10 and 15
were written as set. The route of X13 on the RTL before had stalled at
about 130 violations.

On the flow's extraction of the route, before the first ECO round (SS,
TT, FF, in ps)::

    worst slack, setup and hold (ps)                  SS                TT                FF
    routed, extracted                     -87.0     -4.3    162.8      9.5    223.5     -7.7
    slew misses, before                       2     18.4
    clock pins over 60.0 ps at TT           116    102.2

4 Where setup is lost
---------------------

A probe session read the detailed route with the stage's extraction at SS
alone, once with propagated clocks and once with ideal clocks (the
probe's script was not committed). The table gives the result.

=====================  =========  ==========  ==========
clocks                 failing    worst (ps)  TNS (ns)
                       endpoints
=====================  =========  ==========  ==========
propagated             1,543      -87.0       -35.5
ideal                  75         -48.1       -0.69
=====================  =========  ==========  ==========

With ideal clocks the worst path runs from ``u_epoch_tracker.snap_last`` to
``u_replay_scheduler.start_record`` (-48.1 ps), and the next ones from
``u_combiner.stage_select`` to ``u_epoch_tracker.g_stream[*].head_last``
(16 endpoints, -34.3 ps), ``u_combiner.g_closed[*].payload_q`` (22, -13.4
ps) and ``u_combiner.write_data`` (5, -11.4 ps). ``stage_select`` selects the
staged beat's own slot, whose 192-bit payload, destination and count are
multiplexed from every slot, and reaches those loads through two buffers of
fanout 23 with slews of 135 and 142 ps (about 250 ps from the register's
output to the first gate). Placement with ideal clocks had read +2.9 ps,
so the routed wires cost the worst logic path about 50 ps.

With the tree, the worst path is a clock-gating check: ``stage_select[4]``
to the enable of ``u_combiner.g_closed[0].u_entry_gate`` (-87.0 ps). The
launching register is clocked through the branch gate
``u_combiner.u_branch_w2.u_icg_part3``, a delay stage and a route stage in
front of it, and the stage gate, and its clock arrives at 703.7 ps, while
the clock pin of the entry gate, one level above its registers, sees the
clock at 546.9 ps. The core_clk register latencies spread from 582.2 to
749.1 ps after the tree stage (section 1), so paths between the two ends of
that spread, and every enable check of a gate against a register below two
gates, lose up to about 150 ps to the tree. Of the 1,543 failing
endpoints, 1,468 meet their timing with ideal clocks.

The slow clock pins that no leaf gate drives (42 of 342 over 56 ps) are
the loads of three BUFx8 leaf buffers of the ungated core_clk branch:
``clkbuf_leaf_3`` and ``clkbuf_leaf_9`` with 27 ingress port registers
each over about 40 µm at the west edge (up to 87.6 ps), and
``clkbuf_leaf_32`` with 13 loads from x = 166 to x = 301 µm (up to 102.2
ps). Commit 603bdd9 copies such buffers in the ECO rounds as the leaf gates
are copied: on this route it made 14 copies.

5 ECO round 1
-------------

The first run of ``5_3_eco`` (commit 75a6826) was stopped in its hold
repair once the slow leaf buffers had been found, so that every ECO round
of X15 runs the scripts of 603bdd9. In that run the setup repair took
-94.8 ps (its own first reading) to -40.4 ps in 609 s, with 860 cells
resized (754 of them threshold swaps), 92 pin swaps and 7 clones, and no
buffer: every rebuffer move stopped with ``RSZ-0075 makeBufferedNet failed``
(1,001 warnings), since the repair on the extracted route has no global
route or placement estimate to build a buffer tree from.

The second run (603bdd9) gave, before its route::

    leaf gates split                         26
      gate copies added                      82
      slow pins not behind a leaf gate       42
    leaf buffers split                        3
      buffer copies added                    14
    cells added                             876
      of them delay cells at port loads        8
    cells resized                            99
    threshold swaps in place                711
    nets routed again                      2095
    repaired, new nets unextracted        -67.3     11.3    134.3     15.1    223.5      5.5
    repair stage run time (s)              1912

Its setup repair ended at -67.3 ps on ``u_ingress.in_ready_q``, against
-40.4 ps in the first run. The new leaf buffer copies clock 27 ingress port
registers, and their nets have no parasitics until they are routed, so
those registers read an early clock and the paths into them lose the
difference. The hold repair (934 s) left +5.5 ps at FF.

6 Stop
------

X15 was stopped at 21:57 UTC, four minutes into round 1's route, since
the ECO rounds cannot insert buffers and the tree accounts for most of the
miss (section 4). Its databases up to ``5_3_eco.odb`` are kept in the
run's cache folder. Run X16 (record X16) starts from X15's scan-stitched
placement with the clock tree in LVT.

The ECO rounds, the final database, the views, the sign-off run and the own
checks of X15 have no result.
