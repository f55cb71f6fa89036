# cholet-rtb

cholet_rtb is the transmit retry buffer of one port of a PGAS SmartNIC. It
takes puts, gets and atomics from the transmit engine, combines small puts to
the same destination and stream, logs every flit and packet record in 20 SRAM
macros, and sends the flits to the link layer through an asynchronous FIFO.
On a nack or a timeout it rewinds only the affected stream to the first
packet of its oldest unsatisfied fence epoch, while the other streams keep
sending. The block is built flat on ASAP7 with the metal stack cut to M7, at
1.0 GHz on both clocks, with about 77,000 placed cells at STREAMS = 8.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

The routed design of run S2: the payload banks as face-to-face macro pairs in
the north and south rows, the record log at the east end of the north row,
and the logic in the central strip and the west and east regions (`make
picture-routed`, from the final stage's own picture).

## Targets

The table gives each target of the specification with its measured figure.
The design is **not signed off**. `make signoff` has been run once from a
clean checkout of commit 6a6c7cf (run S2): it rebuilt the design to GDS and
ran the sign-off command over both modes at SS, TT and FF on the extracted
parasitics, with the verdict `SIGNOFF OPEN` (24 checks passed; rtl, ir,
slack, clocks and electrical open, each listed in `signoff/pending` with its
figure and cause), and then the own checks, of which power-check misses.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz both clocks | slack >= 0 | -89.2 ps, 95 endpoints, extracted | S2 |
| hold at SS and FF | slack >= 0 | -7.8 ps at SS (7 endpoints), -2.5 ps at FF (1), both modes | S2 |
| port registers within 50 ps of the mean | at SS, TT and FF | 418 of 419 within; message_select[1] 54.6 ps early at SS | S2 |
| clock pin slew at TT | at most 60 ps | 83.5 ps, 40 pins | S2 |
| slew and capacitance | Liberty's limits | slew over the limit on 311 pins at SS, worst 0.507 ns | S2 |
| SLVT share | at most 32% | 8.3% of the logic cells | S2 |
| idle power, clock network included | at most 15% of full load | 24.10% (TT, final netlist, extracted) | S2 |
| static IR drop per rail | at most 3% | VDD 13.44%, VSS 11.27%, at the SRAM macros | S2 |
| register state equal to the RTL | rtl check | 5,001 of 18,993 registers paired wrongly, by name, after synthesis's memory pass | S2 |
| replay latency, nack to FIFO input | at most 10 core cycles | 9 (worst over the bench runs) | S2 |
| throughput, in and out | one flit per core cycle (99.9%) | 100.0% (workload and four-stream runs) | S2 |
| starting utilization | 52% | 52.0% at floorplan, 52.7% placed, 53.6% routed | S2 |
| outline | about 1.6:1, long east to west | core 339.12 x 211.95 µm (1.60:1), die 341.28 x 214.11 µm | S2 |
| size | about 77,000 placed cells and 20 macros (corrected from about 50,000) | 76,836 routed cells, 20 macros | S2 |
| metal stack | no shape above M7 | no shape on M8, M9, V7, V8 or V9 in the GDS | S2 |
| DRC, LVS, routing | clean | drc, lvs and routing pass; 967,246 µm of signal wire | S2 |
| bench, coverage, mutants | sign-off bars | 16 of 16 items; lines 99.21%, branches 97.95%; mutants 30 of 30, 20 of 20 in control logic | S2 |

S2 is recorded in `runs/s2_complete_signoff.rst`, with the stage times and
the cause of each miss; `runs/signoff.csv` holds its figures, as the sign-off
command wrote them with `--record`. The
earlier runs are R17 (the first route to GDS, `runs/r17_clock_tree_route.rst`)
and S1 (the sign-off command on R17 in groups, `runs/s1_first_signoff.rst`).
The run table is `runs/runs.rst`.

## Closed and open

Closed in S2, among the 24 checks that passed: the bench with its coverage
and mutants, replay latency and throughput, equivalence of the synthesized
and final netlists, crossings, placement, the grid, routing with nothing
above M7, DRC, LVS and the constraints. The SLVT share, utilization, outline
and metal stack also meet their targets by the own checks. The kit has no
antenna rules, so the antenna check does not apply.

The flow as committed now differs from S2's in five fixes for its misses:
register arrays mapped to flops before synthesis's memory pass (rtl), a
macro grid without its own M6 straps (ir), a fanout cap in the placement and
tree repairs (electrical), setup from scan_en cut during hold repair (slack)
and registers moved off the upper clock tree nets (clocks). Run N1
(`runs/n1_flow_fixes.rst`) routed them to GDS with 0 violations and ran only
the sign-off command's ir and rtl checks. Both pass (VDD 2.03%, VSS 1.98%,
`runs/ir_report_n1.rst`; 19,208 of 19,218 registers proved equal to the
RTL), so their pending rows are gone. The table above stays S2's until the
next complete run.

Open, each with its figure and cause in `signoff/pending`: setup and hold
(slack; setup at SS reads -79.0 ps in N1's own extraction), slew
(electrical), clock pin slew and one port register (clocks), idle power
(24.10% in S2), and the replay end rule of a stream whose walk a long
rewind slows. N1's floorplan derived a die of 340.902 x 214.11 µm from its
smaller netlist, narrower than the frozen outline; the floorplan stage now
keeps the frozen outline whatever the netlist.

The RTL is frozen at commit 486ddf7. From then on an RTL change needs a
reason from a report, a review finding or a failing test.

## Hand-off views

`make views` builds the views for chip integration into `build/views` from
the final database: the LEF abstract, Liberty models at SS, TT and FF, the
GDS, the netlist, SPEF for each corner and the SDC of each mode. The
integration datasheet `doc/integration.rst` gives the pins, clocks, resets,
port budgets, scan, power feed and the placement of the four copies, and
marks the figures that rest on the SRAMs' typical-only and abstract models
as estimates. `make ir-report IR_OUT=<sign-off output folder> IR_RUN=<run>`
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
| `make final` | fill, final database, extraction, netlist and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, SDC of each mode |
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
| `make view-check` | the block through its LEF and Liberty in a one-instance top: each interface's worst slack at SS and FF within 20 ps of flat timing; LEF pins equal to the RTL ports, on their sides | a model written with the port drivers in; `in_valid` moved to the east edge |

Port-register skew, clock slew and the static drop per rail (3%) are judged
by the sign-off command's clocks and ir checks. The clock tree stage also
reports the port-register skew, insertion delay and SRAM clock lead at each
corner in `build/pnr/reports/cts_summary.txt`, and `make clock-report` gives
the same figures for the final database with its extracted parasitics.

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
