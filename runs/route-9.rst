.. ===================================================================
.. route-9.rst    Ninth pass: capture gate, delay cells, release 1.0
.. ===================================================================

=====================================================
route-9: the solver capture gate and HB delay cells
=====================================================

Run route-9 lays out commit c450b78, the release 1.0 commit, from a new
clone with an empty build folder. It adds the head valid register's
selection by the solver ports in kit cells, the solver capture gate
(specification 12.1, design review DR-37 to DR-41) and the hold repair
with the kit's HB delay cells (``runs/power-1.rst``). It ran as two
commands in the same clone and build folder: ``make`` of the global
routing database from 23:42 to 00:21, then ``make signoff
SIGNOFF_THREADS=8`` from 00:21, which kept those stages by their content
stamps and went on from detailed routing to the views, which it finished at 03:01. The
first command stopped at global routing so that its detailed routing
would not run beside route-8's ECO routing, since two of them need more
memory than the machine has.

Every design check of its sign-off passed. The sign-off still ended SIGNOFF
FAIL with 26 checks passed, on one item: the pending row for setup at SS,
which commit c450b78 carried from route-7b, had nothing failing under it
("remove the row"). Commit 71814f3 removes that row, and its sign-off of
this database is SIGNOFF PASS (``release-1.0.rst``).

1. Stages
=========

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         7            50,798 cells synthesized, 223 clock gates
Clock tree and clock taps      17           877 leaf balance buffers, 121 slew buffers
Tree repair                    6            54 of 63 input register groups later
Global routing and repair      9            4,929 hold cells (4,829 ``HB4xp67``)
Detailed routing               57           router 54 minutes, peak 29.4 GB,
                                            0 violations
ECO and reroute                56           111 swaps, 2 slew buffers, 3 hold
                                            buffers, router 51 minutes, peak 31.1 GB
Final stage and GDS            5            12 threshold swaps
Sign-off                       17
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV is listed below, with route-8's
for comparison.

=============================  ====================  ====================
Stage                          Route-8 WNS / hold    Route-9 WNS / hold
                               (ps)                  (ps)
=============================  ====================  ====================
Tree repair (4_3)              -20.3 / +12.3         -0.9 / +6.8
Global routing (5_1)           -15.4 / -0.5          -9.4 / -3.1
Routed, before the ECO         -38.2 / -5.0          -13.4 / +1.1
ECO, routed and extracted      -12.2 / +1.5          -0.7 / +5.5
Final stage                    -13.2 / +1.5          +3.1 / +5.5
=============================  ====================  ====================

2. Sign-off
===========

==============================  ==========================================================
Check (route-9 sign-off)        Figure
==============================  ==========================================================
Setup, func                     +7.6 ps at SS to an internal endpoint (``net_out_ready``
                                into the chip enable of the SRAM of ``u_unfold.st0``),
                                +95.7 ps at TT, +142.5 ps at FF
Output setup, func              +3.0 ps at SS (``sol_rsp_data[255]``)
Hold, func and shift            +26.0 ps at SS, +13.5 ps at TT, +5.5 ps at FF
Setup, shift                    +4.50 ns at SS
Clock slew at TT                49.1 ps worst, none of 12,229 pins over 60 ps
Port register skew              25.7 ps at SS, 18.8 ps at TT, 15.5 ps at FF, none of
                                2,130 over 45.45 ps
Register mean at SS             437.5 ps (TT 324.9 ps, FF 262.1 ps)
Signal slew                     291.4 ps worst at SS, 252.0 ps at FF (limit 320 ps)
Static IR drop                  VDD 2.244%, VSS 2.052% (limit 2.4%; estimate)
Power, workload                 87.57 mW, of which 57.56 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 757 of 757 lines, 446 of 446 branches; 27 of 30
                                and 19 of 20 mutants caught, the same survivors (16,
                                25, 26, 95)
Cells                           50,786 synthesized, 60,612 placed (route-8: 64,393)
==============================  ==========================================================

The head valid register's path, route-8's miss at -11.2 ps, now passes:
``sol_req_write`` reaches its D pin through an inverter and one AO332.

3. Power
========

Sign-off's power check, run for the three windows, gives the figures
below (typical corner, final netlist with extracted parasitics, typical-only
SRAM models, so every figure is an estimate).

========  ==========  ==========  ==========  ===========  ===========
Window    Total (mW)  SRAM (mW)   Cells (mW)  Ratio        Route-8
========  ==========  ==========  ==========  ===========  ===========
Full      87.57       57.56       30.00       1.000        31.94 mW
Idle      29.40       27.55       1.85        0.062        0.122
Quarter   68.54       57.27       11.27       0.376        0.414
========  ==========  ==========  ==========  ===========  ===========

The cells draw 1.94 mW less at full load, 2.06 mW less idle and 1.96 mW
less at quarter rate than route-8's. The solver capture gate stops the 534
request fields and their leaf buffers in all three windows, since the
solver port is idle in each, and the HB delay cells carry the hold of
8,900 ``BUFx2`` with 4,929 cells. The estimates of ``power-1.rst`` had put
each change near 1 mW and neither alone under 40%; together they bring
the quarter-rate ratio to 37.6%.

4. Own checks
=============

The project's own checks ran on the final database after the sign-off.
Each but the floorplan rules first showed its planted fault failing.

=======================  ==================================================  ======
Check                    Figure                                              Result
=======================  ==================================================  ======
Power ratios             idle 6.2%, quarter-rate 37.6% of full load          pass
Flops behind gates       99.13% of 12,229                                    pass
SLVT share               3.82% of 60,624 cells                               pass
Starting utilization     54.05%                                              pass
Scan shift               9 chains, 12,223 flops, every bit right             pass
Reset simulation         ``blk_done_valid`` unknown after reset              fail
Floorplan rules          all                                                 pass
SRAM clock lead at SS    51.7 to 107.2 ps; ``u_grid.g0`` 51.7 ps,            fail
                         ``u_grid.g2`` 104.6 ps, ``u_unfold.st0`` 107.2 ps
Views                    built and read back                                 pass
=======================  ==================================================  ======

The reset simulation's unknown starts at ``u_accum.u_retire.tok_block``,
seven load-enabled bits with no reset, and reaches ``blk_done_valid``
through the enable of a tracker clock gate (``_83356_``), whose clock
then turns unknown after the reset is released. With those seven bits
forced to 0 in the same simulation, ``blk_done_valid`` is known on every
edge after reset. Route-8's netlist of the same tracker RTL passed, so
the path came with this synthesis. A reset on ``tok_block`` is the fix,
and has not been made.

The SRAM taps are chosen at the clock tap stage on the placement
estimate, and the routed leads do not hold the range on every macro
(route-8: two macros just over 100 ps; route-9: one under 60 ps and two
over 100 ps). At FF the leads are 12.6 to 56.9 ps, and sign-off's setup
and hold at every macro pin pass at all three corners.

5. Hold cells by class
======================

``make hold-report`` on route-9's final database sorts its 4,932 hold
cells (4,929 from the repair, 3 from the ECO) by the path class that they
serve, with the power of each class at full load from the sign-off's
power run.

======================  ==========  ==========  ==========  ==========  ==========
Class                   Functional  Shift       Neither     Total       Power (uW)
======================  ==========  ==========  ==========  ==========  ==========
Scan hop                0           45          2,127       2,172       132.5
Port input              869         3           33          905         348.5
Register to register    108         0           938         1,046       158.7
Register to SRAM        181         0           627         808         153.4
Port output             0           0           1           1           0.0
Total                   1,158       48          3,726       4,932       793.2
======================  ==========  ==========  ==========  ==========  ==========

Against route-6's 8,840 ``BUFx2`` (``hold-1.rst``), the scan hops fell
from 2,419 to 2,172, the port inputs from 2,735 to 905, the register pairs
from 2,652 to 1,046 and the SRAM inputs from 1,030 to 808. 1,842 cells
serve no path that would miss hold without them and sit within the 15 ps
margin of the repair. The report script now takes the HB delay cells as
buffers; before, it stopped on the first one.
