# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of release 1.0 (run route-9)](runs/hfe_final.png)

The picture shows the final database of release 1.0 (run route-9): the
SRAM column of the packet buffer and the staging memories on the west
edge, the eight grid banks in two rows of facing pairs, the accumulator
(red) in the channels between them and the solver port (cyan) on the east
edge.

## Release 1.0

Release 1.0 is commit 71814f3. Its sign-off is **SIGNOFF PASS**: 27
checks pass, and the rest (the lock comparison, frozen layers, antennas,
rebuilt views, levels, faults, record) have nothing to judge. The release
bars, `signoff run signoff/hfe.toml --release`, run on the same
database, also end SIGNOFF PASS, with 28 checks (`runs/release-1.0.rst`). The layout is run route-9
(`runs/route-9.rst`), the whole flow of commit c450b78 from a new clone
with an empty build folder; 71814f3 differs from it only in the removal of
a pending row that no longer had a failure under it, and its `make
signoff` in a new clone kept every flow stage of route-9 by content and
ran the sign-off, the power runs, the own checks and the views again.

Every check of the sign-off passes, and so do the project's own checks of
power, gating, cell shares, utilization, scan shift and floorplan. Two own
checks fail, the SRAM clock lead at SS and the four-state reset
simulation (below). The quarter-rate fold draws 37.6% of full-load standard-cell
power and the idle block 6.2%, against 40% and 15%, after the solver
capture gate and the hold repair with the kit's delay cells (commits
c450b78 and e45331a, `runs/power-1.rst`).

## Status

The RTL is frozen at commit d093e1a, with `TRACKER_ENTRIES` = 128 (the
planned size); six later changes carry their reasons from reports
(d881d66, the response ring of 989e1f7, the power changes of ad6746a, the
read-credit rewrite of 3df7eee, the solver port selection of cb257c4,
which replaces it, and the solver capture gate with the head valid
selection of c450b78). The run table is `runs/README.rst`.

The SRAM clock lead at SS, a figure of the clock plan that the project's
own check holds to 60 to 100 ps, misses on three of the twelve macros:
`u_grid.g0` leads by 51.7 ps, `u_grid.g2` by 104.6 ps and `u_unfold.st0`
by 107.2 ps. Each macro's clock tap is chosen from the placement estimate,
which the routed layout does not follow closely enough for this range.
Sign-off's setup and hold at every macro pin pass at all three corners.

The four-state reset simulation of the final netlist finds
`blk_done_valid` unknown after the core reset. The unknown starts at
`u_accum.u_retire.tok_block`, a register with a load enable and no reset,
and reaches the output through the enable of a tracker clock gate; with
those seven bits set to 0 the output is known on every edge after reset.
Route-8's netlist of the same tracker RTL passed. A reset on `tok_block`
is the fix, and has not been made.

The clock tree is still the tree builder's, with a register mean of
437.5 ps at SS against the 300 ps that section 12.3 of the specification
plans; the short tree planned there and reviewed in `doc/design_review.rst`
section 5 is not built. The hold buffer classes of `runs/hold-1.rst` were not fixed at their
causes; the kit's delay cells cut their number from 8,900 to 4,929
instead. Every open item stands in `signoff/pending`.

## Targets and results

The measured figures of release 1.0 are listed below with the run that
gave them (see `runs/README.rst`). Route-9 is the release's layout; the
release run's sign-off of the same database at commit 71814f3 gave the
same figures. The design is flat, so the sign-off command's own timing is
the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +3.0 ps worst (an output, `sol_rsp_data[255]`), +7.6 ps to an internal endpoint; TT +95.7 ps, FF +142.5 ps | route-9 |
| Output setup at SS | no violation | +3.0 ps (`sol_rsp_data[255]`) | route-9 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +26.0 ps SS, +13.5 ps TT, +5.5 ps FF | route-9 |
| Setup in scan shift | no violation | +4.50 ns at SS | route-9 |
| Slew | 320 ps | no pin over; worst 291.4 ps at SS, 252.0 ps at FF | route-9 |
| Capacitance | Liberty limits | no pin over | route-9 |
| Clock slew at TT | 60 ps | 49.1 ps worst, none of 12,229 pins over | route-9 |
| Port registers from the register mean | 45.45 ps | 25.7 ps at SS, 18.8 ps at TT, 15.5 ps at FF; none of 2,130 over | route-9 |
| Static IR drop at workload power | <= 2.4% | VDD 2.244%, VSS 2.052% (estimate) | route-9 |
| Idle standard-cell power | <= 15% of full load | 1.85 of 30.00 mW, 6.2% (estimate) | route-9 |
| Quarter-rate standard-cell power | <= 40% of full load | 11.27 of 30.00 mW, 37.6% (estimate) | route-9 |
| Full-load power, workload | reported | 87.57 mW, of which 57.56 mW macros (estimate) | route-9 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-9 |
| Routing rules of sign-off | clean | 0 violations | route-9 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-9 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-9 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-9 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-9 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-9 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 757 lines, 100% of 446 branches | route-9 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-9 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,786 synthesized cells; 46,883 without buffers and ties at sign-off; 60,612 placed | route-9 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-9 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-9 |
| SLVT share | <= 35% | 3.82% of 60,624 cells | route-9 |
| Starting utilization | 54% | 54.05% (fixed core 218.160 x 207.900 um) | route-9 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-9 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-9 final netlist |
| No unknown control output after reset | passes | fails: `blk_done_valid` unknown after reset (unreset `tok_block` through a clock gate enable); the other eight outputs pass | route-9 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 51.7 to 107.2 ps at SS, fails on three macros; 12.6 to 56.9 ps at FF (reported) | route-9 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 437.5 ps (sign-off's mean arrival) | route-9 |
| Hold buffers | (reported) | 4,929 (4,829 HB4xp67) and 3 from the ECO; route-8 had 8,900 BUFx2 | route-9 |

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
