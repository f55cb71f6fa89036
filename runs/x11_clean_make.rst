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

The sign-off command started after the GDS and the views. Its result was
not on record when this record was written.
