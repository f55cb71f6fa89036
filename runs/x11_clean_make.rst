.. ===========================================================================
.. x11_clean_make.rst : make signoff from a clean checkout of ed025da
.. ===========================================================================

X11 The whole chain from a clean checkout
=========================================

Run X10 (record X10) closed the design, but as a continuation of X9's build
through the commits that added the ECO stages. X11 is one ``make signoff``
from a clean clone of commit ed025da, whose flow, constraints, RTL and
settings are those that X10's last stages ran, with an empty build folder
and the thread count that X10 used::

    make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record

The make started at 04:31:56 UTC on 2026-12-25.

1 Stage databases against X10's
-------------------------------

Each stage's database was compared with the one of the same name in X10's
build by its MD5 sum as the stage finished. The table gives each stage's
run time in X11 and the result.

================  ===========  ========================================
stage             X11 (s)      database against X10's
================  ===========  ========================================
synthesis         227          netlist read by the floorplan
2_1 to 3_1        41           identical, each of the six
3_3_place_gp      266          identical
3_4_resize        34           identical
3_5_placed        107          identical
3_6_scan_chains   30           identical
4_1_cts           1,045        identical
5_1_grt           1,179        identical
5_2_drt           3,487        identical
5_3_eco           542          identical
5_4_eco_route     3,466        identical
5_5_eco2          421          identical
5_6_eco2_route    3,108        identical
5_7_eco3          388          identical
5_8_eco3_route    3,373        identical
5_9_eco_swap      261 + 3      identical; the same 87 swaps
6_1_fill          16           identical
6_2_final         209          identical
================  ===========  ========================================

Every database from the floorplan to the final one is byte for byte X10's.
The ECO rounds' summaries differ from X10's only in their run times and in
one line, ``slow nets split 0``, that the present stage script writes in
every round and X10's first two rounds did not. The stages up to the final
database took 4 h 59 min, from 04:31:56 to 09:32 UTC. X10's own reasoning
that touching the stage databases whose inputs had not changed in content
left them as a rebuild would make them (record X10, section 10) is thereby
confirmed for every stage.

2 Sign-off
----------

The GDS and the views followed the final stage (09:32 to 09:41 UTC). The
views equal the committed ones, which are X10's, and the sign-off command
ran from 09:41:47 to 10:53:53 UTC with ``--record``. Its last line::

    SIGNOFF PASS cholet_rtb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The clone's folder had the locked limits beside it this time, so the lock
check ran and passed (2 of 2 items), where it was not applicable in X10.
The command wrote ``runs/signoff.csv`` equal to the committed one, which
X10's run wrote. Of the 269 items of the two reports, only three differ:
the two lock items, and the mutant check's ``all`` item. There X10's run
set mutant 12 aside by rule and redrew it (29 of 30 caught), and X11's run
counted it as a survivor beside mutant 10 (28 of 30 caught, 93.3% against
the bar of 85%). Mutant 12 holds payload bank 6's branch gate open at idle
(record B4). Every other item and figure is X10's, among them setup at SS
+15.536 ps, hold +11.3, +14.2 and +7.0 ps at SS, TT and FF, port skew
47.1 ps, clock pin slew 55.76 ps at TT, static drop 2.01%, power 95.43 mW
and 85,166 placed cells.

3 Own checks
------------

The own checks of the make ran from 10:54 to 11:22 UTC, and every one
passed::

    PASS scan-shift              PASS scan-shift-selftest
    PASS reset-check             PASS reset-check-selftest
    PASS power-check             PASS power-check-selftest
    PASS layout-report           PASS layout-report-selftest
    PASS gds-layers              PASS gds-layers-selftest
    PASS view-check              PASS view-check-selftest

Their figures equal those of X10's build (record X10, section 9): idle
power 10.24% of full load with the clock network at 79.4% of idle, SLVT
8.2% of 85,166 logic cells, no shape above M7 in the GDS, 16 chains
shifted without a mismatch, and the views within 14.9 ps of flat timing
at SS and 4.9 ps at FF. The make ended at 11:22:24 UTC with exit status 0,
6 h 50 min after it started.

4 Release bars
--------------

``signoff run signoff/cholet_rtb.toml --release -j 12`` (output folder
``build/signoff/release``) was started on the same build at 10:54:16 UTC,
beside the own checks. It had no verdict when this section was written.
