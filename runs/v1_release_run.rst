.. ===========================================================================
.. v1_release_run.rst : release 1.0, make signoff from a clean checkout
.. ===========================================================================

V1 Release 1.0 from a clean checkout
====================================

V1 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on a clean work tree of commit 397ff4c, beside the project's other folders,
with ``build/`` a link to an empty cache folder and an empty HOME. It rebuilt
the technology, synthesis and every flow stage to GDS, wrote the hand-off
views, and ran ``signoff run signoff/cholet_rtb.toml --record`` over both
modes at SS, TT and FF on the extracted parasitics. It wrote
``runs/signoff.csv``. ``signoff run signoff/cholet_rtb.toml --release`` then
ran on the same work tree and build (section 4).

The verdict line::

   SIGNOFF FAIL cholet_rtb (not signed off): 24 passed; failed: crossings;
   open: slack, clocks, electrical, rebuilt; not applicable: frozen,
   antenna, levels, faults, record

The design is not signed off. crossings failed outside the pending list, so
the verdict is FAIL and not OPEN.

1 Run times
-----------

Started 03:57:50 UTC; GDS at 05:59; the command's verdict at 06:59, 3 h 01
min in all. The command's exit status 1 stopped the ``signoff`` recipe
before the own checks, which a separate script then ran with the same loop
on the same build, from 07:03 to 07:35 (section 3). The recipe now runs them whatever the verdict
(commit ac637e0).

================  ========  ===================================================
stage             seconds   note
================  ========  ===================================================
synthesis         274       75,747 cells
floorplan, pins   44        frozen outline, 52.4% at the floorplan
placement         555       scan swap, global placement, repair, chains
clock tree        810
global route      1,484     with repair and hold repair
detailed route    3,967     peak 30.6 GB at 12 threads, 0 violations
fill, final, GDS  306       extraction
views             1,076     sum of the LEF, model and SDC sessions, run three
                            at a time
sign-off command  2,950     from 06:10 to 06:59; the longest checks: routing
                            2,975 s, ir 2,254 s, clocks 2,088 s, at -j 12
================  ========  ===================================================

2 Results
---------

===========  ======  ==============================================================
check        result  figure or cause
===========  ======  ==============================================================
lock         pass    the limits equal the locked copies
design       pass    14 of 14, 12 bench runs
bench        pass    12 runs; throughput 100% (four streams 100%), replay latency 9 cycles
coverage     pass    lines 99.23% (1,419 of 1,430), branches 98.04% (499 of 509)
mutants      pass    30 of 30; 20 of 20 in control logic
size         pass    69,902 cells, buffers and ties aside; 75,747 synthesized
structure    pass    7 of 7
crossings    fail    the entry for u_egress_fifo.read_pointer[4] matched nothing
equiv        pass    19,228 of 19,228 registers equal to the synthesized netlist
gatesim      pass    24 of 24, synthesized and final netlists
rtl          pass    19,280 of 19,290 registers proved equal to the RTL, 10 on random cycles
placement    pass    legal, taps within 12.42 µm
macros       pass    11 of 11
grid         pass    7 of 7
routing      pass    1,068,658 µm of signal wire, 0 violations, nothing above M7
power        pass    93.03 mW on the workload at TT (clock 6.66 mW, macros 67.47 mW)
ir           pass    VDD 2.19% (15.3 mV), VSS 2.22% (15.5 mV), limit 3%
drc, lvs     pass    0 violations beyond the stock markers; 0 shorts, 0 opens
corners      pass    11 of 11
parasitics   pass    3 of 3
slack        open    setup at SS -64.4 ps (208 endpoints, TNS -2.32 ns); hold -22.2 ps
                     at TT and -40.4 ps at FF (5 endpoints)
clocks       open    port registers 152.4 ps off the core_clk mean at SS (17 of 419),
                     65.0 ps off the link_clk mean (27 of 276); clock pin slew 88.8 ps
                     at TT on 56 pins
electrical   open    slew over the limit on 59 pins at SS, worst 0.441 ns
sdc          pass    23 of 23, with constrained 19 of 19 and exceptions 3 of 3
rebuilt      open    the committed views were N1's (feed points equal)
goals        pass    throughput, replay latency, die area 73,071 µm²
===========  ======  ==============================================================

The command's lines of the open and failed checks::

   fail synchroniser/u_egress_fifo.read_pointer[4]: u_egress_fifo.read_pointer[4]:
        matches no crossing that an earlier entry has not taken
   fail setup/func/SS: -0.06443 ns (at least 0), u_payload_log.g_bank[3].u_bank.read_valid$_SDFF_PN0_/QN
        to u_payload_log.read_data[122]$_DFF_P_/D; 208 of 42100 endpoints miss, by 2.315 ns in all
   fail hold/func/FF: -0.04043 ns (at least 0), u_epoch_tracker.g_stream[7].open_first_flit[9]$_DFFE_PP_/QN
        to u_epoch_tracker.g_stream[7].far_q$_SDFF_PP0_/D; 5 of 42084 endpoints miss, by 0.1597 ns in all
   fail port_skew/func/SS/core_clk: 0.15243 ns (at most 0.05), u_payload_log.g_bank[7].u_bank.buffer_hit_q$_DFF_P_/CLK
        at 0.7325, mean 0.58; 17 of 419 port registers over
   fail port_skew/func/SS/link_clk: 0.065 ns (at most 0.05), u_egress_fifo.read_gray[3]$_SDFFE_PN0P_/CLK
        at 0.5125, mean 0.4475; 27 of 276 port registers over
   fail slew/func/TT: 88.791 ps (at most 60), u_payload_log.g_bank[7].u_bank.buffer_hit_q$_DFF_P_/CLK;
        56 of 19209 pins over
   fail slew/func/SS: 59 pins over; worst u_payload_log.read_data[195]$_DFF_P_/D 0.4409 ns (at most 0.32)

3 Causes
--------

Crossings. Synthesis of the RTL of 397ff4c keeps ``read_gray[4]`` and not
the equal ``read_pointer[4]``, which the netlists of S2 and N1 kept. The
entry written for those netlists then names a register that is not there.
The entry is removed (commit 708be33), and ``--only crossings`` with the
configuration of main passes on V1's database (6 of 6).

Slack. The tree stage ended at SS setup -2.4 ps and hold -9.1 ps after its
repair. Global route read -284.4 ps and -93.6 ps before its repair and
-135.0 and -61.9 ps (FF) after it. Hold repair stopped at
``u_epoch_tracker.g_stream[7].far_q`` (RSZ-0064), whose setup at SS also
failed. The largest piece of the drop is in the ungated registers' clock
tree: ``clkbuf_leaf_65_net126_regs``, which drives 7 registers and the
tree's dummy load ``clkload41`` (INVx5) within 30 µm, read 171.5 ps at
global route, so the bank 7 registers on it launch 280 ps after their
capture gate. Global route in V1 uses the wire capacitance fitted to N1's
extraction (record C1). On N1's own tree the same estimate read -106.3 ps
before repair, so the difference comes from V1's tree and netlist, not from
the estimate alone; the leaf's route was not analysed further. The flow's
own extraction starts its report at ``message_candidate`` into
``snap_before`` through a NOR2x1 of 372 ps on a long net, which the ECO
stage's repair would resize.

Clocks. The same leaf makes ``buffer_hit_q`` the latest port register
(152 ps) and the slowest clock pin (88.8 ps at TT). The port-register
balancing of run K1 was not in V1, which started before K1 finished.

Electrical. The last slew misses are left for the ECO stage on the
extracted route, which is outside the chain to GDS (records E1 and E2).

Rebuilt. The committed views were written from N1. V1's views are now
committed, and ``--only rebuilt`` with them passes on V1's build (5 of 5).

View check. The timing models counted each output's 10 fF load twice, and
their single clock-to-output arc, the latest, also stood for hold (record
H1). With both fixed, views rebuilt from V1's database pass the check.

The own checks ran after the command, on V1's build, with the loop of the
``signoff`` target. Their results are in the table below.

==================  ======  ===================================================
own check           result  figure
==================  ======  ===================================================
scan-shift          pass    a pattern through each of the 16 chains
reset-check         pass    no control output unknown after reset
power-check         fail    idle 23.03% of full load at TT (limit 15%); clock
                            network 82.8% of idle (5.59 of 6.76 mW)
layout-report       pass    SLVT 7.8% of 82,617 logic cells (limit 32%)
gds-layers          pass    no shape on M8, M9, V7, V8 or V9
view-check          fail    SS: setup of the in and eg interfaces 64.5 and
                            -37.2 ps abstract against 93.1 and -11.4 ps
                            flat (tolerance 20 ps); FF within 13.2 ps; 687
                            pins equal to the RTL ports, on their sides
each -selftest      pass    all six fail their bad inputs, as they must
==================  ======  ===================================================

4 Release bars
--------------

``signoff run signoff/cholet_rtb.toml --release -j 8`` on the same work
tree and build ran from 06:59 to 07:45 UTC and printed::

   SIGNOFF FAIL cholet_rtb (not signed off): 25 passed; failed: crossings,
   slack, clocks, electrical, rebuilt; not applicable: frozen, antenna,
   levels, faults

Under the release bars nothing may be open, so the pending rows count as
failures. The record check compared its 22 figures with the
``runs/signoff.csv`` that the recorded run had just written, and passed.
Release 1.0 is therefore released with these five checks failed and the
power and view checks of the project missed, and is not signed off.

5 Not run
---------

The ECO stage and the tree stage's port-register balancing (K1) were not in
V1. The release bars were not run again with the corrected crossing entry
and the committed views.
