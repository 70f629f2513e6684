# Lirone-HFE halo fold and unfold engine

Lirone-HFE is the halo fold and unfold engine of a molecular-dynamics node
chip. Before the long-range solve it adds the ghost charge that the 26
neighbouring nodes send into the node's owned 32 x 16 x 16 grid, and after
the solve it sends the potential halos back. It is one flat ASAP7 block with
12 SRAM macros and about 50,000 standard cells, clocked at 1.1 GHz, with an
APB register file at 100 MHz and full scan. The specification is
`doc/spec.rst`, the port-level behaviour `doc/interface.rst`, and the review
findings `doc/design_review.rst`.

![Final database of release 1.5 (run route-15)](runs/hfe_route15.png)

The picture shows the final database of release 1.5 (run route-15): the
SRAM column of the packet buffer and the staging memories on the west
edge, the eight grid banks in two rows of facing pairs, the accumulator
(red) in the channels between them and the solver port (cyan) on the east
edge.

## Release 1.5

Release 1.5 is commit df111e8. Its layout is run route-15
(`runs/route-15.rst`): route-14's databases up to the routed block, whose
flow inputs are unchanged, then the ECO and the final stage with the SRAM
lead rules of specification section 12.3 as they now stand (the ECO of
commit f4b99d1 wrote the same DEF, netlist and extraction as that of
0eca2e4, which route-15 first ran). The release's own `make signoff`, on
a copy of that build, ran no layout stage again and ended **SIGNOFF
PASS**: 27 checks pass, and the rest (the lock comparison, frozen layers,
antennas, rebuilt views, levels, faults, record) have nothing to judge. The release bars, `signoff run signoff/hfe.toml
--release`, run at the same time on another copy of the same build, also
end SIGNOFF PASS, with 28 checks (`runs/release-1.5.rst`).

Every project's own check passes: power ratios, gating, cell shares,
utilization, scan shift, the four-state reset simulation, the floorplan
rules, the SRAM clock lead and the views. The quarter-rate fold draws
37.0% of full-load standard-cell power and the idle block 4.9%, against
40% and 15%. `signoff/pending` is empty.

Release 1.5 replaces release 1.4 (commit 06e17bb, layout route-14,
`runs/release-1.4.rst`), whose `u_grid.g0` led its input registers by
44.2 ps at SS, against 60 to 100 ps. That macro's tap buffer drove about
91 um of wire to a clock pin at the far end of the macro, so the ECO's
trim refused every size on the pin's slew. The ECO now keeps a clock
pin's slew as built where it is over 150 ps, up to 200 ps, and, where no
size lifts the lead to 68 ps, moves the tap's input up the tree a buffer
at a time (commits 0eca2e4 and f4b99d1); it moved `g0`'s tap two buffers
up. The final stage measures every lead again on the final extraction and
can trim a tap's threshold flavour (commits bc84760 and 89cfb4b). `g0`
now leads by 71.5 ps at SS. The RTL is release 1.4's. The worst setup at
SS fell from +2.5 to +1.2 ps, now at the solver response outputs, and
hold at FF rose from +2.8 to +3.1 ps.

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
register mean is 386.1 ps at SS against the 300 ps that section 12.3 of
the specification plans. Trial cts-4 (`runs/cts-4.rst`) found that the
leaf balance takes 15 ps for the `BUFx4` that it adds, which takes about
30 ps at SS, so that its additions overshoot and lift the whole block by
about 24 ps at the tap stage. With the delay measured, `u_grid.g0` lost
its clock lead (19.9 ps at SS at global routing), and the fixes that the
review of that change proposed (design review section 8) gave every SRAM
63.2 to 107.7 ps of lead at SS at global routing, with the register mean 9
ps lower; they have not been taken through a full run, and the balance in
the flow still assumes 15 ps. The tap stage's correction also overrates a
tap below a delay buffer: `u_grid.g0`'s tap sat below one at a corrected
77.1 ps that the extracted wires did not give (route-9 and cts-4 met the
same macro short of lead). The ECO's trim now moves such a tap up the
tree, and its estimate reads a moved tap's lead about 8 ps high because
the new input has no wire yet; the final stage measures it again (design
review section 10, where the ECO's remaining findings stand open). Of
the 1,854 hold cells of `make hold-report` on route-15, the port inputs
(610) and the register-to-register paths (688) are the largest, and 727
serve no path that would miss hold without them. Setup at SS passes by
1.7 ps at the solver request input and 1.2 ps at the solver response
outputs, and the port register skew of 26.6 ps at SS exceeds the 25 ps
budget of section 12.3 (the sign-off limit is 45.45 ps).

## Targets and results

The measured figures of route-15, the layout of release 1.5, are listed
below with the run that gave them (see `runs/README.rst`). Release 1.4's
are in `runs/release-1.4.rst` and `runs/route-14.rst`, release 1.3's
in `runs/release-1.3.rst` and `runs/route-13.rst`, release 1.2's in
`runs/release-1.2.rst` and `runs/route-12.rst`, release 1.1's in
`runs/release-1.1.rst` and `runs/route-11.rst`, release 1.0's in
`runs/release-1.0.rst` and `runs/route-9.rst`. The design is flat, so the
sign-off command's own timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty, extracted | no violation | +1.2 ps worst (output `sol_rsp_data[37]`; input `sol_req_data[9]` into `u_solver.skid_data_q[9]` +1.7 ps); TT +89.2 ps, FF +133.7 ps | route-15 |
| Output setup at SS | no violation | +1.2 ps (`sol_rsp_data[37]`) | route-15 |
| Hold at SS, TT and FF, both modes, extracted | no violation | +15.1 ps SS, +11.2 ps TT, +3.1 ps FF (`u_tracker.g_block[122].count_q[2]` into the scan input of `u_grid.ram_wdata[0][387]`) | route-15 |
| Setup in scan shift | no violation | +4.52 ns at SS | route-15 |
| Slew | 320 ps | no pin over; worst 281.1 ps at SS, 248.8 ps at FF | route-15 |
| Capacitance | Liberty limits | no pin over | route-15 |
| Clock slew at TT | 60 ps | 47.1 ps worst, none of 12,229 pins over | route-15 |
| Port registers from the register mean | 45.45 ps | 26.6 ps at SS, 24.7 ps at TT, 22.9 ps at FF; none of 2,129 over | route-15 |
| Static IR drop at workload power | <= 2.4% | VDD 2.217%, VSS 2.063% (estimate) | route-15 |
| Idle standard-cell power | <= 15% of full load | 1.45 of 29.59 mW, 4.9% (estimate) | route-15 |
| Quarter-rate standard-cell power | <= 40% of full load | 10.94 of 29.59 mW, 37.0% (estimate) | route-15 |
| Full-load power, workload | reported | 87.10 mW, of which 57.51 mW macros (estimate) | route-15 |
| DRC, LVS, router violations | clean | clean: 0 DRC violations, 0 router violations | route-15 |
| Routing rules of sign-off | clean | 0 violations | route-15 |
| Equivalence, RTL comparison, gate simulation | pass | pass, pass, pass | route-15 |
| Fold, random order | >= 500 flits per kcycle | 966.7 | route-15 sign-off bench |
| Fold, banked stream | >= 1000 flits per kcycle | 1000 | route-15 sign-off bench |
| Unfold | >= 1000 flits per kcycle | 1000 | route-15 sign-off bench |
| Last flit to block-complete | <= 13 cycles | 11 | route-15 sign-off bench |
| Bench coverage, lines and branches | >= 90% | 100% of 759 lines, 100% of 447 branches | route-15 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in control logic; survivors answered in `formal/mutant_survivors.rst` | route-15 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,957 synthesized cells; 47,028 without buffers and ties at sign-off; 57,535 placed | route-15 |
| Die area | <= 47,215 um2 | 47,214.7 um2 (die 222.480 x 212.220 um) | route-15 |
| Flops behind clock gates | >= 90% | 99.13% of 12,229 | route-15 |
| SLVT share | <= 35% | 2.86% of 57,547 cells | route-15 |
| Starting utilization | 54% | 54.07% (fixed core 218.160 x 207.900 um) | route-15 |
| Macro area | >= 17,460 um2 | 17,460 um2 | route-15 |
| Scan shift through every chain | passes | 9 chains, 12,223 flops, pass | route-15 final netlist |
| No unknown control output after reset | passes | passes: every control output known on every `clk` edge after reset | route-15 final netlist |
| SRAM clock lead at SS | 60 to 100 ps | 69.9 to 90.1 ps, `u_grid.g0` 71.5 ps (route-14: 44.2 ps); 14.7 to 47.6 ps at FF (reported) | route-15 |
| Clock insertion, register mean at SS | about 300 ps (specification section 12.3) | 386.1 ps (sign-off's mean arrival); route-14 had 385.5 ps | route-15 |
| Hold buffers | (reported) | 1,854 hold cells (18 from the ECO); route-14 had 1,863 | route-15 |

Power and IR figures rest on the typical-only SRAM models and are
therefore estimates.

Open items stand in `signoff/pending`, one row each, with their figure; at
release 1.5 it is empty. Rows whose keys have no colon are misses of the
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
| `make test` | the test command (CI): model self-test and cases, bench, coverage and mutants, the root clock gate bench, the bench at tracker sizes 64 and 256, the proof behind mutant survivor 95, the solver port selection's equivalence proof, the register file's reset race check, the flow through placement, early sign-off on the placed database, floorplan rules |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run (`signoff run signoff/hfe.toml`, both modes, SS, TT and FF), then the project's own checks; outside CI |
| `make model` | the two Murphi models of the accumulator's ordering protocol, and the same with a planted fault, which must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow, one database a stage |
| `make views` | hand-off views: GDS, abstract LEF, timing models at SS, TT and FF, netlist, SPEF at each corner, a stand-alone integration SDC and the three power reports; needs the sign-off run and the power runs |
| `make views-check` | reads each view back with the tool that uses it, after failing on a spoiled copy |
| `make hold-report` | the final layout's hold buffers by path class and mode (`flow/hold_report.tcl`), a report |
| `make gate-check`, `make survivors`, `make solver-equiv` | the root clock gate bench (each unit's gate closed while the unit is idle), the PDR proof for mutant survivor 95 and the solver port selection's equivalence proof, each after its planted fault |
| `make tracker-sizes` | the sign-off bench's twelve runs against the engine built with `TRACKER_ENTRIES` = 64 and = 256 (the sign-off bench runs at 128 and may not override a parameter), after copies with a block index that misses one coordinate bit fail at each size |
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
