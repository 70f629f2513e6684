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
checks fail on release 1.0, the SRAM clock lead at SS and the four-state
reset simulation; both pass on run route-10 of the commits after it
(below). The quarter-rate fold draws 37.6% of full-load standard-cell
power and the idle block 6.2%, against 40% and 15%, after the solver
capture gate and the hold repair with the kit's delay cells (commits
c450b78 and e45331a, `runs/power-1.rst`).

## Status

The RTL is frozen at commit d093e1a, with `TRACKER_ENTRIES` = 128 (the
planned size); seven later changes carry their reasons from reports
(d881d66, the response ring of 989e1f7, the power changes of ad6746a, the
read-credit rewrite of 3df7eee, the solver port selection of cb257c4,
which replaces it, the solver capture gate with the head valid
selection of c450b78, and the reset on the retirement token's block
index of 9b031bf). The run table is `runs/README.rst`.

**The current commit is not signed off.** Run route-10 (`runs/route-10.rst`,
picture `runs/hfe_route10.png`) is one `make signoff` of commit 9c2a20f
from a new clone with an empty build folder. Every project's own check
passes on it, the two that failed on release 1.0 included: the reset
simulation finds every control output known after reset, and the SRAM
clock leads lie within 70.9 to 90.9 ps at SS (60 to 100 ps), with the tap
stage's corrected estimate and the ECO's trim of the tap buffers. Its
sign-off fails on one check, signal slew at FF: nine loads of one net
read 321.5 to 327.3 ps against 320 ps, in both modes. The net's driver
gives 10 ps of its own, so the wire must be split; a slew ECO stage that
buffers the far loads and routes them again has not finished a run. The
two items stand as pending rows in `signoff/pending`, so the sign-off of
the current commit reads SIGNOFF OPEN (below), and release 1.0 stays the
signed-off release.

The clock tree is still the tree builder's, with a register mean of
420.5 ps at SS against the 300 ps that section 12.3 of the specification
plans; the short tree planned there and reviewed in `doc/design_review.rst`
section 5 is not built. The hold buffer classes of `runs/hold-1.rst` were
not fixed at their causes; the kit's delay cells cut their number from
8,900 to 4,929 on route-9, and route-10 has 5,279.

## Targets and results

The measured figures of route-10, the layout of the current commit's
design, are listed below with the run that gave them (see
`runs/README.rst`); release 1.0's are in `runs/release-1.0.rst` and
`runs/route-9.rst`. The design is flat, so the sign-off command's own
timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +1.7 ps worst (an output, `sol_rsp_data[253]`), +2.5 ps to an internal endpoint; TT +85.3 ps, FF +127.6 ps | route-10 |
| Output setup at SS | no violation | +1.7 ps (`sol_rsp_data[253]`) | route-10 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +10.6 ps SS, +13.0 ps TT, +5.8 ps FF | route-10 |
| Setup in scan shift | no violation | +4.51 ns at SS | route-10 |
| Slew | 320 ps | **fails at FF**: 9 loads of one net at 321.5 to 327.3 ps, both modes (pending); worst 299.5 ps at SS, 305.8 ps at TT | route-10 |
| Capacitance | Liberty limits | no pin over | route-10 |
| Clock slew at TT | 60 ps | 43.0 ps worst, none of 12,229 pins over | route-10 |
| Port registers from the register mean | 45.45 ps | 25.7 ps at SS, 19.9 ps at TT, 16.7 ps at FF; none of 2,128 over | route-10 |
| Static IR drop at workload power | <= 2.4% | VDD 2.207%, VSS 2.121% (estimate) | route-10 |
| Idle standard-cell power | <= 15% of full load | 1.85 of 30.34 mW, 6.1% (estimate) | route-10 |
| Quarter-rate standard-cell power | <= 40% of full load | 11.35 of 30.34 mW, 37.4% (estimate) | route-10 |
| Full-load power, workload | reported | 87.87 mW, of which 57.52 mW macros (estimate) | route-10 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-10 |
| Routing rules of sign-off | clean | 0 violations | route-10 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-10 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-10 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-10 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-10 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-10 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 759 lines, 100% of 447 branches | route-10 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-10 |
| Standard cells | about 48,000 (ceiling 96,000) | 51,083 synthesized cells; 47,127 without buffers and ties at sign-off; 60,972 placed | route-10 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-10 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-10 |
| SLVT share | <= 35% | 6.13% of 60,984 cells | route-10 |
| Starting utilization | 54% | 54.11% (fixed core 218.160 x 207.900 um) | route-10 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-10 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-10 final netlist |
| No unknown control output after reset | passes | passes: every control output known on every `clk` edge after reset | route-10 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 70.9 to 90.9 ps at SS; 29.4 to 47.8 ps at FF (reported) | route-10 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 420.5 ps (sign-off's mean arrival) | route-10 |
| Hold buffers | (reported) | 5,279 hold cells (93 from the ECO); route-9 had 4,932 | route-10 |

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
