.. ===================================================================
.. route-6.rst    Sixth pass: the whole flow from an empty build folder
.. ===================================================================

==========================================================
route-6: the whole flow and sign-off from an empty folder
==========================================================

Run route-6 is ``make signoff SIGNOFF_THREADS=8`` at commit 0a844d1 (RTL
3df7eee), in a new checkout with an empty build folder, in one go: every
stage from synthesis to the GDS, the whole sign-off in both modes at SS,
TT and FF, then the project's own checks. Nothing was taken from an
earlier run. It ended SIGNOFF FAIL with 24 checks passed. Hold, slew,
port register skew and IR drop now pass; setup misses on two solver port
paths and clock slew at TT misses on two leaf nets.

1. Stages
=========

Synthesis gave the same netlist as route-5's, and every database up to
the tree repair was the same byte for byte; global routing gave the same
figures. The stages took the times below on this machine, with twelve
router threads and eight for sign-off.

=============================  ===========  =========================================
Stage                          Minutes      Note
=============================  ===========  =========================================
Synthesis                      2
Floorplan to placement         7.5
Clock tree                     1
Clock taps and leaf balance    24
Tree repair                    7.5
Global routing and repair      20.5
Detailed routing               78           router 73.5 minutes, peak 30.1 GB, 0 violations
ECO extraction and ECO         68.5         router 61.2 minutes, peak 31.7 GB, 0 violations
Final stage and GDS            3
Sign-off                       16
=============================  ===========  =========================================

The stages' own timing, at SS with 5% OCV:

=============================  ==========  ==========  ==========  ===========
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Slew pins
=============================  ==========  ==========  ==========  ===========
Placement (3_3)                -1.4        -1.7        +16.3       n/a
Tree repair (4_3)              -26.1       -85.5       +11.2       n/a
Global routing (5_1)           -38.5       -775.5      +2.1        0
Routed, before the ECO         -49.5       n/a         -2.4        114
ECO, edits estimated           -28.2       n/a         +5.6        0
ECO, routed and extracted      -47.1       -1,535.9    +5.9        0
=============================  ==========  ==========  ==========  ===========

The ECO made 346 threshold swaps for setup and slew and none for hold,
buffered 11 nets for slew (13 buffers) and placed 2 hold buffers, then
routed the whole block again from the global routes. Its setup figure
fell from -28.2 ps on the new nets' estimate to -47.1 ps on the new
wires: the worst paths run from ``sol_req_valid`` into the solver's skid
fields, whose enable net the slew repair had split with a BUFx24 repeater
(``wire21212``); the NOR2 at the far end of its 133 loads still takes
135 ps. Sign-off's own extraction reads that path at -21.1 ps.

2. Sign-off
===========

==============================  ==========================================================
Check (route-6 sign-off)        Figure
==============================  ==========================================================
Setup, func                     -21.1 ps at SS, 31 endpoints (sol_req_valid into
                                u_solver.skid_data_q[189]); +61.2 ps at TT, +99.4 ps at FF
Output setup, func              -24.5 ps at SS, 26 of 569 endpoints (u_solver.sol_req_ready
                                to its port); +77.0 ps at TT
Hold, func and shift            +20.3 ps at SS, +13.2 ps at TT, +5.9 ps at FF
Setup, shift                    +4.52 ns at SS
Slew and capacitance            no pin over; worst slew 301.1 ps at SS, 318.7 ps at FF
Clock slew at TT                64.8 ps, 15 of 12,229 pins over 60 ps (accumulator bank 7)
Port register skew, clk         21.8 ps at SS, 27.5 ps at TT, 30.3 ps at FF, none of 2,131
                                over 45.45 ps; pclk 4.6 ps
Static IR drop                  VDD 2.279%, VSS 2.251% (limit 2.4%; estimate)
Power, workload                 90.6 mW, of which 57.55 mW macros (estimate)
Routing, DRC, LVS               0 router violations, shorts and opens of 67,338 signal nets;
                                258 deck rules with no marker; LVS clean
Bench, coverage, mutants        pass; lines 769 of 769, branches 458 of 458; mutants 27 of
                                30 and 19 of 20 caught
Cells                           46,832 (buffers and ties aside); 50,710 synthesized
Outline                         die 222.480 x 212.220 um (47,214.7 um2), core 218.160 x
                                207.900 um (45,355.5 um2)
==============================  ==========================================================

The checks ``ir``, ``electrical``, and the hold and port skew items,
failed only because their pending rows from route-4 had gone stale
("nothing fails under the pending row"). Those rows are removed, and
rows for the output setup and the clock slew are added. The outline
follows the synthesized area at 54% (``flow/floorplan.tcl``), so the RTL
change of 3df7eee made it 0.15% smaller than route-4's.

The output path starts at ``u_solver.sol_req_ready``, whose x1 scan flop
drives 13.2 fF from QN (125 ps) into an INVx1 that drives 10.2 fF
(119 ps) on the way to the port. The ECO changes threshold flavours
only, and the clock of this register sits on the port branch's delay
chain, 516.5 ps from the clock port at SS. The clock slew misses are two
leaf nets of accumulator bank 7, whose extracted slew at TT came out 25%
over the placement estimate at SS (64.8 against 51.7 ps, M6 wire RC),
under the 60 ps at which the clock-tap stage gives a register a buffer
of its own.

3. Own checks
=============

``make signoff`` then ran the project's own checks on the final
database. All pass except the quarter-rate power ratio.

==============================  ==========================================================
Own check (route-6)             Figure
==============================  ==========================================================
Idle power ratio                4.06 of 33.05 mW, 12.3% (limit 15%; estimate)
Quarter-rate power ratio        13.77 of 33.05 mW, 41.7% (limit 40%; estimate)
Flops behind clock gates        94.77% of 12,229
SLVT share                      3.75% of 64,712 instances
Starting utilization            54.03% of a 218.160 x 207.900 um core
Scan shift                      9 chains, 12,223 flops, every bit through
Four-state reset simulation     no control output unknown after reset; ID read passes
Floorplan rules                 pass
==============================  ==========================================================

The power, design metric, scan and reset scripts each first ran their own
planted fault and saw it fail; the floorplan rules ran on the good
databases only.
The SRAM clock lead is not measured by a script of its own: the tree
repair's clock report gives 65.3 to 104.1 ps at SS and 12.3 to 49.9 ps
at FF, against 60 to 100 ps at every corner (pending row
``sram_clock_lead``).

After the pending rows were brought up to date, sign-off ran once more
on the same database (``signoff run signoff/hfe.toml --record``, the
command of ``make signoff-run``): SIGNOFF OPEN, 26 checks passed, open
``slack`` and ``clocks``, with every figure as in the first run. The
mutant survivors are 16, 25, 26 and 95, as in route-4.

4. Clock arrivals of the estimates against the extracted wires
===============================================================

Each register's clock arrival was read, midway between early and late
arrival as sign-off's port skew check reads it, from route-4's databases
in four ways: the placement estimate with the clock wires at the RC of
M5, M6 and M7 (tree repair's database), the global routes' estimate, and
sign-off's extracted parasitics on the final database. The table gives
each estimate's distance from the extracted figure, after taking out its
mean, over all 12,175 clk registers and over the 1,931 registers of the
solver, the ingress capture stages and the register file.

========================  ==========  ==========  ===============  ==================
Estimate (route-4, SS)    clk mean    SD per      Port-side        u_ingress.
                          (ps)        register    registers        in_valid_q
========================  ==========  ==========  ===============  ==================
Placement, M5 RC          533.7       6.5 ps      -9.0 ps          -16.6 ps
Placement, M6 RC          515.8       4.8 ps      -0.4 ps          -13.5 ps
Placement, M7 RC          494.0       6.1 ps      +6.9 ps          -8.7 ps
Global routes             534.3       4.8 ps      -2.9 ps          -2.3 ps
Extracted (sign-off)      497.8       0           0                0
========================  ==========  ==========  ===============  ==================

With M5 RC, the setting of the tree and every later stage up to this
run, the port-side registers sat 9 ps later on the extracted wires than
the leaf balance had placed them, because their branch is mostly cell
delay (the 20 delay buffers) and the gated branches mostly wire. M6 RC
takes that offset out. The global routes' estimate came within 2.3 ps of
sign-off's figure for ``in_valid_q``, the register that failed the port
skew check at 47.1 ps.

5. Scan shift in the flow's timer
=================================

The flow timed scan shift by setting ``scan_en`` and ``scan_mode`` to 1.
The root clock gates take ``scan_en`` on their SE pin, and a gate whose
SE is held at 1 passes no rising edge in OpenSTA, so every register
behind a root gate lost its clock in that mode. On route-5's tree repair
database, 627 of the 12,223 scan inputs were timed that way; with the
case analysis on the flops' SE pins instead, all 12,223 are. On route-4's
routed database the ECO stage then reads shift hold -11.8 ps, sign-off's
figure at FF, where it had read -5.0 ps.

6. Slew on the global routes
============================

On route-4's databases the global routes' slew and the extracted slew
agree on average (ratio 1.01 over the 2,738 pins above 200 ps), but on
the 101 pins that failed the extracted slew the global routes read 13%
less on average and up to 26% less: a BUFx10 driving 67 OA211 inputs read
282 ps on the global routes and 382 ps extracted, under the 288 ps that
a 10% margin repairs. With a 20% margin, global routing's repair on the
tree repair database that route-5 and route-6 share buffered 19 nets
(30 buffers) where it had buffered 6 (8 buffers).

7. The solver's port paths on this run
======================================

After detailed routing the worst path ran from ``sol_req_valid`` into
the skid fields' load multiplexers (-49.5 ps before the ECO). The enable
reaches 133 multiplexers through one BUFx24 (124.5 fF), and the NOR2 at
the far end of that net took 166 ps; at global routing the worst path
into the request fields had read -26.8 ps (``u_solver.sreq_data[57]``, a
head field). Its capture registers' early clock arrived 75.8 ps
ahead of the reference register's late clock (456.5 against 532.3 ps).

8. Trials at global routing
============================

While this run routed, the clock-tap, tree repair and global routing
stages ran again from its tree (route-5's database, byte for byte the
same), with the changes of sections 4 to 6 added one at a time. Timing
is the global routes' estimate at SS; the port registers are measured
from the clk mean at SS, midway between early and late arrival.

=========================================  ========  ========  ========  ================  ==========
Trial (from route-6's tree)                WNS (ps)  TNS (ps)  Hold      Port registers    Slew pins
                                                               (ps)      (ps, SS)
=========================================  ========  ========  ========  ================  ==========
None (route-6's own global routing)        -38.5     -775.5    +2.1      -11.5 to +16.2    0
M: clock wires at M6 RC, slew margin 20%   -30.6     -688.1    -1.3      -21.1 to +13.1    0
N: M and useful skew at input registers    -18.3     -352.0    -2.4      -22.6 to +27.9    0
P: N, guarded, and scan shift on the       -19.4     -100.6    -2.2      -21.9 to +28.3    0
flops' scan enables
Q: P and a clock slew buffer from 45 ps    -28.5     -355.4    -1.2      -24.0 to +25.8    0
at SS (was 60)
=========================================  ========  ========  ========  ================  ==========

In trial N, 29 of the 72 leaf groups of input registers that missed setup
after the tree took a buffer within the 25 ps bound (the others were
already late at FF). One of them also starts the solver's response
multiplexer select, whose output path then failed by 18.3 ps; trial P
clocks a register later only where the paths it starts have 25 ps of
slack, and that path is at -6.1 ps. Its worst path is ``sol_req_valid``
into ``sol_req_ready``, which launches the output port and the
acceptance logic and so keeps its clock. Global routing's repair
buffered 20 nets for slew (31 buffers), and the tree repair's shift pass
now sees every chain and placed 2 buffers. The databases of trial P hold
8,714 hold buffers and 29 useful skew buffers (route-6: 8,803 hold
buffers).

Trial Q adds the answer to route-6's clock slew miss: the clock-tap
stage gives a register a buffer of its own from 45 ps at SS on the
estimate, which takes in both leaf nets of accumulator bank 7 (51.7 and
47.5 ps at SS with M6 RC). 37 registers got one (route-6: 16 at 60 ps). With the
tree changed, 10 of 68 input register groups fitted the useful skew
bound, and global routing reached -28.5 ps and TNS -355.4 ps, worse than
trial P and better than route-6; the worst path is again
``sol_req_valid`` into ``sol_req_ready``, which moved by 10 ps between
the trials with no change on it. The flow as committed is trial Q's,
with one change from the review of the changed plan
(``doc/design_review.rst``, DR-26 to DR-29): a register is clocked later
only where the paths it starts have 30 ps of slack, 1.2 times the bound,
which no trial ran with. None of the trials went through detailed
routing.
