.. ===========================================================================
.. p1_gated_tree.rst : tree stage on the gated netlist, K2 and P1
.. ===========================================================================

K2 and P1 Clock tree with branch gates
======================================

Two runs tried the tree stage of commit e80e5eb. K2 ran it on V1's
placement, which has no branch gates, and went on to global route. P1 ran
the stage, with the fixes of commit 2e99bc0, on a placement of the gated
netlist (specification section 7.5). Both were judged at the tree stage or
at global route, and neither was routed. Their logs and databases were kept
in a cache folder that did not survive a change of machine, so this record
holds the figures as they were read from the logs during the runs and no
longer quotes the tool's lines.

1 K2 on V1's placement
----------------------

K2 ran the tree stage and global route on a copy of V1's
``3_6_scan_chains.odb`` at 8 threads. At the tree stage, after repair, SS
setup read +0.7 ps, hold -10.6 ps at SS, -9.8 ps at TT and -11.8 ps at FF,
port registers lay within 43.2 ps of their clock's port mean and the worst
clock pin slew was 54.7 ps at TT.

Global route then read much worse, and repair did not recover it:

=========================  ===============  ==============  ==============
figure (ps)                setup SS         hold SS         hold FF
=========================  ===============  ==============  ==============
after the tree, repaired   +0.7             -10.6           -11.8
global route, before       -424.8           -161.9          -160.4
global route, repaired     -112.5           -93.5           -138.3
=========================  ===============  ==============  ==============

The stage took 1,835 s and added 1,847 hold cells. V1's own global route
showed the same pattern (-284.4 ps of setup and -93.6 ps of hold before
repair). The worst hold endpoints were ``far_q`` registers of the replay
scheduler. Their clock comes from the sparse tree of the ungated registers
(``net126_regs``), whose upper nets also carry the SRAM clock taps: the
net ``clknet_1_1_0_net126_regs`` had 37.5 fF of wire, with taps 50 to 60 um
away. At global route ``clkbuf_1_1_1`` read 115 ps and
``clkbuf_leaf_21`` 100 ps at FF, so ``far_q`` captured late against data
launched from the gated tree. At the tree stage the placement estimate had
not shown these wires.

In the gated netlist the SRAM gates hang within their branch's tree
(``tree_above_leaves``), so this cause does not carry over, and K2 was not
routed. W1, a complete ``make signoff`` of commit a239eb7 on the ungated
netlist, showed the same far_q hold at global route and was stopped there.

2 P1 on the gated netlist
-------------------------

P1 ran synthesis, placement and the tree stage on the gated RTL (commit
8a4e331) with the flow of main and the tree-stage fixes that were later
committed as 2e99bc0. Without those fixes the tree builder stopped with
CTS-0056, since the branch nets' names, with escaped brackets, went in
braced as a Tcl list. Placement gave 78,992 cells at 53.4% utilization and
+1.6 ps of setup at SS after repair.

The tree stage took 2,060 s. It kept the 34 branch gates as ICGx8DC, each a
tree root, and 285 leaf gates besides the 20 SRAM gates, with 1,011
copies.
Hold repair added 5,311 buffers, for 86,380 cells in all.

====================================  =====================================
figure (tree stage, estimated)        P1
====================================  =====================================
setup SS after repair                 -52.5 ps
hold SS / TT / FF after repair        -78.2 / -47.2 / -31.8 ps
core_clk insertion, SS                603.7 ps mean, 285.9 ps spread
link_clk insertion, SS                519.5 ps mean
core_clk port registers, SS           up to -123.0 ps from the port mean
                                      (``u_config.response_count[0]``),
                                      21 over 50 ps
worst clock pin slew, TT              154.2 ps, at the CLK pin of a branch
                                      gate of ``u_payload_log.g_bank[0]``,
                                      148 pins over 60 ps
SRAM clock lead, SS                   3.8 to 17.3 ps in bank 0
hold buffers                          5,311
cells                                 86,380
====================================  =====================================

3 Causes
--------

Three causes were read from the stage's log.

- The trunk to the branch gates is built by the tree builder like any other
  sink. A branch gate's CLK pin was reached with 154 ps of slew, and the
  gate passes that slew on to its whole region. The stage sizes the branch
  gates but leaves them where global placement put them, and does not move
  them to the centre of their loads as it does the leaf gates.
- The delay stages that balance the ungated registers against the gated
  ones were added per root in whole buffer steps. For ``net126`` five
  stages took the ungated registers from 498 to 663 ps, past the gated
  registers' 647 ps. Each root is balanced on its own and nothing ties
  the roots' insertion together, which fits the spread of 285.9 ps.
- The port-register step moves registers only within their own root, since
  the fix forbids moving a register out from behind its branch gate. Port
  registers behind different branch gates are therefore not balanced
  against each other, and 21 stayed over 50 ps.

The hold repair of 5,311 buffers follows from the spread: data launched
from an early root is captured by registers of a late one.

4 Trials Q1 and Q2
------------------

Two trials changed the stage on a copy of W2's ``3_6_scan_chains.odb``
(the same placement as P1) and stopped before timing repair, at 3
threads. Both worked out the number of delay stages of each tree from one
measured stage (33.6 ps at SS) and one parasitic estimate for all trees,
where the stage adds one stage and estimates again each time. That took
the balancing from about 30 minutes to about 2, and left each branch's
ungated registers within 17 ps of its gated ones, against up to 33 ps of
overshoot stage by stage.

Q1 took the 33 core_clk branch gates off the clock net before the tree
builder and hung each on the built tree through a tap buffer, as the SRAM
gates are. The core_clk tree then held only the always-clocked registers,
with a mean of 433.8 ps, 19 nets above its leaves, and no net from which a
branch could reach that mean. Every tap went to the root net or a net just
below it, and the branches' registers came to between 790 and 1,000 ps.
The trial was stopped there.

Q2 gave the branch gates a trunk net of their own, driven by a BUFx12
beside the core_clk input buffer and listed to the tree builder as a root.
The tree builder built that trunk from the south edge with the gates as
its sinks, and the result was worse than P1 in every figure. P1's figures
are after repair and Q2's before it, which leaves the clock figures
unchanged, since repair does not touch the tree:

=========================================  ==============  ==============
figure (tree stage)                        P1              Q2
=========================================  ==============  ==============
core_clk mean, SS                          603.7 ps        743.4 ps
core_clk spread, SS                        285.9 ps        298.5 ps
branch register means, SS                  534 to 747 ps   694 to 865 ps
port registers over 50 ps, SS              21              104
worst clock pin slew, TT                   154.2 ps        302.1 ps
=========================================  ==============  ==============

Neither change is in the stage, so Q1 and Q2 cannot be rebuilt from the
repository. What they show is that the branch gates need a trunk that is
placed by hand or by a tree builder that knows the gates' own depth below
them, not a tap on the register tree or a separate builder's tree from the
clock port.

5 Open
------

- Place each branch gate at the centroid of its loads and buffer the trunk
  to it, so that its CLK slew stays under 60 ps.
- Choose the number of delay stages from the arrival difference and the
  stage delay, or use a smaller delay cell for the last step.
- Balance port registers across branches, by a delay on a branch root or by
  the copies' taps.
- Global route, routing and the power check on the gated netlist were not
  run in P1. The idle power of the gated design has not been measured on a
  tree.
