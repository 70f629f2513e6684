.. ===================================================================
.. route-4.rst    Fourth full pass: power changes and the ECO's patches
.. ===================================================================

=========================================
route-4: power changes, clean ECO routing
=========================================

Run route-4 starts from synthesis of RTL ad6746a with the flow of commit
9a05614. It carries the fixes for what route-3 left open, found from
route-3's own reports and power runs, and trials on this RTL's placed
database that decided between them.

1. Causes found in route-3
==========================

Routing, DRC and LVS misses. Sign-off's routing check passes on route-3's
5_2_route.odb and fails on its 5_3_eco.odb (Min_Area 22,966 on M2,
Corner_Spacing 3,543 on M3), with the note that no wire has a patch.
``extract_parasitics`` removes the router's patches from the wires it
reads, and the ECO stage extracted after its second routing and then
saved. Route-1's ECO routed nothing, so its database kept the patches. The
ECO now takes its parasitics from a session of its own
(``flow/eco_extract.tcl``), destroys only the wires of nets whose pins
changed, and saves before it extracts for its closing figures.

Idle and quarter-rate power. The instance power of route-3's three
windows showed where the standard-cell power goes:

==========================================  =========  =========  ===========
Instances (route-3)                         Full (mW)  Idle (mW)  Quarter (mW)
==========================================  =========  =========  ===========
Solver request fields (512 flops)           1.25       1.25       1.25
Tracker counters (768 flops)                1.04       0.00       1.03
Tracker leaf clock buffers                  0.82       0.00       0.82
Tree builder's dummy loads (1,081)          0.94       0.18       0.53
Tree builder's delay buffers (147)          1.20       0.56       1.20
Hold buffers (9,636 BUFx2)                  2.21       1.24       1.49
All standard cells                          36.19      5.65       16.84
==========================================  =========  =========  ===========

The solver's request fields loaded the port's data in every cycle in
which they were free, and the bench drives random data on an idle port,
so they drew the same power in every window. The tracker's counters had a
synchronous clear with priority over the load enable, which synthesis
does not put behind a clock gate. Commit ad6746a loads the request fields
only while a request is offered and puts each counter's clear inside its
load enable; the bench, coverage and mutants pass on it.

Synthesis. The selection that turns the capture registers' enables into
multiplexers pushed four wire sets and expanded only the last, so the
solver's head fields and the ingress capture register kept clock gates in
every run so far. With the new enable the head fields' gate read -33.2 ps
at global routing. They are now selected through their enable (commit
fef25a3); the ingress capture register keeps its gate, whose enable is
the accept, and the specification says so.

2. Trials from the clock tree to global routing
===============================================

Each trial ran the clock tree, the clock-tap stage, the tree repair and,
where listed, global routing on the placed database of ad6746a (head
fields still gated). Figures at SS; hold is the functional mode's worst.

=====  ==================================  ==========  ==========  ==========  =================  ========
Trial  Change                              4_3 setup   4_3 hold    Area (um2)  5_1 setup / TNS    5_1 hold
=====  ==================================  ==========  ==========  ==========  =================  ========
A      route-3's flow                      -37.8       +8.9        27,277      not run            not run
C      no dummy loads, HB*xp67 hold cells  -19.6       -31.4       27,013      -45.7 / -2,014     -28.2
D      C and delay chains of BUFx4         stopped in the leaf balance (-116 to +102 ps after ten rounds)
G      no dummy loads, HB1xp67 hold cells  -31.5       -2.2        26,934      -39.1 / -1,021     -1.4
H      no dummy loads, BUFx2 hold cells    -19.6       +11.8       27,150      -33.2 / -488       +4.0
=====  ==================================  ==========  ==========  ==========  =================  ========

Without dummy loads the repair started at -169.2 ps against -174.2 ps and
ended 18 ps better. The kit's delay cells halve the number of hold cells
(5,649 HB4xp67 against 9,580 BUFx2 on route-3's tree repair) for a third
of a BUFx2's internal energy each, but a cell of about 110 ps at SS on
the solver's 409 ps input paths broke their setup; they were left out.
Resizing the tree builder's delay chains to BUFx4 moved their leaves by
up to 284 ps, more than the leaf balance could take back.

The run therefore takes the tree without dummy loads, BUFx2 hold buffers
with no buffer removal after a hold repair, a 10% slew margin in the
global-routing repair, and a buffer of its own for each register whose
clock pin sees more than 60 ps of slew at SS (commit 32b23c3).

3. Clock tree and global routing
================================

Synthesis of the head-field selection gave the placed database +2.5 ps
at SS (ideal clocks, 25,793 um2). On that placement 33 registers got a
clock buffer of their own for slew. The leaf balance then made 32
removals and 713 additions; its leaf nets ended from -14.6 to +49.3 ps
around the register mean of 574.7 ps (placement estimate, SS). The late
leaves are below delay buffers whose removal would have left other
leaves more than 50 ps early.

The first pass of the clock-tap stage found no net of the clk tree
within 30 um of the core reset synchronizer early enough, and clocked
its second stage 70 ps after the register mean; global routing then read
-24.4 ps on the reset paths into the unit clock gates. With a reach of
60 um (commit 9a05614) the stage takes a delay-chain net and leads the
mean by 98.0 ps.

The SRAM taps lead the registers that drive each macro by 39.9 to
105.6 ps at SS and -2.0 to 53.7 ps at FF (4_3_clock_tree.rpt). Three
grid banks (g0 at 50.0, g2 at 59.2 and g3 at 39.9 ps) sit under the
60 ps of the plan at SS, and every macro does at FF. Their inputs take
hold buffers instead.

=======================  ==========  ==========  ==========  ===========
Stage                    WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
=======================  ==========  ==========  ==========  ===========
Placement (3_3)          +2.5        0           +25.5       25,793
Tree repair (4_3)        -16.0       -72.8       +12.3       27,163
Global routing (5_1)     -15.6       -46.6       -4.7        27,169
=======================  ==========  ==========  ==========  ===========

Global routing ended without overflow on M2 to M7. The tree repair
placed 9,616 BUFx2 hold buffers in both modes, as many as route-3's.
The setup misses at global routing are port paths: sol_req_valid into
the registered sol_req_ready (-15.6 ps), the response ring's read
multiplexer into sol_rsp_data (-3.4 ps) and one gate enable from the
accumulator's request address (-2.5 ps). The hold misses on the global
routes (-4.7 ps) start at the reset synchronizer and the tracker
counters and end in the register file.

4. Bench on the RTL of this run
===============================

``make bench`` on ad6746a passes design, bench, coverage and mutants.
The survivors are 16, 25 and 95, which ``bench-1.rst`` explains, and 26:
bit 2 of tracker block 91's counter stuck at 0. Block 91 expects four
tokens, so its counter runs from 0 to 3 and reaches 4 only on the token
that completes the block, after which no token for it arrives until the
next fold clears it. The mutant changes no port-level behaviour of a
legal stream, and it stays listed.

5. Detailed routing and the ECO stage
=====================================

Detailed routing took 77.2 minutes on twelve threads (a CI rehearsal
shared the machine for its first quarter hour; peak 30.0 GB) and ended
with no violation and no antenna violation. The ECO stage read the
parasitics of ``eco_extract.tcl`` and timed the routed block:

=====================  ==========  ==========  ============  ================
When                   Setup (ps)  Hold (ps)   Shift hold    Slew violations
=====================  ==========  ==========  ============  ================
Before the ECO         -14.8       -12.1       -5.0          101
=====================  ==========  ==========  ============  ================

Its first edits made 1,042 threshold swaps for setup and slew, 428
slower-flavour swaps for hold and 105 hold buffers. The routing of those
buffers stopped twice on DRT-1231, a pin without an access point
(``u_tracker.g_block[56].count_q[0]/D``, a net the stage had not
touched). Commit 1abaa16 routes such a pin's net again within the stage;
the router then started over from its first iteration, and each
iteration passes over the whole block (21 minutes for the first, 1,415
violations after it and 1,150 after the second).

While that ran, the same edits were timed on a copy of the routed
database, stage by stage: setup went from -14.8 ps to -32.5 ps after the
setup swaps and to -101.7 ps after the hold swaps. The port budgets count
from a register's clock pin (``-reference_pin``), so the pins of a port
path include that register's clock buffers, and the swap loops had taken
them: clock buffers on the trunk went one flavour faster for setup and
those under the grid clock gate one flavour slower for hold, which moved
the capture clock of ``u_solver.sol_req_ready`` 50 ps early. The same
loops ran in route-3's ECO. The stage was stopped before its routing
ended, and commit 6a5f657 keeps every swap off the clock network: the
loops skip clock pins, and the stage records the masters of the 3,445
cells that drive the clock network and fails if a swap changed one.

The slew misses sit on four nets: two scan enable nets (up to 470 ps;
the functional mode holds ``scan_en`` at 0, so global routing's repair
left them), a BUFx10 driving 67 OA211 inputs (382 ps at the far end on
the extracted wires) and a BUFx6f driving 85 pins (324 ps). The resizer's
``repair_design`` with a 10% margin, run on the extracted parasitics
inside the global router's incremental mode with the scan case analysis
lifted, buffered 13 nets and took the count from 101 to 0 on the copy.
Commit 6a5f657 runs it in the stage, after the swaps and before the hold
buffers, and routes the nets of every cell that was added or resized.

The stage's second start, with those changes, timed its edits with the
new nets estimated:

=================================  ==========  ==========  ============  ================
When                               Setup (ps)  Hold (ps)   Shift hold    Slew violations
=================================  ==========  ==========  ============  ================
Before the ECO                     -14.8       -12.1       -5.0          101
After the edits, before routing    -11.4       +3.3        +5.1          34
=================================  ==========  ==========  ============  ================

It made 38 setup and slew swaps and 40 hold swaps, buffered 13 nets for
slew (15 buffers) and placed 79 hold buffers; two hold endpoints lacked
the setup slack for one. 94 cells were added or resized and 171 nets
are routed again. The remaining setup miss is the port path from
``sol_req_valid`` into ``sol_req_ready``, whose cells are all of the
fastest flavour already.

The routing of those cells stopped at the start of the router's third
iteration with DRT-1231, on the same pin as before
(``u_tracker.g_block[56].count_q[0]/D``), after 40 minutes; the router's
pin access at the start of the stage had found an access point for every
pin (no pin without one among 217,563). Routing that net again restarted
the router from its first iteration, as in the first start, so the stage
was stopped once more. Commit 8e99c70 keeps only the threshold swaps,
which need no new wires; the slew repair, hold buffers and routing stay
in the script behind ``route_edits``. Its third start:

=================================  ==========  ==========  ============  ================
When                               Setup (ps)  Hold (ps)   Shift hold    Slew violations
=================================  ==========  ==========  ============  ================
After the ECO (swaps only)         -11.4       -11.8       -5.0          88
=================================  ==========  ==========  ============  ================

The 40 slower-flavour swaps for hold moved the worst hold endpoint by
0.3 ps only: the misses at the register file's inputs and the solver's
skid fields need delay that a flavour step does not give. Route-4
therefore goes to sign-off with these setup, hold and slew misses.

6. Sign-off
===========

``make signoff`` then took the ECO's database (threshold swaps only, flow
of commit 8e99c70) through the final stage and the GDS to the whole
sign-off, both modes, SS, TT and FF: SIGNOFF FAIL, 21 checks passed
(``runs/signoff.csv`` holds its recorded figures). Routing, DRC and LVS
pass: 0 rule violations, shorts and opens of 67,507 signal nets, 258
deck rules with no marker, no shape of the database missing from the
GDS. This ECO routed nothing, so the stage's routing path, whose patches
commit 1d473c3 keeps, was not exercised by this sign-off. Their pending
rows failed only as stale and are gone, as are those of clock slew and
the idle ratio.

==============================  ==========================================================
Check (route-4 sign-off)        Figure
==============================  ==========================================================
Setup, func                     -17.3 ps at SS, 2 endpoints (sol_req_valid into
                                u_solver.sol_req_ready); +98.5 ps at TT, +161.5 ps at FF
Hold, func and shift            +3.2 ps at SS, +0.6 ps at TT, -11.8 ps at FF (13 endpoints,
                                u_tracker counter into the scan input of u_regs.phase[0])
Setup, shift                    +4.50 ns at SS
Slew                            67 pins over 320 ps at SS and TT, 88 at FF; worst
                                u_grid.rdata_q[0][120]/SE at 456.1 ps (scan enable nets)
Capacitance                     no pin over
Clock slew at TT                38.2 ps worst, no pin over 60 ps
Port register skew, clk         u_ingress.in_valid_q 47.1 ps after the mean at SS (48.1 TT,
                                48.4 FF), 2 of 2,128 over 45.45 ps; pclk 8.9 ps
Static IR drop                  VDD 2.407%, VSS 2.215% (limit 2.4%; estimate)
Power, workload                 90.25 mW, of which 57.58 mW macros (estimate)
Bench, coverage, mutants        pass; lines 767 of 767, branches 452 of 452; mutants 27 of
                                30 and 19 of 20 caught
Cells                           47,020 (buffers and ties aside); 50,713 synthesized
==============================  ==========================================================

The project's own checks on the same database: idle ratio 12.4%
(4.06 of 32.66 mW, pass), quarter ratio 41.4% (13.51 mW, against 40%),
94.77% of 12,229 flops behind clock gates, SLVT 6.31% of 64,881
instances, 53.96% starting utilization of a 218.214 x 208.170 um core,
the scan shift through all 9 chains (12,223 flops) and the four-state
reset simulation pass, and the floorplan rules pass.

Sign-off's slew check counts the scan enable nets, whose slew global
routing's repair had not seen under the functional mode's case
analysis; commit 3df7eee repairs them with it lifted. The setup miss is
the read-credit path that commit 3df7eee restructures. The hold misses
at FF and the BUFx10 net's slew need the buffers that the ECO placed but
could not route.

7. Power of the routed block
============================

While the ECO ran, sign-off's power check (``signoff run --only power``
with a copy of ``signoff/hfe.toml`` whose odb is route-4's
``5_2_route.odb``, and the idle and quarter windows as ``make
power-runs`` gives them) measured the routed block before the ECO. Every
figure is an estimate: the SRAM models are abstract and typical-only.

==========================================  =========  =========  ===========
Instances (route-4, before the ECO)         Full (mW)  Idle (mW)  Quarter (mW)
==========================================  =========  =========  ===========
Flops (12,229)                              9.37       0.98       3.55
Clock buffers of the tree (2,318)           5.93       0.95       3.09
Logic cells of synthesis                    8.05       0.10       2.15
Placement repair buffers (3,832)            4.19       0.01       1.08
Hold buffers (9,616 BUFx2)                  2.35       1.19       1.48
Tree builder's delay buffers (144 BUFx12f)  1.10       0.45       1.10
Leaf balance buffers (713)                  0.94       0.08       0.38
All standard cells                          32.66      4.06       13.51
Ratio to full load                          1          12.4%      41.4%
==========================================  =========  =========  ===========

``make signoff``'s power runs on the final database gave the same cell
power to 0.01 mW (32.66, 4.06 and 13.51 mW). The idle ratio is now under
its 15% (route-3: 15.6%); the quarter ratio is 41.4% against 40%
(route-3: 46.5%). Against a block whose power
followed its activity (idle plus a quarter of the rest, 2.19 mW for the
tree's buffers), the quarter window spends about 0.9 mW more in the
tree's buffers, 0.5 mW more in the flops' clock pins and 0.5 mW more in
the delay buffers, which draw the same power at full and quarter rate:
they sit on branches that run whenever a fold does. The tree's 1,628
non-leaf buffers and the delay buffers are BUFx12f, the tree builder's
root buffer. In the idle window no flop output switches
(their switching power is 0.000 mW), so the hold buffers that draw
1.18 mW there are fed from the input ports, whose data the bench keeps
changing while no request is offered.

8. Trials for the next run
==========================

Two changes were tried on route-4's databases while its sign-off ran.

Tree of BUFx4 (trial J, from the placed database). With ``-root_buf``
and ``-tree_buf`` BUFx4, the tree builder made all 1,628 non-leaf
buffers and its 147 delay buffers BUFx4 (with ``-tree_buf`` alone, 410
tree buffers, and the delay buffers stay BUFx12f). The clock-tap stage
then gave 84 registers a slew buffer (33 in route-4), the leaf balance
added 1,703 buffers (713) around a register mean of 732.8 ps (574.7),
and the tree repair's hold pass stopped after 155 buffers with -14.9 ps
at ``u_regs.armed_q`` (RSZ-0064), where route-4's placed 4,519 and met
its margin. The power that BUFx4 would save in the tree is spent again
in the leaf balance's buffers, and the hold repair needs to be understood
first; the change was left out.

Second hold repair at global routing (trial K, from route-4's tree
repair database). A hold repair on the global routes' parasitics, with
an 8 ps margin in both modes after the first one, placed 127 buffers and
ended at +5.2 ps hold, but setup fell from -15.6 to -20.7 ps and TNS
from -46.6 to -344.4 ps, with new misses from ``sol_req_data`` into the
solver's head fields, whose setup and hold windows are both narrow. It
was left out; the same run's slew repair with the scan case analysis
lifted (5 nets, 8 buffers) went into commit 3df7eee.

9. Where the solver's port paths lose their time
================================================

Sign-off's worst setup path (``hfe/timing/func/SS/setup.rpt`` of the
route-4 sign-off) launches ``sol_req_valid`` 500 ps after the clock of the
budget's reference register, ``u_unfold.u_fill.st_waddr[2]``, which its
late clock path reaches at 538.0 ps, and captures at
``u_solver.sol_req_ready``, which its early clock path reaches at
469.1 ps after the next edge. The two clock paths part at the clk port,
so no common path is credited, and the 5% early and late derates of
``constraints/hfe_common.sdc`` act on each whole path of about 500 ps.
The capture register's path runs through 20 BUFx12f delay buffers of
the tree builder (``delaybuf_151`` to ``delaybuf_170``, about 300 ps)
before the port registers' branch, to match the gated branches. Of the
409 ps that the 500 ps input budget leaves, the 68.9 ps between the two
clock arrivals, the 30 ps uncertainty and 23.3 ps of setup time take
122 ps, and the nine cells after the input buffers take the rest and
17.3 ps more.

Per register, the clock arrivals of the placement estimate at the tree
repair and of sign-off's extracted parasitics on the final database
(both read here with the flow's own clock report procedures) agree to
7.2 ps (standard deviation of each register's distance from its mean;
-20.8 to +32.8 ps), with means of 573.1 and 535.6 ps. The tree's
insertion delay, and the derates on it, are therefore the larger share
of the port paths' loss; a shorter tree (the gated branches' depth sets
the delay chain's length) is the lever, ahead of logic changes.

10. Trial L: the ECO's buffers with the whole block routed again
================================================================

On a copy of route-4's routed database, the ECO stage of commit e301f5e
ran with its buffer edits on and, before detailed routing, every signal
and clock wire destroyed, the global routes kept as guides. The router
ended with no violation after 56.6 minutes (peak 31.9 GB) and no
DRT-1231 stop. The stage's own figures: setup -27.4 ps, hold +3.6 ps,
shift hold +3.8 ps, 63 slew pins. The final stage, the GDS and a whole
sign-off with a copy of ``signoff/hfe.toml`` pointing at that database
gave SIGNOFF FAIL with 24 checks passed (the copy reads no pending file,
so every miss counts as a failure):

==============================  ==========================================================
Check (trial L sign-off)        Figure
==============================  ==========================================================
Setup, func                     -27.4 ps at SS, 2 endpoints, from u_accum.req_addr[1] into
                                a clock gate enable (_83343_/ENA)
Hold, func and shift            met at SS, TT and FF
Slew                            44 pins at SS (41 TT, 63 FF), all on the BUFx10 net of 67
                                OA211 inputs, worst 389.1 ps; the scan enable nets pass
Routing, DRC, LVS               pass
Port register skew              u_ingress.in_valid_q 47.2 ps at SS, as in route-4
Static IR drop                  VDD 2.409% (estimate)
==============================  ==========================================================

The hold misses and the scan enable slew are gone; setup moved from the
port path (-17.3 ps) to a clock gate enable in the accumulator, which the
new wires made 10 ps slower than before, and the stage's slew repair did
not buffer the BUFx10 net. The commit that adds this section makes the full reroute
the ECO's way (``route_edits`` = 1); the pending rows stay those of
route-4's recorded sign-off until a ``make signoff`` runs with it.
