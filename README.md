# cholet-rtb

cholet_rtb is the transmit retry buffer of one port of a PGAS SmartNIC. It
takes puts, gets and atomics from the transmit engine, combines small puts to
the same destination and stream, logs every flit and packet record in 20 SRAM
macros, and sends the flits to the link layer through an asynchronous FIFO.
On a nack or a timeout it rewinds only the affected stream to the first
packet of its oldest unsatisfied fence epoch, while the other streams keep
sending. The block is built flat on ASAP7 with the metal stack cut to M7, at
1.0 GHz on both clocks, with about 92,000 placed cells at STREAMS = 8.

**Status.** The RTL at this commit is not signed off. Its layout, run X17
(`runs/x17_present_rtl.rst`), is one `make signoff` of the RTL and flow of
commit 1f7ac0c, which went on after its detailed route at commit d9398a0
with no ECO round (`ECO_ROUNDS=0`), because the detailed route took 3 h 27
min and an ECO round's full route would not have finished in the session.
It reached GDS, views and a complete sign-off run with **`SIGNOFF FAIL
cholet_rtb (not signed off): 24 passed; failed: gatesim, drc, clocks,
electrical; open: slack; not applicable: frozen, antenna, levels, faults,
record`**. Each miss stands in `signoff/pending` with its figure: setup
-72.2 ps at SS and hold -2.1 ps at FF, port-register skew up to 55.4 ps and
clock pin slew 86.4 ps, 18 slew pins, 3 drc markers, and `+test=timeout`
failing on both netlists (a fault that the synthesized netlist of the RTL
of specification 13.12 shows too, whose cause was not found). Of the own checks, scan-shift, layout-report, gds-layers and view-check pass, reset-check fails because Icarus cannot parse a line of the combiner, and power-check and the self-tests have no result, since the session ended while power-check ran.
The last layout that passed sign-off is run X11 (`runs/x11_clean_make.rst`),
one `make signoff` from a clean clone of commit ed025da, with **`SIGNOFF
PASS cholet_rtb: 29 passed; not applicable: frozen, antenna, levels,
faults, record`**. Its RTL predates the repairs of specification sections
13.6 to 13.13 and breaks the interface's replay and ordering rules, the
replay latency bound and the throughput requirement in the cases of record
F14 (`runs/f14_fault_cases.rst`), each of which passes on the present RTL.
The RTL was frozen at commit 486ddf7, and specification section 13 lists
every change since with its reason. The latest release is release 1.0
(commit 397ff4c), which is not signed off (run V1).

<img src="doc/images/routed_x17.png" alt="Routed layout" width="480">

The final database of run X17, of the present RTL: the payload banks as
face-to-face macro pairs in the north and south rows, the record log at the
east end of the north row, and the logic in the central strip and the west
and east regions (the final stage's own picture, scaled by
`scripts/layout_picture.py`).

## Targets and results

The table gives each target of the specification with the figure of X11
and that of X17. `runs/signoff.csv` holds the figures that the sign-off
command wrote with `--record` in X17.

| target | specification | X11 (ed025da, before the repairs) | X17 (present RTL, no ECO round) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz both clocks | slack >= 0 | +15.5 ps in func; shift +591.5 ps | -72.2 ps in func on 55 endpoints (TNS -0.83 ns), from `u_egress_fifo.write_reset_seen` to the record log gate enables; -174.3 ps routed before the threshold swaps, -88.6 ps after the global route stage |
| hold at SS, TT and FF | slack >= 0 | +11.3 ps at SS, +14.2 ps at TT, +7.0 ps at FF, both modes | -2.1 ps at FF on 23 endpoints, both modes; +19.1 ps at SS, +5.8 ps at TT |
| port registers within 50 ps of the mean | at SS, TT and FF | core_clk 47.1, 42.4 and 40.5 ps (0 of 419 over); link_clk 29.4, 29.1 and 33.0 ps (0 of 278 over) | core_clk 53.0, 54.1 and 55.4 ps at SS, TT and FF (2 of 419 over, bank 6's `buffer_data`) |
| clock pin slew at TT | at most 60 ps | 55.8 ps, 0 of 19,244 pins over | 86.4 ps, 34 of 20,237 pins over |
| slew and capacitance | Liberty's limits | no pin over either limit at SS, TT or FF | slew over 0.32 ns on 18 pins at SS (worst 0.395 ns), 7 at TT, 4 at FF; no capacitance miss |
| SLVT share | at most 32% | 8.2%, 7,026 of 85,166 logic cells (layout-report) | 9.4%, 8,676 of 92,172 logic cells (layout-report) |
| idle power, clock network included | at most 15% of full load | 10.24% at TT, routed, extracted (power-check) | not measured: power-check had not finished when the session ended |
| static IR drop per rail | at most 3% | VDD 1.94%, VSS 2.01% (`runs/ir_report_x10.rst`) | VDD 2.24%, VSS 2.25%, with 102.3 mW at TT on the workload (`runs/ir_report_x17.rst`) |
| register state equal to the RTL | rtl check | 10 of 60,703 compare points on 20,000 random cycles, the rest proved | 11 of 63,685 compare points on 20,000 random cycles, the rest proved; pass |
| replay latency, nack to FIFO input | at most 10 core cycles | 13 cycles in the present bench (records L1 and F14) | 8 cycles, worst over the 12 registered runs |
| throughput, in and out | one flit per core cycle (99.9%) | 72.75% as the least phase of the present bench (record F14) | 100.0% in every phase of specification 11.2 |
| starting utilization | 52% | 55.0% routed (standard cells and macros over the core) | 54.7% placed, before the tree |
| outline | frozen at RTL freeze | die 341.28 x 214.11 µm (73,071 µm²), core 339.12 x 211.95 µm | as X11 |
| size | about 77,000 placed cells and 20 macros (corrected from about 50,000) | 85,166 placed cells, 20 macros; 76,215 synthesized | 83,076 synthesized, 92,172 placed cells, 20 macros |
| metal stack | no shape above M7 | nothing above M7 in routing; no shape on M8, M9, V7, V8 or V9 in the GDS (gds-layers) | nothing above M7 in routing; no shape on M8, M9, V7, V8 or V9 in the GDS (gds-layers) |
| DRC, LVS, routing | clean | drc, lvs and routing pass; 1,073,664 µm of signal wire | lvs and routing pass, 1,169,020 µm of signal wire; drc fails on 3 V1.S.2 markers |
| bench, coverage, mutants | sign-off bars | 12 runs pass in the bench of its commit; lines 99.31%, branches 97.88%; mutants 28 of 30, 20 of 20 in control logic | 12 runs pass; lines 99.60%, branches 98.44%; mutants 29 of 30 (survivor 11), 20 of 20 in control logic; gate level 22 of 24 (`+test=timeout` fails on both netlists) |
| hand-off views | view check within 20 ps | within 14.9 ps of flat timing at SS and 4.9 ps at FF; 687 LEF pins equal to the RTL ports, on their sides (view-check) | within 17.6 ps of flat timing at SS and 4.0 ps at FF; 687 LEF pins equal to the RTL ports (view-check, run by hand on X17's build) |

The size estimate of about 50,000 placed cells in the plan was corrected to
about 77,000 at STREAMS = 8, since no STREAMS value from 8 to 24 reaches
50,000 (specification, section on size, with the table of cells by unit).

## Open items

- X17 has no ECO round. Its detailed route spent 2 of its 3.5 hours on
  about 50 violations in one area of 25 x 40 µm at the die's centre, with
  half again as many clock gates as the core's average and 52% of the area
  in cells against 33%, and read 85.7 ps worse in setup than the global
  route stage; the threshold swaps took -174.3 ps to -72.2 ps. The worst
  routed families are `u_replay_scheduler.unacked` and `link_down` into the
  replay contexts' retry counters (a fanout tree with long wires, launched
  through seven delay stages of the branch balance), the replay timers, the
  record log gate enables from `write_reset_seen`, and the SRAM write data
  from the banks' `buffer_full` (record X17).
- `+test=timeout` fails at gate level on the synthesized and final
  netlists, and on the synthesized netlist of the RTL of specification
  13.12, while the RTL passes from random start states and the rtl and
  equiv checks pass; the cause was not found (record X17).
- `make reset-check` cannot run: Icarus Verilog 13 stops with a syntax
  error at `rtl/rtb_combiner.sv:917` (the assignment pattern
  `'{default: '0}`), so the four-state reset simulation has not run since
  specification 13.12's write lanes.
- The ECO rounds' setup repair inserts no buffer, since every rebuffer
  move stops with `RSZ-0075` on the extracted route, so it can only size,
  swap thresholds and pins and clone gates (record X15).
- Two mutants change only power, which no bench check sees through the
  ports (record B4): the one that holds the egress FIFO's write branch gate
  open at idle survives the draw (survivor 11), and one that holds bank 6's
  branch gate open survived a diagnostic draw (record F9). The idle
  assertion of specification 7.5.9 catches the first with assertions on,
  and mutant runs leave assertions out.
- Of the bank write fault of record F14, the pair 3/6 is slowed on ed025da
  only after an egress hold, by 2 cycles in 1,800, and the pair 4/5 has no
  failing case; the 0.833 and 0.846 beats per cycle reported for them were
  not reproduced.
- Beside a replay that never ends, the ingress falls to the egress share
  left for new flits (0.85 flits per cycle with a nack every 256 cycles,
  0.73 every 128), held by the new-record queue at 13 of its 16 entries;
  with nacks every 32 to 64 cycles the payload log fills and the ingress
  falls to about 0.36 (record F12, a measurement case outside the
  registered bench).
- A nack or restart ack holds its stream's commits in its decision cycle
  (record F8), and a nack of a busy stream every 2 to 8 cycles takes every
  stream's ingress to 0.32 to 0.50 flits per cycle; one every cycle stops
  it for the whole storm and fails the rate case's assignment bound
  (design review H6, record F12).
- At STREAMS = 16 and 24 (`scripts/bench_streams.sh`, record F11) the
  registered runs do not all pass: `+test=nack` stops at its watchdog at
  both counts, and at 24 so do `+test=long_replay`, `+test=combine` (acks
  held past the timeout) and `+test=link_reset` (more flits than the
  payload log holds); each comes from a limit of the bench set for
  STREAMS = 8, and no port rule was seen broken.
- At the pipeline model's size of 4 flits no payload bank write meets a full
  buffer and no record of a replaying stream waits in the new-record queue
  past its replay's end, so the write ready of 13.7 and the replay end
  latch are checked only through planted faults, and the drop of a covered
  start packet only by an assertion (record M3).
- The RTL of specification 13.13 has had no design review beyond its
  function groups.

## Hand-off views

`make views` builds the views for chip integration into `build/views` from
the final database: the LEF abstract, Liberty models at SS, TT and FF with
an early model of each for min analysis, the GDS, the netlist, SPEF for
each corner and the SDC of each mode. The LEF and the Liberty models
committed in `views/` are X17's, from its final database, and the
sign-off command's rebuilt check compares them with the ones just built. The integration datasheet `doc/integration.rst` gives the pins,
clocks, resets, port budgets, scan, power feed and the placement of the
four copies, with the figures of X17, and marks the figures that rest on the SRAMs' typical-only and
abstract models as estimates. `make ir-report IR_OUT=<sign-off output folder> IR_RUN=<run>`
writes the IR drop record of a sign-off run. Every ECO stage that X10 and
X11 ran is a stage of the present flow (`make eco`), and no ECO script or
metal patch is kept outside it.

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
| `make eco` | the ECO stages on the routed database, in the chain to GDS: up to three rounds (`ECO_ROUNDS`, 3 unless given 0 to 2) of extraction, leaf gate copies, slew, setup and hold repair and global route of the changed nets (`5_3_eco`, `5_5_eco2`, `5_7_eco3`), each followed by a detailed route of the whole die from the guides (`5_4_eco_route`, `5_6_eco2_route`, `5_8_eco3_route`), then threshold swaps on the setup paths under 15 ps (`5_9_eco_swap`) |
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
