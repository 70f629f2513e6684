# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Placement of the final database of run route-1](runs/hfe_final.png)

The picture shows the final database of run route-1: the SRAM column of the packet buffer and
the staging memories on the west edge, the eight grid banks in two rows of
facing pairs, the accumulator (red) in the channels between them and the
solver port (cyan) on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit d093e1a, with
`TRACKER_ENTRIES` = 128 (the planned size). The first full pass (run route-1)
was routed with no router violation and taken to GDS without its ECO,
which stops before any change (`runs/route-1.rst`). The whole sign-off run
on it ends SIGNOFF FAIL: 24 checks pass (DRC, LVS, equivalence, RTL
comparison, gate simulation, crossings, power, routing among them), `ir`
and `clocks` fail, and `slack` and `electrical` are open. Every miss is
listed in `signoff/pending`.

The figures below are those of route-1. Since then the flow has changed
for the next full run (route-2), which has not yet reached routing: the
solver request registers load whenever free (d881d66, re-applied), the
supply straps on M3, M4 and M6 stand at half their pitch and M5 at a
quarter (`runs/ir-1.rst`: 2.19% on the route-1 layout), scan chains run
through each clock gate's flops in turn, and the ECO stage
edits the database itself and routes the block again when it adds a
buffer (`runs/eco-1.rst`). None of these has yet been judged by a
sign-off run.

## Targets and results

The measured figures are listed below with the run that gave them (see
`runs/README.rst`). The design is flat, so the sign-off command's own
timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | -82.8 ps, 287 endpoints (solver request port); TT +65.1 ps, FF +136.8 ps | route-1 |
| Hold at SS, TT and FF, both modes, extracted | no violation | -25.4 ps at FF, 16 endpoints (chain paths); -15.3 ps SS, -4.7 ps TT | route-1 |
| Setup in scan shift | no violation | +4.51 ns at SS | route-1 |
| Slew at SS | 320 ps | 24 pins over, worst 333 ps | route-1 |
| Clock slew at TT | 60 ps | 4 pins over, worst 118.6 ps | route-1 |
| Port registers from the register mean | 45.5 ps | 67.5 ps (76 of 1,359 over) | route-1 |
| Static IR drop at workload power | <= 2.4% | VDD 6.11%, VSS 5.14% (estimate) | route-1 |
| Idle standard-cell power | <= 15% of full load | 4.23 of 35.24 mW, 12.0% (estimate) | route-1 |
| Quarter-rate standard-cell power | <= 40% of full load | 15.60 of 35.24 mW, 44.3% (estimate) | route-1 |
| Full-load power, workload | reported | 92.76 mW, of which 57.53 mW macros (estimate) | route-1 |
| DRC, LVS, router violations | clean | 0, pass, 0 | route-1 |
| Global routing overflow, M2 to M7 | 0 | 0 | route-1 |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-1 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-1 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-1 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-1 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-1 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100%, 100% | route-1 |
| Mutants caught | 26 of 30, 14 of 20 | pass, 3 survivors listed | route-1 |
| Standard cells | about 48,000 (ceiling 96,000) | 47,006 logic cells, 75,045 placed with buffers | route-1 |
| Flops behind clock gates | >= 90% | 97.0% of 12,223 | route-1 |
| SLVT share | <= 35% | 5.1% of 75,057 | route-1 |
| Starting utilization | 54% | 53.99% (core 217.944 x 207.900 um) | route-1 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-1 |
| Scan shift through every chain | passes | 9 chains, 12,217 flops, pass | route-1 final netlist |
| No unknown control output after reset | passes | pass | route-1 final netlist |
| SRAM clock lead | 60 to 100 ps at every corner | 24 to 101 ps at SS, -13 to 53 ps at FF | route-1 clock tree |

Power and IR figures rest on the typical-only SRAM models and are
therefore estimates.

Open items stand in `signoff/pending`, one row each, with their figure. Rows
whose keys have no colon are misses of the project's own scripts. The
project's floorplan check (`scripts/check_floorplan.py`) reads the rows whose
keys start with `floorplan.` and reports them as open.

## Building and testing

The project needs these tools installed on the machine: the `signoff`
command (the project's sign-off, configured in `signoff/hfe.toml`),
OpenROAD-flow-scripts with OpenROAD and Yosys (at `$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3, and `rumur` for the ordering models. Build folders
go under `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command (CI): model self-test and cases, bench, coverage and mutants, the flow through placement, early sign-off on the placed database, floorplan rules |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run (`signoff run signoff/hfe.toml`, both modes, SS, TT and FF), then the project's own checks; outside CI |
| `make model` | the two Murphi models of the accumulator's ordering protocol, and the same with a planted fault, which must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow, one database a stage |
| `make views` | hand-off views: GDS, abstract LEF, timing models at the slow, typical and fast corners, netlist, SPEF and SDC |
| `make power-ratios`, `make design-metrics`, `make scan-sim`, `make reset-sim`, `make check-floorplan` | the project's own checks, each first shown failing on a planted fault |

`.ci/run` installs what it needs and calls `make test`.

The project's own checks cover what the sign-off command does not measure:
the idle and quarter-rate power ratios (from three runs of the command's own
power check), flops behind clock gates, the SLVT share, the starting
utilization, the scan shift through every chain and the four-state reset
simulation. `flow/clock_report.tcl` reports insertion delay, spread, port
register skew and the SRAM clock lead at both corners for each stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | the self-checking testbench, the scan and reset benches and the SRAM models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | bench vectors generated by `model/make_cases.py` |
| `formal/` | Murphi ordering models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | synthesis settings and the own Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |
