# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Placement of the final database of run route-6](runs/hfe_final.png)

The picture shows the final database of run route-6: the SRAM column of the packet buffer and
the staging memories on the west edge, the eight grid banks in two rows of
facing pairs, the accumulator (red) in the channels between them and the
solver port (cyan) on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit d093e1a, with
`TRACKER_ENTRIES` = 128 (the planned size); four later changes carry their
reasons from reports (d881d66, the response ring of 989e1f7, the power
changes of ad6746a and the read-credit path of 3df7eee). Run route-6
(`runs/route-6.rst`, commit 0a844d1) is one `make signoff` from an empty
build folder: every stage, the whole sign-off and the project's own
checks in one go, in 4 hours 10 minutes. Its sign-off ends SIGNOFF FAIL
with 24 checks passing. Hold, slew, port register skew, IR drop,
routing, DRC and LVS pass. Setup misses by 21.1 ps at SS on the solver's
request port (into the skid fields' load multiplexers) and by 24.5 ps on
the `sol_req_ready` output, and clock slew at TT by 4.8 ps on two leaf
nets; of the own checks, the quarter-rate power ratio reads 41.7%
against 40% and the SRAM clock lead misses at FF. Every miss stands in
`signoff/pending`.

The flow after route-6 (`runs/route-6.rst`, section 8) estimates clock
wires with M6 RC after the tree, clocks input registers that miss setup
up to 25 ps later, times scan shift on the flops' scan enables, repairs
slew with a 20% margin and buffers the loads near the slew limit in the
ECO, and gives a clock slew buffer from 45 ps at SS. Run again from the
tree to global routing, it reached -28.5 ps and TNS -355.4 ps (trial Q;
-19.4 and -100.6 ps without the 45 ps bound, trial P) where route-6 had
-38.5 and -775.5 ps; no run has yet taken it through routing and
sign-off.

## Targets and results

The measured figures are listed below with the run that gave them (see
`runs/README.rst`). The design is flat, so the sign-off command's own
timing is the flat timing. All figures are from run route-6 unless the
run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | -21.1 ps, 31 endpoints (sol_req_valid into the solver's skid fields); TT +61.2 ps, FF +99.4 ps | route-6 |
| Output setup at SS | no violation | -24.5 ps, 26 of 569 endpoints (u_solver.sol_req_ready to its port); TT +77.0 ps | route-6 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +20.3 ps SS, +13.2 ps TT, +5.9 ps FF | route-6 |
| Setup in scan shift | no violation | +4.52 ns at SS | route-6 |
| Slew | 320 ps | no pin over; worst 301.1 ps at SS, 318.7 ps at FF | route-6 |
| Capacitance | Liberty limits | no pin over | route-6 |
| Clock slew at TT | 60 ps | 64.8 ps, 15 of 12,229 pins over (two leaf nets of accumulator bank 7) | route-6 |
| Port registers from the register mean | 45.45 ps | 21.8 ps at SS, 27.5 ps at TT, 30.3 ps at FF; none of 2,131 over | route-6 |
| Static IR drop at workload power | <= 2.4% | VDD 2.279%, VSS 2.251% (estimate) | route-6 |
| Idle standard-cell power | <= 15% of full load | 4.06 of 33.05 mW, 12.3% (estimate) | route-6 |
| Quarter-rate standard-cell power | <= 40% of full load | 13.77 of 33.05 mW, 41.7% (estimate) | route-6 |
| Full-load power, workload | reported | 90.6 mW, of which 57.55 mW macros (estimate) | route-6 |
| DRC, LVS, router violations | clean | clean: 258 deck rules without a marker, no shape missing from the GDS, no short or open | route-6 |
| Routing rules of sign-off | clean | 0 violations | route-6 |
| Global routing overflow, M2 to M7 | 0 | 0 | route-6 |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-6 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-6 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-6 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-6 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-6 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 769 lines, 100% of 458 branches | route-6 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; survivors listed in `runs/route-4.rst` | route-6 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,710 synthesized cells; 46,832 without buffers and ties at sign-off; 64,712 instances without fill, tap and decap | route-6 |
| Flops behind clock gates | >= 90% | 94.77% of 12,229 | route-6 |
| SLVT share | <= 35% | 3.75% of 64,712 | route-6 |
| Starting utilization | 54% | 54.03% (core 218.160 x 207.900 um) | route-6 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-6 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-6 final netlist |
| No unknown control output after reset | passes | pass | route-6 final netlist |
| SRAM clock lead | 60 to 100 ps at every corner | 65.3 to 104.1 ps at SS, 12.3 to 49.9 ps at FF | route-6 tree repair (placement estimate) |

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
| `make gate-check`, `make survivors` | the root clock gate bench (each unit's gate closed while the unit is idle) and the PDR proof for mutant survivor 95, each after its planted fault |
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
