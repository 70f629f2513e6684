.. ===================================================================
.. route-8.rst    Eighth pass: the solver port selection laid out
.. ===================================================================

=================================================
route-8: the solver port selection laid out
=================================================

Run route-8 is ``make signoff SIGNOFF_THREADS=8`` at commit 670ca09 (RTL
cb257c4), in a new clone with an empty build folder. It is the first
layout of the solver port selection in kit cells (cb257c4), the clock gate
sizing (6049fb4), the constraints read after the parasitics (da66154), the
port trees released at global routing (a4a6439) and the final stage's
threshold swaps (cecdfdc). It started at 21:31 and reached detailed
routing at 22:08, where the working session that ran it stopped. The same
``make signoff`` was started again at 22:21 in the same clone and build
folder; every stage up to global routing was kept by its content stamp,
and the run went on from detailed routing to the end at 01:12.

It ended SIGNOFF OPEN with 26 checks passed: the only failing item is
setup at SS, -11.2 ps, which stands in ``signoff/pending``. Of the own
checks, the quarter-rate power ratio fails at 41.4%.

1. Stages
=========

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         7            50,758 cells synthesized
Clock tree and clock taps      11           684 leaf balance buffers, 23 slew buffers
Tree repair                    5            54 of 70 input register groups later,
                                            6,235 hold buffers
Global routing and repair      8            38 hold buffers
Detailed routing               53           router 50 minutes, peak 29.7 GB,
                                            0 violations
ECO and reroute                64           100 swaps, 107 hold buffers, router
                                            57 minutes, peak 32.2 GB
Final stage and GDS            3            no swap found for the last path
Sign-off                       26           beside another run's detailed routing
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV is listed below.

=============================  ==========  ==========  ==========
Stage                          WNS (ps)    TNS (ps)    Hold (ps)
=============================  ==========  ==========  ==========
Tree repair (4_3)              -20.3       -46.6       +12.3
Global routing (5_1)           -15.4       -349.0      -0.5
Routed, before the ECO         -38.2       n/a         -5.0
ECO, routed and extracted      -12.2       n/a         +1.5
Final stage                    -13.2       n/a         +1.5
=============================  ==========  ==========  ==========

2. Sign-off
===========

==============================  ==========================================================
Check (route-8 sign-off)        Figure
==============================  ==========================================================
Setup, func                     -11.2 ps at SS (``sol_req_write`` into
                                ``u_solver.sreq_valid``), +67.1 ps at TT, +110.4 ps at
                                FF
Output setup, func              pass
Hold, func and shift            +10.0 ps at SS, +6.2 ps at TT, +1.5 ps at FF
Setup, shift                    +4.50 ns at SS
Clock slew at TT                54.4 ps worst, none over 60 ps
Port register skew              37.1 ps worst, none over 45.45 ps
Register mean at SS             444.3 ps (TT 331.3 ps, FF 268.1 ps)
Static IR drop                  2.271% worst rail (limit 2.4%; estimate)
Power, workload                 89.49 mW, of which 57.55 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass
==============================  ==========================================================

The solver's ready register, route-7b's last miss, now passes: its next
value is selected by the ports in two kit cells. The miss has moved to the
head valid register, whose next value still came through six cells
behind ``sol_req_write``:

.. code-block:: text

   0.9755  input external delay (500 ps after the reference register)
   1.0280  input562/Y (BUFx12f)
   1.0605  rebuffer20084/Y (BUFx12f)
   1.1077  _81442_/Y (AND3x1)
   1.1325  place10008/Y (BUFx10)
   1.2296  _81443_/Y (OR3x1)           97.1 ps
   1.2422  _81444_/Y (NAND2x1)
   1.2679  _81445_/Y (OA21x2)  -> u_solver.sreq_valid D

The final stage found no threshold swap that helped, since every cell on
the path is already SLVT. Commit c450b78 selects the head valid register's
next value by the ports in kit cells, as for ready_q.

3. Own checks
=============

The project's own checks ran on the final database after the sign-off.
Each but the floorplan rules first showed its planted fault failing.

=======================  ==================================================  ======
Check                    Figure                                              Result
=======================  ==================================================  ======
Power ratios             idle 12.2%, quarter-rate 41.4% of full load         fail
Flops behind gates       94.77% of 12,229                                    pass
SLVT share               3.74% of 64,405 cells                               pass
Starting utilization     54.05%                                              pass
Scan shift               9 chains, 12,223 flops, every bit right             pass
Reset simulation         no unknown control output after reset               pass
Floorplan rules          all                                                 pass
SRAM clock lead at SS    77.5 to 104.6 ps; ``u_grid.g4`` 104.6 ps and        fail
                         ``u_ingress.pb0`` 102.6 ps over 100 ps
=======================  ==================================================  ======

The SRAM taps are chosen at the clock tap stage from the placement
estimate, which read all twelve leads inside 60 to 100 ps. On the extracted
layout two came out 2.6 and 4.6 ps over the top of the range; at FF they
lead by 56.3 and 47.2 ps, and sign-off's setup and hold at their pins pass.
The own check holds the plan's range, so both stand as misses.

4. Power
========

Sign-off's power check, run for the three windows, gives the figures
below (typical corner, final netlist with extracted parasitics, typical-only
SRAM models, so every figure is an estimate).

========  ==========  ==========  ==========  ===========
Window    Total (mW)  SRAM (mW)   Cells (mW)  Ratio
========  ==========  ==========  ==========  ===========
Full      89.49       57.55       31.94       1.000
Idle      31.46       27.55       3.91        0.122
Quarter   70.49       57.26       13.23       0.414
========  ==========  ==========  ==========  ===========

Against route-7 the cells draw 0.72 mW less at full load and 0.50 mW less
at quarter rate, and the ratio fell from 42.0% to 41.4%. The runs differ in
the clock gate sizing, the solver RTL and the tree that each placement
gave, and no single cause was measured. The final layout holds 8,900 hold buffers.
