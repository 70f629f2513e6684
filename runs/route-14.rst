.. ===================================================================
.. route-14.rst    Fourteenth pass: STATUS busy flags, reset cones
.. ===================================================================

==========================================================
route-14: the STATUS busy flags and the reset cones
==========================================================

Run route-14 lays out commit b5fda71, the RTL of commit bb32b80, in one
``make signoff SIGNOFF_THREADS=8`` from a new clone with an empty build
folder, from 14:55. Against route-13 it carries the RTL repairs of
bb32b80 (the STATUS busy flags derived from the flits not yet counted and
from the unfold run, and the APB register file's raw core reset reaching
only the request and ready registers) and a stamp change that leaves the
layout stages alone when only the bench settings of ``design.json``
change. The flow is route-13's.

The make was stopped once the GDS was written (17:33), and the build
folder was copied for the sign-off of commit 06e17bb, whose flow inputs
equal b5fda71's and whose bench holds the new tests. That make ran no
layout stage again (17:33 to 18:13) and ended **SIGNOFF PASS**, with 27
checks passed and the rest (the lock comparison, frozen layers,
antennas, rebuilt views, levels, faults and the record, which was
written) with nothing to judge. Every own check passed except the SRAM
clock lead: ``u_grid.g0`` leads its input registers by 44.2 ps at SS,
under the 60 ps of specification 12.3 (section 3). This layout is
release 1.4 (``release-1.4.rst``).

1. Stages
=========

Minutes are wall time. A CI rehearsal, bench runs with mutants and the
reset race check ran beside the early stages.

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         7            50,957 cells synthesized
Clock tree and clock taps      14           18 delay buffers removed and 690
                                            buffers added by the leaf balance
Tree repair                    5            29 hold buffers
Global routing and repair      7            3 hold buffers
Detailed routing               61           0 violations
ECO and reroute                58           351 swaps, 4 swaps for hold, no SRAM
                                            tap buffer resized, 62 slew buffers,
                                            27 hold buffers; no second round
Final stage and GDS            5            17 threshold swaps
Sign-off and own checks        40           commit 06e17bb, on a copy of the build
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV:

=============================  ====================  ====================
Stage                          Route-13 WNS / hold   Route-14 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -0.4 / +6.8           -1.0 / +7.0
Global routing (5_1)           -5.3 / +1.7           -7.3 / -2.6
Routed, before the ECO         -38.1 / -4.4          -34.6 / 0.0
ECO, routed and extracted      -0.4 / +4.5           -5.3 / +2.8
Final stage                    +1.4 / +4.5           +2.3 / +2.8
=============================  ====================  ====================

2. Sign-off
===========

==============================  ==========================================================
Check                           Figure
==============================  ==========================================================
Setup, func                     +2.5 ps at SS (``sol_req_valid`` into
                                ``u_solver.sreq_data[42]``), output +4.1 ps
                                (``_83795_`` to ``sol_rsp_data[37]``), +95.5 ps at TT
                                and +141.2 ps at FF (outputs +85.4 and +129.7 ps)
Hold, func and shift            +15.9 ps at SS, +12.6 ps at TT, +2.8 ps at FF
                                (``u_grid.ram_wdata[0][69]`` into
                                ``u_grid.g0.u_ram/wd_in[69]``)
Setup, shift                    +4.52 ns at SS
Signal slew                     0 pins over 320 ps; worst 275.6 ps at SS, 268.5 ps at FF
Capacitance                     0 pins over; worst 15.5 of 23.04 fF
Clock slew at TT                47.6 ps worst, none of 12,229 pins over 60 ps
Port register skew              26.7 ps at SS, 24.6 ps at TT, 22.6 ps at FF, none of
                                2,129 over 45.45 ps
Register mean at SS             385.5 ps (TT 291.0 ps, FF 238.0 ps)
Static IR drop                  VDD 2.221%, VSS 2.062% (limit 2.4%; estimate)
Power, workload                 87.10 mW, of which 57.51 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass, with the STOP-and-refold and STATUS-edge tests;
                                759 of 759 lines, 447 of 447 branches; 27 of 30 and
                                19 of 20 mutants caught
Cells                           50,957 synthesized, 57,544 placed; SLVT 2.85% of 57,556
==============================  ==========================================================

Against route-13 the setup margin at SS grew from +0.1 to +2.5 ps, and
the port register skew fell from 31.0 to 26.7 ps at SS, a register on
the solver response (``u_solver.sol_rsp_valid``) now standing latest.
Hold at FF fell from +4.5 to +2.8 ps, on the write data of ``u_grid.g0``,
the macro whose clock lead is short (section 3). The register mean rose
by 5.8 ps at SS. The layout picture ``hfe_route14.png`` is drawn from the
final database by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``.

Power at the three windows (typical corner, estimate): full 87.10 mW
(cells 29.59 mW), idle 28.99 mW (cells 1.45 mW, 4.9%), quarter rate
68.20 mW (cells 10.94 mW, 37.0%).

3. SRAM clock lead
==================

``make sram-lead`` on the final database:

======================  ==========  ==========  ==========
Macro                   SS lead     FF lead     Result
                        (ps)        (ps)
======================  ==========  ==========  ==========
``u_grid.g0``           44.2        -4.1        fail
``u_grid.g1`` to g7     71.7 to     23.4 to     pass
                        87.7        48.0
``u_ingress.pb0``,      86.2,       40.3,       pass
``pb1``                 89.4        45.8
``u_unfold.st0``,       70.0,       29.1,       pass
``st1``                 81.8        41.2
======================  ==========  ==========  ==========

The clock tap stage hung ``u_grid.g0``'s tap buffer on ``delaynet_82_clk``,
the output of a ``BUFx12f`` delay buffer, with 49.5 ps of lead on the
placement estimate and 77.1 ps corrected (the correction of specification
12.3). The extracted wires gave 46.6 ps at the ECO, and the ECO's trim
found no tap buffer size above 50.6 ps (``5_3_sram_trim.rpt``). The
correction overrates a tap below a delay buffer; route-9 and trial cts-4
met the same macro short of lead. Sign-off's setup into ``g0`` has
327 ps of slack at SS and out of it 634 ps, and its hold into ``g0`` at
FF, +2.8 ps, is the block's worst, which an earlier macro clock raises.
The miss stands in ``signoff/pending``.

A stage that takes such a tap buffer's input from the net ahead of the
buffer that drives its tap net (``delaynet_81_clk``, whose pin lies beside
the tap buffer) was written and tried on a copy of this build. The
router, given the two nets without wires, works over the whole block. On
four threads its first pass took 45 minutes, and the try was started
again on ten. There the first pass left 947 violations and the second,
of 18 minutes, 939, and the third stopped on a pin without an access
point (DRT-1231 at ``u_grid.rdata_q[0][54]/D``, on a net that the stage
had not touched), as ``flow/eco.tcl`` records for route-4 and route-10
when only the changed nets are routed. The stage took that net's wires
and started the router over, and the try was stopped there. The stage
is not in the flow of this release; the ECO's way, every wire destroyed
and the block routed again in about an hour, is the one known to finish.

4. Hold cells by class
======================

``make hold-report`` on route-14's final database:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Route-13    Power (uW)
======================  ==========  ==========  ==========  ==========  ==========  ==========
Scan hop                0           30          62          92          91          3.8
Port input              581         2           27          610         570         203.7
Register to register    336         0           352         688         331         104.5
Register to SRAM        195         0           277         472         751         61.6
Reset                   1           0           0           1           0           0.0
Total                   1,113       32          718         1,863       1,743       373.5
======================  ==========  ==========  ==========  ==========  ==========  ==========

Twenty-seven of the cells are the ECO's (route-13: 18). 718 cells serve
no path that would miss hold without them (route-13: 838), 626 of them
under 15 ps of slack without them. The shift column counts the one cell
that serves both modes.

5. Own checks
=============

Every own check but the SRAM lead passed, each after failing on its
planted bad input: power ratios, design metrics (99.13% of 12,229 flops
behind gates, SLVT 2.85%, starting utilization 54.07%), scan shift
through all nine chains (12,223 flops), the four-state reset simulation,
the floorplan rules, and the views with their read-back.

6. Open
=======

* ``u_grid.g0`` leads its input registers by 44.2 ps at SS, against 60
  to 100 ps (section 3).
* The register mean is 385.5 ps at SS against about 300 ps
  (specification 12.3, design review DR-45).
* Port register skew is 26.7 ps at SS (limit 45.45 ps, budget 25 ps).
* Hold at FF is +2.8 ps, under the 4 to 6 ps by which a top's flat timing
  can read a block's hold worse.
