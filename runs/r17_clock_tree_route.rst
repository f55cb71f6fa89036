.. ===========================================================================
.. r17_clock_tree_route.rst : clock tree on the gates, global route overflow
.. ===========================================================================

R17 Clock tree on the gates, and global routing
===============================================

R17 is the first run of the frozen RTL (commit 486ddf7) through the clock
tree, routing, fill and GDS, made with ``make final`` on 8 threads from a
clean build folder. Two runs before it decided its settings: C2, the tree
stage of commit 6346e15 run again, and C3, a trial of the tree built on the
ungated nets only. Synthesis and placement repeated R12 exactly (73,568
placed cells, setup +2.7 ps at SS with ideal clocks).

1 Tree built below every gate (C2)
----------------------------------

C2 cloned the 285 leaf clock gates into 1,309 copies of at most 24
registers within 30 µm, and then let the tree builder build a tree on every
gated net as well as on the ports' nets. Its figures equalled those of the
same stage run in the previous session to the last digit. The tree builder
reported a separate tree for each copy::

   [INFO CTS-0011]  Clock net "net126" for macros has 1293 sinks.
   [INFO CTS-0011]  Clock net "net126_regs" for registers has 766 sinks.
   [INFO CTS-0010]  Clock net "u_replay_scheduler.setup_clk_clone5" has 13 sinks.
   [INFO CTS-0010]  Clock net "u_replay_scheduler.setup_clk_clone4" has 12 sinks.

and put a BUFx24 on every level of every one of them: 4,273 tree buffers
for 18,827 registers, five registers a buffer. The power check on the C2
database read an idle power of 27.6% of full load, with 8.6 mW of the 9.7 mW
of idle power in the clock network (6.3 mW in 421 BUFx24 above the gates,
1.5 mW in 125 BUFx24 beside them). The tree also failed the clock slew
limit: four leaf buffers of the ungated registers drove 30 or 31 clock pins
spread over up to 157 µm, with 112 ps of slew at TT.

2 Global route of C2
--------------------

With the platform's 0.25 capacity reduction on every layer, global routing
was still removing overflow after 15 extra iterations of about a minute
each, and was stopped. A trial of two extra iterations showed where::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1214561        292265           24.06%             4 /  0 / 511
   M4             1270685        312267           24.57%             3 /  0 / 862
   M6             1210147        329350           27.22%             4 /  0 / 723
   Total          7982945       1702700           21.33%            12 /  5 / 2105

Every overflow was horizontal, in a band from x = 140 to 220 µm across the
central strip and into the channels between the middle macros of both
rows. In 765 of the 1,629 overflowing gcells the capacity was six tracks:
over a macro, M2 and M4 are blocked and M6 is the only horizontal layer,
and the tree's 2,585 clock nets took double-spaced tracks there. With the
reduction lowered on the upper layers (M2 and M3 0.25, M4 0.20, M5 0.15,
M6 and M7 0.10) and every net on default rules, the same trial left 76
overflows, and the full global route converged with none (234 s).

3 Tree on the ungated nets only (C3, C4, R17)
---------------------------------------------

The tree is now built only on the nets of the clock ports
(``clock_tree_synthesis -clk_nets``), so that the gates are its sinks and
each gate drives its registers itself. The gate copies are ICGx5, which
drives 24 registers at about 45 ps of slew at TT, where an ICGx2 gives about
100. Three runs followed, each changing what the one before showed:

- C3 kept clusters of 30 within 60 µm and BUFx24. The ungated registers,
  no longer behind a gate's delay, came 95 ps early at SS, and the leaves of
  those scattered registers still spread over 150 µm.
- C4 took clusters of 12 within 40 µm, and puts BUFx4 delay stages in front
  of the ungated registers' part of each tree until its mean late arrival is
  within 10 ps of the gated registers' (two on core_clk, one on link_clk).
  C4 was routed globally: the run below in section 4.
- R17 is C4 with the tree buffers held to BUFx4, BUFx8 and BUFx12 (BUFx12
  at the root), since the tree builder had put a BUFx24 on every level.
  Three delay stages on core_clk and one on link_clk. A trial of the same
  settings on 4 threads gave the same figures to the last digit.

The table gives the stage's figures. Slack is the worst in ps.

===================================  ==============  ==============  ==============  ==============
figure                               C2              C3              C4              R17
===================================  ==============  ==============  ==============  ==============
placed cells after the tree          80,091          75,221          75,303          75,304
setup at SS after the tree           -271.6          -138.8          -145.5          -161.9
setup at SS after setup repair       -74.3           -51.5           -35.3           -65.3
setup at SS after hold repair        -132.9          -92.9           -135.8          -117.8
hold after hold repair, SS / FF      +11.5 / -1.2    +2.5 / +6.8     +12.2 / +3.4    +7.7 / +3.3
hold cells                           2,317           1,397           1,502           1,205
placed cells after repair            82,422          76,629          76,817          76,521
core_clk mean / spread at SS         595.0 / 149.4   546.7 / 171.4   543.5 / 108.9   579.6 / 93.3
worst port register, SS / TT / FF    -35 / +22 / +25  -95 / -59 / -39  -56 / +60 / +62  -45 / +36 / +34
clock pin slew at TT (limit 60)      112.0           112.2           73.6            69.7
idle / full-load power (limit 15%)   27.6%           .               30.8%           21.6%
===================================  ==============  ==============  ==============  ==============

The power figures are the project's power check on a copy of each tree
database, at TT with placement parasitics. For R17 it reads:

.. code-block:: text

   power (mW), TT, placement parasitics  internal  switching  leakage   total
   full load, standard cells                13.023     12.326    0.100  25.449
   full load, of which clock network         2.777      2.490    0.001   5.268
   idle, standard cells                      3.455      1.921    0.117   5.493
   idle, of which clock network              2.448      1.921    0.001   4.371
   idle / full load                         21.58 %  (limit 15 %)

With no traffic the clock network still takes 80% of the power. Each of the
1,313 gate copies is a sink that the tree clocks every cycle, and their
clock pins alone (2.19 fF each, 2.9 pF in all) switch about 1.4 mW at TT. The
copies were made so that a gate's clock leads its registers by one gate
delay only; fewer, larger copies have the same input capacitance for each
register driven, so the 15% target needs fewer gated groups in the RTL or
a gate structure that idles the upper tree, and is not met in this pass.

The worst setup path after hold repair is the same in every run: cpl_ready
into ``u_completion.fail_pending``, where hold repair put a 124 ps HB4
delay cell behind the input buffer, ahead of an ungated capture register
(C4)::

   450.0 1033.0 ^ input external delay
    32.3 1081.9 ^ input129/Y (BUFx2_ASAP7_75t_L)
   123.7 1205.6 ^ hold15842/Y (HB4xp67_ASAP7_75t_R)
   ...
        -135.8   slack (VIOLATED)

Hold repair delays the input so that the path meets hold at FF, where the
capture register's clock is later than the mean that the input delay
counts from, and then the same path misses setup at SS. The scan shift
simulation passed on the C4 tree database (16 chains, 2,456 cycles).

4 Global route of C4
--------------------

Global route of C4 with the layer reductions of section 2 converged with no
overflow in 234 s. Repair on the routed parasitics gave:

.. code-block:: text

   worst slack, setup and hold (ps)       SS                TT                FF
   after global route                 -156.8    -28.4     68.2    -39.8    192.8    -50.4
   after repair                       -131.7     10.2     89.3     16.5    204.1      3.6
   cells added by setup repair            49
   hold cells                            657
   placed cells                        77523

Detailed routing of C4 stopped at once on an option that the installed
router no longer takes (``DRT-0509 -bottom_routing_layer is deprecated``);
the stage now sets the layers with ``set_routing_layers`` only. C4 was not
routed further, since R17 replaced its tree.

5 Detailed route of R17
-----------------------

R17's global route converged with no overflow (234 s), and repair on the
routed parasitics gave:

.. code-block:: text

   worst slack, setup and hold (ps)       SS                TT                FF
   after global route                 -139.4    -18.0     86.3    -17.0    208.4    -24.8
   after repair                       -100.8     10.9    107.4     12.7    213.1      7.8
   cells added by setup repair            27
   hold cells                            268
   placed cells                        76816

Detailed routing then stopped twice in track assignment, after 5 minutes of
pin access, with the same trace, once as written and once without the
clock layer setting::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin
    4# drt::FlexTAWorker::main_mt() in /usr/local/bin/openroad.bin

The router's own list showed the cause::

   [INFO DRT-0167] List of default vias:
     Layer V6
       default via: VIA67
     Layer V9
       default via: none

The trimmed stack keeps the kit's V9 and Pad above M7, and removes VIA9Pad
with M9, so the cut layer right above the top routing layer has no via,
which track assignment looks up. The stage now defines a via from M7 to Pad
in its own session, shaped as the kit's VIA9Pad, and track assignment
passed (``default via: VIA7Pad``). No route can use it, since M7 is the top
routing layer, and the GDS check confirms that no shape lies above M7.

Detailed routing then took 4,262 s on 8 threads, from 42,663 violations
after the first pass to none after the eighth, at up to 28 GB. Fill needed
a filler of each threshold flavour (``DPL-0050 No fillers found for LVTN``
with RVT fillers only). The final stage's extracted timing, with the three
corners loaded in one session:

.. code-block:: text

   worst slack, setup and hold (ps)       SS                TT                FF
   functional mode                    -110.1    -28.7     97.9     -7.5    203.0     -6.4
   placed cells                        76816

The sign-off run on this database, one corner at a time, read -91.3 ps of
setup at SS and -8.8 ps of hold (run S1). The own checks on the final
database: the GDS has no shape on M8, M9, V7, V8 or V9; SLVT cells are 8.3%
of the logic cells; utilization is 53.6%; the scan shift simulation passes
through all 16 chains; idle power is 24.1% of full load (limit 15%).
