.. ===========================================================================
.. x1_row_detours.rst : clock nets around the macro rows at global route
.. ===========================================================================

X1 Clock nets around the macro rows
===================================

X1 is ``make -j3 signoff THREADS=12 FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
on a clean work tree of commit cc6187d, the first run of the tree stage of
record Q3 (branch copies, leaf buffers, branches balanced to one level, the
SRAM gates behind a branch clocked through a copy of the branch gate).
``build/`` was a link to an empty cache folder. It started at 00:26 UTC and
was stopped by hand at 01:34 UTC in detailed route, after global route had
read -187.9 ps of setup at SS. The cause was found on X1's own databases and
is fixed in commit 3b803f1, which run X2 takes.

1 Run times
-----------

=================  ========  ===============================================
stage              seconds   note
=================  ========  ===============================================
placement stages   430       78,992 cells, as W2
clock tree         1,019     83,585 cells, 1,836 hold buffers (W2: 6,281 s)
global route       1,984     85,765 cells, 2,066 hold cells
=================  ========  ===============================================

The tree stage took 17 minutes, against 1 h 45 min in W2, since the delay
stages are counted from one measured stage (record Q3).

2 The tree stage
----------------

The stage's report (``reports/cts_summary.txt``) gives, at the tree stage and
under the placement estimate:

=========================================  ========================
figure                                     X1
=========================================  ========================
core_clk mean and spread, SS               618.9 / 142.3 ps
link_clk mean and spread, SS               516.2 / 36.7 ps
port registers over 50 ps, SS / TT / FF    0 / 0 / 0 (worst +40.5 ps at SS)
clock pins over 60 ps at TT                7, worst 60.5 ps
SRAM clock lead, SS (target 85 ps)         36.5 to 119.5 ps
branch gates and copies                    34 and 86
=========================================  ========================

These equal trial Q6's on W2's placement. Worst slack in ps, setup and hold:

===============================  ===============  ===============  ===============
step                             SS               TT               FF
===============================  ===============  ===============  ===============
after the tree                   -321.7 / -110.2  +20.2 / -90.7    +219.5 / -87.1
tree stage, after repair         -0.6 / -2.4      +166.6 / -5.3    +221.3 / -3.8
after global route               -206.1 / -168.2  +128.9 / -170.6  +201.3 / -167.5
global route, after repair       -187.9 / -27.3   +104.0 / -8.0    +169.1 / -6.4
===============================  ===============  ===============  ===============

Setup repair at global route reached -71.8 ps (RSZ-0062 with 334
endpoints left), and hold repair, which found 1,957 endpoints and took
1,205 s, put 2,066 hold cells in and left setup at -187.9 ps. The worst path
after repair runs from the combiner's write data into bank 6's SRAM through
two hold cells of 173 and 231 ps::

    648.2 ^ u_combiner.write_data[128]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    172.6  989.1 v hold23032/Y (HB4xp67_ASAP7_75t_R)
    230.8 1270.5 ^ hold23812/Y (HB4xp67_ASAP7_75t_R)
      8.6 1646.8 ^ u_payload_log.g_bank[6].u_bank.u_sram_hi.u_macro/wd_in[0] (fakeram_256x128)
    -187.9   slack (VIOLATED)

The write data also feed the write buffers of every bank, whose clocks came
about 150 ps later than the combiner's at global route (section 3), so the
hold cells stand on the part of the net that the SRAM path shares.

3 Cause: two clock nets around the macros
-----------------------------------------

``flow/scripts/estimate_gap.tcl`` reads one database under the placement
estimate and then under global routes, with the global-route stage's layer
adjustments and wire values, and compares the wire delay of every clock net
at SS. On X1's ``4_1_cts.odb``::

    Setup at SS, func mode
      estimate                     endpoints worst (ps)
      placement                           1       -0.6
      global routes                    3130     -206.1

    Clock nets: 2592, mean change of wire delay +1.2 ps, 5 over +20 ps
        change   placed   routed    driver  net
         +78.8     29.5    108.3      -5.3  clknet_2_2_0_net126
         +52.0      6.9     58.9    +104.6  clknet_leaf_29_net126
         +25.9     17.8     43.8      -6.8  clknet_leaf_25_net126
         +21.1      6.3     27.4    +174.5  clknet_1_1__leaf_u_payload_log.g_bank\[6\].u_bank.branch_clk
         +20.3      3.8     24.0    +111.2  u_payload_log.g_bank\[7\].u_bank.branch_clk_part1

The clock nets agree on the whole (+1.2 ps on average), but two nets of the
core_clk trunk do not. ``clknet_leaf_29_net126`` joins bank 6's branch gate
at (174.4, 60.2) um, a delay stage of bank 7's branch at (244.5, 59.9) um and
a dummy load of the tree builder at (201.6, 61.6) um. All three lie in the
south macro row (y 1.1 to 85.1 um), in the channels beside the macros'
pins, because the stage placed each branch gate at the centre of its loads.
The net spans 70 um across two macros, where M6 is the only horizontal
layer, and global route took it 243 um around them. Its parent
``clknet_2_2_0_net126``, with nine leaf buffers from y 61 to 172 um, was
routed 315 um. Together they clock the branches of banks 6 and 7, and every
register below them, about 105 ps later than the tree stage had balanced
them (the driver column gives each net's own shift). Setup and hold across
those branches then missed by up to 206 and 168 ps, which the tree stage's
repair, working on the placement estimate, could not see.

4 Fix
-----

Commit 3b803f1 keeps the branch gates, their copies and the SRAM clock taps
out of the macro rows: a point on a macro or in a channel of at most 20 um
between two macros of a row moves to the row's edge that faces the core's
centre, 2 um from it (``macro_channel_width``, ``macro_row_margin``). A gate
there reaches its channel by a vertical wire, and the trunk above it runs in
the central strip. The delay stages in front of a branch gate stand at the
gate. The stage reports the tree cells left in the rows; on X1's placement
a trial of the stage at 3 threads, stopped after the tree builder, gave::

    Tree buffers and branch gates in the macro rows: 146 of 827

The 146 are the tree builder's buffers below the branch gates of the banks,
whose gates and registers sit in the channels. Run X2 is the complete run of
commit 3b803f1.

5 Open
------

- X1 has no routed database and no sign-off verdict.
- The tree builder's own buffers may still sit in the channels. Where a
  trunk net has to cross a macro, ``estimate_gap.tcl`` shows it.
- Hold cells on the part of a net that a setup-critical path shares: the
  combiner's write data feed eight banks.
