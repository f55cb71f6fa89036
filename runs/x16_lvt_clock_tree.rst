.. ===========================================================================
.. x16_lvt_clock_tree.rst : LVT clock tree on X15's placement, run X16
.. ===========================================================================

X16 LVT clock tree on X15's placement
=====================================

X16 repeats X15 (record X15) from the tree stage on, with every cell of
the clock tree in LVT (commit 44241b2): the tree buffers, the leaf and
delay buffers, the branch, leaf and SRAM gates and the SRAM clock taps.
X15's detailed route had read 700.9 ps of mean core_clk latency at SS, with
12 to 13 cells between the port and a register, and 1,468 of its 1,543
setup misses met with ideal clocks (record X15, section 4).

The run is one ``make -j3 signoff THREADS=12 FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` with an empty ``HOME`` in a copy of X15's clone,
pulled to 44241b2, whose build folder holds copies of X15's synthesis and
of its databases up to ``3_6_scan_chains.odb``. Nothing up to the
placement depends on the changed settings, so make started at the tree
stage. Every figure is at SS in func mode unless it says otherwise, from
the stage summaries in ``build/pnr/reports``.

1 Tree stage
------------

The tree stage took 4,077 s, against 6,489 s in X15. The table compares
its summary with X15's on the same placement.

=======================================  ===============  ===============
figure (tree stage)                      X15, RVT tree    X16, LVT tree
=======================================  ===============  ===============
setup after the tree                     -334.9 ps        -282.2 ps
setup after setup repair                 -110.9 ps        -90.2 ps
setup at the end of the stage            -22.7 ps         -12.7 ps
hold at the end, SS / TT / FF            -5.1 / -3.5 /    +7.6 / +1.5 /
                                         -14.5 ps         -10.6 ps
hold buffers                             2,800            1,662
placed cells after the stage             91,597           90,459
core_clk register latency, mean at SS    651.7 ps         537.9 ps
core_clk latency, least to most, SS      582.2 to 749.1   487.0 to 652.4
link_clk register latency, mean at SS    464.3 ps         398.2 ps
worst port register off its clock's      55.4 ps (2 of    37.8 ps (0
mean at SS, core_clk                     422 over 50)     over)
clock pin slew at TT, worst              79.3 ps, 63      74.4 ps, 28
                                         pins over 60     pins over 60
=======================================  ===============  ===============

The mean core_clk latency is now below the 600 ps target of
specification 7.5.7 and link_clk's below its 430 ps target, and the port
registers lie within the 50 ps limit at SS, TT and FF (37.8, 30.1 and 25.4
ps on core_clk, 21.6, 17.8 and 17.2 on link_clk). The spread of core_clk
is about the same (165.4 ps against 166.9), so the gain comes from the
shorter tree and its smaller share of on-chip variation. The SRAM clocks
lead their registers by 69.9 to 94.7 ps at SS and 34.1 to 55.6 ps at FF
(target 85 ps at SS).


2 Global route
--------------

The branch balance on the global routes added 59 delay stages (X15: 120)
and moved the median core_clk group from 584.7 to 598.2 ps at SS (X15:
713.0 to 744.5). The route stage's figures (SS, TT, FF)::

    worst slack, setup and hold (ps)                  SS                TT                FF
    after global route                   -362.6      7.4   -110.1     -6.3     31.4    -18.0
    after branch balance                 -362.6      8.4   -110.1     -0.3     31.4    -10.2
    after repair                          -78.2     22.5    132.4     17.0    234.7      8.2
    cells added by setup repair               593
    hold cells                                521
    placed cells                            91629

The first line precedes the design repair, which added 575 buffers on 297
nets (X15: 638 on 340); the setup repair began at -187.0 ps with 1,916
violating endpoints (X15: -171.4 ps, 1,765). The table compares the
stage's end with X15's.

=======================================  ===============  ===============
figure (global route stage)              X15, RVT tree    X16, LVT tree
=======================================  ===============  ===============
setup after repair                       -82.5 ps         -78.2 ps
hold after repair, SS / TT / FF          +9.1 / +13.1 /   +22.5 / +17.0 /
                                         +1.3 ps          +8.2 ps
cells from setup repair                  643              593
hold cells                               615              521
placed cells                             92,974           91,629
stage time                               1,489 s          844 s
=======================================  ===============  ===============

The worst paths now run from ``u_combiner.stage_select[3]`` to
``u_epoch_tracker.g_stream[4].head_last[12]`` (-78.2 ps) and to
``u_config.dropped_acks`` (-65.8 ps). Their launch clock arrives at
609.1 ps, and the data take about 940 ps from the register's output
through some 20 cells, so they are limited by their logic, as the same
family was on X15's route with ideal clocks (-34.3 ps). X15's worst family
at this stage, ``lookup_sequence`` to ``start_record``, is no longer among
the worst.

3 Detailed route and ECO round 1
--------------------------------

The detailed route reached no violation after its 13th pass (62,185 after
pass 0, 16,578 after pass 1; 4,039 s, peak 33.7 GB at 12 threads), with
1,135,039 µm of signal wire and no antenna violation. Round 1 of the ECO
read and repaired (SS, TT, FF)::

    worst slack, setup and hold (ps)                  SS                TT                FF
    routed, extracted                    -105.4     22.2    142.3      8.9    241.2     -2.5
    clock pins over 60.0 ps at TT            28     87.0
    leaf gates split                          5
      gate copies added                      25
    leaf buffers split                        4
      buffer copies added                    25
    cells added                             501
    threshold swaps in place                758
    nets routed again                      1261
    repaired, new nets unextracted        -48.9     11.6    160.9     14.9    241.2      4.1
    repair stage run time (s)               638

The table compares the detailed route with X15's.

=======================================  ===============  ===============
figure (detailed route, extracted)       X15, RVT tree    X16, LVT tree
=======================================  ===============  ===============
setup at SS                              -87.0 ps         -105.4 ps
hold, SS / TT / FF                       -4.3 / +9.5 /    +22.2 / +8.9 /
                                         -7.7 ps          -2.5 ps
clock pins over 60 ps at TT              116              28
round 1's repair, setup estimate         -67.3 ps         -48.9 ps
=======================================  ===============  ===============

A probe session read the detailed route at SS on its own extraction (the
probe's script was not committed). The worst families by endpoint start
at ``u_combiner.stage_select[3]``: ``u_epoch_tracker.g_stream[*].head_last``
(128 endpoints, -105.4 ps), ``u_epoch_tracker.late_sequence`` (10, -85.2
ps), ``g_stream[*].assigned`` (120, -80.3 ps) and
``u_record_log.write_record_q`` (17, -68.5 ps), and the stage and head gate
enables of the combiner (-63.4 to -72.8 ps). The others are the SRAM write
data from ``u_payload_log.g_bank[3].u_bank.read_valid_q`` (48 pins, -74.7
ps), gate enables from the banks' ``read_valid`` (-67.8 to -70.4 ps) and
the replay timers (48, -69.4 ps). The stage select families are the ones
that the RTL of specification 13.13 shortens. That RTL was made after X16
began and is not in it.

4 Not done
----------

Round 1's route (``5_4_eco_route``) started at about 00:45 UTC and had not
finished when this record was written. Rounds 2 and 3, the final database,
the views, the sign-off run and the own checks of X16 have no result.
