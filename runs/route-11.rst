.. ===================================================================
.. route-11.rst    Eleventh pass: slew in the ECO, scan order by tree
.. ===================================================================

=====================================================================
route-11: slew judged on real wires in the ECO, chains ordered by tree
=====================================================================

Run route-11 lays out commit d9e68da in one ``make signoff
SIGNOFF_THREADS=8`` from a new clone with an empty build folder, from
10:10 to 13:17. It carries two changes against route-10 (commit 9c2a20f):

* The ECO's slew work (commit f2ccd88), for route-10's slew miss at FF.
* Scan chains ordered again by clock subtree after the tree (commit
  d9e68da), for the largest hold cell class.

Slew passes at every corner (worst 281.1 ps at SS, 271.5 ps at FF against
320 ps), and the hold cells fell from 5,279 to 3,774. The sign-off ended
SIGNOFF FAIL with 26 checks passed, on the electrical check alone: its two
pending rows for slew at FF had nothing failing under them, which the
command fails until the rows go. Every own check passed. Commit 11a66c1
removes the rows; ``make signoff`` of that commit on route-11's database
ended SIGNOFF PASS with 27 checks passed (section 8).

1. Cause of route-10's slew miss
================================

Route-10's record put the miss on the ECO's routing. Its ECO log and a
timing session on its routed database before the ECO (with the ECO's own
extraction) show otherwise: ``net16762`` did not exist before the ECO.
The far loads of its parent net read 267.6 ps there, within the 20%
margin of the ECO's ``repair_design -slew_margin 20``, which split the net
with a ``BUFx16f`` (``wire16762``) and left the 40 far ``AOI21x1`` loads
on the new net. The resizer judges a net that it makes without wires
(EST-0027, wire load model), so the ECO read no slew violation before
routing; after it, the new net read 327.3 ps at FF on the ECO's
extraction as on sign-off's. The ECO's own rule for loads within 10% of
the limit ran after the repair on those same estimates and saw nothing.

2. The ECO's slew work (commit f2ccd88)
=======================================

* ``repair_design`` is gone from the ECO. Loads within 20% of the limit on
  the extracted wires (the margin of global routing's repair) get a
  ``BUFx10`` of their own, at their centre, or half way from the driver
  for a single load.
* After legalisation and the global router's incremental pass, every
  changed net is judged again on its global route (parasitics estimated
  from the global routes), and loads within 10% of the limit get a buffer
  of their own, up to three passes, before the block is routed again.
* After routing and extraction, loads within 2% of the limit start a
  second round: buffers for loads within 10% on the extraction, the same
  placement and global-route check, a full reroute and a new extraction.
* The final stage takes back a threshold swap that adds a slew violation
  (a faster flavour's larger input loads its net).

The separate slew stage of ``route-10.rst`` section 8, which routed only
the changed nets after the ECO and did not converge, is not part of the
flow.

Tried before the run on route-10's routed database, up to the reroute
(not routed): 40 slew buffers, 93 hold buffers and 2 tap trims (135
cells), no new net within 10% of the limit on its global route, and setup
+1.5 ps and hold +5.0 ps on the pre-ECO extraction, as with route-10's
ECO. The second round's steps were run there too, on the pre-ECO
extraction, and placed and checked three buffers.

3. Scan chain order (commit d9e68da)
====================================

``make hold-report`` on route-10 found 5,104 of the 12,214 chain steps
between two leaf clock nets, 2,546 of them with a hold buffer, against
20 buffered of the 7,110 steps within a leaf net: the tree builder splits
each clock gate's registers into leaf nets after the chains are
stitched. The tree repair stage now orders each chain again (specification
section 13, ``flow/scan_order.tcl``). Tried before the run on route-10's
database after the clock taps, with the tree repair stage:

==================================  ==========  ==================
Tree repair (4_3) on route-10's     Route-10    Chains reordered
tree
==================================  ==========  ==================
Chain steps between leaf nets       5,104       2,044
Chain steps between parent nets     3,265       1,322
Hold cells after the stage          5,002       3,486
Setup at the stage's end            -1.45 ps    -2.05 ps
Hold at the stage's end             +6.02 ps    +6.02 ps
Scan input wire length (Manhattan)  44.9 mm     53.0 mm
==================================  ==========  ==================

Hold cells are the cells that the hold passes added; the kit's delay
cells among them numbered 4,991 and 3,475 (the figures in commit
d9e68da's message). Ordering by leaf net alone (a first version) gave
2,044 leaf steps and 3,567 hold cells; the grouping by parent and
grandparent took 81 more. Route-11's tree repair stage gave the same
figures as this trial.

4. Stages
=========

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         6            51,083 cells synthesized
Clock tree and clock taps      14
Tree repair                    5            chains reordered; 3,486 hold cells
Global routing and repair      8
Detailed routing               51           0 violations
ECO and reroute                58           153 swaps, 2 SRAM tap buffers resized,
                                            46 slew buffers, 107 hold buffers; no
                                            second round
Final stage and GDS            4            20 threshold swaps
Sign-off and own checks        41
=============================  ===========  =========================================

Up to the tree's clock taps route-11 repeats route-10 (same RTL and flow
there; the tree stage's figures agree). The stages' own timing at SS with
5% OCV:

=============================  ====================  ====================
Stage                          Route-10 WNS / hold   Route-11 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -1.5 / +6.0           -2.1 / +6.0
Global routing (5_1)           -16.0 / +0.8          -16.9 / +0.8
Routed, before the ECO         -62.0 / +0.3          -43.3 / -1.8
ECO, routed and extracted      -6.0 / +5.8           -5.9 / +5.5
Final stage                    +0.6 / +5.8           +0.5 / +5.5
=============================  ====================  ====================

The ECO read no slew violation before its edits, on its extraction of the
routed block. Its 46 slew buffers took every load within 20% of the
limit; on their global routes no changed net had a load within 10% of
it, and on the extraction after the reroute none lay within 2%, so the
second round did not run. With every net on its global route, the ECO's
summary reads hold at -73.4 ps: the global-route estimate of the clock
nets differs from their extraction, and nothing is decided on those
figures (hold buffers are placed before, on the extraction).

5. Sign-off
===========

The sign-off of route-11 (commit d9e68da) and that of commit 11a66c1 on
the same database (section 8) read the same figures.

==============================  ==========================================================
Check                           Figure
==============================  ==========================================================
Setup, func                     +1.4 ps at SS (an output, ``sol_rsp_data[102]``), +3.8 ps
                                to an internal endpoint (``sol_rsp_ready`` into
                                ``u_solver.owed_q[1]``), +102.3 ps at TT, +147.1 ps at FF
                                internal (outputs +81.2 and +124.1 ps)
Hold, func and shift            +12.5 ps at SS, +13.9 ps at TT, +5.5 ps at FF
Setup, shift                    +4.51 ns at SS
Signal slew                     0 pins over 320 ps; worst 281.1 ps at SS (an ECO slew
                                buffer's input), 271.5 ps at FF
Capacitance                     0 pins over; worst 11.84 of 23.04 fF
Clock slew at TT                45.4 ps worst, none of 12,229 pins over 60 ps
Port register skew              23.6 ps at SS, 18.0 ps at TT, 14.9 ps at FF, none of
                                2,128 over 45.45 ps
Register mean at SS             419.8 ps (TT 310.6 ps, FF 249.4 ps)
Static IR drop                  VDD 2.217%, VSS 2.124% (limit 2.4%; estimate)
Power, workload                 87.87 mW, of which 57.53 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 759 of 759 lines, 447 of 447 branches; 27 of 30
                                and 19 of 20 mutants caught
Cells                           51,083 synthesized, 59,469 placed (route-10: 60,972);
                                placed area 26,902 um2 (route-10: 27,051)
==============================  ==========================================================

Power at the three windows (typical corner, estimate): full 87.87 mW
(cells 30.34 mW), idle 29.40 mW (cells 1.85 mW, 6.1%), quarter rate 68.61
mW (cells 11.35 mW, 37.4%). The cells' figures equal route-10's to the
last digit shown: the hold cells' share fell by 113 uW (section 6), and
the longer scan input wires and the ECO's slew buffers took about as much.

6. Hold cells by class
======================

``make hold-report`` on route-11's final database:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Route-10    Power (uW)
======================  ==========  ==========  ==========  ==========  ==========  ==========
Scan hop                0           27 (+1)     516         544         2,141       35.4
Port input              841         3           45          889         890         314.0
Register to register    536         0           660         1,196       1,203       220.3
Register to SRAM        437         0           706         1,143       1,043       126.0
Reset                   1           0           1           2           2           0.0
Total                   1,815 (+1)  30          1,928       3,774       5,279       695.7
======================  ==========  ==========  ==========  ==========  ==========  ==========

Figures in brackets serve both modes; 107 of the cells are the ECO's
(route-10: 93), and the cells' power fell from 808.8 to 695.7 uW. Chain
steps within a leaf net went from 7,110 to 10,170 with 38 buffered, and
steps between leaf nets from 5,104 to 2,044 with 569 buffered (route-10:
2,546). The scan hop class is answered at its cause. The other classes
are not: the port inputs follow the useful skew given to the input
registers (specification 12.3), the register pairs the skew between
subtrees, and the register-to-SRAM class grew again (1,043 to 1,143) and
was traced only by macro, below. 1,129 cells serve no path that would
miss hold without them but lie under the 15 ps margin of the tree
repair's hold passes.

The register-to-SRAM cells by macro, with the macro's clock lead at FF
(``make sram-lead``) and, in brackets, the cells that serve a path that
would miss hold without them:

==============  ==============  ==============  ==============  ==============
Macro           Route-10 FF     Route-10        Route-11 FF     Route-11
                lead (ps)       cells           lead (ps)       cells
==============  ==============  ==============  ==============  ==============
``u_grid.g0``   39.1            123 (2)         16.2            151 (131)
``u_grid.g2``   31.2            247 (234)       30.7            247 (234)
``u_grid.g4``   31.2            128 (55)        30.1            128 (72)
``u_grid.g3``   29.4            58 (0)          30.1            57 (0)
other eight     31.9 to 47.8    487 (0)         33.4 to 50.1    560 (0)
==============  ==============  ==============  ==============  ==============

Every cell that serves a hold path sits at a macro whose FF lead is
31 ps or less (though ``u_grid.g3``, at 30 ps, has none), and ``u_grid.g0``'s rose from 2 to 131 as its FF lead fell from
39.1 to 16.2 ps (its SS lead from 90.9 to 67.4 ps). The lead is aimed at
SS only (specification 12.3); at FF a macro clocked little ahead of its
registers needs delay on its inputs for its hold time. A floor on the FF
lead in the tap stage and the ECO's trim would answer this class at its
cause; it changes the clock plan and was not tried.

7. Own checks
=============

In route-11's ``make signoff``, after the sign-off; each but the
floorplan rules first showed its planted fault failing.

=======================  ==================================================  ======
Check                    Figure                                              Result
=======================  ==================================================  ======
Power ratios             idle 6.1%, quarter-rate 37.4% of full load          pass
Flops behind gates       99.13% of 12,229                                    pass
SLVT share               6.18% of 59,481 cells                               pass
Starting utilization     54.11%                                              pass
Scan shift               9 chains, 12,223 flops, every bit right             pass
Reset simulation         every control output known after reset              pass
Floorplan rules          all, chain lengths 1,521, 1,520 (x7) and 62         pass
SRAM clock lead at SS    67.4 to 91.2 ps (FF 16.2 to 50.1 ps, reported)      pass
Views                    built and read back                                 pass
=======================  ==================================================  ======

The ECO trimmed two tap buffers (``u_grid.g2`` 99.0 to 83.0 ps with a
``BUFx12_R``, ``u_ingress.pb0`` 113.9 to 80.6 ps with a ``BUFx4_L``). It
kept ``u_grid.g0`` at 67.7 ps, below its 68 ps trim bound: each size
that brought it nearer 80 ps gave the clock pin more than 150 ps of slew.
Sign-off's extraction reads that macro at 67.4 ps, inside 60 to 100 ps.

8. Sign-off with the pending rows removed
=========================================

Commit 11a66c1 empties ``signoff/pending``. ``make signoff
SIGNOFF_THREADS=8`` of that commit ran in a new clone whose build folder
held a copy of route-11's flow folder: every flow stage was kept by its
content stamp, since no input of any stage changed, and the run made the
sign-off, the three power runs, the own checks and the views again from
route-11's final database (13:00 to 13:41). Its sign-off ended **SIGNOFF
PASS**, 27 checks passed; the checks with nothing to judge are the lock
comparison (no lock in the checkout), frozen layers, antennas (the kit has
no antenna rules), rebuilt views, hardened levels, faults and the record,
which was written rather than compared. Every own check passed again, with the figures of section 7, and the views were built and read back. ``runs/signoff.csv``
holds its figures.

9. A register's clock path
==========================

Read on route-10's final database at SS (a hold path's launch clock, the
accumulator's ``g_half[1]`` sum register, 384.9 ps), to find where the
tree's insertion goes against the 300 ps of specification 12.3:

=======================================  ============  ======================
Segment                                  Delay (ps)    Cells
=======================================  ============  ======================
``clk`` port to the root gates           130.9         port wire, 3 buffers
Root gate ``u_gate_accum``               29.7          ICGx4
Root gate to group gate                  113.3         3 buffers, delay
                                                       buffer, ICGx2
Group gate to register                   111.0         2 buffers, balance
                                                       buffer, leaf buffer
=======================================  ============  ======================

A third of the insertion lies between the port and the root gates, whose
fanout is five gates and the port registers' branch; a second third
between the root and the group gates. This is where a short tree would
start; it was not built in this run.

10. Open
========

* The short clock tree of specification 12.3 is not built (register mean
  419.8 ps at SS against about 300 ps).
* Hold cells other than the scan hops are not fixed at their causes
  (port inputs 889, register pairs 1,196, register to SRAM 1,143).
* Setup margin at SS is +1.4 ps at an output and +3.8 ps inside.
* The SRAM tap drift model is fitted to route-9 and tested on route-10
  and route-11; ``u_grid.g0`` sits at 67.4 ps, 7.4 ps inside the lower
  limit.
