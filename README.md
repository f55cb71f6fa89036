# cholet-rtb

cholet_rtb is the transmit retry buffer of one port of a PGAS SmartNIC. It
takes puts, gets and atomics from the transmit engine, combines small puts to
the same destination and stream, logs every flit and packet record in 20 SRAM
macros, and sends the flits to the link layer through an asynchronous FIFO.
On a nack or a timeout it rewinds only the affected stream to the first
packet of its oldest unsatisfied fence epoch, while the other streams keep
sending. The block is built flat on ASAP7 with the metal stack cut to M7, at
1.0 GHz on both clocks, with about 77,000 placed cells at STREAMS = 8.

**Status.** The design is signed off. Run X11
(`runs/x11_clean_make.rst`), one `make signoff` with `--record` from a
clean clone of commit ed025da at 12 threads, gave **`SIGNOFF PASS
cholet_rtb: 29 passed; not applicable: frozen, antenna, levels, faults,
record`**, and every own check of the project passed in the same make
(scan-shift, reset-check, power-check, layout-report, gds-layers,
view-check and their six self-tests). Every stage database of X11 equals
that of run X10 (`runs/x10_eco_full_route.rst`), which first closed the
design as a continuation of an earlier build. The release bars
(`signoff run --release`) on X11's build have no result on record yet, so
the latest release is still release 1.0 (commit 397ff4c), which is not
signed off (run V1).

<img src="doc/images/routed_x10.png" alt="Routed layout" width="480">

The routed design of run X10, which X11 rebuilt identically: the payload banks as
face-to-face macro pairs in the north and south rows, the record log at the
east end of the north row, and the logic in the central strip and the west
and east regions (the final stage's own picture, scaled by
`scripts/layout_picture.py`).

## Targets and results

The table gives each target of the specification with the figure of
release 1.0's run V1 (commit 397ff4c, `make signoff` from a clean checkout,
`SIGNOFF FAIL`, record `runs/v1_release_run.rst`) and that of run X11
(commit ed025da, `make signoff` from a clean checkout, `SIGNOFF PASS`,
record `runs/x11_clean_make.rst`). X11's sign-off and own-check figures
equal those of run X10 (record `runs/x10_eco_full_route.rst`) except the
mutant count. `runs/signoff.csv` holds the figures as the command wrote
them with `--record` in X11, equal to X10's.

| target | specification | measured in V1 (release 1.0) | measured in X11 |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz both clocks | slack >= 0 | -64.4 ps, 208 endpoints, TNS -2.32 ns | +15.5 ps in func (u_egress_arbiter.new_head[0] to a replay context's end_valid_q); shift +591.5 ps |
| hold at SS, TT and FF | slack >= 0 | +19.5 ps at SS; -22.2 ps at TT, -40.4 ps at FF (5 endpoints), both modes | +11.3 ps at SS, +14.2 ps at TT, +7.0 ps at FF, both modes |
| port registers within 50 ps of the mean | at SS, TT and FF | core_clk 152.4 ps at SS (17 of 419 over); link_clk 65.0 ps (27 of 276 over) | core_clk 47.1, 42.4 and 40.5 ps at SS, TT and FF (0 of 419 over); link_clk 29.4, 29.1 and 33.0 ps (0 of 278 over) |
| clock pin slew at TT | at most 60 ps | 88.8 ps, 56 pins | 55.8 ps, 0 of 19,244 pins over |
| slew and capacitance | Liberty's limits | slew over the limit on 59 pins at SS, worst 0.441 ns | no pin over either limit at SS, TT or FF |
| SLVT share | at most 32% | 7.8% of the logic cells (layout-report) | 8.2%, 7,026 of 85,166 logic cells (layout-report) |
| idle power, clock network included | at most 15% of full load | 23.03% at TT, final netlist, extracted (power-check misses) | 10.24% at TT, routed, extracted; clock network 79.4% of idle power (power-check) |
| static IR drop per rail | at most 3% | VDD 2.19%, VSS 2.22% (`runs/ir_report_v1.rst`) | VDD 1.94%, VSS 2.01% (`runs/ir_report_x10.rst`) |
| register state equal to the RTL | rtl check | 19,280 of 19,290 registers proved, 10 on random cycles; pass | 10 of 60,703 compare points on 20,000 random cycles, the rest proved; pass |
| replay latency, nack to FIFO input | at most 10 core cycles | 9 (worst over the bench runs) | 9 |
| throughput, in and out | one flit per core cycle (99.9%) | 100.0% (workload and four-stream runs) | 100.0% |
| starting utilization | 52% | 52.4% at floorplan, 54.4% routed | 55.0% routed (standard cells and macros over the core) |
| outline | frozen at RTL freeze | die 341.28 x 214.11 µm (73,071 µm²), core 339.12 x 211.95 µm | as V1 |
| size | about 77,000 placed cells and 20 macros (corrected from about 50,000) | 82,617 placed cells, 20 macros; 75,747 synthesized | 85,166 placed cells, 20 macros; 76,215 synthesized |
| metal stack | no shape above M7 | nothing above M7 in routing; no shape on M8, M9, V7, V8 or V9 in the GDS (gds-layers) | as V1 (routing, gds-layers) |
| DRC, LVS, routing | clean | drc, lvs and routing pass; 1,068,658 µm of signal wire | drc, lvs and routing pass; 1,073,664 µm of signal wire |
| bench, coverage, mutants | sign-off bars | 12 runs pass; lines 99.23%, branches 98.04%; mutants 30 of 30, 20 of 20 in control logic | 12 runs pass; lines 99.31%, branches 97.88%; mutants 28 of 30 (survivors 10 and 12), 20 of 20 in control logic |
| hand-off views | view check within 20 ps | misses at SS: in_ setup 28.6 ps and eg_ setup 25.8 ps from flat timing; FF within 13.2 ps | within 14.9 ps of flat timing at SS and 4.9 ps at FF; 687 LEF pins equal to the RTL ports, on their sides (view-check) |

The size estimate of about 50,000 placed cells in the plan was corrected to
about 77,000 at STREAMS = 8, since no STREAMS value from 8 to 24 reaches
50,000 (specification, section on size, with the table of cells by unit).

## Closed and open

Closed in X11, by the sign-off command: every check it makes, with frozen
not applicable (nothing is frozen), antenna not applicable (the kit has no
antenna rules) and levels not applicable (no hardened sub-block).
`signoff/pending` has no row. Closed by the own checks in the same make:
scan shift, reset, idle power, SLVT share and utilization, the metal stack
in the GDS, and the hand-off views.

Open:

- a release from X11's build (see Status);
- mutants 10 and 12 survive: each holds a branch gate open at idle (the
  egress FIFO's write half, payload bank 6) and changes only power, which
  no bench check can see through the ports (record B4); the idle assertion
  of specification 7.5.9 catches both with assertions on, and mutant runs
  leave assertions out;
- link_clk's mean insertion is 541 ps at SS against the 430 ps target of
  specification 7.5.7 (core_clk 599 ps against 600 ps); the port skew
  limit is met on both clocks;
- the combiner's slot gate enables are about 20 levels deep; in X10 they
  meet setup at SS by 20.9 ps (`g_slot[5].u_control_gate`), so the rule of
  specification 7.5.7 that registers a failing leaf enable one cycle ahead
  has not been applied to them;
- two of the three ECO rounds repair setup to 0 ps and do not split slow
  nets; only the third does (record X10).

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
payload bank's write ready, the combiner's slot hand-over, and the replay
end and rewinds without a walk (bench cases written from the interface and
the throughput requirement, records L1, F4, F5 and F6).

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
| `make route` | global route with repair, and detailed route |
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
