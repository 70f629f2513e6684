.. ===================================================================
.. route-12.rst    Twelfth pass: clock trunk and buffer head
.. ===================================================================

==========================================================
route-12: clock trunk and buffer head at the centre
==========================================================

Run route-12 lays out commit cf7807e in one ``make signoff
SIGNOFF_THREADS=8`` from a new clone with an empty build folder, from
15:08 to 18:30. It carries one change against route-11 (commit d9e68da):
the top of the clock tree is built by the flow (specification 12.3,
trial cts-3). A ``BUFx12f`` beside the ``clk`` pin drives one wire to a
``BUFx16f`` at the centre, which drives the five unit gates and a
``BUFx12f`` head for every other sink of ``clk``; the tree builder's
buffers between the two are taken out and its delay buffers kept. The
change was reviewed before the run (design review section 7).

The sign-off ended **SIGNOFF PASS** with 27 checks passed; the others
(the lock comparison, frozen layers, antennas, rebuilt views, levels,
faults and the record, which was written) had nothing to judge. Every own
check passed. The register mean at SS fell from 419.8 to 389.0 ps, the
idle standard-cell power from 1.85 to 1.54 mW and the hold cells from
3,774 to 3,606, and setup at SS is +1.8 ps. This layout is release 1.2
(``release-1.2.rst``).

1. Stages
=========

The tree and clock tap stages wrote the same databases as trial cts-3
(equal checksums), whose record compares them with route-11's. The tree
repair's database differs from the trial's although its log reads the
same figures, and global routing then read -6.1 ps of setup and +5.2 ps
of hold, against the trial's -3.5 and +5.9 ps. Trials of the hold margin
ran beside the routing stages, so their minutes are longer than
route-11's.

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         6            51,083 cells synthesized
Clock tree and clock taps      13           24 delay buffers removed and 1,043
                                            buffers added by the leaf balance
Tree repair                    5            18 of 67 input register groups clocked
                                            later
Global routing and repair      7
Detailed routing               60           0 violations
ECO and reroute                62           131 swaps, 3 SRAM tap buffers resized,
                                            40 slew buffers, 4 hold buffers; no
                                            second round
Final stage and GDS            5            20 threshold swaps
Sign-off and own checks        44
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV:

=============================  ====================  ====================
Stage                          Route-11 WNS / hold   Route-12 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -2.1 / +6.0           -0.4 / +9.4
Global routing (5_1)           -16.9 / +0.8          -6.1 / +5.2
Routed, before the ECO         -43.3 / -1.8          -41.6 / -3.0
ECO, routed and extracted      -5.9 / +5.5           -1.1 / +4.4
Final stage                    +0.5 / +5.5           +0.6 / +4.1
=============================  ====================  ====================

The gain of 10.8 ps at global routing did not survive detailed routing:
the routed block read -41.6 ps before the ECO, about as route-11's
-43.3 ps, and the ECO's 131 threshold swaps brought it back.

2. Sign-off
===========

==============================  ==========================================================
Check                           Figure
==============================  ==========================================================
Setup, func                     +1.8 ps at SS (``sol_req_data[67]`` into
                                ``u_solver.skid_data_q[67]``), output +1.8 ps
                                (``sol_rsp_data[135]``), +104.9 ps at TT and +154.9 ps
                                at FF (outputs +79.3 and +117.3 ps)
Hold, func and shift            +5.2 ps at SS, +7.2 ps at TT, +4.4 ps at FF
Setup, shift                    +4.52 ns at SS
Signal slew                     0 pins over 320 ps; worst 278.7 ps at SS, 273.7 ps at FF
Capacitance                     0 pins over; worst 13.21 of 23.04 fF
Clock slew at TT                44.6 ps worst, none of 12,229 pins over 60 ps
Port register skew              29.0 ps at SS, 27.4 ps at TT, 27.4 ps at FF, none of
                                2,128 over 45.45 ps
Register mean at SS             389.0 ps (TT 292.6 ps, FF 238.2 ps)
Static IR drop                  VDD 2.145%, VSS 2.129% (limit 2.4%; estimate)
Power, workload                 87.95 mW, of which 57.52 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 759 of 759 lines, 447 of 447 branches; 27 of 30
                                and 19 of 20 mutants caught
Cells                           51,083 synthesized, 59,489 placed; SLVT 6.23% of 59,501
==============================  ==========================================================

Against route-11 the register mean fell by 30.8 ps at SS (419.8 to
389.0), 18.0 ps at TT and 11.2 ps at FF. The hold margins are smaller
(route-11: +12.5, +13.9 and +5.5 ps) and the port register skew is
larger (route-11: 23.6 ps at SS). The register 29.0 ps off the mean is
``u_solver.rsp_data_q[0][17]``, early; the latest output register
(``_84046_``, behind nine delay buffers of the port branch) gives the
output's +1.8 ps.

Power at the three windows (typical corner, estimate): full 87.95 mW
(cells 30.43 mW), idle 29.09 mW (cells 1.54 mW, 5.1%; route-11 1.85 mW,
6.1%), quarter rate 68.50 mW (cells 11.24 mW, 36.9%; route-11 11.35 mW,
37.4%). The clock network's share at full load is 7.92 mW (route-11
7.72 mW); idle, the cells' clock power fell from 0.82 to 0.58 mW, which
is the shorter always-on part of the tree.

The layout picture ``hfe_route12.png`` is drawn from the final database
by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

3. Hold cells by class
======================

``make hold-report`` on route-12's final database:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Route-11    Power (uW)
======================  ==========  ==========  ==========  ==========  ==========  ==========
Scan hop                0           26          491         517         544         30.7
Port input              750         3           32          785         889         243.1
Register to register    163         0           1,065       1,228       1,196       168.8
Register to SRAM        467         0           608         1,075       1,143       169.5
Reset                   0           0           1           1           2           0.0
Total                   1,380       29          2,197       3,606       3,774       612.2
======================  ==========  ==========  ==========  ==========  ==========  ==========

Four of the cells are the ECO's (route-11: 107). 2,197 cells serve no
path that would miss hold without them; 1,675 of those lie under the
15 ps margin of the tree repair's hold passes. Trial hold-2
(``hold-2.rst``) repaired route-12's clock taps with an 8 ps margin: the
hold cells at global routing fell from 3,602 to 1,725, and the routed
block had 4 hold misses and 22 endpoints within the ECO's 5 ps margin,
against 1 and 4 here.

The SRAM clock leads (``make sram-lead``) are 69.9 to 88.8 ps at SS and
20.7 to 44.5 ps at FF. ``u_grid.g0`` (20.7 ps) and ``u_grid.g2`` (21.0 ps)
lead least at FF.

4. Own checks
=============

Every own check passed, each after failing on its planted bad input:
power ratios, design metrics (99.13% of 12,229 flops behind gates, SLVT
6.23%, starting utilization 54.11%), scan shift through all nine chains
(12,223 flops), reset simulation, floorplan, SRAM lead, views and their
read-back.

5. A register's clock path
==========================

The register of ``route-11.rst`` section 9 (the accumulator's
``g_half[1]`` sum register, as a hold path's launch clock at SS, read on
the final database with its extraction) now has 362.3 ps, against
384.9 ps on route-10:

=======================================  ==========  ==========  ==================================
Segment                                  Route-10    Route-12    Cells on route-12
                                         (ps)        (ps)
=======================================  ==========  ==========  ==================================
``clk`` port to the root gate            130.9       97.0        pin buffer, trunk wire, ``BUFx16f``,
                                                                 one delay buffer
Root gate ``u_gate_accum``               29.7        28.0        ``ICGx4``
Root gate to group gate                  113.3       123.4       3 buffers, 2 delay buffers,
                                                                 ``ICGx2``
Group gate to register                   111.0       113.9       2 buffers, balance buffer, leaf
                                                                 buffer
=======================================  ==========  ==========  ==================================

The trunk took 33.9 ps off; the levels below the root gate are as long
as before, and hold the tree builder's and the leaf balance's delay
buffers.

6. Open
=======

* The register mean is 389.0 ps at SS against about 300 ps
  (specification 12.3). Trial cts-3 names the latest leaves as the limit.
* Hold cells: 2,197 serve no path that would miss hold; the tree repair's
  15 ps margin places most of them.
* Setup margin at SS is +1.8 ps at an input and an output of the solver
  port.
* Port register skew rose to 29.0 ps at SS (limit 45.45 ps, budget
  25 ps).
