.. ===========================================================================
.. c1_estimate_and_spread.rst : global-route estimate against extraction
.. ===========================================================================

N1d Global-route estimate against extraction
============================================

N1 read -22.5 ps of setup at SS at the end of global route and -79.0 ps in
the final stage's extraction, 56.5 ps worse. This record finds the cause on
N1's own databases, corrects the estimate in the global-route stage and
judges the correction by rerunning that stage alone (run N1d). It also
answers two questions on N1's layout: hold cells on the shared branch of a
port input, and the spread of the placement. Nothing was routed in detail.

1 Method
--------

Both sides were read with the flow's three corners in one session and
``read_constraints 0``:

- estimate: N1's ``5_1_grt.odb`` with ``set_routing_and_rc`` and
  ``estimate_parasitics -global_routing`` (the stored routes), which gives
  back the stage's -22.5 ps exactly;
- extraction: N1's ``6_final.odb`` with ``6_final.spef`` read by
  ``read_spef -corner`` for each corner, which gives back -79.0 ps.

The netlists are the same (77,767 placed cells). The worst 20 SS setup paths
of the extraction were traced pin by pin in both sessions. The estimate was
also written as SPEF, and every net's total resistance and capacitance
(ground plus coupling) was compared with the extracted SPEF. Per-layer
values of the extraction come from a least-squares fit of each routed net's
R and C against its length on each layer and its via count on each cut
layer, taken from ``6_final.def`` (80,191 nets, R fitted within 0.2 %).

2 Cause
-------

The worst 20 paths lose 67.6 ps on average from estimate to extraction:

=============================  ==============  ==============
part of the path               delay change    slack change
=============================  ==============  ==============
data path                      +54.5 ps        -54.5 ps
launch clock latency           +13.1 ps        -13.1 ps
capture clock latency          +1.9 ps         +1.9 ps
setup time at the endpoint     +2.7 ps         -2.7 ps
clock reconvergence credit     +0.6 ps         +0.6 ps
=============================  ==============  ==============

The data path takes most of it. On the 103 nets of those paths the
estimate's capacitance is 15 % low (425 fF against 501 fF), while its
resistance is 2 % high and its length is not short. The largest single
steps are the drivers of long nets: _066564_ +22.8 ps (12.8 to 16.9 fF),
_116000_ +26.4 ps (15.9 to 22.8 fF), place12144 +13.6 ps (24.0 to 31.2 fF).

Over all nets the estimate's capacitance equals the platform's per-layer
values times the routed length on each layer (ratio 1.00 on nets over 30 um),
so the shortfall is not in the lengths or the layers that global routing
gives. The extraction is 11 % higher than those values on nets of
30 to 100 um and 14 % on longer ones. The platform's per-layer capacitance is
low against the extraction, most on M4, M6 and M7. On M6 and M7 the
signal wires run beside the power straps (M6 every 5.4 um, M7 every 10 um),
which probably accounts for part of it:

=====  ===========  ===========  =========  ============  ============  =========
layer  R estimate   R extracted  ratio      C estimate    C extracted   ratio
       (ohm/um)     (ohm/um)                (fF/um)       (fF/um)
=====  ===========  ===========  =========  ============  ============  =========
M2     46.2         29.7         1.56       0.185         0.195         0.95
M3     36.3         31.3         1.16       0.154         0.163         0.94
M4     20.3         18.0         1.13       0.189         0.222         0.85
M5     19.3         19.0         1.02       0.172         0.186         0.92
M6     11.9         11.9         1.00       0.176         0.202         0.87
M7     12.5         12.5         1.00       0.147         0.187         0.79
=====  ===========  ===========  =========  ============  ============  =========

The extracted C is the fit over nets longer than 30 um (7,551 nets); the
fit over all nets gives lower values (M4 0.204, M6 0.191 fF/um). On nets of
2 to 10 um the estimate already reads 7 % over the platform's values times
the routed length, and the extraction 5 % over. Via resistance is
not the cause: the extraction's V1 to V3 read 17.5 to 17.7 ohm a cut against
the platform's 17.2, V4 and V5 12.2 against 11.8, and V6 8.6 against 8.2.
Detours are not the cause either: the routed length of the 103 path nets is
2,441 um against 2,804 um in global routing's report (seven clock gate enable
nets are left out of both sums, as the comparison script did not match
their names between the files).

The clock part (+13 ps at the launch) was not traced to its nets. Over
all 594 clock nets the estimate's capacitance matches the extraction (ratio
1.005), since they run mostly on M4 to M6 with global-route lengths 14 %
over the routed ones, and their resistance reads 17 % high. About 6 ps of
it is the core_clk port's own delay.

3 Correction
------------

``flow/stages/settings_route.tcl`` now holds the extraction's per-layer
capacitance of nets over 30 um for the global-route estimate
(``route_layer_rc``), and ``5_1_grt.tcl`` sets it with ``set_layer_rc``
after ``set_routing_and_rc``. The resistance stays the platform's. It must
be given with the capacitance. In a first trial with
``set_layer_rc -capacitance`` alone, paths read up to 47 ps faster despite
the higher capacitance and SS hold fell to -24.6 ps, as if the layers had
lost their resistance.

The same N1 global-route database, estimated with the corrected values,
reads against the extraction as follows:

=====================================  ===============  ===============  ===============
estimate of N1's 5_1_grt.odb           SS setup/hold    TT setup/hold    FF setup/hold
=====================================  ===============  ===============  ===============
platform values (N1c, as the stage)    -22.5 / +10.0    157.6 / +13.2    240.4 / +8.3
corrected capacitance                  -54.2 / -2.4     140.8 / +9.7     228.3 / +7.3
extraction (N1 final)                  -79.0 / -1.1     167.7 / +2.9     225.9 / -8.0
=====================================  ===============  ===============  ===============

The gap in worst setup at SS falls from 56.5 to 24.8 ps, and hold at SS
now agrees within 1.3 ps. On the worst 20 paths the mean gap falls from
67.6 to 38.2 ps. The data path is still 27.0 ps short. The clock now reads
29 ps late at the launch and 37 ps at the capture, because the clock nets,
which matched before, now carry about 12 % more capacitance. The clock's
net effect on these paths is still 8 ps of optimism (11 ps before), and
layer values cannot correct clock and data nets apart.

4 Global route with the correction (N1d)
----------------------------------------

The global-route stage ran alone on a copy of N1's ``4_1_cts.odb`` with the
corrected settings and 2 threads, in a folder of its own. Its
``grt_summary.txt``, against N1c's:

=============================  ===============  ===============  ===============  ========
run, line                      SS setup/hold    TT setup/hold    FF setup/hold    cells
=============================  ===============  ===============  ===============  ========
N1c, after global route        -97.5 / -23.1    157.6 / -5.7     240.4 / -8.4     .
N1c, after repair              -22.5 / +10.0    157.6 / +13.2    240.4 / +8.3     77,767
N1d, after global route        -106.3 / -41.0   139.9 / -22.0    227.5 / -24.9    .
N1d, after repair              -44.8 / +10.0    139.9 / +13.6    227.5 / -2.8     77,968
=============================  ===============  ===============  ===============  ========

The first global route had the same input in both runs, so its lines
differ by the estimate, and the rest is the repair's. Under the corrected
estimate the setup repair inserted 7 buffers and resized 1,057 cells (876 s against
191 s at 8 threads in N1c), and the hold repair inserted 143 hold buffers
against N1c's 84 (558 cells on the summary's line against 401). Global
routing has no overflow. The whole stage took 1,854 s at 2 threads.

Each database read with both estimates shows what the repair gained:

=====================================  ===============  ===============  ===============
database                               platform values  corrected        extraction
                                       SS setup/hold    SS setup/hold    SS setup/hold
=====================================  ===============  ===============  ===============
N1c (N1's 5_1_grt.odb)                 -22.5 / +10.0    -54.2 / -2.4     -79.0 / -1.1
N1d                                    -30.6 / +15.2    -44.8 / +10.0    not routed
=====================================  ===============  ===============  ===============

Judged by the corrected estimate, which is the nearer to the extraction,
N1d is 9.4 ps better in setup and 12.4 ps better in hold at SS than N1c,
but 10.1 ps worse in hold at FF (-2.8 against +7.3 ps).
With the 24.8 ps that the corrected estimate still misses on N1, N1d would
route at about -70 ps against N1's -79.0 ps; that figure is an expectation,
not a measurement. N1d's worst setup path at global route runs from
u_epoch_tracker.g_stream[1].acked[4] to
u_replay_scheduler.lookup_sequence[7] (-44.8 ps), then from
u_combiner.write_valid into bank 3's SRAM (-39.5 ps). Hold at FF reads
-2.8 ps after the reroute at the end of the stage, and on N1 the extraction
read FF hold 15 ps below the corrected estimate, so FF hold would likely
route near -18 ps.

The correction stays: it brings the stage's figures within 25 ps of the
extraction at SS, against 56 ps, and lets the repair see the paths that
routing makes critical. It does not close setup by itself.

5 Hold cells on port inputs
---------------------------

In N1's ``6_final.odb`` every input port was walked forward through buffers
and delay cells. Seven repair cells sit on a shared branch, all on ack_data,
between the port and its input buffer, so they delay every load of the bit:

============  ==========  ==============  ========  =============  ==============
port          cell        master          loads     delay at SS    SS setup slack
                                          below     (ps)           through (ps)
============  ==========  ==============  ========  =============  ==============
ack_data[48]  hold19023   HB4xp67         8         165.1          +19.5
ack_data[50]  hold19006   HB4xp67         8         162.7          +28.7
ack_data[62]  hold19078   HB4xp67         2         173.0          +27.0
ack_data[63]  hold19022   HB4xp67         2         180.0          +17.9
ack_data[49]  hold19071   BUFx4           9         42.1           +166.6
ack_data[51]  hold19007   BUFx4           6         40.9           +144.1
ack_data[52]  hold19241   BUFx4           6         42.2           +145.1
============  ==========  ==============  ========  =============  ==============

None costs a setup miss in N1, but the HB4xp67 cells leave only 18 to
29 ps in the extraction. Through them the worst FF
hold slack is +64 to +70 ps, so at least one load of each bit needs far
less delay than the cell gives. cpl_ready's hold cell (hold18832) now sits
on a branch with one load, behind input129. scan_en has one HB4xp67 ahead
of all 20,540 loads, untimed in function mode.

A fix, not applied and not run: in ``5_1_grt.tcl``, hold the nets between
each input port and its input buffer with ``set_dont_touch`` around
``repair_hold_guarded``, so that hold repair buffers the input buffer's
output and can give each load its own cell. It costs up to one delay cell
per load instead of one per bit.

6 Placement spread
------------------

Standard-cell density per 20 um bin of N1's placed database
(``3_6_scan_chains.odb``), as cell area over the area free of macros, their
halos and the hard blockages of the macro channels, is 0.55 to 0.62 in the
central strip (y 80 to 120 um), 0.1 to 0.8 in the east region, above 0.9
in the bins at the channel mouths, where little area is free, and 0.00 in
the north-west corner (x 0 to 60 um,
y 130 to 213 um), the south-west corner (x 0 to 80 um, y 0 to 60 um) and
the south-east corner (x 260 to 340 um, y 0 to 40 um). The global placement
density is 0.60, and over the whole free area the design fills 0.38.

The worst 20 paths run between fixed places. The combiner's paths start at
u_combiner.write_valid (141, 99 um) and end in flush_payload and write_data
registers of the west region (x 53 to 70 um), 290 to 316 um of Manhattan
length through 16 to 21 cells. The payload log's paths start at a bank
register in the channel at (217, 160 um) and end at u_east_gate's copies
(x 290 to 305 um). The epoch tracker's paths stay in the strip (x 107 to
259 um). Of the 1,954 signal nets with 20 pins or more, half are shorter
than 31 um; the longest is _025435_ (24 pins, 256 um).

The empty corners lie away from every macro pin, port and path end, so
cells moved there would lengthen these paths, and a lower density would
push the strip's cells outward. A higher density would crowd the strip,
whose routing estimate already stands at the placement's target of 1.08.
The spread is therefore left as it is, and no placement run was made. The
paths need shorter logic or registers nearer their ends, not a wider
spread.

7 Open
------

- Whether N1d's global-route figure holds after routing is not known: no
  detailed routing was run. About -70 ps at SS is expected.
- FF hold: the corrected estimate still reads 15 ps above the extraction
  on N1, and N1d ends the stage at -2.8 ps. A hold margin at FF, or a hold
  repair after the final reroute, is needed before the next routed run.
- The data path still reads 27 ps short on the worst paths (per-net
  coupling in the crowded strip), and the clock 29 to 37 ps long. A
  separate correction of the clock nets is not possible with layer values.
- The resistance of M2 to M4 reads 13 to 56 % high against the extraction
  and was left, since it offsets part of the low capacitance on short nets.
- The hold-cell fix of section 5 has not been run.
- The corrected values come from one design's extraction at the flow's
  grid; they stand until the grid or the layer stack changes.
