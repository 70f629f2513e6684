.. ===================================================================
.. route-7.rst    Seventh pass: port fan-out trees, fixed outline
.. ===================================================================

=====================================================
route-7: port fan-out trees and the whole sign-off
=====================================================

Run route-7 is ``make signoff SIGNOFF_THREADS=8`` at commit f81bc3f (RTL
3df7eee), in a new clone with an empty build folder, in one go from
17:02 to 20:22 (3 hours 20 minutes). Against route-6 it adds the port
fan-out trees at placement, useful-skew candidates within 20 ps of
missing setup, the fixed outline, and the SRAM tap chosen at SS only.
It ended SIGNOFF FAIL with 25 checks passed: setup misses by 6.6 ps at
SS on six endpoints (five accumulator registers and the solver's ready
register), and two pending rows had gone stale because their items now
pass.

1. Stages
=========

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis to placement         6            29 port tree buffers on 5 nets
Clock tree and clock taps      16           940 leaf balance buffers, 37 slew buffers
Tree repair                    5            11 of 73 input register groups later
Global routing and repair      9
Detailed routing               60           router 57 minutes, peak 30.0 GB, 0 violations
ECO and reroute                66           380 swaps, 5 hold buffers, 0 violations
Final stage and GDS            2
Sign-off                       17
Own checks                     19
=============================  ===========  =========================================

The stages' own timing at SS with 5% OCV is listed below. These stages
still read the constraints before the parasitics (``corr-1.rst``), so
their port paths read about 20 ps worse than sign-off's.

=============================  ==========  ==========  ==========
Stage                          WNS (ps)    TNS (ps)    Hold (ps)
=============================  ==========  ==========  ==========
Placement (3_3)                -1.4        -1.7        +16.3
Tree repair (4_3)              -21.4       -209.9      +14.1
Global routing (5_1)           -29.6       -279.5      -10.6
Routed, before the ECO         -34.5       n/a         -2.8
ECO, routed and extracted      -6.6        n/a         +4.2
=============================  ==========  ==========  ==========

2. Sign-off
===========

==============================  ==========================================================
Check (route-7 sign-off)        Figure
==============================  ==========================================================
Setup, func                     -6.6 ps at SS, 6 of 26,831 endpoints (-23.0 ps in all):
                                five from ``u_accum.req_addr[1]`` into
                                ``u_accum.g_half[0].u_half.ram_fwd_value[*]``, and
                                ``sol_req_valid`` into ``u_solver.sol_req_ready`` (-4.7 ps);
                                +96.3 ps at TT, +134.9 ps at FF
Output setup, func              pass (route-6: -24.5 ps)
Solver request fields           pass (route-6: -21.1 ps on the skid fields)
Hold, func and shift            +15.0 ps at SS, +11.1 ps at TT, +4.3 ps at FF
Setup, shift                    +4.50 ns at SS
Clock slew at TT                50.6 ps worst, none over 60 ps (route-6: 64.8 ps)
Port register skew, clk         19.3 ps worst, none over 45.45 ps
Static IR drop                  VDD 2.199%, VSS 2.357% (limit 2.4%; estimate)
Power, workload                 90.20 mW, of which 57.54 mW macros (estimate)
Routing, DRC, LVS               0 router violations, 0 DRC violations; LVS clean
Bench, coverage, mutants        pass; 769 of 769 lines, 458 of 458 branches; 27 of 30
                                and 19 of 20 mutants caught
Outline                         die 222.480 x 212.220 um (47,214.7 um2), the limits' goal
==============================  ==========================================================

The pending rows for the output setup and for the clock slew failed with
"nothing fails under the pending row", and are removed. The worst path
runs through ``wire21153``, a BUFx16f repeater of 46 loads (43.9 fF) that
the repair put on an accumulator select net; the OR2x2 at its far end
takes 155.8 ps.

3. Own checks
=============

==============================  ==========================================================
Own check (route-7)             Figure
==============================  ==========================================================
Idle power ratio                4.17 of 32.66 mW, 12.8% (limit 15%; estimate)
Quarter-rate power ratio        13.73 of 32.66 mW, 42.0% (limit 40%; estimate), fails
Flops behind clock gates        94.77% of 12,229
SLVT share                      3.46% of 64,925 instances
Starting utilization            54.03% of the fixed 218.160 x 207.900 um core
Scan shift                      9 chains, 12,223 flops, every bit through
Four-state reset simulation     pass
Floorplan rules                 pass
SRAM clock lead (run after,     72.7 to 91.2 ps at SS, pass; 25.8 to 41.3 ps at FF
``scripts/sram_lead.py``)       (reported)
==============================  ==========================================================

The SRAM lead check is not in commit f81bc3f's ``make signoff``; it ran
afterwards on route-7's final database and sign-off parasitics with the
script of commit 7a2f0b4. Route-7's layout held 9,092 hold buffers, 940
leaf balance buffers and 142 delay buffers of the tree builder.

4. Route-7b: the final stage's swaps
====================================

Route-7b took route-7's ECO database (``5_3_eco.odb`` and its SPEF,
copied) through the final stage of commit cecdfdc (``final.tcl``, then
``final_swap.tcl``), the GDS, a whole sign-off (``signoff run
signoff/hfe.toml -j 8 --record``) and the own checks, in route-7's
checkout with the pending file brought up to date. The RTL and every
stage before the final one are route-7's.

The final stage, which now reads the ECO's SPEF before the constraints,
read -7.95 ps at SS and TNS -29.58 ps; sign-off had read -6.6 ps on the
same wires. The swap session swapped 30 cells one flavour faster and
kept each only where hold, worst slack and total negative slack did not
get worse. Sign-off then read:

.. code-block:: text

   FAIL  slack  41 of 42 items passed
     fail setup/func/SS: -0.004677 ns (at least 0), sol_req_valid to
     u_solver.sol_req_ready$_SDFF_PN0_/D; 1 of 26831 endpoints miss
   SIGNOFF FAIL hfe (not signed off): 26 passed; failed: slack

The five accumulator endpoints pass; the solver's ready register is left,
whose path cells were already of the fastest flavour. Its structural fix
(cb257c4) is in the RTL since and has not been laid out. Every other
check of the command passes, LVS and DRC included. The flow's final
timing reads that path 3.3 ps worse than sign-off, because one reference
register serves both corners in the flow (``corr-1.rst``).

A first attempt ran the swaps inside ``final.tcl`` after extraction and
saved the database there. Extraction drops the router's patches from the
wires in memory, so that database's DEF shrank from 81.9 to 45.5 MB and
sign-off's LVS found 9 wires missing from the GDS; the swaps therefore
run in a session of their own on the saved database.

======================  ==================  ==================
Figure                  Route-7             Route-7b
======================  ==================  ==================
Setup at SS             -6.6 ps, 6 ends     -4.7 ps, 1 end
Hold at FF              +4.3 ps             +4.3 ps
Clock slew at TT        50.6 ps             50.6 ps
Port register skew      19.3 ps             19.3 ps
IR, VDD / VSS           2.199 / 2.357%      2.199 / 2.357%
Power, workload         90.20 mW            90.20 mW
Sign-off                FAIL, 25 passed     FAIL, 26 passed
======================  ==================  ==================

Route-7b's own checks, run in route-7's checkout (``make power-ratios
design-metrics scan-sim reset-sim check-floorplan``) and with the SRAM
lead script of commit 7a2f0b4, gave the same figures as route-7's to the
second decimal: idle ratio 12.8%, quarter-rate ratio 42.0% (fails),
flops behind gates 94.77%, SLVT 3.47% of 64,925, utilization 54.03%,
scan shift through all 9 chains, reset simulation pass, floorplan rules
pass, SRAM lead 72.7 to 91.2 ps at SS (25.8 to 41.3 ps at FF). Each
script first failed on its own planted fault.
