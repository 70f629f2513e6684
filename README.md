# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Placement of the final database of run route-4](runs/hfe_final.png)

The picture shows the final database of run route-4: the SRAM column of the packet buffer and
the staging memories on the west edge, the eight grid banks in two rows of
facing pairs, the accumulator (red) in the channels between them and the
solver port (cyan) on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit d093e1a, with
`TRACKER_ENTRIES` = 128 (the planned size); four later changes carry their
reasons from reports (d881d66, the response ring of 989e1f7, the power
changes of ad6746a and the read-credit path of 3df7eee). Run route-4
(`runs/route-4.rst`, RTL ad6746a, flow of commit 8e99c70) is the last run
whose whole sign-off is recorded in the table below. It ends SIGNOFF FAIL
with 21 checks passing. Routing, DRC and LVS are clean; the command
counted them failing only because their pending rows had gone stale,
and those rows are now removed. Setup misses by
17.3 ps at SS on one port path, hold by 11.8 ps at FF, slew on two scan
enable nets and one wide net, port register skew by 1.6 ps, VDD drop by
0.007 points, and the quarter-rate power ratio reads 41.4% against 40%.
Every miss stands in `signoff/pending`.

Route-4's ECO stage made threshold swaps only, since the routing of its
hold and slew buffers stopped three times on a pin that the router found
without an access point (DRT-1231). Trial L (`runs/route-4.rst`, section
10) routed those buffers with the whole block routed again from its
global routes: its sign-off met hold at every corner and cleared the scan
enable slew, with setup at -27.4 ps on a clock gate enable. The ECO stage
now works that way; no `make signoff` has run with it yet.

Run route-5 (RTL 3df7eee, with the scan enable nets
repaired at global routing) cleared every slew miss at global routing
but was stopped there at -38.5 ps: the read-credit change did not
shorten its path (`runs/route-5.rst`). The port paths lose most of
their time to the 5% derates on two clock paths of about 500 ps that
part at the clock port (`runs/route-4.rst`, section 9).

## Targets and results

The measured figures are listed below with the run that gave them (see
`runs/README.rst`). The design is flat, so the sign-off command's own
timing is the flat timing. All figures are from run route-4 unless the
run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | -17.3 ps, 2 endpoints (sol_req_valid into sol_req_ready); TT +98.5 ps, FF +161.5 ps | route-4 |
| Hold at SS, TT and FF, both modes, extracted | no violation | -11.8 ps at FF, 13 endpoints (tracker counter into a register-file scan input); +3.2 ps SS, +0.6 ps TT | route-4 |
| Setup in scan shift | no violation | +4.50 ns at SS | route-4 |
| Slew at SS | 320 ps | 67 pins over (88 at FF), worst 456.1 ps on a scan enable net | route-4 |
| Capacitance | Liberty limits | no pin over | route-4 |
| Clock slew at TT | 60 ps | 38.2 ps worst, no pin over | route-4 |
| Port registers from the register mean | 45.5 ps | u_ingress.in_valid_q at 47.1 ps (SS), 48.1 (TT), 48.4 (FF); 2 of 2,128 over; the reset synchronizer's early stage is a listed clock offset | route-4 |
| Static IR drop at workload power | <= 2.4% | VDD 2.407%, VSS 2.215% (estimate) | route-4 |
| Idle standard-cell power | <= 15% of full load | 4.06 of 32.66 mW, 12.4% (estimate) | route-4 |
| Quarter-rate standard-cell power | <= 40% of full load | 13.51 of 32.66 mW, 41.4% (estimate) | route-4 |
| Full-load power, workload | reported | 90.25 mW, of which 57.58 mW macros (estimate) | route-4 |
| DRC, LVS, router violations | clean | clean: 258 deck rules without a marker, no shape missing from the GDS, no short or open | route-4 |
| Routing rules of sign-off | clean | 0 violations | route-4 |
| Global routing overflow, M2 to M7 | 0 | 0 | route-4 |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-4 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-4 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-4 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-4 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-4 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 767 lines, 100% of 452 branches | route-4 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; survivors 16, 25, 26 and 95 listed | route-4 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,713 synthesized cells; 47,020 without buffers and ties at sign-off; 64,881 instances without fill, tap and decap | route-4 |
| Flops behind clock gates | >= 90% | 94.77% of 12,229 | route-4 |
| SLVT share | <= 35% | 6.31% of 64,881 | route-4 |
| Starting utilization | 54% | 53.96% (core 218.214 x 208.170 um) | route-4 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-4 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-4 final netlist |
| No unknown control output after reset | passes | pass | route-4 final netlist |
| SRAM clock lead | 60 to 100 ps at every corner | 39.9 to 105.6 ps at SS, -2.0 to 53.7 ps at FF | route-4 tree repair (placement estimate) |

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
