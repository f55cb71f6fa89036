.. ===========================================================================
.. w2_gated_run.rst : first complete flow run of the gated RTL
.. ===========================================================================

W2 Gated RTL from a clean checkout
==================================

W2 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on a clean work tree of commit 2e99bc0, the first commit with the
two-level clock gating of specification 7.5 and a tree stage that runs
with branch gates. ``build/`` was a link to an empty cache folder and HOME
was empty. It started at 11:58:54 UTC, was stopped in detailed route and
was resumed from global route's database in the same folder (section 4).
It is the first routed database of the gated RTL, and its sign-off verdict
is SIGNOFF FAIL (section 5).

1 Run times
-----------

The tree stage took 1 h 45 min, against 810 s in V1, and global route
1 h, against 1,484 s. Most of the tree stage went to repair (709 s of
setup repair, 1,164 s of hold repair and 1,419 s of setup repair after it)
and to the delay stages, which estimated the parasitics of the whole block
once for each stage added (about 30 minutes).

================  ========  ===============================================
stage             seconds   note
================  ========  ===============================================
synthesis         358       19,233 flops, 339 clock gates (placement log)
floorplan, pins   82        frozen outline
placement         981       78,992 cells, 53.4%, +1.6 ps at SS after repair
clock tree        6,281     86,380 cells, 5,311 hold buffers
global route      3,611     with repair and hold repair
detailed route    see 4
================  ========  ===============================================

2 Timing at the tree stage and at global route
----------------------------------------------

The tree stage gave the same tree as run P1, with every figure that
record P1 gives. Worst slack in ps, setup and hold, at each corner:

===========================  ===============  ===============  ===============
step                         SS               TT               FF
===========================  ===============  ===============  ===============
after the tree               -366.8 / -213.7  +37.3 / -167.6   +185.8 / -140.1
tree stage, after repair     -52.5 / -78.2    +131.1 / -47.2   +203.9 / -31.8
after global route           -130.3 / -94.5   +63.9 / -77.6    +136.3 / -76.2
global route, after repair   -118.7 / +10.5   +86.2 / -6.7     +153.1 / -17.5
===========================  ===============  ===============  ===============

Setup repair at global route stayed near -118 ps, on
``u_replay_scheduler.start_record[0]`` and then the payload read data
(``u_payload_log.read_data[218]``). Its hold repair ran 970 passes and
left -17.5 ps at FF on ``u_epoch_tracker.snap_flit[7][8]``. These
figures use the global-route capacitance fitted to sign-off's extraction
(record E3), which read V1's worst path 16.6 ps pessimistic.

3 Idle power at the tree stage
------------------------------

``make power-check POWER_ODB=<W2>/4_1_cts.odb POWER_THREADS=2`` was run on
the tree stage's database with placement parasitics, the workload
simulated on that database's netlist (bench pass), at TT. The limit of 15%
is judged on the routed database only, and the budget at this stage is
13.4% (specification 7.5.8)::

    power (mW), TT                     internal  switching    leakage      total
    full load, standard cells            14.274     12.864      0.105     27.242
    full load, of which clock network      3.654      2.721      0.001      6.377
    idle, standard cells                  0.990      0.292      0.123      1.405
    idle, of which clock network          0.438      0.292      0.002      0.732
    clock network share                    23.4 %  full load, 52.1 % idle
    idle / full load                       5.16 %  (limit 15 %)
    power-check PASS

Against V1 (23.03% on the routed database, clock network 5.59 of 6.76 mW
idle), the idle clock network falls from 5.59 to 0.73 mW. With routing's
factor of about 1.12 the ratio would be about 5.8% routed, which is an
estimate and not a measurement.

4 Detailed route, resumed
------------------------

Detailed route started at 15:08. Its first pass ended with 49,158
violations after 36 min (peak 30.0 GB), the first optimization pass with
11,999 and the second with 10,663, about 25 min each::

    [INFO DRT-0199]   Number of violations = 49158.
    [INFO DRT-0199]   Number of violations = 11999.
    [INFO DRT-0199]   Number of violations = 10663.

The run was stopped by hand in the third optimization pass, which had
reached 3,021 violations at 80%. It was started again at 18:38 UTC with
the same command in the same work tree and build folder, so make went on
from global route's database. Detailed route then ran to the end with no
violation in 8,249 s (V1 3,967 s), and the final stage (392 s), the GDS
(35 s), the views and the sign-off command followed::

    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

5 Sign-off of the routed database
---------------------------------

The sign-off command gave::

    SIGNOFF FAIL cholet_rtb (not signed off): 23 passed; failed: equiv,
    rtl, rebuilt; open: slack, clocks, electrical; not applicable: frozen,
    antenna, levels, faults, record

The table gives the failed and open checks.

==============  ==============================================================
check           result
==============  ==============================================================
rtl, equiv      16 of 19,333 registers' next states differ from the RTL (16
                of 19,272 from the synthesized netlist), the gates of the 16
                payload SRAM macros, and the 16 macro clock pins behind them
rebuilt         the committed LEF and Liberty views are V1's and differ from
                the ones built from W2
slack           setup at SS -126.4 ps, 1,042 of 42,279 endpoints, TNS
                -25.92 ns, worst ``u_payload_log.g_bank[6].u_bank.read_valid``
                into ``u_payload_log.read_data[29]``; hold -10.9 ps at TT (6
                endpoints) and -22.7 ps at FF (127 endpoints, worst into
                ``u_epoch_tracker.snap_flit[7][8]``)
clocks          port registers up to 107.4 ps from the mean at SS (105 of
                419 over 50 ps), 83.7 ps at TT and 68.0 ps at FF, worst
                ``u_core_reset_sync.rst_out_n``; clock pin slew 173.7 ps at
                TT, 205 pins over 60 ps
electrical      slew over Liberty's limit on 137 pins at SS, 30 at TT and 25
                at FF, worst 0.473 ns at ``place15155/A`` (limit 0.32 ns)
==============  ==============================================================

The rtl and equiv misses are a fault of the tree stage. It fed each SRAM
gate from the tree of its branch only when it found the net above the
gate among the branch roots, and looked it up with a glob match. The bank
branches' names hold escaped brackets, so the payload macros' gates were
fed from the core_clk tree and were clocked while their branch gate was
closed. The bench and gate-level simulation passed, since the macros'
own enables hold them idle, but the netlist is not the RTL. The fix is in
record Q3. The bench, coverage, mutants (survivors 5, 10, 12 and 100, as
in record B3, since W2's commit predates record B4), crossings, gatesim,
lvs, drc, ir, grid, power, routing and the die-area goal passed. W2's
figures as the command wrote them with ``--record`` are setup -0.126357
ns, hold -0.022677 ns, 1.08408e+06 um of wire, 14,030.2 um2 of cell area
and 76,215 synthesized cells. They stay out of ``runs/signoff.csv``,
which holds release 1.0's run.

The own checks that ``make signoff`` runs after the command passed on
W2's final database: scan-shift (16 chains of up to 1,202 flops, 0
mismatches), reset-check, layout-report (SLVT 7.3% of 87,664 logic cells,
limit 32%), gds-layers, view-check and power-check. The view check built
the block through W2's LEF and timing models and read every interface
within 13.2 ps of flat timing at SS (ack_ input hold) and 9.7 ps at FF
(tolerance 20 ps), with 687 LEF pins equal to the RTL ports; it is the
first pass of the models as fixed in record H1. Each own check's
self-test failed on its bad input, as it must (six self-tests pass).
``make signoff`` ended with status 2, from the command's verdict. The power check is the first on a
routed database of the gated RTL, with the extracted parasitics, at TT::

    power (mW), TT                     internal  switching    leakage      total
    full load, standard cells            14.554     16.446      0.118     31.118
    full load, of which clock network      3.725      5.342      0.001      9.068
    idle, standard cells                  1.003      0.787      0.140      1.929
    idle, of which clock network          0.454      0.787      0.002      1.243
    clock network share                    29.1 %  full load, 64.4 % idle
    idle / full load                       6.20 %  (limit 15 %)
    power-check PASS

Routing took the ratio from 5.16% at the tree stage to 6.20%, a factor of
1.20 against the 1.12 that the budget assumed (specification 7.5.8). The
16 payload SRAM gates that were clocked from the ungated tree switch in
the idle window here as well, so a netlist with the fault fixed will read
somewhat differently.

The final stage's picture of W2's routed database, scaled by
``scripts/layout_picture.py``, is ``doc/images/routed_w2.png``. It shows
the floorplan of V1 with the same empty corners beside the macro rows
(record C1).

6 Open
------

- rtl and equiv fail on the 16 payload SRAM gates; the tree stage is fixed
  (record Q3) and has not been through a routed run since.
- Setup at SS -126.4 ps, hold at FF -22.7 ps, port-register skew 107.4 ps,
  clock pin slew 173.7 ps and 137 slew misses at SS, on W2's tree. The tree
  stage that followed (record Q3) changes the clock figures and was judged
  at global route only.
- Detailed route took 8,249 s, twice V1's, and the cause of its slow first
  passes is not known.
- The rebuilt check compares the committed views, which are release 1.0's,
  with W2's and fails. The views are left at release 1.0's until a run of
  the present flow is routed.
