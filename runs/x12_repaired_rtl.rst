.. ===========================================================================
.. x12_repaired_rtl.rst : layout of the repaired RTL, run X12
.. ===========================================================================

X12 Layout of the repaired RTL
==============================

X12 lays out the RTL of commit 5c3a6ff, which holds the repairs of
specification sections 13.6 to 13.9 (records L1, F4, F5 and F6). It is one
make from a clean clone of that commit, with an empty build folder and the
thread count of X11::

    make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record

The make started at 23:00:31 UTC on 2026-12-25. The commits after 5c3a6ff
change documents and records only, so their flow inputs are those of X12.

For comparison, the stages up to global routing were also run on commit
bef56c8, whose RTL, constraints and flow are those of X11, from a clean
clone at the same thread count (``make <build>/pnr/5_1_grt.odb
FLOW_THREADS=12``, 21:11 to 22:05 UTC). That run is called B here. Its
figures are what X11's stages would have reported, since X11 rebuilt X10's
databases byte for byte at this thread count, but its databases were not
compared with X11's, whose build was not kept.

From 22:39 to 23:47 UTC two trial runs of an earlier merge of the RTL
changes were still running on the machine beside X12 by mistake, so X12's
tree stage shared the cores. Its run time below is longer for it, and its
results are not, since the thread count is fixed.

1 Stages
--------

The table gives each stage's run time in X12 and in B, and the figures of
the stage's own summary (``placed_summary.txt``, ``cts_summary.txt``,
``grt_summary.txt``). Slack is at SS on the flow's parasitics, with hold as
the worst of SS, TT and FF.

================================  =====================  =====================
figure                            B (bef56c8)            X12 (5c3a6ff)
================================  =====================  =====================
synthesis, cells                  76,215                 78,367
synthesis, run time               203 s                  195 s
placed cells before the tree      78,992                 81,942
utilization, placed               53.4%                  54.0%
SLVT cells, placed                5.5%                   6.1%
setup after placement repair      +1.6 ps                +1.7 ps
placement stages, run time        429 s                  509 s
clock gates (leaf and branch)     339                    340
leaf gate copies of the tree      1,011                  1,162
branch insertion target at SS     666.7 ps               694.6 ps
core_clk latency at SS, mean      615.3 ps               641.5 ps
core_clk latency at SS, spread    142.4 ps               161.2 ps
link_clk latency at SS, mean      516.2 ps               529.6 ps
setup after the tree              -286.5 ps              -277.4 ps
setup after the tree's repair     -71.6 ps               -87.5 ps
after hold repair, setup          +0.8 ps                -5.8 ps
after hold repair, hold           -6.3 ps                -19.9 ps
placed cells after the tree       83,789                 87,812
clock pin slew at TT, worst       76.4 ps, 11 pins       88.7 ps, 82 pins
                                  over 60                over 60
tree stage, run time              957 s                  4,353 s (shared cores)
global route overflow             0                      0
setup after global route          -137.6 ps              -176.6 ps
setup after the route's setup     .                      -197.1 ps
repair
setup after the route's hold      -49.0 ps               -373.1 ps
repair
hold after the route's repair     +9.6 ps                -18.6 ps
hold buffers of the route stage   402                    1,452
placed cells after the route      84,674                 90,021
global route stage, run time      1,142 s                2,894 s
detailed route, violations        .                      0
detailed route, run time          .                      3,587 s
routed and extracted, setup       .                      -251.5 ps
routed and extracted, hold        .                      -5.4 ps
slew misses, routed               .                      249 pins, worst
                                                         373.0 ps
clock pins over 60 ps at TT,      .                      260, worst 125.0 ps
routed
================================  =====================  =====================

Port registers lie within 50 ps of their clock's mean at every corner after
X12's tree stage (core_clk 38.3, 29.4 and 26.2 ps at SS, TT and FF, 0 of 422
over; link_clk 32.1, 19.6 and 11.6 ps, 0 of 282 over). The SRAM clock lead
ranges from 44.1 to 95.7 ps at SS.

2 What the figures show
-----------------------

The RTL changes add 2,152 synthesized cells: 1,352 in the combiner (its two
closed packet entries) and 1,502 in the replay scheduler, less 535 in the
payload log, 118 in the egress arbiter and 49 over the other units (the unit table of specification
section 10, and the same table of B's netlist). Placement closes to the
same slack as B. From the tree on,
X12 is worse than B. The tree stage made 151 more leaf gate copies and set
its branch target 28 ps later, and the core_clk registers spread over 19 ps
more at SS. Hold repair after the tree then needed 2,637 buffers and left
-19.9 ps, against -6.3 ps in B, and 82 clock pins are over the slew limit
before the ECO rounds, against 11.

A path report of the tree stage's database, read as the stage reads it
(three corners, the flow's wire RC, placement parasitics), gives the
stage's -5.8 ps and shows the cause of the worst paths as clock skew rather
than logic depth. The worst runs from the combiner's ``stage_select[4]``,
clocked at 681.0 ps at SS, to the epoch tracker's ``head_last[15]``,
clocked at 598.6 ps. The next, at +0.6 ps, runs from the replay scheduler's
``lookup_sequence[13]`` at 701.6 ps to its ``start_record[5]`` at 591.3
ps, 110 ps of skew against the path. The worst hold path at FF, -37.2 ps,
is a scan shift path from the egress FIFO's ``g_entry[12].data[18]`` to
payload bank 7's ``buffer_data[185]``, with the capture clocked 64 ps after
the launch.

The worst setup endpoints after global routing are the rewind start
registers of the replay scheduler (``start_record``). The route's setup
repair left them at -197.1 ps, worse than the -176.6 ps it started from,
while B's repair reached -49.0 ps. The route stage's hold repair then ran
for more than 1,000 iterations at -37.2 ps on the scan input of a payload
bank read register, added 1,452 hold buffers and left setup at -373.1 ps.
The stage's timing report gives the worst path from ``lookup_sequence[0]``,
clocked at 744.5 ps, to ``start_record[5]``, clocked at 626.7 ps, through a
buffer (``place13831``) that takes 333.0 ps. That buffer's input net comes
from ``place13832`` (BUFx24) and spans 109 um, while its own net spans 5
um, so the delay is the input slew at the end of the long net on the
route's parasitics. The tree stage delays every branch gate to the latest
branch of its clock. In X12 that is a copy of payload bank 0's gate
(``u_icg_part1``, 694.6 ps at SS), with bank 5's at 693.5 ps and the egress
FIFO's f1 at 692.5 ps, where B's latest was bank 6's gate at 666.7 ps. Before that
balancing, the 107 branch gates and gate copies that both runs have came
out 34.7 ps later than in B at the median (from 83.3 ps earlier to 198.4 ps
later), so the whole tree is slower, not only the branches of the changed
units. The tree stage also made 25 more leaf buffers for distant clock pins
(46 against 21). Why the tree came out slower has not been found.

3 Not done
----------

The global route stage ended at 01:22 UTC on 2026-12-26, 2 h 22 min after
the make started, against 54 minutes for B's stages to the same point.
Detailed routing ended at 02:18 UTC with no violation, and the first ECO
round read the routed, extracted design as given in the table (its
``eco_summary.txt``). B ran no stage after global routing, so these rows
have no figure for it. X12 was in that ECO round when this record was
written, and its later stages, the views, the sign-off run and the own
checks of the present RTL have no result.

With setup at -251.5 ps on the routed, extracted design, the ECO rounds,
which took X10 from -49.0 ps at global routing to +15.5 ps, are not
expected to close X12. The tree stage's result for this netlist is the first
thing to mend, and the layout goes on from it.

Gate-level simulation, equivalence and the rtl check, which come only with
a complete sign-off run, have not been run on the present RTL.
