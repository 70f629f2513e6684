.. ===================================================================
.. corr-1.rst    Flow timing against sign-off on route-6's layout
.. ===================================================================

==============================================
corr-1: the flow's port timing against sign-off
==============================================

Route-6's ECO read -47.1 ps at SS after its reroute, on the paths from
``sol_req_valid`` into ``u_solver.skid_data_q[*]``; sign-off read -21.1 ps
on the same final database. Run corr-1 split that gap on route-6's
databases, timing the final database in OpenROAD four ways, one session
at a time, against 30 solver paths and 300 register paths drawn at
random (seed 6) from sign-off's report.

1. Parasitics
=============

The ECO's SPEF (``5_3_eco_after.spef``) and sign-off's SS extraction carry
the same parasitics. Both come from the same rules file, keep coupling
above 0.1 fF, and hold 570,353 RC segments. Over all 67,322 nets the ratio
of total, grounded and coupling capacitance, summed resistance and via
resistance is 1.0000. The enable net behind ``wire21212`` (124 loads)
reads 20.48 fF, of which 11.20 fF coupling, and 10,440.5 ohm in both. The
Liberty files, the 5% derates, the 30 ps setup uncertainty and the clock
arrivals at launch and capture also agree.

2. Reference register
=====================

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose once, when they are read. The flow read them
straight after the database, with no wires, and chose
``u_accum.g_bank[2].u_bank.data_q[0][48]/CLK``, which is 19.3 ps off the
mean at SS once the wires are in (late arrival 532.4 ps). Sign-off reads
its SPEF first and chose ``u_solver.rsp_data_q[0][193]/CLK`` (506.4 ps).
Every port budget on ``clk`` therefore started 26.0 ps later in the flow.

==========================================  ==========  ==================  ==================
Case (final database, SS)                   Worst (ps)  Reference late      Register paths
                                                        arrival (ps)        against sign-off
==========================================  ==========  ==================  ==================
Flow order, flow SPEF                       -47.1       532.4               0.0 ps
Flow order, sign-off's SPEF                 -47.1       532.4               0.0 ps
SPEF before the constraints, two corners    -26.1       511.4               0.0 ps
Sign-off's order, SS alone                  -21.1       506.4               0.0 ps
==========================================  ==========  ==================  ==================

The solver data path took 330.1 ps and the capture clock 1,365.9 ps in
every case; only the launch reference moved. Before the ECO the flow's
order read -49.5 ps and the SPEF-first order -32.1 ps, so most of the
ECO's 346 threshold swaps chased an offset that sign-off does not see.
The last 5.0 ps come from one reference register serving both corners in
the flow, where sign-off chooses one at each corner; they err on the safe
side.

3. Fix
======

The stages now put their parasitics in place before reading the
constraints (commit da66154): the placement estimate from the tree repair
to detailed routing, the extracted SPEF in the ECO and the final stage.
On route-6's tree repair database the reference register then sits
0.0 ps from the mean at both corners, against 11.4 ps at SS when the
constraints are read without wires. Hold and the fast corner were not
compared in this run.
