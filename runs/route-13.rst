.. ===================================================================
.. route-13.rst    Thirteenth pass: hold margin of 8 ps
.. ===================================================================

==========================================================
route-13: an 8 ps hold margin in the tree repair
==========================================================

Run route-13 lays out commit 140e435 in one ``make signoff
SIGNOFF_THREADS=8`` from a new clone with an empty build folder, from
20:32 to 23:49. It carries one change against route-12 (commit cf7807e):
the tree repair's two hold passes and the hold pass at global routing
repair to a margin of 8 ps instead of 15 ps (trial hold-2). The ECO keeps
its own 5 ps margin on the extracted block.

The sign-off ended **SIGNOFF PASS** with 27 checks passed; the others
(the lock comparison, frozen layers, antennas, rebuilt views, levels,
faults and the record, which was written) had nothing to judge. Every own
check passed. The hold cells fell from 3,606 to 1,743 and the placed
cells from 59,489 to 57,638. The register mean at SS fell by 9.3 ps, to
379.7 ps. Setup at SS is +0.1 ps at a solver response output and +3.7 ps
at the solver request input. This layout is release 1.3
(``release-1.3.rst``).

1. Stages
=========

The tree and clock tap stages wrote the same databases as route-12's and
trial hold-2's (equal checksums). The tree repair's database differs from
hold-2's in its bytes although the two logs read the same figures, and
global routing then read -5.26 ps against hold-2's -4.85 ps, with the same
1,725 hold cells. Trials of the clock taps (``cts-4.rst``) ran beside the
first stages and the routing of one of them beside the sign-off, so the
minutes are longer than a run alone.

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         6            51,083 cells synthesized
Clock tree and clock taps      13           24 delay buffers removed and 1,043
                                            buffers added by the leaf balance
Tree repair                    4            1,717 hold cells
Global routing and repair      7            1,725 hold cells
Detailed routing               58           0 violations
ECO and reroute                61           150 swaps, 5 swaps for hold, 2 SRAM
                                            tap buffers resized, 50 slew buffers,
                                            18 hold buffers; no second round
Final stage and GDS            5            0 threshold swaps
Sign-off and own checks        43
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV:

=============================  ====================  ====================
Stage                          Route-12 WNS / hold   Route-13 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -0.4 / +9.4           -0.4 / +6.8
Global routing (5_1)           -6.1 / +5.2           -5.3 / +1.7
Routed, before the ECO         -41.6 / -3.0          -38.1 / -4.4
ECO, routed and extracted      -1.1 / +4.4           -0.4 / +4.5
Final stage                    +0.6 / +4.1           +1.4 / +4.5
=============================  ====================  ====================

2. Sign-off
===========

==============================  ==========================================================
Check                           Figure
==============================  ==========================================================
Setup, func                     +3.7 ps at SS (``sol_req_data[67]`` into
                                ``u_solver.skid_data_q[67]``), output +0.1 ps
                                (``_84047_`` to ``sol_rsp_data[157]``), +97.8 ps at TT
                                and +143.9 ps at FF (outputs +77.4 and +120.1 ps)
Hold, func and shift            +7.4 ps at SS, +8.7 ps at TT, +4.5 ps at FF
Setup, shift                    +4.51 ns at SS
Signal slew                     0 pins over 320 ps; worst 275.3 ps at SS, 267.2 ps at FF
Capacitance                     0 pins over; worst 12.2 of 23.04 fF
Clock slew at TT                45.3 ps worst, none of 12,229 pins over 60 ps
Port register skew              31.0 ps at SS, 27.8 ps at TT, 27.6 ps at FF, none of
                                2,128 over 45.45 ps
Register mean at SS             379.7 ps (TT 283.5 ps, FF 229.2 ps)
Static IR drop                  VDD 2.146%, VSS 2.107% (limit 2.4%; estimate)
Power, workload                 87.66 mW, of which 57.53 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 759 of 759 lines, 447 of 447 branches; 27 of 30
                                and 19 of 20 mutants caught
Cells                           51,083 synthesized, 57,638 placed; SLVT 6.44% of 57,650
==============================  ==========================================================

Against route-12 the hold margins grew at SS and TT (route-12: +5.2 and
+7.2 ps) and are the same at FF (+4.4 ps), with half the hold cells. The
setup margin of the solver response outputs fell from +1.8 to +0.1 ps,
and the register 31.0 ps off the mean is ``u_solver.rsp_data_q[0][137]``,
early. The register mean fell by 9.3 ps at SS, 9.1 ps at TT and 9.0 ps
at FF, although the tree is the same up to the tree repair; global
routing already read it 9.7 ps lower than route-12 (434.6 against
444.3 ps on the estimate). The cause was not traced.

Power at the three windows (typical corner, estimate): full 87.66 mW
(cells 30.13 mW), idle 29.02 mW (cells 1.47 mW, 4.9%; route-12 1.54 mW,
5.1%), quarter rate 68.36 mW (cells 11.11 mW, 36.9%; route-12 11.24 mW,
36.9%).

The layout picture ``hfe_route13.png`` is drawn from the final database
by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

3. Hold cells by class
======================

``make hold-report`` on route-13's final database:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Route-12    Power (uW)
======================  ==========  ==========  ==========  ==========  ==========  ==========
Scan hop                0           26          65          91          517         3.5
Port input              539         3           28          570         785         175.1
Register to register    111         0           220         331         1,228       25.6
Register to SRAM        226         0           525         751         1,075       90.8
Reset                   0           0           0           0           1           0.0
Total                   876         29          838         1,743       3,606       295.0
======================  ==========  ==========  ==========  ==========  ==========  ==========

Eighteen of the cells are the ECO's (route-12: 4). 838 cells serve no
path that would miss hold without them (route-12: 2,197), and 783 of
those lie under 15 ps of slack without them. The hold cells' power fell
from 612.2 to 295.0 uW. The register-to-SRAM class is now the largest;
525 of its 751 cells serve no missing path.

The SRAM clock leads (``make sram-lead``) are 69.2 to 88.5 ps at SS and
23.5 to 45.8 ps at FF; ``u_grid.g0`` (23.5 ps) and ``u_grid.g2``
(25.1 ps) lead least at FF.

4. Own checks
=============

Every own check passed, each after failing on its planted bad input:
power ratios, design metrics (99.13% of 12,229 flops behind gates, SLVT
6.44%, starting utilization 54.11%), scan shift through all nine chains
(12,223 flops), reset simulation, floorplan, SRAM lead, views and their
read-back.

5. Open
=======

* The register mean is 379.7 ps at SS against about 300 ps
  (specification 12.3). Trial cts-4 finds that the leaf balance's assumed
  added delay lifts the mean by about 24 ps at the tap stage, and that
  fixing it alone takes two SRAM leads out of their window.
* Setup margin at SS is +0.1 ps at the solver response outputs and
  +3.7 ps at the solver request input.
* Port register skew is 31.0 ps at SS (limit 45.45 ps, budget 25 ps).
* Hold at FF is +4.5 ps, which leaves little for a top's flat timing,
  where a block's hold can read 4 to 6 ps worse than alone.
