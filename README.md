# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Placement of the final database of run route-3](runs/hfe_final.png)

The picture shows the final database of run route-3: the SRAM column of the packet buffer and
the staging memories on the west edge, the eight grid banks in two rows of
facing pairs, the accumulator (red) in the channels between them and the
solver port (cyan) on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit d093e1a, with
`TRACKER_ENTRIES` = 128 (the planned size); three later changes carry their
reasons from reports (d881d66, the response ring of 989e1f7, and the power
changes of ad6746a). Run route-3 (`runs/route-3.rst`, flow of commit
7c0f94c, RTL d881d66) is the last run whose whole sign-off is recorded in
the table below. It ends SIGNOFF FAIL with 21 checks passing; its routing,
DRC and LVS misses came from the ECO stage, which extracted parasitics
after routing and so saved wires without the router's patches (found and
fixed in commit 1d473c3).

Run route-4 (`runs/route-4.rst`, RTL ad6746a, flow of commit 9a05614)
carries the fixes for route-3's misses: the ECO's patches, the solver
request fields that copied an idle port's data, tracker counters behind
clock gates, a tree without dummy loads, clock slew buffers and a slew
margin. It reached global routing with -15.6 ps of setup and no overflow,
against route-3's -34.5 ps. Its detailed routing, ECO and sign-off are
recorded in `runs/route-4.rst` as far as they have run.

## Targets and results

The measured figures are listed below with the run that gave them (see
`runs/README.rst`). The design is flat, so the sign-off command's own
timing is the flat timing. All figures are from run route-3 unless the
run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | -12.8 ps, 4 endpoints (sol_rsp_ready into response clock gates); TT +106.9 ps, FF +172.8 ps | route-3 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +4.0 ps at FF, +8.9 ps SS, +11.0 ps TT | route-3 |
| Setup in scan shift | no violation | +4.48 ns at SS | route-3 |
| Slew at SS | 320 ps | 46 pins over, worst 347.9 ps | route-3 |
| Clock slew at TT | 60 ps | 7 pins over, worst 79.3 ps | route-3 |
| Port registers from the register mean | 45.5 ps | all within at SS, TT and FF; the reset synchronizer's early-clocked stage (112.2 ps at SS) is a listed clock offset | route-3 final database, sign-off of commit 8d58824 |
| Static IR drop at workload power | <= 2.4% | VDD 2.385%, VSS 2.181% (estimate) | route-3 |
| Idle standard-cell power | <= 15% of full load | 5.65 of 36.19 mW, 15.6% (estimate) | route-3 |
| Quarter-rate standard-cell power | <= 40% of full load | 16.84 of 36.19 mW, 46.5% (estimate) | route-3 |
| Full-load power, workload | reported | 93.76 mW, of which 57.57 mW macros (estimate) | route-3 |
| DRC, LVS, router violations | clean | DRC 22,678 rule misses and 12 shapes missing from the GDS; LVS fails on the same shapes; router 0 | route-3 |
| Routing rules of sign-off | clean | Min_Area 27,083, Corner_Spacing 4,959 | route-3 |
| Global routing overflow, M2 to M7 | 0 | 0 | route-3 |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-3 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-3 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-3 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-3 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-3 sign-off bench |
| Bench coverage, lines and branches | >= 90% | pass | route-3 |
| Mutants caught | 26 of 30, 14 of 20 | pass, 3 survivors listed | route-3 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,072 synthesized cells, 65,264 placed instances without fill, tap and decap | route-3 |
| Flops behind clock gates | >= 90% | 97.0% of 12,223 | route-3 |
| SLVT share | <= 35% | 4.18% of 65,264 | route-3 |
| Starting utilization | 54% | 53.98% (core 217.728 x 207.630 um) | route-3 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-3 |
| Scan shift through every chain | passes | 9 chains, 12,217 flops, pass | route-3 final netlist |
| No unknown control output after reset | passes | pass | route-3 final netlist |
| SRAM clock lead | 60 to 100 ps at every corner | 60.2 to 100.5 ps at SS, 16.2 to 52.5 ps at FF | route-3 clock taps |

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
