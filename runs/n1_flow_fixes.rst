.. ===========================================================================
.. n1_flow_fixes.rst : flow fixes for S2's misses, judged at global route
.. ===========================================================================

N1 Flow fixes for S2's misses, judged at global route
=====================================================

N1 ran the flow of commit 086f88f from synthesis through global route in a
work tree of its own, with 4 threads to the tree, 8 for global route and 7
for detailed route (so its figures repeat only at those counts), then fill,
the final stage and the GDS, and the sign-off command's ir and rtl checks
alone (``--only ir,rtl -j 4``). It is not a complete run. Each fix answers a
miss of S2 (``runs/s2_complete_signoff.rst``, section 3).

1 Fixes
-------

==================================  ==========================================  ==================================
fix                                 where                                       miss of S2
==================================  ==========================================  ==================================
register arrays to flops before     ``flow/synth/canonicalize.tcl`` through     rtl: registers paired with the
the memory pass                     SYNTH_CANONICALIZE_TCL                      wrong words
macro grid without M6 straps and    ``flow/stages/2_4_pdn.tcl``                 ir: 13.44% and 11.27%
M6-M7 vias
fanout cap of 24 in the repair      ``3_4_resize.tcl``, ``4_1_cts.tcl``         electrical: chained high-fanout
after placement and after gating                                                nets
setup from scan_en cut during       ``repair_hold_guarded`` in ``setup.tcl``    slack: the hold cell on cpl_ready
hold repair; a setup pass after
the tree's hold repair
registers on upper tree nets        ``4_1_cts.tcl``, after the delay stages     clocks: message_select[1]
moved to the nearest leaf
==================================  ==========================================  ==================================

2 Figures
---------

Synthesis: 71,550 standard cells against 73,109 in S2 (buffers and
inverters 11,767 against 13,038), 19,136 flops in both. In a Yosys trial of
the synthesis steps, 597 flop names were missing from the RTL as the rtl
check reads it without the hook, and 1 with it (u_ingress.request_class,
which synthesis merges in both). The rtl check itself has not yet run on a
netlist of the hook.

Grid: 34 full-height M7 straps a rail and 45 feed points, as before, so the
committed feed points stand.

Placement: the fanout cap split 1,056 nets with 2,133 buffers; 74,143
placed cells against 73,568, SLVT 6.8%, setup +1.6 ps after repair.

Clock tree (``cts_summary.txt``)::

                                          SS                TT                FF
   after the tree                    -335.6    -94.1     53.8    -78.2    256.0    -71.9
   after setup repair                 -89.1    -94.1    164.7    -78.2    260.9    -71.9
   after hold repair, legal            -8.5    -12.5    164.8     -3.3    246.0     -1.6
   Port registers: worst -43.6 ps (link_clk, SS), -33.3 ps (core_clk, SS)
   Clock pin slew at TT: worst 57.6 ps (limit 60)

S2's tree stage read -117.8 ps of setup at SS after hold repair, -44.8 ps
for the worst port register and 69.7 ps of clock pin slew. One register,
u_ingress.port_data[154], was moved from a level-3 net to a leaf.

Global route (``grt_summary.txt``), three variants of the stage:

=====  ====================================================  ==============  ==============  ==============
run    global-route repair                                   SS setup/hold   TT setup/hold   FF setup/hold
=====  ====================================================  ==============  ==============  ==============
S2     flow of 6a6c7cf                                       -108.2 / 10.9   107.4 / 12.7    213.1 / 7.8
N1a    fanout cap 24, 30% slew margin, setup pass after      -74.6 / -59.4   136.4 / -51.9   221.2 / -53.0
       the hold repair
N1b    as N1a without the setup pass                         -77.5 / -46.9   146.9 / -40.4   230.5 / -42.8
N1c    no fanout cap or slew margin at this stage, no        -22.5 / 10.0    157.6 / 13.2    240.4 / 8.3
       setup pass (committed)
=====  ====================================================  ==============  ==============  ==============

In N1a the hold repair ended at +10 ps inside the incremental session, and
the reroute at its end left -59 ps on SRAM read paths (bank 5 and bank 2
read_data registers). The repair_design of N1a and N1b inserted 533 buffers
in 281 nets; without the cap and margin at this stage the reroute kept hold.
Why those buffers cost hold after the reroute was not analysed. N1c has 2
pins over the slew limit in the global-route estimate (320.4 ps at most),
and 77,767 placed cells against 76,836.

Detailed route took 4,725 s and ended with 0 violations. The final stage's
extracted timing (``final_summary.txt``), against S2's flow::

                                          SS                TT                FF
   N1 final, extracted                -79.0     -1.1    167.7      2.9    225.9     -8.0
   S2 final, extracted               -106.3    -27.1    102.2     -6.3    206.7     -4.7

The worst setup path at SS now runs from u_epoch_tracker.g_stream[6].count_q[0]
into a clock gate copy's enable (-79.0 ps), then u_combiner.write_valid into
flush_payload (-71.7 ps): setup read 56 ps worse routed than at global route.
The worst slew in the flow's extraction is 377 ps (_069919_/D), against 579 ps
in S2's flow; 161 report lines are over the limit.

The sign-off command on N1's final database (``--only ir,rtl``)::

   ir   drop/VDD pass 2.031 % (at most 3), 14.2 mV at sram_clock_tap_16
   ir   drop/VSS pass 1.9774 % (at most 3), 13.8 mV at sram_clock_tap_16
   rtl  registers pass 19208 of 19218 registers' next states proved equal to the RTL
   rtl  random pass 0 differences from the RTL in 64 random runs of 20000 cycles

Both failed only on their pending rows, which have since been removed; 10
compare points rest on random cycles (a note of the check).

The command's parasitics, slack, clocks and electrical groups were then run
on the same database (``--only parasitics,slack,clocks,electrical -j 2``,
2,400 s, most of it in clocks)::

   slack       fail setup/func/SS: -0.04297 ns (at least 0),
               u_epoch_tracker.g_stream[6].count_q[0]$_SDFF_PP0_/QN to
               u_epoch_tracker.g_stream[5].g_entry_gate[4].u_last_gate.u_icg_clone3/ENA;
               554 of 42107 endpoints miss, by 7.071 ns in all
   clocks      fail port_skew/func/SS/core_clk: 0.067932 ns (at most 0.05),
               u_payload_log.g_bank[6].u_bank.buffer_data[86]$_DFF_P_/CLK at 0.6347,
               mean 0.5668; 12 of 419 port registers over
   clocks      fail slew/func/TT: 66.442 ps (at most 60),
               u_epoch_tracker.g_stream[2].head_last[10]$_SDFFE_PN0P_/CLK; 61 of 19137 pins over
   electrical  fail slew/func/SS: 80 pins over; worst
               u_replay_scheduler.g_context[2].u_timer_gate.u_icg/SE 0.3622 ns (at most 0.32)

Every hold item passed (worst 0.2 ps), and port skew passed at TT (49.8 ps)
and FF (39.8 ps) and on link_clk. The command's extraction reads setup at SS
36 ps better than the flow's (-43.0 against -79.0 ps), on the same worst
path. The table compares N1 with S2 as the command judged them.

=========================================  ======================  ======================
item                                       S2                      N1
=========================================  ======================  ======================
setup at SS (worst, endpoints)             -89.2 ps, 95            -43.0 ps, 554
hold, worst over corners                   -7.8 ps                 +0.2 ps
slew over the limit at SS                  311 pins, 0.507 ns      80 pins, 0.362 ns
port registers over 50 ps at SS            1 of 419 (54.6 ps)      12 of 419 (67.9 ps)
clock pin slew at TT                       83.5 ps, 40 pins        66.4 ps, 61 pins
=========================================  ======================  ======================

3 Open
------

- drc, lvs and the rest were not judged on N1; the grid's DRC over the
  macros is not known.
- Setup at SS is -79 ps routed; the enable paths of the clock gate copies
  and the combiner's flush paths need work, by ECO or in the tree stage.
- An ECO stage on the routed database (repair_design and repair_timing on
  the extracted parasitics, then incremental routing) is the next step. A
  trial of its repair half on a copy of R17's final database took the slew
  misses from 1,104 to 123 over all corners, with parasitics estimated for
  the new nets only; its routing half has not been run.
