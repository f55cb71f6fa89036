.. ===========================================================================
.. x13_route_balance.rst : clock branch balance on the global routes, run X13
.. ===========================================================================

X13 Branch balance on the global routes
=======================================

X12 (record X12) laid out the repaired RTL of commit 5c3a6ff and missed
setup by 373.1 ps after the global route stage's repair, against 49.0 ps
for the same stages on the earlier RTL (run B). X13 finds the cause in the
clock tree under the global routes and adds a stage that corrects it. It
runs the new flow (commit f753dbe) from X12's tree stage database.

1 Cause
-------

The tree stage balances the branch gates under the placement estimate.
Probes read X12's ``4_1_cts.odb`` with the global route stage's settings
(three corners, fitted layer RC, layer adjustments, clock rules cleared),
took every register clock pin's late arrival at SS under the placement
estimate, routed the design globally in the same session and read the
arrivals again. The same was done on B's database, and on X12's routed and
extracted database (``5_2_route.odb`` with ``5_3_eco.spef``).

=====================================  ==========  ==========  ==========
register clock arrival, SS (ps)        5%          median      95%
=====================================  ==========  ==========  ==========
B, global routes less estimate         -3.1        +4.1        +51.2
X12, global routes less estimate       -1.2        +39.1       +112.3
X12, extracted route less estimate     -49.7       -15.5       +53.6
X12, extracted route less global       -65.5       -49.4       -37.0
=====================================  ==========  ==========  ==========

In X12 the global routes moved whole units. The combiner, ingress and
configuration registers arrived as estimated, the egress arbiter, egress
FIFO, record log and replay scheduler about 40 ps later, and some branches
of the payload banks and the epoch tracker 100 to 170 ps later. The largest
single steps are the leaf buffers below ``clkbuf_2_2_0_net126``, whose
stage delays rose by 58 to 83 ps (``clkbuf_leaf_12_net126`` from 62.2 to
145.2 ps), and their nets into the macro channels: the route of
``clknet_leaf_12_net126`` climbs to M7 and runs 17 um past its load before
coming back down, for 14.0 fF of wire where the estimate has 7.5 fF. The
extracted route is about 49 ps faster than the global routes throughout,
but keeps their pattern within 28 ps (5% to 95%), since the detailed router
follows the guides. The worst hold path after global routing, -121.3 ps at
SS from bank 2's SRAM to its ``read_data`` registers, had its capture
clock 186 ps later than estimated. The route stage's hold repair then added
1,452 buffers and took setup from -197.1 to -373.1 ps.

2 Fix
-----

A new stage, ``5_0_grt_clocks``, reads the tree stage's database, takes the
mean late arrival at SS under the placement estimate of every group of
registers whose clock has delay stages in front of it: each branch gate and
branch gate copy, each SRAM's gate copy (measured at the macro's clock
pin), and each clock's ungated registers. It routes the design globally,
reads the same means again, and adds or removes delay stages in front of
each group so that every group's shift from the estimate comes near one
target shift for its clock. Keeping the estimate's skews, rather than
pulling every group to one time, keeps what the tree stage's repair worked
on, and moves each SRAM clock with its registers. A late group can only
lose the stages it has, so the target lies above the median shift, at what
the latest group can reach, by at most two stages
(``route_balance_room``). The changed clock nets are routed incrementally,
since a second full route of an unchanged design moved branches by up to
45 ps (record X6). In that session the resizer then refuses to repair
(``EST-0104 inconsistent parasitics state``, in trials with only additions
and with additions and removals), and its own ``insert_buffer`` stopped
with signal 8 in the detailed placer (``Opendp::pointOffMacro``). The
repair stage ``5_1_grt`` therefore reads the routes from the saved database
in a session of its own. A trial showed that a new
session reads X12's ``5_1_grt.odb`` with the stage's own slack and that
``repair_design`` then runs.

Trials on X12's tree stage database before the stage was written, each
with one global route:

==========================================  ============  ============
trial                                       setup (ps)    hold SS (ps)
==========================================  ============  ============
global route, no change                     -184.0        -121.3
groups pulled to their clock's median,      -41.0         -46.5
placement estimate (no route)               (from -5.8)   (from -20.1)
shift to the median shift, incremental      -153.2        -84.5
same, full second global route              -193.1        -143.1
shift to median + 2 stages, SRAMs left      -159.8        -78.8
  out, incremental
shift to median + 2 stages, SRAMs in        -154.7        -61.3
  (the stage as committed)
==========================================  ============  ============

Pulling the groups to one time made the estimate's timing worse, so the
skews are kept. The full second route lost the correction, as X6 found.

3 Run
-----

X13 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` in a clean clone of f753dbe, started at 04:37 UTC
on 2026-12-26. Its build folder holds copies of X12's databases and
reports up to ``4_1_cts.odb``, marked built with ``make -t``. Those stages'
scripts and inputs are X12's; ``settings_route.tcl`` gained only
``route_balance_room``, which the tree stage does not read.

================================  ====================  ====================
figure                            X12                   X13
================================  ====================  ====================
setup / hold SS after global      -184.0 / -121.3 ps    -184.0 / -121.3 ps
route
delay stages added / removed      .                     296 / 5
core_clk groups, SS, on the       563.5 to 876.6 ps     667.7 to 861.8 ps
routes                                                  (144 groups)
setup / hold SS after the         .                     -154.7 / -61.3 ps
balance
hold TT / FF after the balance    .                     -48.3 / -50.0 ps
setup SS after the route's        -373.1 ps             -153.2 ps
repair
hold SS / TT / FF after it        -15.9 / -3.9 /        +9.6 / -4.0 /
                                  -18.6 ps              -17.6 ps
hold buffers of the route stage   1,452                 1,021
placed cells after the route      90,021                89,873
stage
global route stages, run time     2,894 s               552 + 2,296 s
================================  ====================  ====================

The stage read -154.7 ps and -61.3 ps in its own session and the same at
SS in the repair stage's session; TT and FF read up to 14 ps differently
there, since that session's parasitics come from the saved guides.

The route stage's setup repair ran into the same trap as X12's. Its worst
endpoint stepped from -96.8 to -219.9 ps at the 54th move, on the replay
scheduler's ``start_record[4]``, whose path from the epoch tracker's
snapshot registers crosses nets of 27 to 36 fF through repair buffers
(about 900 ps of logic at SS), and it ended at -205.6 ps before the hold
repair. The hold repair then stopped at -17.8 ps at FF on
``message_select[5]``, an input from ``ack_data`` with 13.1 ps of setup
slack left, after 1,180 iterations, and its buffers sit on some setup
paths: the stage's worst path, -153.2 ps into the egress arbiter's
``u_kept_gate`` enable, starts with a 130.6 ps hold buffer
(``hold26670``) behind the epoch tracker's ``assigned[11]``, which this
stage's hold repair added (the tree stage's database holds no buffer of
that name, and its hold buffers end at ``hold25775``). From its 360th
iteration to its last (1,180) the hold repair added about 700 buffers while
its total hold slack stayed at -35.0 ps.

A trial of the repair stage alone on X13's ``5_0_grt_clocks.odb``, at 3
threads, with the hold repair's setup margin at 30 ps instead of 0, repeated
the setup repair exactly (-205.576 ps in the resizer's own figure) and
ended at -153.2 ps setup and hold of +9.6, +1.3 and -13.9 ps at SS, TT and
FF, with 1,022 hold cells. The margin does not keep the hold buffers off
the worst path, and the flow keeps 0.

4 Not done
----------

The detailed route started at 05:25 UTC and did not converge. It left 131
violations after its 14th pass, 130 after its 15th, 128 after its 16th and
183 after its 17th, mostly shorts and end-of-line keep-outs on M2 and M3,
where X12's route ended with none after its 16th pass. Each pass then took
about 11 minutes with one thread busy, and the run was stopped by hand at
08:01 UTC in its 18th pass. The ECO rounds, the final stage, the views, the
sign-off run and the own checks of X13 have no result. Where the remaining
violations lie was not read, since the router writes its report only at
the end; a later run can set ``-drc_report_iter_step`` to have it.

The balance holds the groups' means, not the registers inside a group, and
the worst paths after it run between registers at the two ends of their
branches' spreads. The route stage's repair problems (the setup repair's
step at ``start_record[4]`` and the hold repair's stall) are open.
