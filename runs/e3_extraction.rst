.. ===========================================================================
.. e3_extraction.rst : flow extraction against sign-off, ECO on V1
.. ===========================================================================

E3 Flow extraction against sign-off
===================================

Release 1.0's run V1 read -144.9 ps of setup at SS in the flow's final
stage and -64.4 ps in the sign-off command, on the same database. The ECO
stage (``make eco``, E1 and E2) was run on V1's routed database as E3 and
repaired against the flow's figure. This record finds the cause of the
difference, puts the fix into the flow, and refits the global-route
estimate that run N1d had fitted to the flow's extraction.

1 ECO on V1
-----------

E3 ran ``flow/stages/5_3_eco.tcl`` of commit 85a06c2 on a copy of V1's
``5_2_route.odb`` with 6 threads. The repair reproduced the behaviour of E1
and E2, on the flow's extraction of that time::

    routed, extracted                    -144.9      4.9    123.5    -37.1    171.9    -54.1
    slew misses, before                     157    162.8
    cells added                             288
      of them delay cells at port loads        6
    cells resized                            45
    threshold swaps in place                729
    nets routed again                       702
    repaired, new nets unextracted        -53.4     10.7    123.4    -16.0    171.8    -40.8

Pin access took 5:39 min and the router read 990,489 guides with 702 nets
without wires. The first iteration showed 0 violations at 10% and 20%, then
1,707,577 at 30%, with the session at 36.9 GB::

        Completing 20% with 0 violations.
        elapsed time = 00:03:07, memory = 33246.98 (MB).
        Completing 30% with 1707577 violations.
        elapsed time = 00:04:31, memory = 36930.93 (MB).

The run was stopped by hand at 40% of the first iteration, with 2 GB of the
machine's memory free, since the session ends when less than 5 GB is free.
The jump in the violation count was not analysed. The ECO stage stays out of
the chain to GDS.

2 Cause
-------

One OpenSTA session with V1's ``6_final.odb``, the SS libraries, the func
constraints and propagated clocks was run twice, once with the flow's
``6_final.spef`` and once with sign-off's ``parasitics/SS.spef``:

==============================================  ==========  ==========
figure                                          flow SPEF   sign-off
==============================================  ==========  ==========
worst setup slack, SS                           -144.9 ps   -64.4 ps
``snap_before[7][9]`` from ``message_candidate``  -144.9 ps   -16.7 ps
``read_data[122]`` from bank 3 ``read_valid``   -111.1 ps   -64.4 ps
load of ``_100742_`` (NOR2x1)                   23.1 fF     15.0 fF
load of ``place13951`` (BUFx5)                  47.3 fF     38.8 fF
==============================================  ==========  ==========

Of 85,061 nets, 78,822 lie within 10% of each other in the two files, and
about 2,300 read 1.2 to 3.8 times higher in the flow's. The highest ratios
are on nets that run mostly on M5 (``net21908``, 54.8 of 73.3 um on M5,
2.27 times). A least-squares fit of each net's total capacitance against its
routed length on each layer (``flow/scripts/fit_layer_rc.py`` on V1's
``6_final.def``, 11,114 nets of at least 30 um) gives:

=====  ==================  ==================
layer  flow (fF/um)        sign-off (fF/um)
=====  ==================  ==================
M2     0.1624              0.1714
M3     0.1536              0.1562
M4     0.2143              0.2053
M5     0.1814              0.1418
M6     0.1997              0.2033
M7     0.1753              0.1743
via    0.0120 fF each      0.0047 fF each
=====  ==================  ==================

The flow extracted with a run-time copy of the trimmed rules with its levels
renumbered (R1), and sign-off extracts with the kit's own rules after
setting the via resistances. Which table of the renumbered copy raises M5
was not found. Since sign-off judges the design, the flow now extracts as
it does.

3 Fix
-----

The final and ECO stages extract through one procedure, which sets the
platform's via resistances on the cut layers and reads the kit's
``rcx_patterns.rules`` in place. The renumbering script and its make rule
are removed. On V1's ``6_final.odb`` the procedure wrote a SPEF equal to
sign-off's ``SS.spef`` in every line but the date and program lines (58 s,
4 threads).

The global-route capacitance of N1d was fitted to the flow's extraction,
and is now taken from the sign-off column above. On V1's own
``5_1_grt.odb`` the global-route estimate reads, against sign-off's routed
figure:

===========================  ===========  =========
estimate                     WNS, SS      TNS
===========================  ===========  =========
N1d's capacitance            -135.0 ps    -10.71 ns
refitted capacitance         -81.0 ps     -2.78 ns
sign-off, routed (V1)        -64.4 ps     -2.30 ns
===========================  ===========  =========

The refitted estimate is 16.6 ps pessimistic on the worst path, where the
former one was 70.6 ps pessimistic. Every repair of the global-route stage
and the ECO stage worked on the former figures, so V1's repair chased
violations that sign-off did not see.

4 Open
------

- The ECO stage's detailed route needs about 37 GB on this block at 6
  threads, and its violation count jumped at 30% of the first iteration. It
  has not finished a route.
- The refit is taken from one database (V1). The nets of
  ``snap_before`` still read 51 ps apart between estimate and extraction.
