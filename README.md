# cholet-rtb

cholet_rtb is the transmit retry buffer of one port of a PGAS SmartNIC. It
takes puts, gets and atomics from the transmit engine, combines small puts to
the same destination and stream, logs every flit and packet record in 20 SRAM
macros, and sends the flits to the link layer through an asynchronous FIFO.
On a nack or a timeout it rewinds only the affected stream to the first
packet of its oldest unsatisfied fence epoch, while the other streams keep
sending. The block is built flat on ASAP7 with the metal stack cut to M7, at
1.0 GHz on both clocks.

![Placed layout](doc/images/placed.png)

The picture shows the placed design (run R12): the payload banks as
face-to-face macro pairs in the north and south rows, the record log at the
east end of the north row, and the logic in the central strip and the west
and east regions.

## Targets

The table gives each target of the specification with its measured figure.
The design is **not signed off**: routing, GDS and the complete sign-off run
have not been made yet, and every open item is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz both clocks | slack >= 0 | +2.7 ps, TNS 0, placed with ideal clocks | R12 |
| hold at SS and FF | slack >= 0 | not measured: no clock tree in the committed flow yet | . |
| uncertainty 30 ps setup, 10 ps hold; port delays 450/500/450/400 ps | in the SDC | early sign-off sdc and constrained checks pass | R12 early |
| SLVT share | at most 32% | 7.1% of placed cells | R12 |
| idle power, clock network included | at most 15% of full load | 8.65% (TT, placed netlist, no clock tree yet: estimate) | R12 power |
| static IR drop per rail | at most 3% | not analysed yet | . |
| replay latency, nack to FIFO input | at most 10 core cycles | 9 (worst over the bench runs) | bench |
| throughput, in and out | one flit per core cycle (99.9%) | 100.0% (workload and four-stream runs) | bench |
| epoch retirement | one-cycle loop | one register stage, +81.4 ps at placement | R12 |
| starting utilization | 52% | 52.0% at floorplan, 52.7% placed | R12 |
| outline | about 1.6:1, long east to west | 339.1 x 211.9 um core, 1.60:1 | R12 |
| size | about 50,000 instances and 20 macros | 73,568 placed cells at STREAMS = 8, 20 macros | R12 |
| metal stack | no shape above M7 | routing and grid settings end at M7; no GDS yet | R12 |
| bench, coverage, mutants | sign-off bars | 16 of 16 items; lines 99.2%, branches 97.9%; mutants 29 of 30, and 19 of 20 in control logic | CI |

R12 is the placement of the frozen RTL (commit 486ddf7) with the flow of
commit 3a4c67d, recorded in `runs/r12_final_placement.rst`. "bench" and
"CI" are `make test` from a clean clone of commit 3a4c67d, whose first step
is `signoff run --only lock,design,bench,coverage,mutants`
(`runs/c01_clean_clone.rst`). The run table is `runs/runs.rst`. The picture
is made by `make picture` from the placement stage's own picture.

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

Port-register skew, clock slew and the static drop per rail (3%) are judged
by the sign-off command's clocks and ir checks. The clock tree stage also
reports the port-register skew, insertion delay and SRAM clock lead at each
corner in `build/pnr/reports/cts_summary.txt`.

`build/` holds every generated file and can be a link to a cache folder.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` installs `rumur` from Debian's
packages when it is missing.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | self-checking top-level testbench |
| `model/` | SystemVerilog reference model, Murphi models in `model/murphi` |
| `constraints/` | SDC for the func and shift modes, in ps and fF |
| `flow/` | technology script, synthesis settings and own Tcl stages |
| `scripts/` | own checks: floorplan, scan, reset, power, layout |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table and records of the runs that decided something |
| `tests/` | inputs that the checks read |
