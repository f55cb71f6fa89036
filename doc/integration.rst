.. ===========================================================================
.. integration.rst : datasheet of cholet_rtb for chip integration
.. ===========================================================================

=======================================
cholet_rtb integration datasheet
=======================================

cholet_rtb is the transmit retry buffer of one NIC port. It is a flat hard
block on ASAP7 with nothing above M7, 20 SRAM macros and about 92,000 placed
standard cells, and it runs core_clk and link_clk at 1.0 GHz each. The NIC
places four copies, one per port, between the transmit engine on the west
and the link layer on the east. Ports, formats and registers are given in
the document *cholet_rtb interface*, and the design in *cholet_rtb
specification*.

The figures below come from run X17, read from its final database, its
extracted parasitics, its sign-off checks and the project's own checks,
unless a figure names another run. X17 is the layout of commit 1f7ac0c, with
the RTL of specification section 13.13. It was routed at that commit and
finished at commit d9398a0, which changes only the flow, with no ECO round.
Its timing is therefore that of a layout without ECO repair. The hand-off
views in ``views/`` are X17's. The sign-off command's verdict on X17 is::

    SIGNOFF FAIL cholet_rtb (not signed off): 24 passed; failed: gatesim, drc, clocks, electrical; open: slack; not applicable: frozen, antenna, levels, faults, record

X17 misses these checks:

- slack (open, on the pending list): setup in func mode at SS -72.2 ps,
  55 of 44,493 endpoints (0.83 ns in all), and hold at FF in func and
  shift mode -2.1 ps, 23 endpoints, the worst at a write data pin of a
  payload macro.
- clocks: port register skew on core_clk 53.0, 54.1 and 55.4 ps at SS, TT
  and FF against the limit of 50 ps, and clock pin slew at TT 86.4 ps
  against 60 ps (section 3).
- electrical: signal slew over 320 ps at 18 pins at SS, 7 at TT and 4 at
  FF, the worst 395 ps, in both modes.
- drc: 3 markers of rule V1.S.2 (V1 corner-to-corner spacing), which stock
  blocks do not have.
- gatesim: case ``test=timeout`` fails on the synthesized and on the final
  netlist, while the RTL bench passes it. After the timeout, stream 1
  replays from packet 53, not from the epoch of its first unacknowledged
  packet (46 to 53).

Of the project's own checks in the same run, scan-shift passed and
reset-check failed, because Icarus Verilog stops on a syntax error at line
917 of ``rtl/rtb_combiner.sv`` (the reset branch of the combiner), so the
four-state simulation cannot run. layout-report, gds-layers and
view-check, run by hand on the same build, passed. power-check and the six
self-tests have no X17 result.

The last signed-off layout is run X10 (document *Runs*, record X10), of the
RTL before the repairs of specification sections 13.6 to 13.13. The ports,
clocks, resets and pin sides are unchanged since then.

1 Outline and layers
====================

The table gives the physical figures of the block.

=========================  ==================================================
item                       value
=========================  ==================================================
die, frozen outline        341.28 x 214.11 µm (73,071 µm²), long east to west
core                       core margin 1.08 µm on every side
placed cells               92,172 standard cells and 20 macros (X17, routed)
routing layers             M1 to M7, no shape on V7, M8, V8, M9 or above
pin layers                 M4 on west and east, M5 on south
supply                     VDD and VSS on M7 straps, 0.70 V typical
=========================  ==================================================

The outline was frozen at the RTL freeze from run R12, and the floorplan
stage holds it whatever the synthesized netlist (X17: 54.7% utilization
placed, before the clock tree, and 56.5% routed, standard cells and macros
over the core).

The top must not route over the block. The variant has no M8 or M9, and the
block uses M1 to M7 over its whole area for signals and its own supply
straps, so the whole outline is an obstruction on every routing layer.

2 Pins
======

Pins are placed by the placement stage on the edges that the floorplan
gives each interface (``flow/stages/2_3_pins.tcl``), at a least spacing of
two tracks. Their order within an edge follows the cells behind them, so it
is not the bit order. The table gives each interface's pins in run X17, read
from its final DEF. Positions are along the edge from the die's lower-left
corner.

============  =====  =====  ====  ====================  ================
interface     edge   layer  pins  span (µm)             least pitch (µm)
============  =====  =====  ====  ====================  ================
in\_          west   M4     284   y 82.428 to 213.372   0.096
cpl\_         west   M4     34    y 6.972 to 127.740    0.096
ack\_         east   M4     66    y 0.732 to 126.492    0.096
eg\_          east   M4     266   y 56.316 to 132.060   0.096
scan_in,      south  M5     32    x 155.676 to 158.748  0.096
scan_out
core_clk,     south  M5     5     x 157.212 to 185.628  1.632
link_clk,
resets,
scan_en
============  =====  =====  ====  ====================  ================

Every signal pin is 0.084 x 0.024 µm on M4 and 0.024 x 0.084 µm on M5, on
the kit's track grid (48 nm on both layers). The west edge holds 318 pins,
the east edge 332 and the south edge 37, all south pins within the 30 µm
span at the centre of the south edge (x = 155.64 to 185.64 µm) where the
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
``scripts/layout/clock_report.tcl`` on X17's final database with its
extracted parasitics, func mode, propagated clocks (register arrivals midway
between early and late, as the sign-off command takes them, without macros
and clock gates). The table gives the insertion delay of the registers and
how far the port registers stand from the mean.

==========  ======  =========  ===============  ===============  ==================
clock       corner  registers  mean (ps)        least to most    port registers
                                                (ps)             from the mean (ps)
==========  ======  =========  ===============  ===============  ==================
core_clk    SS      19,924     555.3            487.2 to 669.0   -44.2 to +46.3
core_clk    TT      19,924     405.3            356.5 to 500.0   -35.8 to +41.0
core_clk    FF      19,924     320.7            280.1 to 402.9   -31.2 to +36.7
link_clk    SS      313        394.9            375.1 to 433.6   -19.6 to +12.5
link_clk    TT      313        278.0            256.9 to 306.1   -20.9 to +10.1
link_clk    FF      313        212.8            191.2 to 234.3   -21.4 to +8.7
==========  ======  =========  ===============  ===============  ==================

The table takes the registers of the four interfaces' ports (388 on
core_clk and 278 on link_clk). With the scan ports and resets as well (422
and 282 registers), and against the mean of the port registers, the latest
core_clk port register is ``u_payload_log.g_bank[6].u_bank.buffer_data[56]``
at +49.7, +48.6 and +49.2 ps at SS, TT and FF, and link_clk stays within
21.0 ps. Against the mean of all registers, that set reaches +53.0, +54.1
and +55.4 ps on core_clk at SS, TT and FF.

The limit on the port registers is 50 ps (5% of the period) from the mean
at every corner. The sign-off command's clocks check, which takes the mean
of all registers, fails it on core_clk in X17. There 2 of 419 port
registers are over at each corner, the latest
``u_payload_log.g_bank[6].u_bank.buffer_data[56]`` at 53.0, 54.1 and 55.4
ps at SS, TT and FF. The link_clk port registers pass, within 19.6, 20.9
and 21.4 ps (0 of 278). Clock pin slew at TT reaches 86.4 ps in X17
(``u_payload_log.g_bank[6].u_bank.buffer_data[46]``), and 34 of 20,237
pins are over the limit of 60 ps, which the clocks check also fails.
The slow pins are on 5 clock nets, the worst a gated net of payload bank 6
with 17 flops over 22 x 19 µm.

The SRAM clock pins are hung on the tree ahead of their bank's registers,
so that each macro is clocked earlier than the registers that talk to it
(target 85 ps at SS). This lead, with the delay of the data path, covers
the macros' 50 ps input hold. The table gives the lead over the 20 macros
in X17.

======  =========  =========  =========  =====================================
corner  least      mean       most       least at
======  =========  =========  =========  =====================================
SS      37.6 ps    68.3 ps    97.6 ps    u_payload_log.g_bank[6].u_bank.u_sram_hi
TT      25.7 ps    48.8 ps    68.3 ps    u_payload_log.g_bank[2].u_bank.u_sram_lo
FF      18.3 ps    37.6 ps    51.3 ps    the same macro
======  =========  =========  =========  =====================================

In X17 the lead at SS falls short of the 85 ps target at 19 of the 20
macros, and below 50 ps at 4 of them (8 at TT and 19 at FF). The lead of
each macro at each corner is in the report of ``clock_report.tcl`` (``make
clock-report``), which was run on X17's final database and its SPEF with 1
thread.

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
``make scan-shift`` traced them in X17's final database.

=========  =====================  ==================  =====================
chain      ports                  scan flops          lockup latch
=========  =====================  ==================  =====================
0          scan_in[0], scan_out   1,265 (306 on       scan_lockup_0
           [0]                    link_clk, 959 on    (DLLx3_ASAP7_75t_R)
                                  core_clk)
1          scan_in[1], scan_out   1,265               none
           [1]
2 to 15    scan_in[2..15],        1,264 each          none
           scan_out[2..15]
=========  =====================  ==================  =====================

The chains hold 20,226 scan flops. The link_clk flops lead chain 0, and the
lockup latch, clocked by the last link_clk flop's clock, passes the chain
to its core_clk part. A pattern therefore needs 1,265 shift cycles, 126.5 µs
at 100 MHz. The flops of the reset synchronizers have an asynchronous reset
and are not in the chains. ``make scan-shift`` shifts a pattern through each
chain of the final netlist. In X17 it shifted 2,594 cycles through the 16
chains with no mismatch.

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

The sign-off command's ir check of X17, at the typical corner and the
workload's power, gives the figures below (record *Static IR drop, run X17*,
``runs/ir_report_x17.rst``). The check passed on both rails.

=====================================  ==================================
figure                                 value
=====================================  ==================================
power, macros included                 102.3 mW
current per rail at 0.70 V             146 mA
mean current per feed point            3.25 mA
static drop, VDD                       2.24% (15.7 mV)
static drop, VSS                       2.25% (15.7 mV)
left of the 3% for the top             0.75% (5.2 mV) on the worse rail
=====================================  ==================================

The limit is 3% per rail for the block and the top together, because their
drops add. The block takes 2.25% of it when the feed points land directly on
its straps. If the top puts any grid between the package and the block, that
grid must drop at most 0.75% (5.2 mV), or the 3% must be split between the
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
write_timing_model takes it from the latest path. On X17's views the view
check (``make view-check``) reads every interface's inputs and outputs
within 17.6 ps of flat timing at SS and 4.0 ps at FF (tolerance 20 ps). The Liberty models are only as
good as the SRAM views behind them (section 10), and X17's are those of a
layout without ECO repair, with the setup and hold misses listed at the top
of this datasheet.

The LEF and the SS, TT and FF models committed in ``views/`` are X17's,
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
