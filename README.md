# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of release 1.1 (run route-11)](runs/hfe_route11.png)

The picture shows the final database of release 1.1 (run route-11): the
SRAM column of the packet buffer and the staging memories on the west
edge, the eight grid banks in two rows of facing pairs, the accumulator
(red) in the channels between them and the solver port (cyan) on the east
edge.

## Release 1.1

Release 1.1 is commit 11a66c1. Its sign-off is **SIGNOFF PASS**: 27
checks pass, and the rest (the lock comparison, frozen layers, antennas,
rebuilt views, levels, faults, record) have nothing to judge. The release
bars, `signoff run signoff/hfe.toml --release`, run on the same
database, also end SIGNOFF PASS, with 28 checks (`runs/release-1.1.rst`).
The layout is run route-11 (`runs/route-11.rst`), the whole flow of commit
d9e68da in one `make signoff` from a new clone with an empty build folder;
11a66c1 differs from it only in the removal of the two pending rows for
slew at FF, which no longer had a failure under them, and its `make
signoff` in a new clone kept every flow stage of route-11 by content and
ran the sign-off, the power runs, the own checks and the views again.

Every check of the sign-off passes, and so does every project's own check:
power ratios, gating, cell shares, utilization, scan shift, the four-state
reset simulation, the floorplan rules, the SRAM clock lead at SS and the
views. The quarter-rate fold draws 37.4% of full-load standard-cell power
and the idle block 6.1%, against 40% and 15%.

Release 1.1 replaces release 1.0 (commit 71814f3, layout route-9,
`runs/release-1.0.rst`), whose reset simulation and SRAM clock lead
failed. Against it, release 1.1 carries the reset on
`u_accum.u_retire.tok_block` (commit 9b031bf), the SRAM clock taps aimed
on a corrected estimate and trimmed in the ECO (commit 9c2a20f), the ECO's
slew work judged on extracted and globally routed wires (commit f2ccd88)
and the scan chains ordered by clock subtree after the tree (commit
d9e68da), which took the hold cells from 5,279 (route-10) to 3,774.

## Status

The RTL is frozen at commit d093e1a, with `TRACKER_ENTRIES` = 128 (the
planned size); seven later changes carry their reasons from reports
(d881d66, the response ring of 989e1f7, the power changes of ad6746a, the
read-credit rewrite of 3df7eee, the solver port selection of cb257c4,
which replaces it, the solver capture gate with the head valid
selection of c450b78, and the reset on the retirement token's block
index of 9b031bf). The run table is `runs/README.rst`.

The clock tree is still the tree builder's, with a register mean of
419.8 ps at SS against the 300 ps that section 12.3 of the specification
plans; the short tree planned there and reviewed in `doc/design_review.rst`
section 5 is not built (`runs/route-11.rst` section 9 shows where a
register's insertion goes). Of the hold cell classes of `make
hold-report`, the scan hops are fixed at their cause (2,141 cells on
route-10, 544 on route-11); the port inputs (889), register pairs (1,196)
and register-to-SRAM paths (1,143) are not. Setup at SS passes by 1.4 ps
at an output and 3.8 ps inside.

## Targets and results

The measured figures of route-11, the layout of release 1.1, are listed
below with the run that gave them (see `runs/README.rst`); the sign-off of
release 1.1 on that database read the same figures. Release 1.0's are in
`runs/release-1.0.rst` and `runs/route-9.rst`. The design is flat, so the sign-off command's own
timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +1.4 ps worst (an output, `sol_rsp_data[102]`), +3.8 ps to an internal endpoint; TT +81.2 ps, FF +124.1 ps | route-11 |
| Output setup at SS | no violation | +1.4 ps (`sol_rsp_data[102]`) | route-11 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +12.5 ps SS, +13.9 ps TT, +5.5 ps FF | route-11 |
| Setup in scan shift | no violation | +4.51 ns at SS | route-11 |
| Slew | 320 ps | no pin over; worst 281.1 ps at SS, 271.5 ps at FF | route-11 |
| Capacitance | Liberty limits | no pin over | route-11 |
| Clock slew at TT | 60 ps | 45.4 ps worst, none of 12,229 pins over | route-11 |
| Port registers from the register mean | 45.45 ps | 23.6 ps at SS, 18.0 ps at TT, 14.9 ps at FF; none of 2,128 over | route-11 |
| Static IR drop at workload power | <= 2.4% | VDD 2.217%, VSS 2.124% (estimate) | route-11 |
| Idle standard-cell power | <= 15% of full load | 1.85 of 30.34 mW, 6.1% (estimate) | route-11 |
| Quarter-rate standard-cell power | <= 40% of full load | 11.35 of 30.34 mW, 37.4% (estimate) | route-11 |
| Full-load power, workload | reported | 87.87 mW, of which 57.53 mW macros (estimate) | route-11 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-11 |
| Routing rules of sign-off | clean | 0 violations | route-11 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-11 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-11 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-11 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-11 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-11 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 759 lines, 100% of 447 branches | route-11 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-11 |
| Standard cells | about 48,000 (ceiling 96,000) | 51,083 synthesized cells; 47,127 without buffers and ties at sign-off; 59,469 placed | route-11 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-11 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-11 |
| SLVT share | <= 35% | 6.18% of 59,481 cells | route-11 |
| Starting utilization | 54% | 54.11% (fixed core 218.160 x 207.900 um) | route-11 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-11 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-11 final netlist |
| No unknown control output after reset | passes | passes: every control output known on every `clk` edge after reset | route-11 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 67.4 to 91.2 ps at SS; 16.2 to 50.1 ps at FF (reported) | route-11 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 419.8 ps (sign-off's mean arrival) | route-11 |
| Hold buffers | (reported) | 3,774 hold cells (107 from the ECO); route-10 had 5,279 | route-11 |

Power and IR figures rest on the typical-only SRAM models and are
therefore estimates.

Open items stand in `signoff/pending`, one row each, with their figure; at
release 1.1 it holds none. Rows whose keys have no colon are misses of the
project's own scripts. The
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
