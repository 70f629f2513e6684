# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of release 1.4 (run route-14)](runs/hfe_route14.png)

The picture shows the final database of release 1.4 (run route-14): the
SRAM column of the packet buffer and the staging memories on the west
edge, the eight grid banks in two rows of facing pairs, the accumulator
(red) in the channels between them and the solver port (cyan) on the east
edge.

## Release 1.4

Release 1.4 is commit 06e17bb. Its layout is run route-14
(`runs/route-14.rst`): the flow of commit b5fda71, whose flow inputs equal
06e17bb's, from a new clone with an empty build folder to the GDS, then
06e17bb's own `make signoff` on a copy of that build, which ran no layout
stage again and ended **SIGNOFF PASS**: 27 checks pass, and the rest (the
lock comparison, frozen layers, antennas, rebuilt views, levels, faults,
record) have nothing to judge. The release bars, `signoff run
signoff/hfe.toml --release`, run on the same database after it, also end
SIGNOFF PASS, with 28 checks (`runs/release-1.4.rst`).

Every project's own check passes but one: power ratios, gating, cell
shares, utilization, scan shift, the four-state reset simulation, the
floorplan rules and the views pass, and the SRAM clock lead at SS fails on
`u_grid.g0`, which leads its input registers by 44.2 ps against 60 to
100 ps (`signoff/pending`). Sign-off's setup and hold at that macro pass
at every corner. The quarter-rate fold draws 37.0% of full-load
standard-cell power and the idle block 4.9%, against 40% and 15%.

Release 1.4 replaces release 1.3 (commit 140e435, layout route-13,
`runs/release-1.3.rst`). It repairs three RTL defects of release 1.3
(commit bb32b80). A FOLD accepted after a STOP could count flits of the
stopped fold, because STATUS.INGRESS_BUSY fell before the accumulator had
added them and the tracker had counted them. STATUS showed busy flags for
a cycle at the engine's own phase changes and refused a command there. A
core reset just before the `pclk` edge that ends a read could end it
normally with the previous read's data. The bench's `test=errors` and
`test=apb` carry a test for each of the first two, and `make race-check`
simulates the register file with the reset reaching each register at its
own time; each fails on release 1.3's RTL. Setup at SS grew from +0.1 to
+2.5 ps and the port register skew fell from 31.0 to 26.7 ps at SS, while
hold at FF fell from +4.5 to +2.8 ps, at the write data of `u_grid.g0`.

## Status

The RTL is frozen at commit d093e1a, with `TRACKER_ENTRIES` = 128 (the
planned size); eight later changes carry their reasons from reports
(d881d66, the response ring of 989e1f7, the power changes of ad6746a, the
read-credit rewrite of 3df7eee, the solver port selection of cb257c4,
which replaces it, the solver capture gate with the head valid
selection of c450b78, the reset on the retirement token's block index
of 9b031bf, and the STATUS busy flags and the register file's reset
cones of bb32b80). The run table is `runs/README.rst`.

The clock tree's trunk and root level are built as planned, but the
register mean is 385.5 ps at SS against the 300 ps that section 12.3 of
the specification plans. Trial cts-4 (`runs/cts-4.rst`) found that the
leaf balance takes 15 ps for the `BUFx4` that it adds, which takes about
30 ps at SS, so that its additions overshoot and lift the whole block by
about 24 ps at the tap stage. With the delay measured, `u_grid.g0` lost
its clock lead (19.9 ps at SS at global routing), and the fixes that the
review of that change proposed (design review section 8) gave every SRAM
63.2 to 107.7 ps of lead at SS at global routing, with the register mean 9
ps lower; they have not been taken through a full run, and the balance in
the flow still assumes 15 ps. The tap stage's correction also overrates a
tap below a delay buffer: `u_grid.g0`'s tap sits below one at a corrected
77.1 ps that the extracted wires did not give (route-9 and cts-4 met the
same macro short of lead). A stage that moves such a tap one buffer up on
the routed block was written and tried; it is not in the flow, because the
router then reworks the whole block and stopped on a pin without an access
point (`runs/route-14.rst` section 3). Of the 1,863 hold cells of `make
hold-report` on route-14, the port inputs (610) and the
register-to-register paths (688) are the largest, and 718 serve no path
that would miss hold without them. Setup at SS passes by 2.5 ps at the
solver request input and 4.1 ps at the solver response outputs, and the
port register skew of 26.7 ps at SS exceeds the 25 ps budget of section
12.3 (the sign-off limit is 45.45 ps).

## Targets and results

The measured figures of route-14, the layout of release 1.4, are listed
below with the run that gave them (see `runs/README.rst`). Release 1.3's
are in `runs/release-1.3.rst` and `runs/route-13.rst`, release 1.2's in
`runs/release-1.2.rst` and `runs/route-12.rst`, release 1.1's in
`runs/release-1.1.rst` and `runs/route-11.rst`, release 1.0's in
`runs/release-1.0.rst` and `runs/route-9.rst`. The design is flat, so the
sign-off command's own timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +2.5 ps worst (input `sol_req_valid` into `u_solver.sreq_data[42]`; output `sol_rsp_data[37]` +4.1 ps); TT +85.4 ps, FF +129.7 ps | route-14 |
| Output setup at SS | no violation | +4.1 ps (`sol_rsp_data[37]`) | route-14 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +15.9 ps SS, +12.6 ps TT, +2.8 ps FF (`u_grid.g0.u_ram/wd_in[69]`) | route-14 |
| Setup in scan shift | no violation | +4.52 ns at SS | route-14 |
| Slew | 320 ps | no pin over; worst 275.6 ps at SS, 268.5 ps at FF | route-14 |
| Capacitance | Liberty limits | no pin over | route-14 |
| Clock slew at TT | 60 ps | 47.6 ps worst, none of 12,229 pins over | route-14 |
| Port registers from the register mean | 45.45 ps | 26.7 ps at SS, 24.6 ps at TT, 22.6 ps at FF; none of 2,129 over | route-14 |
| Static IR drop at workload power | <= 2.4% | VDD 2.221%, VSS 2.062% (estimate) | route-14 |
| Idle standard-cell power | <= 15% of full load | 1.45 of 29.59 mW, 4.9% (estimate) | route-14 |
| Quarter-rate standard-cell power | <= 40% of full load | 10.94 of 29.59 mW, 37.0% (estimate) | route-14 |
| Full-load power, workload | reported | 87.10 mW, of which 57.51 mW macros (estimate) | route-14 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-14 |
| Routing rules of sign-off | clean | 0 violations | route-14 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-14 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-14 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-14 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-14 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-14 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 759 lines, 100% of 447 branches | route-14 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-14 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,957 synthesized cells; 47,028 without buffers and ties at sign-off; 57,544 placed | route-14 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-14 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-14 |
| SLVT share | <= 35% | 2.85% of 57,556 cells | route-14 |
| Starting utilization | 54% | 54.07% (fixed core 218.160 x 207.900 um) | route-14 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-14 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-14 final netlist |
| No unknown control output after reset | passes | passes: every control output known on every `clk` edge after reset | route-14 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | **fails**: 44.2 ps at `u_grid.g0`, the others 70.0 to 89.4 ps; -4.1 to 48.0 ps at FF (reported) | route-14 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 385.5 ps (sign-off's mean arrival); route-13 had 379.7 ps | route-14 |
| Hold buffers | (reported) | 1,863 hold cells (27 from the ECO); route-13 had 1,743 | route-14 |

Power and IR figures rest on the typical-only SRAM models and are
therefore estimates.

Open items stand in `signoff/pending`, one row each, with their figure; at
release 1.4 it holds one, the SRAM clock lead. Rows whose keys have no colon are misses of the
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
| `make test` | the test command (CI): model self-test and cases, bench, coverage and mutants, the root clock gate bench, the proof behind mutant survivor 95, the solver port selection's equivalence proof, the register file's reset race check, the flow through placement, early sign-off on the placed database, floorplan rules |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run (`signoff run signoff/hfe.toml`, both modes, SS, TT and FF), then the project's own checks; outside CI |
| `make model` | the two Murphi models of the accumulator's ordering protocol, and the same with a planted fault, which must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow, one database a stage |
| `make views` | hand-off views: GDS, abstract LEF, timing models at SS, TT and FF, netlist, SPEF at each corner, a stand-alone integration SDC and the three power reports; needs the sign-off run and the power runs |
| `make views-check` | reads each view back with the tool that uses it, after failing on a spoiled copy |
| `make hold-report` | the final layout's hold buffers by path class and mode (`flow/hold_report.tcl`), a report |
| `make gate-check`, `make survivors`, `make solver-equiv` | the root clock gate bench (each unit's gate closed while the unit is idle), the PDR proof for mutant survivor 95 and the solver port selection's equivalence proof, each after its planted fault |
| `make race-check` | the APB register file synthesized with a copy of the core reset for each register that reads it, each copy on time or 100 ps late, and `rst_n` falling within 200 ps of the edge that ends a SEQ read, which must never end normally with wrong data, after a spoiled copy with the raw reset in the load enables fails |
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
