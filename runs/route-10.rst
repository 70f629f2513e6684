.. ===================================================================
.. route-10.rst    Tenth pass: SRAM taps, reset on tok_block, slew ECO
.. ===================================================================

===========================================================================
route-10: SRAM clock taps trimmed on extracted wires, a reset on tok_block
===========================================================================

Run route-10 lays out commit 9c2a20f in one ``make signoff
SIGNOFF_THREADS=8`` from a new clone with an empty build folder, from
04:26 to 07:40. It carries two changes against route-9 (commit c450b78):

* A reset on ``u_accum.u_retire.tok_block`` (specification 7.1.5), for
  route-9's miss of the four-state reset simulation.
* The SRAM clock taps: the tap stage corrects each candidate's estimated
  lead by the drift that route-9 showed between its estimate and the
  extracted layout, and the ECO measures every lead again on its
  extraction and trims a lead outside 68 to 92 ps by the tap buffer's
  size and flavour (specification 12.3), for route-9's three misses of the
  60 to 100 ps lead at SS.

Both own checks that failed on route-9 pass on route-10. Its sign-off ended
SIGNOFF FAIL with 26 checks passed, on one check: slew at FF, where nine
loads of one net read 321.5 to 327.3 ps against 320 ps. Run route-10b
adds a slew ECO stage on route-10's ECO database and makes the rest of
the flow and the sign-off again (section 6).

1. Stages
=========

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         6            51,083 cells synthesized
Clock tree and clock taps      14           813 leaf balance buffers, 45 slew buffers
Tree repair                    5
Global routing and repair      8
Detailed routing               57           0 violations
ECO and reroute                59           163 swaps, 2 SRAM tap buffers resized,
                                            1 slew buffer, 93 hold buffers
Final stage and GDS            4            35 threshold swaps
Sign-off and own checks        43
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV is listed below, with route-9's
for comparison.

=============================  ====================  ====================
Stage                          Route-9 WNS / hold    Route-10 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -0.9 / +6.8           -1.5 / +6.0
Global routing (5_1)           -9.4 / -3.1           -16.0 / +0.8
Routed, before the ECO         -13.4 / +1.1          -62.0 / +0.3
ECO, routed and extracted      -0.7 / +5.5           -6.0 / +5.8
Final stage                    +3.1 / +5.5           +0.6 / +5.8
=============================  ====================  ====================

At global routing the worst paths ran from ``sol_rsp_ready`` into the
solver's ``owed_q`` and ``sol_req_ready`` registers, through an
``HB4xp67`` hold cell of 126 ps that the tree repair had put after the
port's inverter. The ECO's
threshold swaps took the routed -62.0 ps to +1.5 ps on its estimate and
-6.0 ps extracted after routing, and the final stage's swaps to +0.6 ps.

2. SRAM clock taps
==================

The tap stage corrected each candidate's estimated lead by 5 ps on a leaf
net and by 0.3 ps a micrometre of tap wire elsewhere, and aimed the
corrected lead at 70 to 110 ps (``4_2_clock_taps.rpt``, every candidate in
``4_2_clock_tap_candidates.rpt``). The ECO measured each lead again on its
extraction of the routed block and resized the tap buffer of the two
macros outside 68 to 92 ps (``5_3_sram_trim.rpt``). The last column is
``make sram-lead`` on the final layout with sign-off's extraction.

=====================  =========  =========  ==========  ===================  ==========
Macro                  Estimate   Corrected  ECO (ps)    Trim                 Sign-off
                       (ps)       (ps)                                        (ps)
=====================  =========  =========  ==========  ===================  ==========
``u_grid.g0``          48.2       76.6       91.2        none                 90.9
``u_grid.g1``          69.2       74.2       76.0        none                 76.1
``u_grid.g2``          49.8       82.9       98.2        ``BUFx12_R``, 82.2   82.6
``u_grid.g3``          67.2       72.2       71.9        none                 70.9
``u_grid.g4``          71.9       88.4       76.1        none                 77.2
``u_grid.g5``          71.5       86.1       87.5        none                 85.2
``u_grid.g6``          66.2       83.7       92.0        none                 88.3
``u_grid.g7``          74.2       95.6       87.8        none                 85.3
``u_ingress.pb0``      69.7       95.3       101.6       ``BUFx6f_R``, 81.1   79.1
``u_ingress.pb1``      70.3       84.9       74.1        none                 73.7
``u_unfold.st0``       78.1       92.1       84.8        none                 84.8
``u_unfold.st1``       75.3       90.2       83.2        none                 83.4
=====================  =========  =========  ==========  ===================  ==========

Every lead lies within 60 to 100 ps at SS (70.9 to 90.9 ps), and at FF
within 29.4 to 47.8 ps (reported only). The corrected estimate came within
-11.2 to +15.3 ps of the extracted lead before the trim; route-9's
uncorrected estimate had missed by +3.4 to +40.7 ps. The model of the
drift is fitted to route-9's twelve macros, and route-10 is its first
test.

On route-9's routed database the trim was tried before the run: the lead
measured in the ECO equalled ``make sram-lead``'s within 1.8 ps, and the
sizes and flavours of the tap buffer spanned about -55 to +5 ps. A delay
cell ahead of the clock pin was tried there first and dropped, since the
macro's clock pin is a large load: a ``BUFx2`` or ``HB`` cell took 73 to
334 ps with a slew of 96 to 404 ps at the pin.

3. Sign-off
===========

==============================  ==========================================================
Check (route-10 sign-off)       Figure
==============================  ==========================================================
Setup, func                     +1.7 ps at SS (an output, ``sol_rsp_data[253]``), +2.5 ps
                                to an internal endpoint, +85.3 ps at TT, +127.6 ps at FF
Hold, func and shift            +10.6 ps at SS, +13.0 ps at TT, +5.8 ps at FF
Setup, shift                    +4.51 ns at SS
Signal slew                     fails at FF: 9 loads of net ``net16762`` at 321.5 to
                                327.3 ps (limit 320 ps); SS and TT pass
Clock slew at TT                43.0 ps worst, none of 12,229 pins over 60 ps
Port register skew              25.7 ps at SS, 19.9 ps at TT, 16.7 ps at FF, none of
                                2,128 over 45.45 ps
Register mean at SS             420.5 ps (TT 311.3 ps, FF 250.3 ps)
Static IR drop                  VDD 2.207%, VSS 2.121% (limit 2.4%; estimate)
Power, workload                 87.87 mW, of which 57.52 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 759 of 759 lines, 447 of 447 branches; 27 of 30
                                and 19 of 20 mutants caught, survivors 15, 25, 26, 95
Cells                           51,083 synthesized, 60,972 placed (route-9: 60,612)
==============================  ==========================================================

The slew miss is one net of 40 ``AOI21x1`` loads driven by ``wire16762``,
a ``BUFx16f_R`` that global routing's repair placed. The driver's own
output slew is 10 ps; on sign-off's FF parasitics a ``BUFx16f_L``,
``BUFx16f_SL`` or ``BUFx24_SL`` in its place leaves the worst load at
325.7, 324.5 and 322.5 ps, so the slew is the wire's, and a split of the
net is the fix. The ECO's rule that gives loads within 10% of the limit a
buffer of their own runs before its routing; this net went over the limit
in that routing (the ECO's own report after routing reads the same 327.3
ps).

4. Power
========

Sign-off's power check, run for the three windows (typical corner, final
netlist with extracted parasitics, typical-only SRAM models, so every
figure is an estimate):

========  ==========  ==========  ==========  ===========  ===========
Window    Total (mW)  SRAM (mW)   Cells (mW)  Ratio        Route-9
========  ==========  ==========  ==========  ===========  ===========
Full      87.87       57.52       30.34       1.000        30.00 mW
Idle      29.40       27.55       1.85        0.061        0.062
Quarter   68.61       57.26       11.35       0.374        0.376
========  ==========  ==========  ==========  ===========  ===========

5. Own checks
=============

The project's own checks ran on the final database after the sign-off,
in the same ``make signoff``. Each but the floorplan rules first showed
its planted fault failing.

=======================  ==================================================  ======
Check                    Figure                                              Result
=======================  ==================================================  ======
Power ratios             idle 6.1%, quarter-rate 37.4% of full load          pass
Flops behind gates       99.13% of 12,229                                    pass
SLVT share               6.13% of 60,984 cells                               pass
Starting utilization     54.11%                                              pass
Scan shift               9 chains, 12,223 flops, every bit right             pass
Reset simulation         every control output known after reset              pass
Floorplan rules          all                                                 pass
SRAM clock lead at SS    70.9 to 90.9 ps                                     pass
Views                    built and read back                                 pass
=======================  ==================================================  ======

Both checks that failed on route-9 pass: the reset simulation with the
reset on ``tok_block``, and the SRAM clock lead with the corrected tap
estimate and the trim.

6. Hold cells by class
======================

``make hold-report`` on route-10's final database (the script after its
refactor, which gave route-9's report unchanged):

======================  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Power (uW)
======================  ==========  ==========  ==========  ==========  ==========
Scan hop                0           28 (+1)     2,112       2,141       135.8
Port input              846         3           41          890         315.3
Register to register    530 (+1)    0           672         1,203       240.3
Register to SRAM        287 (+4)    0           752         1,043       117.5
Reset                   0           0           2           2           0.0
Total                   1,663 (+6)  31          3,579       5,279       808.8
======================  ==========  ==========  ==========  ==========  ==========

Figures in brackets serve both modes. 5,279 hold cells (93 from the ECO),
against route-9's 4,932. The register-to-SRAM class grew from 808 to
1,043; the mean SRAM lead is 81.5 ps at SS and 37.2 ps at FF, against
route-9's 85.4 and 40.8 ps, which leaves the macro inputs less hold
margin, but the growth was not traced path by path. The register pairs
grew from 1,046 to 1,203. The classes are still not fixed at their
causes.

7. Sign-off of the pending rows
===============================

Commit 621b502 takes the rows of the reset simulation and the SRAM lead
out of ``signoff/pending``, since both pass, and puts in one row each
for the slew at FF in the functional and the shift mode. ``make
signoff-run`` of that commit in a new clone, whose build folder held a
copy of route-10's flow folder (every flow stage kept by its content
stamp, the sign-off made again on route-10's final database), ended
**SIGNOFF OPEN**: 26 checks passed, electrical open, with the same
figures as route-10's sign-off. ``runs/signoff.csv`` holds its figures.

8. Slew ECO stage, not finished
===============================

A stage after the ECO was written for the slew miss: on the ECO's
extraction after routing, the loads of a signal net at 95% of the limit or
more get a ``BUFx10`` at their centre (14 loads of ``net16762``, 307.5
to 327.3 ps), the new buffer is legalised with every other cell held,
and only the changed nets are routed again. It was run on route-10's ECO
database in a separate folder. The router stopped at the end of its
first iteration on two pins without an access point (DRT-1231), on
accumulator registers whose nets the stage had not touched. The stage
destroys the wires of one such net an attempt and routes again, so its
second attempt stopped on the other pin (about 25 minutes an attempt).
The third attempt passed the point of the first two and was stopped in
its fourth iteration with 1,947 violations left, after two hours in all,
so that these records could be written between runs. The stage is
therefore not part of the flow, and the slew rows stay open. Taking
every such pin of an attempt at once, which a version of the stage not
yet run does, is the next step. The router's
own first iteration re-routes far more than the two changed nets (1,005
violations after it), so the stage takes about as long as the ECO's
routing.

9. Open
=======

* Slew at FF on one net (pending rows): the split of the net by the slew
  ECO stage, or the ECO's rule for loads near the limit applied again
  after its routing.
* The short clock tree of specification 12.3 is not built (register mean
  420.5 ps at SS against about 300 ps).
* The hold cells are not fixed at their causes (5,279; scan hops 2,141).
* The SRAM drift model of the tap stage is fitted to route-9 and checked
  on route-10 only.
