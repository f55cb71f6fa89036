.. ===========================================================================
.. q3_branch_balance.rst : branch balancing trials Q3 to Q5
.. ===========================================================================

Q3 to Q5 Branch gates as one level of the tree
==============================================

Runs P1 and W2 left the branch gates of the gated RTL as sinks of the
core_clk tree, four to a leaf buffer, and the branches' registers spread
from 534 to 747 ps at SS (record P1). Trials Q3 and Q4 changed the tree
stage on a copy of W2's ``3_6_scan_chains.odb`` at 3 threads and left out
timing repair. Q5 ran the stage of Q4, with repair, and global route on
the same placement. The stage's figures are estimates from placement
parasitics.

1 Q3: branches balanced to the latest
-------------------------------------

Q3 changed three things. The tree builder clusters clock gates as it
does macros, and by default took up to four within 168 um. Q3 set
``-macro_clustering_size 4`` and ``-macro_clustering_max_diameter 30``.
Each branch gate was moved to the centre of its loads (at most 108.2 um).
After the tree, each branch's ungated registers were balanced against its
gated ones as before, but with the number of delay stages worked out from
one measured stage (33.8 ps at SS) and one correction, which took a few
minutes in place of about 30. The branches of each clock were then
balanced against each other by delay stages in front of their gates, up
to the latest branch, and the ungated registers of each clock last.

The branches came to within 22 ps of each other, but the latest branch
set the level for all. ``u_replay_scheduler.u_branch_s1`` lay 320.7 ps
below its gate, since its leaf gates span 202 x 27 um, and every other
branch was delayed to its 798.6 ps. The always-clocked registers then
needed nine delay stages. The worst setup path before repair ran from
``core_reset_seen`` into that gate's enable::

    884.5 ^ core_reset_seen$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1608.8 ^ u_replay_scheduler.u_branch_s1.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
   1383.0 ^ u_replay_scheduler.u_branch_s1.u_icg/CLK (ICGx8DC_ASAP7_75t_R)
   -166.7 1202.0   library setup time
   -406.7   slack (VIOLATED)

The gate's clock arrives about 500 ps before the register that drives its
enable, so the enable had about 300 ps for its clock-to-output, logic and
wire. Insertion delay costs every branch enable one for one. Clock pin
slew stayed high too, with 121 pins over 60 ps at TT. A count of the same
database found 88 of them on leaf gate copies' clock pins, on BUFx12 nets
that drive 12 to 14 clock pins up to 126 um away. The tree builder stops
dividing at 15 sinks a region, so a branch whose loads are scattered gets
long leaf nets.

2 Q4: wide branches copied, long leaves buffered
------------------------------------------------

Q4 kept Q3 and added two steps. A branch gate whose loads span more than
60 um is copied, one copy for each part of at most 60 um, each at the
centre of its part; the copies share the gate's clock and enable. The 34
branch gates became 120. After the tree builder, each leaf net with a
clock pin more than 45 um from its driver gets a BUFx8 for each cluster
of its pins (eight buffers). The branches were balanced to 665.5 ps, the
mean of the latest part (``u_egress_fifo.u_branch_f1.u_icg_part1``), with
up to seven delay stages in front of a gate.

The table compares the tree stage of W2 (after repair) with Q3 and Q4
(before repair; repair does not change the tree).

=========================================  ===========  ===========  ===========
figure, tree stage                         W2           Q3           Q4
=========================================  ===========  ===========  ===========
core_clk mean, SS                          603.7 ps     739.7 ps     614.2 ps
core_clk spread, SS                        285.9 ps     180.6 ps     129.5 ps
link_clk mean, SS                          519.5 ps     514.2 ps     516.3 ps
port registers over 50 ps, SS / TT / FF    21 / 20 / 18 1 / 0 / 0    0 / 0 / 0
worst port register offset, SS             -123.0 ps    -52.2 ps     +47.5 ps
clock pins over 60 ps at TT                148          121          11
worst clock pin slew, TT                   154.2 ps     151.5 ps     118.0 ps
worst setup before repair, SS              -366.8 ps    -406.7 ps    -241.8 ps
worst hold before repair, SS               -213.7 ps    -159.6 ps    .
=========================================  ===========  ===========  ===========

Q4's hold before repair was not computed, to save the stage time. Four of
Q4's eleven slow pins were the record log's SRAM gates. Their branch gate
had five delay stages in front of it, and every net of its tree clocked
the macros 170 to 190 ps after their registers (the target is 85 ps
before). The other slow pins read 60.3 to 60.6 ps, on a leaf net of bank
3 that drives 13 gate copies within 36 um.

The power check on Q4's database (``make power-check`` with POWER_ODB set
to it, placement parasitics, TT) read 8.91% idle of full load, against
5.16% on W2's tree stage::

    full load, standard cells            15.986     13.274      0.086     29.345
    idle, standard cells                  1.794      0.717      0.103      2.615
    idle, of which clock network          1.245      0.717      0.003      1.965
    idle / full load                       8.91 %  (limit 15 %)

The idle clock network grew from 0.73 to 1.97 mW. Every delay stage in
front of a branch gate and every branch copy's clock pin switches with no
traffic, and Q4 has 120 branch gates with up to seven stages each. The
figure stays within the budget of 13.4% at this stage, but the next step
is to feed each branch copy from a trunk net whose arrival suits it, in
place of strings of delay stages.

Q4's worst paths before repair were leaf and branch gate enables (-241.8
ps at ``u_combiner.g_slot[5].u_control_gate``) and the write data of bank
3's SRAMs, whose clock leads their registers by 103 ps at SS.

3 Q5: repair and global route
-----------------------------

Q5 ran the stage of Q4 with the SRAM fallback, and ``5_1_grt.tcl``, on the
same placement. Its first start stopped in setup repair::

    [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance
    u_epoch_tracker.g_stream\[4\].u_state_gate.u_icg_clone1

The stage set every clock cell dont_touch before repair, and repair
buffered a gate's enable net. Clock gates are no longer dont_touch; the
buffers of the tree still are. The second start (the stage of commit
57f01a6 at 3 threads, global route at 8 threads) took 58 minutes for the
tree stage and 42 for global route, against 1 h 45 min and 1 h in W2 at
12 threads. The stage script was edited in the
work tree while it ran, and OpenROAD reads a script as it goes, so the
stage stopped after writing its database with ``incomplete command at end
of file``, and its clock reports at each corner were not written. The
database and the figures below come from the unedited part.

Worst slack in ps, setup and hold:

===============================  ===============  ===============  ===============
step                             SS               TT               FF
===============================  ===============  ===============  ===============
W2, tree stage after repair      -52.5 / -78.2    +131.1 / -47.2   +203.9 / -31.8
Q5, after the tree               -241.8 / -97.4   +115.8 / -81.2   +223.0 / -82.5
Q5, tree stage after repair      -4.1 / +9.7      +163.0 / +11.9   +224.9 / +3.2
W2, after global route           -130.3 / -94.5   +63.9 / -77.6    +136.3 / -76.2
Q5, after global route           -147.0 / -95.2   +99.0 / -104.7   +165.2 / -108.8
W2, global route after repair    -118.7 / +10.5   +86.2 / -6.7     +153.1 / -17.5
Q5, global route after repair    -112.0 / +8.0    +110.5 / +8.0    +173.1 / -17.7
===============================  ===============  ===============  ===============

Q5 added 1,924 cells in tree-stage hold repair against W2's 5,311, and
placed 84,963 cells after global route against 87,664. The tree stage's
gain did not carry to global route. Q5's worst path there is bank 7's
SRAM write data from the combiner::

    656.6 ^ u_combiner.write_data[145]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  128.8  887.0 v hold23115/Y (HB4xp67_ASAP7_75t_R)
  430.4 1554.7 ^ _093234_/Y (OA21x2_ASAP7_75t_R)
   14.7 1569.4 ^ u_payload_log.g_bank[7].u_bank.u_sram_hi.u_macro/wd_in[17]
   3.5 1516.5 ^ u_payload_log.g_bank[7].u_bank.u_sram_hi.u_macro/clk
  -112.0   slack (VIOLATED)

An OA21x2 drives the long net to the macro (430 ps), a hold cell stands
on the same path, and the macro is clocked 140 ps ahead of the launching
register, which the 85 ps lead target and the tap search allow. The
misses at global route are therefore in the data paths across the core
and in the SRAM lead, and no longer in the tree's spread.

5 Open
------

- Feed each branch copy from a trunk net whose arrival suits it, so that
  the strings of delay stages and their idle power (8.91% at the tree
  stage in Q4) go away.
- The SRAM write paths from the combiner to the east banks: buffer the
  long nets before global route, and judge the SRAM clock lead per macro
  by its slack rather than by the 85 ps target.
- Q6's stage, with the SRAM branch copies, has not run repair, global
  route or a routed sign-off, so the rtl check on the SRAM gates is not
  yet judged.
- link_clk's mean stays near 516 ps at SS against the 430 ps target.

4 SRAM gates behind a branch
----------------------------

W2's complete sign-off run (record W2) failed the rtl and equiv checks on
the 16 SRAM gates of the payload banks::

    FAIL  rtl          4 of 6 items passed, 1866 s
        fail registers: 16 of 19333 registers' next states differ from
        the RTL: u_payload_log.g_bank[0].u_bank.u_macro_gate_hi.u_icg, ...

The stage chose each macro's tap from its branch's tree only when the
name of the net above the gate was found among the branch roots. It was
looked up with a glob match, and the bank branches' names hold escaped
brackets, so the payload banks' macros were fed from the core tree and
their gates were clocked while the branch gate was closed. Q4 and Q5 have
the same fault, and Q5's record log macros were moved to the core tree on
purpose, which is the same fault again.

The stage now clocks every SRAM gate that stands behind a branch gate
through a copy of that branch gate (ICGx5, with the branch gate's enable
and scan enable) beside the SRAM gate, and feeds the copy from the core
tree by the tap search as before. Trial Q6 ran the stage without repair on
the same placement:

=========================================  ===============
figure, tree stage (Q6, before repair)     value
=========================================  ===============
core_clk mean and spread, SS               618.9 / 142.3 ps
link_clk mean, SS                          516.3 ps
port registers over 50 ps, SS / TT / FF    0 / 0 / 0
clock pins over 60 ps at TT                7, worst 60.5 ps
SRAM clock lead, SS (target 85 ps)         36.5 to 119.5 ps
=========================================  ===============

Whether the rtl check now passes on the SRAM gates is not known, since it
needs a finished netlist.
