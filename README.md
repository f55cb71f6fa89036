# cholet-rtb

cholet_rtb is the transmit retry buffer of one port of a PGAS SmartNIC. It
takes puts, gets and atomics from the transmit engine, combines small puts to
the same destination and stream, logs every flit and packet record in 20 SRAM
macros, and sends the flits to the link layer through an asynchronous FIFO.
On a nack or a timeout it rewinds only the affected stream to the first
packet of its oldest unsatisfied fence epoch, while the other streams keep
sending. The block is built flat on ASAP7 with the metal stack cut to M7, at
1.0 GHz on both clocks, with about 77,000 placed cells at STREAMS = 8.

**Status.** The RTL at this commit is not signed off. Run X11
(`runs/x11_clean_make.rst`), one `make signoff` with `--record` from a
clean clone of commit ed025da, gave **`SIGNOFF PASS cholet_rtb: 29 passed;
not applicable: frozen, antenna, levels, faults, record`** with every own
check passing. Bench cases written since from the interface and the
throughput requirement showed that ed025da's RTL broke the interface's
replay and ordering rules, exceeded the replay latency bound and took some
legal traffic below one flit per cycle. The RTL has been repaired
(specification, sections 13.6 to 13.12; records L1, F4 to F6 and F8 to
F10). `make function THREADS=4` on the RTL of section 13.12 (record F10)
gives **`SIGNOFF PARTIAL`** with lock, design, bench, coverage and mutants
passing: 16 of 16 bench items, every throughput phase at 100.0%, a worst
replay latency of 8 core cycles, lines 99.59%, branches 98.46%, and 29 of
30 mutants caught with 20 of 20 in control logic. The layouts of the
repaired RTL have not reached sign-off: X12 and X13 (earlier RTL,
`runs/x12_repaired_rtl.rst`, `runs/x13_route_balance.rst`) stopped in
their routing stages and X14 in its tree stage. X15, the layout of the
RTL of section 13.12 (`runs/x15_write_lanes_layout.rst`), routed with no violation and read
-87.0 ps of setup at SS on its own extraction before the ECO rounds, with
hold -7.7 ps at FF. With ideal clocks the same route misses on 75
endpoints by at most 48.1 ps, against 1,543 endpoints with the clock tree,
so most of the miss lies in the clock tree. X15 was stopped in its first
ECO round. X16 (`runs/x16_lvt_clock_tree.rst`) repeats it from the tree
stage with every tree cell in LVT: on the same placement the core_clk
mean fell from 651.7 to 537.9 ps at SS, the hold buffers from 2,800 to
1,662 and the port registers' worst offset from 55.4 to 37.8 ps, and the
global route stage ended at -78.2 ps of setup (X15 -82.5) with hold met,
its worst paths now limited by their logic (`u_combiner.stage_select` to
the epoch tracker, about 940 ps of data path). Its detailed route read
-105.4 ps of setup at SS with hold -2.5 ps at FF, and it was in its first
ECO round when this commit was made; its final database, views, sign-off
run and own checks have no result yet. The RTL at this
commit also shortens those paths (specification 13.13: the combiner's
merge check and commit choice, and the epoch tracker's next head entry,
with every port unchanged cycle for cycle). On the synthesized netlist with
ideal clocks that takes the worst families from 20 to 25 cells to 16 to
20, and `make function THREADS=3` on it passes the bench (16 of 16),
coverage (lines 99.60%, branches 98.44%) and mutants (29 of 30, 20 of 20
in control logic). This RTL has not been laid out: X16 is the layout of
the RTL before it, and the change has had no design review. The latest release is release 1.0
(commit 397ff4c), which is not signed off (run V1).

<img src="doc/images/routed_x10.png" alt="Routed layout" width="480">

The routed design of run X10, which X11 rebuilt identically, of the RTL
before the repairs: the payload banks as face-to-face macro pairs in the north and south rows, the record log at the
east end of the north row, and the logic in the central strip and the west
and east regions (the final stage's own picture, scaled by
`scripts/layout_picture.py`).

## Targets and results

The table gives each target of the specification with the figure of run
X11 (commit ed025da, the RTL before the repairs, `make signoff` from a clean
checkout, `SIGNOFF PASS`, record `runs/x11_clean_make.rst`) and that of the
present RTL: the function groups of `make function` on commit 5c3a6ff
(record F4, section 3) and the layout stages of run X12 that have finished
(record X12). X11's sign-off and own-check figures equal those of run X10
(record `runs/x10_eco_full_route.rst`) except the mutant count.
`runs/signoff.csv` holds the figures as the command wrote them with
`--record` in X11. Release 1.0's figures are in record V1.

| target | specification | X11 (ed025da, before the repairs) | present RTL (function groups of the RTL of specification 13.12, record F10, and of this commit, F13; layout figures of X15 and X16 on the RTL of 13.12, unfinished, and of X12 and X13 on 5c3a6ff) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz both clocks | slack >= 0 | +15.5 ps in func (u_egress_arbiter.new_head[0] to a replay context's end_valid_q); shift +591.5 ps | X16 (LVT tree): -12.7 ps after the tree stage, -78.2 ps after the global route stage's repair (record X16); X15: +2.9 ps placed with ideal clocks, -22.7 ps after the tree stage, -82.5 ps after the global route stage's repair, -87.0 ps detailed-routed and extracted before the ECO rounds, -48.1 ps on that route with ideal clocks (record X15); on 5c3a6ff after the tree stage -5.8 ps; after the global route stage's repairs -373.1 ps in X12, against +0.8 and -49.0 ps for X11's RTL in the same stages, and -153.2 ps in X13 with the branch balance on the routes (record X13); X12 routed and extracted -251.5 ps before the ECO rounds |
| hold at SS, TT and FF | slack >= 0 | +11.3 ps at SS, +14.2 ps at TT, +7.0 ps at FF, both modes | X16: after the tree stage -10.6 ps (at FF), after the global route stage +8.2 ps (at FF); X15: after the tree stage -14.5 ps (at FF), after the global route stage +1.3 ps, detailed-routed -7.7 ps (at FF), the worst of SS, TT and FF; after the tree stage -19.9 ps, after the global route stage -18.6 ps (X12) and -17.6 ps (X13, at FF), X12 routed and extracted -5.4 ps before the ECO rounds, the worst of SS, TT and FF |
| port registers within 50 ps of the mean | at SS, TT and FF | core_clk 47.1, 42.4 and 40.5 ps at SS, TT and FF (0 of 419 over); link_clk 29.4, 29.1 and 33.0 ps (0 of 278 over) | X16 after the tree stage, on placement parasitics: core_clk 37.8, 30.1 and 25.4 ps (0 of 422 over); link_clk 21.6, 17.8 and 17.2 ps (0 of 282 over); X15: core_clk 55.4 ps at SS (2 of 422 over) |
| clock pin slew at TT | at most 60 ps | 55.8 ps, 0 of 19,244 pins over | X16 after the tree stage: 74.4 ps, 28 pins over; X15 after the tree stage: 79.3 ps, 63 pins over; detailed-routed, before the ECO rounds: 102.2 ps, 116 pins over (X11's tree stage had 76.4 ps, 11 pins, before its ECO rounds) |
| slew and capacitance | Liberty's limits | no pin over either limit at SS, TT or FF | not yet measured |
| SLVT share | at most 32% | 8.2%, 7,026 of 85,166 logic cells (layout-report) | 6.1% placed, before the tree (X15) |
| idle power, clock network included | at most 15% of full load | 10.24% at TT, routed, extracted; clock network 79.4% of idle power (power-check) | not yet measured |
| static IR drop per rail | at most 3% | VDD 1.94%, VSS 2.01% (`runs/ir_report_x10.rst`) | not yet measured |
| register state equal to the RTL | rtl check | 10 of 60,703 compare points on 20,000 random cycles, the rest proved; pass | not yet measured |
| replay latency, nack to FIFO input | at most 10 core cycles | 9 in the bench of its commit; 13 with a second rewind in the present bench (record L1) | 8 cycles, worst over the 12 registered bench runs (record F8) |
| throughput, in and out | one flit per core cycle (99.9%) | 100.0% on 8-beat puts in the bench of its commit; 72.75% as the least phase of the present bench (record F4) | 100.0% in every phase of specification 11.2, `small_mixed` (random requests, 40% small puts) included (record F10) |
| starting utilization | 52% | 55.0% routed (standard cells and macros over the core) | 54.7% placed, before the tree (X15) |
| outline | frozen at RTL freeze | die 341.28 x 214.11 µm (73,071 µm²), core 339.12 x 211.95 µm | as X11 |
| size | about 77,000 placed cells and 20 macros (corrected from about 50,000) | 85,166 placed cells, 20 macros; 76,215 synthesized | 83,076 synthesized at this commit (F13); 81,954 synthesized, 85,756 placed before the tree, 92,974 after the global route stage (X15) |
| metal stack | no shape above M7 | nothing above M7 in routing; no shape on M8, M9, V7, V8 or V9 in the GDS (gds-layers) | not yet measured |
| DRC, LVS, routing | clean | drc, lvs and routing pass; 1,073,664 µm of signal wire | not yet measured |
| bench, coverage, mutants | sign-off bars | 12 runs pass; lines 99.31%, branches 97.88%; mutants 28 of 30 (survivors 10 and 12), 20 of 20 in control logic | 12 runs pass; lines 99.59%, branches 98.46%; mutants 29 of 30 (survivor 11), 20 of 20 in control logic (record F10); F13, this commit: 12 runs pass; lines 99.60%, branches 98.44%; mutants 29 of 30 (survivor 11), 20 of 20 in control logic |
| hand-off views | view check within 20 ps | within 14.9 ps of flat timing at SS and 4.9 ps at FF; 687 LEF pins equal to the RTL ports, on their sides (view-check) | not yet measured; `views/` holds X10's |

The size estimate of about 50,000 placed cells in the plan was corrected to
about 77,000 at STREAMS = 8, since no STREAMS value from 8 to 24 reaches
50,000 (specification, section on size, with the table of cells by unit).

## Closed and open

Closed in X11, by the sign-off command, on the RTL before the repairs: every
check it makes, with frozen not applicable (nothing is frozen), antenna not
applicable (the kit has no antenna rules) and levels not applicable (no
hardened sub-block), and by the own checks in the same make: scan shift,
reset, idle power, SLVT share and utilization, the metal stack in the GDS,
and the hand-off views. None of these has been run on the present RTL's
layout yet.

Open:

- the layout of the present RTL: none has been made; X16, of the RTL of
  specification 13.12, was in its first ECO round when this commit was
  made, -105.4 ps short in setup at SS on its detailed route and -78.2 ps
  after its global route stage, on paths from `u_combiner.stage_select` into the epoch tracker
  and the configuration registers that are limited by their logic (about
  940 ps of data path); X15, with the RVT tree, read -87.0 ps on its
  detailed route, where 1,468 of the 1,543 failing endpoints met with ideal
  clocks and the worst logic path (`snap_last` to `start_record`) missed by
  48.1 ps; `u_combiner.stage_select` reaches the 192-bit own-slot
  multiplexer through two buffers of fanout 23 (record X15); the RTL of
  specification 13.13 shortens those paths but has no layout and no design
  review; the families from `snap_last` and `lookup_sequence` to
  `start_record`, `buffer_hit_q` to the bank read data, and the replay
  timer are not changed; X14
  (the RTL before specification 13.12) was stopped in its tree stage, X12
  (an earlier RTL) in its first ECO round and X13 in a detailed route that
  did not converge, whose violations were not located, so the ECO rounds,
  the final database, the views, the sign-off run and the own checks of
  the present RTL have no result, and no release has been made of it; the
  global route stage's repair worsened the worst endpoint in one buffer
  removal in X13 and in X15's first run of the stage, and now repairs
  without buffer removal (record X15); X13's hold repair spent about 700
  buffers after its last gain, on an input path that has 13.1 ps of setup
  for 17.8 ps of hold (record X13);
- with the LVT tree of X16 the tree stage's mean core_clk register
  latency is 537.9 ps at SS and link_clk's 398.2 ps, within the targets of
  specification 7.5.7 (600 and 430 ps), and the branch balance moved the
  median core_clk group from 584.7 to 598.2 ps on the global routes; the
  figures on the detailed route are not yet measured (in X15, with the
  RVT tree, the registers' mean read 700.9 ps there);
- the mutant that holds the egress FIFO's write branch gate open at idle
  survives (record F10), and in the diagnostic run of record F9 so did one
  that holds bank 6's branch gate open; both change only power, which no bench check
  can see through the ports (record B4), and the idle assertion of
  specification 7.5.9 catches the first with assertions on, while mutant
  runs leave assertions out;
- the mutants that survived the draws of runs F5 and F6 (`far_next`,
  `stream_busy`, `stay_write`) are caught by the bench cases of record M1
  at every stream and queue entry, judged with hand-made mutants only,
  since the command's draw on the present RTL holds one instance of each
  and the earlier bench already caught those;
- beside a replay that never ends, the ingress falls to the egress share
  left for new flits (0.85 flits per cycle with a nack every 256 cycles,
  0.73 every 128, at STREAMS = 8), held by the new-record queue, which
  holds the combiner's commits at 13 of its 16 entries, and not by parked
  body beats; with nacks every 32 to 64 cycles the payload log fills and
  the ingress falls to about 0.36; the interface's section on ingress flow
  control does not name the queue as a cause of `in_ready` low (record
  F12, a measurement case outside the registered bench);
- at STREAMS = 16 and 24 (`scripts/bench_streams.sh`, record F11) the
  registered runs do not all pass: at 16, `+test=nack` stops at its
  watchdog, and at 24 so do `+test=nack` and `+test=long_replay`,
  `+test=combine` holds acks past the timeout and sees timeout replays that
  it does not expect, and `+test=link_reset` puts more flits than the
  payload log holds behind held acks; each comes from a limit of the bench
  set at STREAMS = 8, and no port rule was seen broken; `small_mixed` reads
  99.975 at both counts and the worst replay latency is 8 cycles;
- a nack or restart ack holds its stream's commits in its decision cycle,
  so a packet that would commit then leaves one cycle later, as new when
  the rewind finds every packet acknowledged, and a storm of messages on
  one stream holds that stream's ingress for as long as it lasts (record
  F8);
- a review of specification 13.10 and 13.11 against the plan found six
  cases (H1 to H6 of the design review document); H1, H2 and H4 are
  answered by the RTL as read, H1 and H4 with bench cases that pass, H3
  (a second rewind from a timer expiry in another cycle than the nack) by
  the interface text and a bench case, and H5 by the interface text; H6
  (commit holds during message storms) is open: a nack of a busy stream
  every 2 to 8 cycles takes every stream's ingress to 0.32 to 0.50 flits
  per cycle, and one every cycle stops it for the whole storm and fails
  the rate case's assignment bound (record F12); the write lanes of specification 13.12 were reviewed in
  section 6 of the same document (J1 to J7, no fault);
- at the pipeline model's size of 4 flits no payload bank write meets a
  full buffer and no record of a replaying stream waits in the new-record
  queue past its replay's end, so the write ready of 13.7 and the replay
  end latch are checked only through planted faults, and the drop of a
  covered start packet only by an assertion (record M3);
- two of the three ECO rounds repair setup to 0 ps and do not split slow
  nets; only the third does (record X10); the ECO rounds' setup repair
  inserts no buffer, since every rebuffer move stops with `RSZ-0075` on
  the extracted route, so it can only size, swap thresholds and pins and
  clone gates (record X15); rounds 2 and 3 keep the database and its
  route when nothing misses.

## History

Runs X5 to X8 (`runs/x6_route_clocks.rst`) tried to correct the clock tree
after the tree stage; run X9 (`runs/x9_eco_route.rst`, a clean make of
3773913, `SIGNOFF OPEN` with setup at SS -57.2 ps) routed only the changed
nets after the ECO stage, and its first pass read 4.4 million violations
over the kept wires. Run X10 therefore routes the whole die again after
each ECO round, every signal wire destroyed and the guides kept, in three
rounds (setup at SS -35.5, -3.5 and +6.2 ps routed in the flow's
extraction), and then swaps the cells of the setup paths under 15 ps one
threshold flavour faster (87 cells). Its first sign-off read -0.4 ps on one
input path; the second failed lvs and drc on router patches that the swap
stage's extraction had dropped, and the swap stage now writes its swaps to
a list that is applied to the route stage's database as saved.

Run X1 (`runs/x1_row_detours.rst`), the first run of the present tree
stage, showed that trunk nets between branch gates in the macro rows'
channels are routed around the macros; branch gates, their copies and SRAM
taps stay out of the rows since X2. The idle power limit, missed in V1 at
23.03%, is met since X7 on the routed database.

The RTL was frozen at commit 486ddf7. The changes since, each with its
reason, are listed in the specification, section 13: the replay end rule
(a failing bench run), the register-fed clock-gate enables and flush
choice (the timing report of N1), the gating above the leaves (idle power),
and the repairs after X11: the rewind latency of a second rewind, the
payload bank's write ready, the combiner's slot hand-over, the replay
end and rewinds without a walk, the rewind lookup with the acknowledged
replay packets, the closed packet flits, and the combiner's two write lanes
(bench cases written from the interface and the throughput requirement,
records L1, F4 to F6 and F8 to F10).

## Hand-off views

`make views` builds the views for chip integration into `build/views` from
the final database: the LEF abstract, Liberty models at SS, TT and FF with
an early model of each for min analysis, the GDS, the netlist, SPEF for
each corner and the SDC of each mode. The LEF and the Liberty models
committed in `views/` are X10's, from the final database of the swap
stage, and the sign-off command's rebuilt check compares them with the
ones just built. The integration datasheet `doc/integration.rst` gives the pins,
clocks, resets, port budgets, scan, power feed and the placement of the
four copies, and marks the figures that rest on the SRAMs' typical-only and
abstract models as estimates. `make ir-report IR_OUT=<sign-off output folder> IR_RUN=<run>`
writes the IR drop record of a sign-off run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's lock, design, bench and mutants checks, the
flow from synthesis through global placement with its own checks, the early
sign-off run on the placed database, and the floorplan check with its
bad-input test. Other targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make model` | the two Murphi models (outside CI, installs rumur) |
| `make platform` | the ASAP7 platform with M8, M9, V7 and V8 removed, in `build/platform` |
| `make synth` | ORFS synthesis |
| `make place` | own stages from floorplan through global placement and placed timing |
| `make cts` | clock gate copies, clock trees, SRAM clocks, setup and hold repair |
| `make route` | global route with the branch balance on the routes (`5_0_grt_clocks`), repair on those routes (`5_1_grt`), and detailed route |
| `make eco` | the ECO stages on the routed database, in the chain to GDS: three rounds of extraction, leaf gate copies, slew, setup and hold repair and global route of the changed nets (`5_3_eco`, `5_5_eco2`, `5_7_eco3`), each followed by a detailed route of the whole die from the guides (`5_4_eco_route`, `5_6_eco2_route`, `5_8_eco3_route`), then threshold swaps on the setup paths under 15 ps (`5_9_eco_swap`) |
| `make final` | fill, final database, extraction, netlist and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, Liberty models at SS, TT and FF with their early models, netlist, SPEF, SDC of each mode |
| `make signoff` | everything above, the complete sign-off run and the own checks below |
| `make picture-routed` | the README picture from the final stage's picture |

The own checks cover what the sign-off command does not measure. Each has a
`-selftest` target that builds a bad input and must see the check fail.

| target | what it checks | bad input of its self-test |
|---|---|---|
| `make scan-shift` | a pattern shifted through each of the 16 chains of the final netlist | two flops exchanged between chains 3 and 4 |
| `make reset-check` | no control output unknown after reset, four-state simulation in Icarus | `cpl_valid_q` without its reset |
| `make power-check` | idle power at most 15% of full load, standard cells and clock network, TT | idle and full-load activity swapped; the tree missing from the idle dump |
| `make layout-report` | SLVT cells at most 32% of the logic cells, utilization and outline | 41% of the cells swapped to SLVT |
| `make gds-layers` | no shape on M8, M9, V7, V8 or V9 in the GDS | one box on M8 |
| `make view-check` | the block through its LEF and Liberty in a one-instance top: the worst slack of each interface's inputs and of its outputs at SS and FF within 20 ps of flat timing; LEF pins equal to the RTL ports, on their sides | a model written with the port drivers in; `in_valid` moved to the east edge |

Port-register skew, clock slew and the static drop per rail (3%) are judged
by the sign-off command's clocks and ir checks. The clock tree stage also
reports the port-register skew, insertion delay and SRAM clock lead at each
corner in `build/pnr/reports/cts_summary.txt`, and `make clock-report` gives
the same figures for the final database with its extracted parasitics
(`scripts/layout/clock_report.tcl`), or for a placed database on placement
parasitics with `CLOCK_ODB` set and `CLOCK_SPEF` empty.

`build/` holds every generated file and can be a link to a cache folder.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. `make model` installs `rumur` from Debian's
packages when it is missing.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | self-checking top-level testbench |
| `model/` | SystemVerilog reference model, Murphi models in `model/murphi` |
| `constraints/` | SDC for the func and shift modes, in ps and fF |
| `flow/` | technology script, synthesis settings and own Tcl stages |
| `scripts/` | own checks: floorplan, scan, reset, power, layout, views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration datasheet, design review, model checking |
| `runs/` | run table, records of the runs that decided something, IR drop records |
| `views/` | committed hand-off views: LEF abstract and Liberty models, written by `scripts/views/write_views.tcl` |
| `tests/` | inputs that the checks read |
