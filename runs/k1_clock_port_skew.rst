.. ===========================================================================
.. k1_clock_port_skew.rst : port register skew and clock slew of the tree
.. ===========================================================================

K1 Port register skew and clock pin slew
========================================

The sign-off clocks check failed on the routed database of N1 in two items.
Port registers of core_clk at SS lay up to 67.9 ps after the mean of that
clock's port registers (limit 50 ps, 12 of 419 over), and 61 of 19,137
clock pins at TT had more than 60 ps of slew (worst 66.4 ps)::

    port_skew/func/SS/core_clk  fail  0.067932 ns (at most 0.05), u_payload_log.g_bank[6].u_bank.buffer_data[86]$_DFF_P_/CLK at 0.6347, mean 0.5668; 12 of 419 port registers over
    slew/func/TT                fail  66.442 ps (at most 60), u_epoch_tracker.g_stream[2].head_last[10]$_SDFFE_PN0P_/CLK; 61 of 19137 pins over

1 Causes
--------

The late port registers are scan chain ends. Stage 4_1 orders each chain
leaf by leaf, and six of the 16 chains begin or end on registers of bank 6,
behind copies of its buffer and read gates. In N1's tree those copies hang on
leaves (clknet_leaf_308, 309, 311, 312 and others, four gates a leaf) whose
clock arrives at 601 to 625 ps at SS, against a median of 569 ps over all
gate clock pins and 542 to 560 ps for bank 5. The depth is the same as
elsewhere (the port buffer, seven tree buffers and the gate). Right after the
tree and the scan order the same registers were within 35 ps of the port
mean, so the 55 to 60 ps come from the SRAM clock taps, which are hung on the
tree nets above the leaves afterwards and load the branch to bank 6. At the
tree stage the worst of them read +61.7 ps, and routing made it 67.9 ps.

The slow clock pins all hang on copies of leaf gates (ICGx5) that drive 16
to 22 registers over 17 to 30 um, the most that the gate clustering
allows (24 pins in 30 um): the state gates of u_epoch_tracker, the data
gates of u_combiner and one buffer gate copy of bank 6. The estimate at
the tree stage read them at most 57.4 ps, so the routed wires added 7 to
9 ps.

2 Fix
-----

After the SRAM clock taps, a new step takes each port register whose SS
arrival lies more than 35 ps from its clock's port mean
(port_balance_tolerance). A gated register moves, with the other off
registers of its gate nearby, to a new copy of the gate whose clock pin is
fed from the tree net within 60 um (port_balance_reach) whose arrival brings
the group nearest the mean. Three rounds correct the copy's delay and the
best is kept, and a copy that does not help is removed. An ungated register
moves to a leaf of closer arrival. Only the new copies and the taps are
legalized. The stage's own report now takes the port registers as sign-off
does (scan ports included) and compares them with the port mean.

Gate copies of at most 16 pins within 18 um were tried for the slew. At the
tree stage they brought the worst clock pin slew at TT from 57.4 to 42.9 ps,
but they took the copies from 1,109 to 1,979, setup after the tree from
-335.6 to -382.6 ps and hold from -94.1 to -131.0 ps at SS, and setup repair
then stopped with ODB-0370 (it tried to take the ENA pin of a copy, which
the stage marks dont_touch). The gate clustering therefore stays at 24 pins
in 30 um, and the clock pin slew remains open.

3 Results
---------

Both runs were judged at the tree stage with scripts/clock_report.tcl
(placement parasitics, the stage's set_wire_rc, scan_en held at 0), which
has since been merged into scripts/layout/clock_report.tcl. The merged
script takes the same port registers in its "all ports" lines and has no
slack lines. It was not run again on these databases. The table compares
N1's 4_1_cts.odb with K1, the changed stage run on a copy of N1's
3_6_scan_chains.odb.

====================================  =======================  =======================
figure (tree stage, estimated)        N1 4_1_cts.odb           K1 after the step
====================================  =======================  =======================
core_clk port skew SS (ps)            +61.7, 11 over 50        -36.5, 0 over 50
core_clk port skew TT (ps)            +36.3                    -33.5
core_clk port skew FF (ps)            -31.8                    -32.4
core_clk port registers over 35, SS   27                       10
link_clk port skew SS / TT / FF (ps)  -43.5 / -30.7 / -23.4    +18.0 / +12.9 / +9.8
worst clock pin slew TT (ps)          57.4, 0 over 60          56.5, 0 over 60
setup / hold SS after the tree (ps)   -335.6 / -94.1           -346.8 / -95.3
====================================  =======================  =======================

N1's column is read from its 4_1_cts.odb, after repair (which leaves the
tree alone), and its slack line is the stage's own line before repair. K1
was stopped before timing repair (stage time to that point 551 s on two
threads), so its slack is also before repair. The same script on N1's
6_final.odb with its SPEF read the slew as 66.8 ps with 59 pins over, close
to sign-off's 66.4 ps and 61 pins, but the port skew as +87.2 ps against
sign-off's 67.9 ps.

The step's lines in the stage log::

    Port registers over 35 ps at SS before balancing: 43
    Port gate copy u_payload_log.g_bank\[6\].u_bank.u_buffer_gate.u_icg_port4 on clknet_leaf_337_net126: 3 registers from +64.2 to +3.4 ps at SS
    Port gate copy u_payload_log.g_bank\[6\].u_bank.u_buffer_gate.u_icg_clone2_port7 on clknet_leaf_339_net126: 1 registers from +65.1 to -0.3 ps at SS
    Port gate copy u_egress_fifo.u_output_gate.u_icg_clone8_port1 on clknet_leaf_3_net412: 16 registers from -45.5 to +24.5 ps at SS
    Port registers: 43 moved, 8 gate copies, 10 still over 35 ps at SS

The ten left over are ungated registers of u_replay_scheduler 35 to 37 ps
early, for which no leaf within reach was nearer the mean.

The whole stage with the step was then run on another copy of N1's
``3_6_scan_chains.odb`` (3 threads, 3,554 s, exit 0). Its summary against
N1's stage::

                                          SS                TT                FF
   K1 after the tree                   -346.8    -98.0     42.5    -86.6    257.9    -78.0
   K1 after hold repair, legal            0.4    -12.9    166.3     -3.5    247.6     -2.5
   N1 after hold repair, legal           -8.5    -12.5    164.8     -3.3    246.0     -1.6

   Port registers against the mean of their clock's port registers (ps, limit 50.0)
     link_clk   SS    280 registers, worst   +17.6  u_egress_fifo.read_entry[132]$_DFF_P_/CLK, 0 over
     core_clk   SS    422 registers, worst   -34.4  u_replay_scheduler.message_stream[0]$_DFF_P_/CLK, 0 over
     core_clk   TT    422 registers, worst   -32.9  u_completion.cpl_data[9]$_SDFF_PN1_/CLK, 0 over
     core_clk   FF    422 registers, worst   -31.9  u_completion.cpl_data[9]$_SDFF_PN1_/CLK, 0 over
   Clock pin slew at TT: worst 57.6 ps at u_payload_log.g_bank[3].u_bank.u_buffer_gate.u_icg_clone14/CLK, 0 pins over 60

So the step costs nothing in setup or hold after repair at the tree stage.

What was not run: global and detailed routing, extraction and the sign-off
command on the stage with the step. The step is not in release 1.0's run,
which started before this result. The step adds 8 gate copies
to N1's 1,109. The report script's port set has 422 and 280 registers
against sign-off's 419 and 276. The clock pin slew at TT is unchanged and
still fails once routed.
