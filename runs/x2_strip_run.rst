.. ===========================================================================
.. x2_strip_run.rst : complete run with the branch gates out of the macro rows
.. ===========================================================================

X2 Branch gates out of the macro rows
=====================================

X2 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on a clean work tree of commit 3b803f1, which keeps the branch gates, their
copies and the SRAM clock taps out of the macro rows (record X1).
``build/`` was a link to an empty cache folder. It started at 01:37 UTC
and ran to the end without a stop. Its sign-off verdict is SIGNOFF FAIL
(section 3), with setup at SS -59.8 ps, hold met within 0.6 ps, and rtl and
equiv passing on the gated RTL for the first time.

1 Run times
-----------

=================  ========  ===============================================
stage              seconds   note
=================  ========  ===============================================
placement stages   447       78,992 cells, as W2 and X1
clock tree         957       83,789 cells, 1,992 hold buffers
global route       970       84,320 cells, 403 hold cells
detailed route     3,276     0 violations (W2: 8,249 s)
final and GDS      241
sign-off command   2,991     -j 12
=================  ========  ===============================================

Detailed route took 55 minutes against 2 h 17 min in W2. Its first pass
left 48,322 violations, about as many as W2's, but the optimization passes
fell from 11,374 to 929 by the third, where W2 was still at 10,663 after
its second::

    [INFO DRT-0199]   Number of violations = 48322.
    [INFO DRT-0199]   Number of violations = 11374.
    [INFO DRT-0199]   Number of violations = 9941.
    [INFO DRT-0199]   Number of violations = 929.
    [INFO DRT-0199]   Number of violations = 129.
    [INFO DRT-0199]   Number of violations = 0.

The only change in the flow since W2's tree stage of record Q3 is where the
branch gates, their copies and the SRAM taps stand. The run does not show
which nets the router found hard in W2.

2 The tree stage and global route
---------------------------------

The stage's report gives, under the placement estimate:

=========================================  ==================  ==================
figure                                     X1                  X2
=========================================  ==================  ==================
core_clk mean and spread, SS               618.9 / 142.3 ps    615.3 / 142.4 ps
link_clk mean and spread, SS               516.2 / 36.7 ps     516.2 / 36.7 ps
port registers over 50 ps, SS / TT / FF    0 / 0 / 0           0 / 0 / 0
clock pins over 60 ps at TT                7, worst 60.5 ps    11, worst 76.4 ps
SRAM clock lead, SS (target 85 ps)         36.5 to 119.5 ps    54.6 to 109.8 ps
tree cells in the macro rows               .                   206 of 1,319
=========================================  ==================  ==================

The slowest clock pins are the SRAM gates' branch copies at the rows' outer
ends, which the taps now reach from the rows' edges over about 85 um (trial X3
below moved each tap into its channel). Worst slack in ps,
setup and hold:

===============================  ===============  ===============  ===============
step                             SS               TT               FF
===============================  ===============  ===============  ===============
X1, tree stage after repair      -0.6 / -2.4      +166.6 / -5.3    +221.3 / -3.8
X2, tree stage after repair      +0.8 / -4.3      +164.8 / -3.6    +220.5 / -6.3
X1, after global route           -206.1 / -168.2  +128.9 / -170.6  +201.3 / -167.5
X2, after global route           -137.6 / -23.1   +125.1 / -36.3   +201.9 / -46.2
X1, global route after repair    -187.9 / -27.3   +104.0 / -8.0    +169.1 / -6.4
X2, global route after repair    -43.9 / +9.8     +143.6 / +11.6   +204.4 / -9.0
X2, final stage, extracted       -59.8 / -0.6     +138.9 / +2.4    +200.7 / +3.6
===============================  ===============  ===============  ===============

``flow/scripts/estimate_gap.tcl`` on X2's ``4_1_cts.odb`` gives 0 failing
endpoints under the placement estimate and 1,696 under global routes (X1:
1 and 3,130), and no clock net whose wire delay grows by more than 25.3 ps
(X1: 78.8 ps). Hold repair at global route found 376 endpoints against
X1's 1,957. The worst path at global route after repair is a clock gate's
enable, ``u_epoch_tracker.g_stream[6].count_q[1]`` into
``u_combiner.g_slot[5].u_control_gate``: 20 levels of logic after a
register clocked 222 ps after the gate (-43.9 ps).

3 Sign-off
----------

The sign-off command gave::

    SIGNOFF FAIL cholet_rtb (not signed off): 25 passed; failed: rebuilt;
    open: slack, clocks, electrical; not applicable: frozen, antenna,
    levels, faults, record

==============  ==============================================================
check           result
==============  ==============================================================
rtl, equiv      pass: every register's next state equals the RTL's (10 of
                60,703 compare points on 20,000 random cycles), and the SRAM
                gates behind their branch copies are proved with the rest
rebuilt         fail: the committed LEF and Liberty views are release 1.0's
                and differ from X2's (2,949 entries of the SS model)
slack           setup at SS -59.8 ps, 615 of 42,363 endpoints, TNS -10.2 ns,
                worst ``u_replay_scheduler.g_context[7].failed_q`` into
                ``timer[4]``; hold -0.6 ps at SS on one endpoint (bank 2's
                SRAM read data into ``read_data[176]``), met at TT and FF
clocks          port registers: 2 of 419 over 50 ps at SS (63.2 ps,
                ``u_payload_log.g_bank[6].u_bank.read_data[126]``), 1 at TT
                (50.9 ps), none at FF, and link_clk within the limit; clock
                pin slew 112.0 ps at TT, 129 of 19,244 pins over 60 ps,
                worst ``u_payload_log.g_bank[7].u_bank.read_data[187]``
electrical      slew over Liberty's limit on 99 pins at SS (worst 0.410 ns at
                ``u_payload_log.read_data[106]/D``), 4 at TT and 4 at FF
==============  ==============================================================

Bench, coverage, mutants (survivors 10 and 12, as in record B4),
crossings, gatesim, lvs, drc, grid, ir, power, routing, the constraint
checks and the die-area goal passed. The ir check read 1.95% on VDD and
2.07% on VSS (record ``ir_report_x2.rst``). The command wrote with
``--record``: setup -0.059777 ns, hold -0.000579 ns, 1.07301e+06 um of wire,
13,772.9 um2 of cell area, 76,215 synthesized cells and 95.1 mW at the
workload, macros included.

The worst setup path runs between two copies of the same branch gate,
``u_replay_scheduler.u_branch_s2``. The launching copy (part 5) sits behind
one delay stage and a leaf buffer whose input wire took 102.5 ps, the
capturing copy (part 1) behind four delay stages, and the launch clock
arrives 104.9 ps after the capture clock::

    647.9 ^ u_replay_scheduler.g_context[7].failed_q$_SDFFE_PN0P_/CLK
   1559.8 ^ u_replay_scheduler.g_context[7].timer[4]$_SDFF_PN0_/D
   1543.0 ^ u_replay_scheduler.g_context[7].timer[4]$_SDFF_PN0_/CLK
    -59.8   slack (VIOLATED)

The tree stage balanced the parts under the placement estimate, and
routing moved them apart again.

4 Own checks
------------

The own checks that ``make signoff`` runs after the command passed on X2's
final database: scan-shift (16 chains of 1,202 flops, chain 0 of 1,203 with its lockup latch, 0 mismatches),
reset-check, power-check, layout-report (SLVT 7.0% of 84,320 logic cells,
limit 32%), gds-layers (no shape on M8, M9, V7, V8 or V9) and view-check.
The view check built the block through X2's LEF and timing models and read
every interface within 15.7 ps of flat timing at SS (ack_ input hold) and
4.0 ps at FF (tolerance 20 ps), with 687 LEF pins equal to the RTL ports.
Each own check's self-test failed on its bad input, as it must (six
self-tests pass). ``make signoff`` ended with status 2, from the command's
verdict. The sign-off command ended at 04:16 UTC and the own checks at
04:49, 3 h 12 min after the start.

The power check, with the extracted parasitics at TT::

    power (mW), TT                     internal  switching    leakage      total
    full load, standard cells            16.425     16.257      0.112     32.795
    full load, of which clock network      5.760      5.296      0.002     11.057
    idle, standard cells                  1.934      1.310      0.132      3.377
    idle, of which clock network          1.388      1.310      0.003      2.701
    clock network share                    33.7 %  full load, 80.0 % idle
    idle / full load                      10.30 %  (limit 15 %)
    power-check PASS

Against W2 (6.20%, idle clock network 1.243 mW), the idle clock network
grew to 2.70 mW. The delay stages in front of the branch gates and the
branch copies switch with no traffic, as trial Q4 measured at the tree
stage (8.91%). The limit is met with 4.7 points to spare; feeding each
branch copy from a trunk net of suitable arrival, in place of the delay
stages, would take most of the growth back.

X2's LEF and Liberty views are committed in ``views/``, and X2's picture of
the routed database in ``doc/images/routed_x2.png``.

5 Trial X3: taps in the channels
--------------------------------

Commit 640db1d places an SRAM clock tap whose gate lies in a macro row's
channel at the gate's x and halfway between the row's edge and the gate, so
that both of its wires run vertically in the channel. Trial X3 ran the tree
stage of that commit on X2's ``3_6_scan_chains.odb`` at 3 threads, and then
``estimate_gap.tcl`` on its database:

=========================================  ==================  ==================
figure                                     X2                  X3
=========================================  ==================  ==================
clock pins over 60 ps at TT (tree stage)   11, worst 76.4 ps   7, worst 60.6 ps
SRAM clock lead, SS (target 85 ps)         54.6 to 109.8 ps    53.7 to 113.5 ps
setup at SS under global routes            -137.6 ps, 1,696    -94.5 ps, 1,604
tree stage, SS setup / FF hold            +0.8 / -6.3 ps      -1.9 / +0.3 ps
=========================================  ==================  ==================

The figures under global routes are before the global-route stage's repair.
X3's worst path there is a high-fanout control register
(``u_replay_scheduler.message_candidate``) through six placement buffers
and a hold cell into ``u_epoch_tracker.snap_length[7][0]``.

Run X4 was ``make -j3 signoff THREADS=12 FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` from a clean checkout of 640db1d, started at 03:16
UTC beside X2's sign-off. Its tree stage repeated X3's figures exactly, at
12 threads where X3 ran at 3. At global route it read:

===============================  ===============  ===============  ===============
step                             SS               TT               FF
===============================  ===============  ===============  ===============
X2, after global route           -137.6 / -23.1   +125.1 / -36.3   +201.9 / -46.2
X4, after global route           -94.5 / -47.4    +137.8 / -47.7   +199.8 / -48.9
X2, global route after repair    -43.9 / +9.8     +143.6 / +11.6   +204.4 / -9.0
X4, global route after repair    -79.3 / -8.2     +113.4 / -20.6   +199.8 / -38.5
===============================  ===============  ===============  ===============

Hold repair in X4 ended within its 10 ps margin before the incremental
route, which then left -38.5 ps at FF from
``u_epoch_tracker.g_stream[3].g_entry_gate[3].entry_last[3]`` into bank 3's
``read_data[190]`` and on bank 3's write buffer into its read data. The
change cuts the tree stage's clock slew on the SRAM gates, but X2's routed
slew misses lie behind leaf gate copies (section 6), so it was taken back
(commit 5b794cb), and X4 was stopped in the second pass of detailed route
at 05:05 UTC, when the continuous-integration run needed its cores. The
flow of HEAD is X2's.

6 Open
------

- Setup at SS: the branch parts of one region are balanced at the tree
  stage only. Balancing them again on global routes, before repair, would
  take the clock skew between parts out of the worst paths; the enable of
  the combiner's slot gates is 20 levels deep and needs the RTL change of
  specification 7.5.7 (registered one cycle ahead).
- Clock pin slew: 129 pins over 60 ps routed, against 11 at the tree stage.
  ``make clock-report`` on X2's final database (the flow's extraction)
  reads the same 129 pins and 112.0 ps, and puts every one of them on a net
  driven by a leaf gate copy (ICGx5) with 16 to 24 clock pins over about
  20 x 20 um: bank 7's and bank 6's read gate copies (112.0 and 85.8 ps),
  the epoch tracker's entry gates (``g_entry_gate[*].first_clk``, 60.2 to
  74.2 ps) and stream 2's state gate copy 4 (65.6 ps). The placement
  estimate read these pins under 60 ps; smaller leaf clusters
  (``gate_cluster_size`` 24 now) are the next step.
- Electrical: 99 slew misses at SS; the ECO stage is not in the chain.
- The committed views are release 1.0's.
