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


2 Not done
----------

NOT_DONE
