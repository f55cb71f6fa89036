.. ===========================================================================
.. integration.rst : datasheet of cholet_rtb for chip integration
.. ===========================================================================

=======================================
cholet_rtb integration datasheet
=======================================

cholet_rtb is the transmit retry buffer of one NIC port. It is a flat hard
block on ASAP7 with nothing above M7, 20 SRAM macros and about 77,000 placed
standard cells, and it runs core_clk and link_clk at 1.0 GHz each. The NIC
places four copies, one per port, between the transmit engine on the west
and the link layer on the east. Ports, formats and registers are given in
the document *cholet_rtb interface*, and the design in *cholet_rtb
specification*.

The figures below come from run X10, read from its final database, its
extracted parasitics, its sign-off checks and the project's own checks,
unless a figure names another run. The sign-off command's verdict on X10
was SIGNOFF PASS (28 checks passed, none failed; document *Runs*, record
X10). Run X11, one ``make signoff`` from a clean checkout of commit
ed025da, rebuilt every stage database of X10 byte for byte and gave SIGNOFF
PASS with the same figures (record X11). Release 1.0 (commit
397ff4c, run V1) is the latest release and is not signed off. The hand-off
views in ``views/`` are X10's. X10 and X11 laid out the RTL of commit
ed025da. The RTL has since been repaired in its replay end, rewinds, payload
bank writes and combiner (specification, sections 13.6 to 13.12), and the
layout of the repaired RTL is not complete, so the figures and views of this
datasheet are those of the earlier RTL. Its ports, clocks, resets and pin
placement are unchanged.

1 Outline and layers
====================

The table gives the physical figures of the block.

=========================  ==================================================
item                       value
=========================  ==================================================
die, frozen outline        341.28 x 214.11 µm (73,071 µm²), long east to west
core                       core margin 1.08 µm on every side
placed cells               85,166 standard cells and 20 macros (X10, routed)
routing layers             M1 to M7, no shape on V7, M8, V8, M9 or above
pin layers                 M4 on west and east, M5 on south
supply                     VDD and VSS on M7 straps, 0.70 V typical
=========================  ==================================================

The outline was frozen at the RTL freeze from run R12, and the floorplan
stage holds it whatever the synthesized netlist (V1: 52.4% utilization at
the floorplan; X10: 55.0% routed, standard cells and macros over the core).

The top must not route over the block. The variant has no M8 or M9, and the
block uses M1 to M7 over its whole area for signals and its own supply
straps, so the whole outline is an obstruction on every routing layer.

2 Pins
======

Pins are placed by the placement stage on the edges that the floorplan
gives each interface (``flow/stages/2_3_pins.tcl``), at a least spacing of
two tracks. Their order within an edge follows the cells behind them, so it
is not the bit order. The table gives each interface's pins in run N1, read
from the final DEF. Positions are along the edge from the die's lower-left
corner.

============  =====  =====  ====  ====================  ================
interface     edge   layer  pins  span (µm)             least pitch (µm)
============  =====  =====  ====  ====================  ================
in\_          west   M4     284   y 83.868 to 213.372   0.096
cpl\_         west   M4     34    y 2.076 to 120.924    0.096
ack\_         east   M4     66    y 0.732 to 128.316    0.096
eg\_          east   M4     266   y 70.620 to 129.084   0.096
scan_in,      south  M5     32    x 155.484 to 158.460  0.096
scan_out
core_clk,     south  M5     5     x 185.052 to 185.436  0.096
link_clk,
resets,
scan_en
============  =====  =====  ====  ====================  ================

Every signal pin is 0.084 x 0.024 µm on M4 and 0.024 x 0.084 µm on M5, on
the kit's track grid (48 nm on both layers). The west edge holds 318 pins,
the east edge 332 and the south edge 37, all south pins within the 30 µm
span at the centre of the south edge (x = 155.45 to 185.45 µm) where the
south macro row leaves its corridor. The supply is not on pins at the edge
but on the M7 straps (section 7).

3 Clocks
========

Both clocks enter at the south corridor. core_clk has a tree from the core's
centre over every register, clock gate and SRAM clock tap. link_clk serves
only the east edge (the read half of the egress FIFO, the egress output
registers and the link domain's synchronizers). The two clocks are
asynchronous, and the block assumes no phase relation to the clocks of the
other blocks.

The table gives the clocks in each mode.

==========  =========  ============  ==================================
clock       func       shift         note
==========  =========  ============  ==================================
core_clk    1000 ps    10,000 ps     uncertainty 30 ps setup, 10 ps hold
link_clk    1000 ps    10,000 ps     asynchronous to core_clk in func,
                                     timed with it in shift
==========  =========  ============  ==================================

The port budgets of section 5, but for the resets, count from the mean clock
arrival at the block's registers, so the top balances each clock to the
insertion delay below. The figures are from
``scripts/layout/clock_report.tcl`` on X10's final database with its
extracted parasitics, func mode, propagated clocks (register arrivals midway
between early and late, as the sign-off command takes them, without macros
and clock gates). The table gives the insertion delay of the registers and
how far the port registers stand from the mean.

==========  ======  =========  ===============  ===============  ==================
clock       corner  registers  mean (ps)        least to most    port registers
                                                (ps)             from the mean (ps)
==========  ======  =========  ===============  ===============  ==================
core_clk    SS      18,931     599.0            554.4 to 703.6   -44.5 to +40.8
core_clk    TT      18,931     418.5            383.9 to 500.9   -27.2 to +42.4
core_clk    FF      18,931     317.2            288.3 to 386.1   -18.0 to +40.5
link_clk    SS      313        541.0            517.0 to 570.3   -20.0 to +29.4
link_clk    TT      313        376.5            343.5 to 393.9   -29.1 to +17.4
link_clk    FF      313        283.7            246.7 to 299.3   -33.0 to +15.6
==========  ======  =========  ===============  ===============  ==================

The table takes the registers of the four interfaces' ports. With the
scan ports and resets as well, and against the mean of the port registers,
the latest core_clk port register is
``u_payload_log.g_bank[6].u_bank.buffer_data[97]``, +67.1 ps at SS, and
``u_core_reset_sync.first_stage`` +50.6 ps at TT and +42.9 ps at FF;
link_clk stays within 37.6 ps.

The limit on the port registers is 50 ps (5% of the period) from the mean
at every corner. The sign-off command's clocks check, which takes the mean
of all registers, finds no port register over it in X10: core_clk within
47.1, 42.4 and 40.5 ps at SS, TT and FF (0 of 419), link_clk within 29.4,
29.1 and 33.0 ps (0 of 278). Release 1.0's V1 had 17 of 419 and 27 of 276
over at SS, up to 152 ps. Clock pin slew at TT reaches at most 55.8 ps in
X10 (0 of 19,264 pins over the limit of 60 ps).

The SRAM clock pins are hung on the tree ahead of their bank's registers,
so that each macro is clocked earlier than the registers that talk to it
(target 85 ps at SS). This lead covers the macros' 50 ps input hold. The
table gives the lead over the 20 macros.

======  =========  =========  =========  =====================================
corner  least      mean       most       least at
======  =========  =========  =========  =====================================
SS      64.5 ps    90.9 ps    124.2 ps   u_payload_log.g_bank[7].u_bank.u_sram_hi
TT      44.6 ps    63.8 ps    84.9 ps    u_payload_log.g_bank[1].u_bank.u_sram_lo
FF      30.8 ps    48.0 ps    62.2 ps    the same macro
======  =========  =========  =========  =====================================

The lead of each macro at each corner is in the report of
``clock_report.tcl`` (``make clock-report``), which was run on X10's
final database with 2 threads.

4 Resets
========

The block has one active-low reset for each clock, ``core_rst_n`` and
``link_rst_n``. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain. A reset of one domain alone has
the outcome given below.

==============  ===============================  ================================
item            core_rst_n alone                 link_rst_n alone
==============  ===============================  ================================
log             cleared, logged packets lost     kept
egress FIFO     emptied                          emptied
``in_ready``    low in reset, high 4 cycles      unaffected
                after the first credit message
                is accepted
``cpl_valid``   low in reset; the first word     unaffected
                after it is the absolute credit
                message
``ack_ready``   low in reset                     unaffected
``eg_valid``    low at once, until the flushed   low in reset
                FIFO has new flits
``eg_data``,    hold their last value            hold their last value
tags
streams         each sends a restart packet and  every stream with unacknowledged
                waits for its restart ack        packets is rewound on release,
                                                 as on a timeout
restart tag     goes up by one                   count cleared; the tag of
                                                 packets already made is kept
==============  ===============================  ================================

The resets can be asserted in any order and alone, except that link_rst_n
must not be asserted from 2 core cycles before to 8 core cycles after
core_rst_n is released, while the core copies the restart tag. Each must be held low for at least 4
cycles of both clocks, so both clocks must run during a reset. At power-up
both resets are asserted. No port accepts a transfer while the logic behind
it is in reset.

The partners must do the following:

- The transmit engine must load the absolute credit message that follows a
  core reset in place of the credits that it held, and must send no beat on
  credits held from before the reset.
- The receiver must answer each restart packet with a restart ack that
  returns the packet's restart tag (flit bits 79:64) in its sequence field.
  The block drops any other restart ack. The link layer need not discard
  acks in flight at a core reset.
- The restart tag counts core resets since the last link reset, so it tells
  core resets apart only between two link resets. The link layer must
  therefore deliver no restart packet and no restart ack after a link reset
  that was sent before it, in either direction (for example, by flushing the
  port's link in both directions with the link reset). The tag is 16 bits,
  so it also repeats after 65,536 core resets without a link reset. A core
  reset that overlaps a link reset gives tag 0, and one asserted within 4
  link cycles after link_rst_n is released gives tag 0 or 1.

5 Port budgets
==============

The budgets outside the block are given below by interface and mode, as the
constraints state them (``constraints/cholet_rtb_func.sdc``,
``cholet_rtb_shift.sdc`` and ``cholet_rtb_crossings.sdc``). Each counts from
the mean clock arrival at the block's registers, except that core_rst_n and
link_rst_n count from their clock's edge at the block's pin. Every input is
driven by BUFx2_ASAP7_75t_R and every output drives 10 fF. The minimum delay
is 0 on every port.

==========================  ==========  ================  ================
ports                       clock       func, in / out    shift, in / out
==========================  ==========  ================  ================
in\_                        core_clk    450 / 450 ps      3000 / 3000 ps
cpl\_                       core_clk    450 / 450 ps      3000 / 3000 ps
ack\_                       core_clk    500 / 500 ps      3000 / 3000 ps
eg\_                        link_clk    400 / 400 ps      3000 / 3000 ps
scan_in, scan_en, scan_out  core_clk    300 / 300 ps      3000 / 3000 ps
core_rst_n                  core_clk    300 ps            case 1
link_rst_n                  link_clk    300 ps            case 1
==========================  ==========  ================  ================

In func mode ``scan_en`` is held at 0, and in shift mode ``scan_en``,
``core_rst_n`` and ``link_rst_n`` are held at 1. The reset inputs are bounded
to 1,000 ps to their synchronizers, without hold checks, because they are
asynchronous. The two ready inputs are the tightest: ``eg_ready`` reaches
the load enable of the 264 egress output registers, and ``cpl_ready`` that
of the 33 completion output registers, in what is left of the cycle.

6 Scan
======

The block has full scan in 16 chains, stitched by location after placement.
In shift mode ``scan_en`` is 1, both resets are released and both clocks
run at 100 MHz from the tester (10,000 ps, section 5). ``scan_en`` also
drives the test enable of every clock gate, so every register is clocked
in shift. The chain of ``scan_in[i]`` ends at ``scan_out[i]``. The table gives
the chains after the clock tree (``reports/scan_chains_cts.txt``), as
``make scan-shift`` traced them in X10's final netlist.

=========  =====================  ==================  =====================
chain      ports                  scan flops          lockup latch
=========  =====================  ==================  =====================
0          scan_in[0], scan_out   1,203 (306 on       scan_lockup_0
           [0]                    link_clk, 897 on    (DLLx1_ASAP7_75t_R)
                                  core_clk)
1 to 15    scan_in[1..15],        1,202 each          none
           scan_out[1..15]
=========  =====================  ==================  =====================

The chains hold 19,233 scan flops. The link_clk flops lead chain 0, and the
lockup latch, clocked by the last link_clk flop's clock, passes the chain
to its core_clk part. A pattern therefore needs 1,203 shift cycles, 120.3 µs
at 100 MHz. The flops of the reset synchronizers have an asynchronous reset
and are not in the chains. ``make scan-shift`` shifts a pattern through each
chain of the final netlist.

7 Power
=======

The package lands VDD and VSS on M7 feed points at a 40 µm pitch, and the
feed points land on the block's own full-height M7 straps. The table gives
the feed points of each rail (``signoff/cholet_rtb_feed.toml``) in the
block's coordinates.

=====  ======  ==========================  ==========================
rail   points  x (µm)                      y (µm)
=====  ======  ==========================  ==========================
VDD    45      4.168 + 40 k, k = 0 to 8    21.080 + 40 j, j = 0 to 4
VSS    45      3.080 + 40 k, k = 0 to 8    21.080 + 40 j, j = 0 to 4
=====  ======  ==========================  ==========================

The sign-off command's ir check of X10, at the typical corner and the
workload's power, gives the figures below (record *Static IR drop, run X10*,
``runs/ir_report_x10.rst``).

=====================================  ==================================
figure                                 value
=====================================  ==================================
power, macros included                 95.4 mW
current per rail at 0.70 V             136 mA
mean current per feed point            3.03 mA
static drop, VDD                       1.94% (13.6 mV)
static drop, VSS                       2.01% (14.1 mV)
left of the 3% for the top             0.99% (6.9 mV) on the worse rail
=====================================  ==================================

The limit is 3% per rail for the block and the top together, because their
drops add. The block takes 2.01% of it when the feed points land directly on
its straps. If the top puts any grid between the package and the block, that
grid must drop at most 0.99% (6.9 mV), or the 3% must be split between the
two levels and the block judged again against its part.

8 Placing four copies
=====================

The four copies can be placed in one column, all in the same orientation
(R0), with the west edges towards the transmit engine and the east edges
towards the link layer. Each copy's south edge then faces the north edge of
the copy below. That edge has no pins, and the channel between them carries
the clocks, resets and scan of the copy above to its south corridor.

The feed points of every copy must fall on the package's 40 µm grid, so the
copies stand at a multiple of 40 µm. The table gives the figures for a pitch
of 240 µm.

=====================================  ==================================
item                                   value
=====================================  ==================================
pitch of the copies, north to south    240 µm
channel between copies                 25.89 µm
column of four                         341.28 x 934.11 µm
origin of each copy                    on the package grid less
                                       (4.168, 21.080) µm for VDD
=====================================  ==================================

A mirrored copy (MX) would bring two south edges face to face, but its feed
points move to y = 193.03 - 40 j µm in its own coordinates, so its origin
must be chosen again for the package grid. Copies side by side would turn
the east edge of one towards the west edge of the next, away from the link
layer, and are not recommended. core_clk and link_clk of each copy may come
from separate trees of the top, since the block needs no phase relation
between copies.

9 Hand-off views
================

The hand-off views are built by ``make views`` into ``build/views`` from the
final database of the run. The table lists them.

=================================  ==============================================
view                               content
=================================  ==============================================
LEF abstract                       outline, signal pins on M4 and M5, supply
                                   on M7, obstructions up to M7
Liberty, SS, TT and FF             timing model of the block at each corner,
                                   from the final netlist and its parasitics
Liberty, early, SS, TT and FF      the same models with each clock-to-output
                                   arc from the earliest path, for min
                                   analysis (``read_liberty -min``)
GDS                                the routed layout, with fill, as the flow
                                   streams it
netlist                            the final Verilog netlist, without fill and
                                   taps
SPEF, one for each corner          the extracted parasitics
SDC, one for each mode             the func and shift constraints, with the
                                   crossing constraints
=================================  ==============================================

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics under the name of their corner. The timing models are written
without the block's port drivers and loads, which the top supplies. The top
reads each corner's model for max analysis and its early model for min
analysis, because a model has one clock-to-output arc for each output and
write_timing_model takes it from the latest path. On X10's database the view
check reads every interface's inputs and outputs within 14.9 ps of flat
timing at SS and 4.9 ps at FF (tolerance 20 ps; document *Runs*, record
X10). The Liberty models
are only as good as the SRAM views behind them (section 10).

The LEF and the SS, TT and FF models committed in ``views/`` are X10's,
written by ``make views`` without the output load and each in a session of
its own corner. The early models are built with them and are not
committed.

10 Estimates
============

The SRAMs are the kit's fakeram macros, with a LEF abstract and a Liberty
model at the typical corner only, which the flow uses at SS, TT and FF with
10% derating. The figures below rest on them and are estimates.

- Timing of every path into or out of a macro, at every corner, and so the
  setup and hold slack of the read and write paths and the block's Liberty
  models on those paths.
- The SRAM clock lead (section 3), which depends on the macros' clock pin
  load and the 50 ps input hold of their typical view.
- Static IR drop, current per rail and per feed point (section 7). Each
  macro draws the specification's estimate (3.0 mW for a 256x128 macro and
  1.8 mW for a 256x64 macro) in addition to its Liberty power.
- Macro area and obstructions in the LEF abstract, and the outline derived
  from them.
- Idle and full-load power of the standard cells, which leave the macros out.

The clock insertion delay of the registers, the port budgets and the pin map
do not rest on the SRAM models.
