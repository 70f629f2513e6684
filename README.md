# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of run route-7b](runs/hfe_final.png)

The picture shows the final database of run route-7b: the SRAM column of the packet buffer and
the staging memories on the west edge, the eight grid banks in two rows of
facing pairs, the accumulator (red) in the channels between them and the
solver port (cyan) on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit d093e1a, with
`TRACKER_ENTRIES` = 128 (the planned size); six later changes carry their
reasons from reports (d881d66, the response ring of 989e1f7, the power
changes of ad6746a, the read-credit rewrite of 3df7eee, the solver
port selection of cb257c4, which replaces it, and the solver capture gate
with the head valid selection of c450b78). The run table is
`runs/README.rst`.

Run route-8 (`runs/route-8.rst`) is `make signoff` at commit 670ca09
(RTL cb257c4), the first layout of the solver port selection in kit
cells. Its sign-off ends SIGNOFF OPEN with 26 checks passing: the only
failing item is setup at SS, -11.2 ps on one endpoint (`sol_req_write`
into the solver's head valid register), which stands in
`signoff/pending`. Route-7b's miss on `sol_req_ready` now passes.
Commit c450b78 selects the head valid register's next value by the ports
in the same way, and adds the solver capture gate and the HB delay cells
for hold (`runs/power-1.rst`); it has not yet been laid out in a whole
run. The table below still gives route-7b's figures, the last run whose
every figure was read into it.

Of route-8's own checks, the quarter-rate power ratio fails (41.4%
against 40%) and the SRAM clock lead at SS is 2.6 and 4.6 ps over its
range on two macros; the idle ratio (12.2%), gating, SLVT share,
utilization, scan, reset and floorplan checks pass. The clock tree is
still the tree builder's (register mean 444.3 ps at SS in route-8); the
short tree planned in section 12.3 of the specification, reviewed in
`doc/design_review.rst` section 5, is not built yet. Every miss stands
in `signoff/pending`.

## Targets and results

The measured figures are listed below with the run that gave them (see
`runs/README.rst`). The design is flat, so the sign-off command's own
timing is the flat timing. Route-7b is route-7's layout after the final
stage's threshold swaps; it differs from route-7 only in 30 cell
flavours.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | -4.7 ps, 1 endpoint (sol_req_valid into u_solver.sol_req_ready); TT +96.3 ps, FF +134.9 ps | route-7b |
| Output setup at SS | no violation | pass | route-7b |
| Hold at SS, TT and FF, both modes, extracted | no violation | +15.0 ps SS, +11.1 ps TT, +4.3 ps FF | route-7b |
| Setup in scan shift | no violation | +4.50 ns at SS | route-7b |
| Slew | 320 ps | no pin over; worst 272.1 ps at SS, 269.7 ps at FF | route-7b |
| Capacitance | Liberty limits | no pin over | route-7b |
| Clock slew at TT | 60 ps | 50.6 ps worst, none of 12,229 pins over | route-7b |
| Port registers from the register mean | 45.45 ps | 19.1 ps at SS, 17.0 ps at TT, 19.3 ps at FF; none of 2,131 over | route-7b |
| Static IR drop at workload power | <= 2.4% | VDD 2.199%, VSS 2.357% (estimate) | route-7b |
| Idle standard-cell power | <= 15% of full load | 4.17 of 32.66 mW, 12.8% (estimate) | route-7b |
| Quarter-rate standard-cell power | <= 40% of full load | 13.73 of 32.66 mW, 42.0% (estimate); fails | route-7b |
| Full-load power, workload | reported | 90.20 mW, of which 57.54 mW macros (estimate) | route-7b |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, no shape missing from the GDS, no short or open | route-7b |
| Routing rules of sign-off | clean | 0 violations | route-7b |
| Global routing overflow, M2 to M7 | 0 | 0 | route-7 |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-7b |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-7b sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-7b sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-7b sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-7b sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 769 lines, 100% of 458 branches (761 and 448 at the present RTL) | route-7b |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; survivors 16, 25, 26 and 95 answered in `formal/mutant_survivors.rst` | route-7b |
| Standard cells | about 48,000 (ceiling 96,000) | 50,710 synthesized cells; 46,832 without buffers and ties at sign-off; 64,913 placed | route-7b |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-7b |
| Flops behind clock gates | >= 90% | 94.77% of 12,229 | route-7b |
| SLVT share | <= 35% | 3.47% of 64,925 | route-7b |
| Starting utilization | 54% | 54.03% (fixed core 218.160 x 207.900 um) | route-7b |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-7b |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-7b final netlist |
| No unknown control output after reset | passes | pass | route-7b final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 72.7 to 91.2 ps at SS, pass; 25.8 to 41.3 ps at FF (reported) | route-7b |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 472.2 ps (sign-off's mean arrival) | route-7b |
| Hold buffers | (reported) | 9,092 (route-6: 8,840, classes in `runs/hold-1.rst`) | route-7 |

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
| `make test` | the test command (CI): model self-test and cases, bench, coverage and mutants, the root clock gate bench, the proof behind mutant survivor 95 and the solver port selection's equivalence proof, the flow through placement, early sign-off on the placed database, floorplan rules |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run (`signoff run signoff/hfe.toml`, both modes, SS, TT and FF), then the project's own checks; outside CI |
| `make model` | the two Murphi models of the accumulator's ordering protocol, and the same with a planted fault, which must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow, one database a stage |
| `make views` | hand-off views: GDS, abstract LEF, timing models at SS, TT and FF, netlist, SPEF at each corner, a stand-alone integration SDC and the three power reports; needs the sign-off run and the power runs |
| `make views-check` | reads each view back with the tool that uses it, after failing on a spoiled copy |
| `make hold-report` | the final layout's hold buffers by path class and mode (`flow/hold_report.tcl`), a report |
| `make gate-check`, `make survivors`, `make solver-equiv` | the root clock gate bench (each unit's gate closed while the unit is idle), the PDR proof for mutant survivor 95 and the solver port selection's equivalence proof, each after its planted fault |
| `make power-ratios`, `make design-metrics`, `make scan-sim`, `make reset-sim`, `make sram-lead`, `make check-floorplan` | the project's own checks; the first five each first show a planted fault failing, the floorplan rules run on the good databases only |

`.ci/run` installs what it needs and calls `make test`.

The project's own checks cover what the sign-off command does not measure:
the idle and quarter-rate power ratios (from three runs of the command's own
power check), flops behind clock gates, the SLVT share, the starting
utilization, the scan shift through every chain and the four-state reset
simulation, and the SRAM clock lead at SS on the extracted layout
(`scripts/sram_lead.py`, which also reports the FF lead). `flow/clock_report.tcl`
reports insertion delay, spread, port register skew and the SRAM clock lead at
both corners for each stage.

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
