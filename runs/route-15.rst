.. ===================================================================
.. route-15.rst    Fifteenth pass: SRAM tap moved up the tree
.. ===================================================================

==========================================================
route-15: the SRAM tap move and the final lead trim
==========================================================

Run route-15 takes route-14's databases up to the routed block
(``5_2_route``) and runs the ECO, the final stage and the sign-off again
with the SRAM lead changes of specification 12.3. The RTL is that of
commit bb32b80, and the flow inputs of every stage up to detailed routing
equal route-14's, so make found those stages up to date on a copy of
route-14's build folder and began at the ECO. Against route-14 the
ECO's trim may keep a clock pin's slew as built where it is over 150 ps,
and moves a tap whose lead no size lifts to 68 ps up the tree, a buffer
at a time (commit 0eca2e4). The final stage measures every lead again on
the final extraction and trims a tap's threshold flavour where a lead
lies outside 68 to 92 ps (commits bc84760 and 89cfb4b).

The ECO ran in ``make signoff SIGNOFF_THREADS=8`` at commit 0eca2e4 from
20:07 to 21:04, and that make went on to SIGNOFF PASS with every own
check passing. The build folder was copied at 21:04, and the make of
commit 89cfb4b on the copy ran the final stage again (its script had
changed, the ECO's had not) and the sign-off, 21:19 to 22:03. It ended
**SIGNOFF PASS**, with 27 checks passed and the rest (the lock
comparison, frozen layers, antennas, rebuilt views, levels, faults and
the record, which was written) with nothing to judge, and every own check
passed. The final stages of the two commits swapped no tap, and wrote the
same DEF and netlist, byte for byte, and the same sign-off figures. This
layout is release 1.5 (``release-1.5.rst``).

1. The SRAM lead of ``u_grid.g0``
=================================

On route-14 the clock tap stage hung ``u_grid.g0``'s tap buffer on
``delaynet_82_clk``, below the delay buffer ``delaybuf_82_clk``, at
(101.4, 137.4) um. The macro (orientation MY) has its clock pin on M4 at
about y = 209.6 um, so the tap buffer drove about 91 um of wire, and the
pin's slew was 190.7 ps at SS as built. Every size that the ECO's trim
tried was over its 150 ps bound, so the buffer stayed as built and the
lead ended at 44.2 ps at SS, under the 60 ps of specification 12.3.

On route-15's ECO the slew bound became the 190.7 ps as built. No size on
``delaynet_82_clk`` passed 50.6 ps, so the tap's input moved to
``delaynet_81_clk`` (best 67.6 ps, still under 68 ps) and then to
``clknet_1_1__leaf_clk_grid``, where ``BUFx16f_ASAP7_75t_R`` gave
79.1 ps at 190.3 ps of slew (``5_3_sram_trim.rpt``):

.. code-block:: text

   macro                  regs_mean      lead tap_buffer           trimmed_to            lead_new  slew_new  tap_input
   u_grid.g0.u_ram            409.7      46.6 BUFx12f_ASAP7_75t_L  BUFx16f_ASAP7_75t_R       79.1     190.3  clknet_1_1__leaf_clk_grid

The moved input has no wire until the block is routed again, which the
design review (DR-65) found overrates the lead by about 10 ps. On the
final extraction the final stage read 71.5 ps at SS and 14.7 ps at FF,
with 182.1 ps of slew, inside 68 to 92 ps, so no flavour was swapped
(``6_sram_lead.rpt``). ``make sram-lead`` on the sign-off's extraction:

======================  ==========  ==========  ==========  ==========
Macro                   SS lead     FF lead     Route-14    Result
                        (ps)        (ps)        SS (ps)
======================  ==========  ==========  ==========  ==========
``u_grid.g0``           71.5        14.7        44.2        pass
``u_grid.g1`` to g7     71.4 to     23.5 to     71.7 to     pass
                        89.5        47.6        87.7
``u_ingress.pb0``,      90.1,       40.8,       89.4,       pass
``pb1``                 86.2        45.6        86.2
``u_unfold.st0``,       81.7,       41.2,       81.8,       pass
``st1``                 69.9        29.1        70.0
======================  ==========  ==========  ==========  ==========

The FF lead of ``g0`` is a fifth of its SS lead, where the others keep
about half, because most of its clock path is the tap's wire, whose delay
does not scale with the cells. Placing the tap buffer beside the clock
pin is the cure that the review names (DR-66), a change to the clock tap
stage that would lay the block out again from the tree on.

2. Stages
=========

Minutes are wall time.

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Up to detailed routing         0            route-14's databases, found up to date
ECO and reroute                57           351 swaps, 4 swaps for hold, 1 SRAM tap
                                            moved up the tree and resized, 62 slew
                                            buffers, 18 hold buffers; no second round
Final stage and GDS            4            18 threshold swaps, no SRAM tap swap
Sign-off and own checks        44           commit 89cfb4b, on a copy of the build
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV:

=============================  ====================  ====================
Stage                          Route-14 WNS / hold   Route-15 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Routed, before the ECO         -34.6 / 0.0           -34.6 / 0.0
ECO, routed and extracted      -5.3 / +2.8           -10.2 / +3.1
Final stage                    +2.3 / +2.8           +1.2 / +3.1
=============================  ====================  ====================

3. Sign-off
===========

==============================  ==========================================================
Check                           Figure
==============================  ==========================================================
Setup, func                     +1.7 ps at SS (``sol_req_data[9]`` into
                                ``u_solver.skid_data_q[9]``), output +1.2 ps
                                (``_83795_`` to ``sol_rsp_data[37]``), +95.0 ps at TT
                                and +140.1 ps at FF (outputs +89.2 and +133.7 ps)
Hold, func and shift            +15.1 ps at SS, +11.2 ps at TT, +3.1 ps at FF
                                (``u_tracker.g_block[122].count_q[2]`` into the scan
                                input of ``u_grid.ram_wdata[0][387]``)
Setup, shift                    +4.52 ns at SS
Signal slew                     0 pins over 320 ps; worst 281.1 ps at SS, 248.8 ps at FF
Capacitance                     0 pins over; worst 15.9 of 23.04 fF
Clock slew at TT                47.1 ps worst, none of 12,229 pins over 60 ps
Port register skew              26.6 ps at SS, 24.7 ps at TT, 22.9 ps at FF, none of
                                2,129 over 45.45 ps
Register mean at SS             386.1 ps (TT 291.5 ps, FF 238.4 ps)
Static IR drop                  VDD 2.217%, VSS 2.063% (limit 2.4%; estimate)
Power, workload                 87.10 mW, of which 57.51 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 759 of 759 lines, 447 of 447 branches; 27 of 30
                                and 19 of 20 mutants caught
Cells                           50,957 synthesized, 57,535 placed; SLVT 2.86% of 57,547
==============================  ==========================================================

Against route-14 the worst setup at SS fell from +2.5 to +1.2 ps, on the
solver's response outputs, and the worst hold at FF rose from +2.8 to
+3.1 ps. The worst hold into ``g0`` is no longer the block's worst, since
the macro now takes its clock 27.3 ps earlier against its input registers
at SS. The layout picture ``hfe_route15.png`` is drawn from the final
database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

Power at the three windows (typical corner, estimate): full 87.10 mW
(cells 29.59 mW), idle 28.99 mW (cells 1.45 mW, 4.9%), quarter rate
68.19 mW (cells 10.94 mW, 37.0%), as on route-14.

4. Hold cells by class
======================

``make hold-report`` on route-15's final database:

======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Both        Neither     Total       Route-14    Power (uW)
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Scan hop                0           26          1           64          91          92          3.8
Port input              582         2           0           26          610         610         203.7
Register to register    336         0           0           352         688         688         104.5
Register to SRAM        178         0           1           285         464         472         55.1
Reset                   1           0           0           0           1           1           0.0
Total                   1,097       28          2           727         1,854       1,863       367.1
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Eighteen of the cells are the ECO's (route-14: 27), and the
register-to-SRAM class has eight fewer, with the earlier clock at
``u_grid.g0``. 727 cells
serve no path that would miss hold without them (route-14: 718), 648 of
them under 15 ps of slack without them.

5. Own checks
=============

Every own check passed, each after failing on its planted bad input:
power ratios, design metrics (99.13% of 12,229 flops behind gates, SLVT
2.86%, starting utilization 54.07%), scan shift through all nine chains
(12,223 flops), the four-state reset simulation, the floorplan rules, the
SRAM lead (section 1), and the views with their read-back.

6. The ECO again with its review fixes
======================================

The review of the tap move (design review section 10) asked for a slew
ceiling of 200 ps in the trim, no move that takes a lead over 92 ps, the
reroute after a trim that changes no other cell, and the register mean
after the moves in the trim's report (DR-68, DR-73, DR-75, DR-78).
Commit f4b99d1 makes them. Its ``make signoff SIGNOFF_THREADS=8`` on
another copy of route-14's build folder ran the ECO (21:50 to 22:47) and
the final stage again. The trim made the same choice (``u_grid.g0`` to
``clknet_1_1__leaf_clk_grid`` as ``BUFx16f_ASAP7_75t_R``, 79.1 ps), the
ECO the same counts, and the final stage the same 18 swaps, and its
``6_final.def`` and ``6_final.v`` equal route-15's byte for byte, with
``6_final.spef`` equal but for its date line. That make was stopped at
the sign-off, which the release ran on the same database
(``release-1.5.rst``). Route-15's layout is thus also the flow's at
f4b99d1.

7. Open
=======

* The ECO's estimate of a moved tap's lead has no wire on the new input
  (DR-65, DR-70), and a tap on a long wire keeps little lead at FF
  (DR-66).
* The register mean is 386.1 ps at SS against about 300 ps
  (specification 12.3, design review DR-45).
* Port register skew is 26.6 ps at SS (limit 45.45 ps, budget 25 ps).
* Hold at FF is +3.1 ps, under the 4 to 6 ps by which a top's flat timing
  can read a block's hold worse.
