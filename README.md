# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of release 1.2 (run route-12)](runs/hfe_route12.png)

The picture shows the final database of release 1.2 (run route-12): the
SRAM column of the packet buffer and the staging memories on the west
edge, the eight grid banks in two rows of facing pairs, the accumulator
(red) in the channels between them and the solver port (cyan) on the east
edge.

## Release 1.2

Release 1.2 is commit cf7807e. Its layout is run route-12
(`runs/route-12.rst`), the whole flow of that commit in one `make signoff`
from a new clone with an empty build folder, which ended **SIGNOFF PASS**:
27 checks pass, and the rest (the lock comparison, frozen layers,
antennas, rebuilt views, levels, faults, record) have nothing to judge.
The release bars, `signoff run signoff/hfe.toml --release`, run on the
same database after it, also end SIGNOFF PASS, with 28 checks
(`runs/release-1.2.rst`).

Every check of the sign-off passes, and so does every project's own check:
power ratios, gating, cell shares, utilization, scan shift, the four-state
reset simulation, the floorplan rules, the SRAM clock lead at SS and the
views. The quarter-rate fold draws 36.9% of full-load standard-cell power
and the idle block 5.1%, against 40% and 15%.

Release 1.2 replaces release 1.1 (commit 11a66c1, layout route-11,
`runs/release-1.1.rst`). Against it, release 1.2 builds the top of the
clock tree in the flow (specification section 12.3, reviewed in
`doc/design_review.rst` section 7): a `BUFx12f` at the `clk` pin, one
wire to a `BUFx16f` at the centre that drives the five unit gates and a
buffer head for every other sink, with the tree builder's buffers between
them taken out. The register mean at SS fell from 419.8 to 389.0 ps, the
idle standard-cell power from 1.85 to 1.54 mW and the hold cells from
3,774 to 3,606. The `clk` pin now loads its driver with 3.9 fF at SS
instead of 15.3 fF (`doc/integration.rst`).

## Status

The RTL is frozen at commit d093e1a, with `TRACKER_ENTRIES` = 128 (the
planned size); seven later changes carry their reasons from reports
(d881d66, the response ring of 989e1f7, the power changes of ad6746a, the
read-credit rewrite of 3df7eee, the solver port selection of cb257c4,
which replaces it, the solver capture gate with the head valid
selection of c450b78, and the reset on the retirement token's block
index of 9b031bf). The run table is `runs/README.rst`.

The clock tree's trunk and root level are built as planned, but the
register mean is 389.0 ps at SS against the 300 ps that section 12.3 of
the specification plans: the latest leaves (the port branch's delay
chain, the group gates and the trees below them) set the depth, and the
leaf balance brings every other leaf to them (`runs/cts-3.rst`). Of the
hold cell classes of `make hold-report`, the scan hops are fixed at their
cause (2,141 cells on route-10, 517 on route-12); the port inputs (785),
register pairs (1,228) and register-to-SRAM paths (1,075) are not, and
2,197 of the 3,606 cells serve no path that would miss hold without them,
most of them placed by the tree repair's 15 ps margin (trial hold-2 halves
the count with an 8 ps margin, `runs/hold-2.rst`, not yet taken to
sign-off). Setup at SS passes
by 1.8 ps at an input and an output of the solver port.

## Targets and results

The measured figures of route-12, the layout of release 1.2, are listed
below with the run that gave them (see `runs/README.rst`). Release 1.1's
are in `runs/release-1.1.rst` and `runs/route-11.rst`, release 1.0's in
`runs/release-1.0.rst` and `runs/route-9.rst`. The design is flat, so the sign-off command's own
timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +1.8 ps worst (`sol_req_data[67]` into `u_solver.skid_data_q[67]`; output `sol_rsp_data[135]` +1.8 ps); TT +79.3 ps, FF +117.3 ps | route-12 |
| Output setup at SS | no violation | +1.8 ps (`sol_rsp_data[135]`) | route-12 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +5.2 ps SS, +7.2 ps TT, +4.4 ps FF | route-12 |
| Setup in scan shift | no violation | +4.52 ns at SS | route-12 |
| Slew | 320 ps | no pin over; worst 278.7 ps at SS, 273.7 ps at FF | route-12 |
| Capacitance | Liberty limits | no pin over | route-12 |
| Clock slew at TT | 60 ps | 44.6 ps worst, none of 12,229 pins over | route-12 |
| Port registers from the register mean | 45.45 ps | 29.0 ps at SS, 27.4 ps at TT, 27.4 ps at FF; none of 2,128 over | route-12 |
| Static IR drop at workload power | <= 2.4% | VDD 2.145%, VSS 2.129% (estimate) | route-12 |
| Idle standard-cell power | <= 15% of full load | 1.54 of 30.43 mW, 5.1% (estimate) | route-12 |
| Quarter-rate standard-cell power | <= 40% of full load | 11.24 of 30.43 mW, 36.9% (estimate) | route-12 |
| Full-load power, workload | reported | 87.95 mW, of which 57.52 mW macros (estimate) | route-12 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-12 |
| Routing rules of sign-off | clean | 0 violations | route-12 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-12 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-12 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-12 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-12 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-12 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 759 lines, 100% of 447 branches | route-12 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-12 |
| Standard cells | about 48,000 (ceiling 96,000) | 51,083 synthesized cells; 47,127 without buffers and ties at sign-off; 59,489 placed | route-12 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-12 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-12 |
| SLVT share | <= 35% | 6.23% of 59,501 cells | route-12 |
| Starting utilization | 54% | 54.11% (fixed core 218.160 x 207.900 um) | route-12 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-12 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-12 final netlist |
| No unknown control output after reset | passes | passes: every control output known on every `clk` edge after reset | route-12 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 69.9 to 88.8 ps at SS; 20.7 to 44.5 ps at FF (reported) | route-12 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 389.0 ps (sign-off's mean arrival); route-11 had 419.8 ps | route-12 |
| Hold buffers | (reported) | 3,606 hold cells (4 from the ECO); route-11 had 3,774 | route-12 |

Power and IR figures rest on the typical-only SRAM models and are
therefore estimates.

Open items stand in `signoff/pending`, one row each, with their figure; at
release 1.2 it holds none. Rows whose keys have no colon are misses of the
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
