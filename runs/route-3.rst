.. ===================================================================
.. route-3.rst    Third full pass: leaf balance, routing and sign-off
.. ===================================================================

=====================================
route-3: leaf-balanced clock tree
=====================================

``make route`` of commit 7c0f94c (RTL d881d66) ran from route-2's placed
database, whose inputs were unchanged: the clock-tap stage (now with the
leaf balance of ``flow/clock_balance.tcl``), the tree repair, global and
detailed routing. Four threads a stage up to global routing, twelve in
detailed routing.

1. Clock tree
=============

The leaf balance made 26 removals and 736 additions over eight rounds of
each kind. Leaf nets' register means, at SS with the placement estimate
and the M5 clock RC, against the register mean:

=======================  ===========  =============  ============
Step                     Mean (ps)    Earliest       Latest
=======================  ===========  =============  ============
Tree builder             528.1        -59.1          +101.1
After removals           514.3        -44.1          +48.7
After the leaf balance   533.4        -11.7          +29.5
At global routing        545.6        -16.0          +24.7
=======================  ===========  =============  ============

The last row is timed on the global routes (``estimate_parasitics
-global_routing``) of 5_1_global_route, leaving out the SRAM and reset
synchronizer taps, which lead on purpose. The port registers came within
29.6 ps of the mean at SS and 48.6 ps at FF on the placement estimate.

Of the 736 added buffers, 625 sit behind a unit-internal clock gate, 78
behind a unit gate only and 33 on the ungated branch (counted on
4_3_cts_repair), so most switch only while their registers are enabled.

The SRAM taps that the clock-tap stage then chose lead the registers
driving each macro by 60.2 to 100.5 ps at SS and 16.2 to 52.5 ps at FF;
the reset synchronizer's second stage leads by 148.6 ps at SS.

2. Repair and global routing
============================

=======================  ==========  ==========  ==========  ===========
Stage                    WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
=======================  ==========  ==========  ==========  ===========
Tree repair (4_3)        -23.4       -43.1       -21.2       27,108
Global routing (5_1)     -34.5       -188.9      +4.8        27,113
=======================  ==========  ==========  ==========  ===========

The tree repair found 6,904 hold endpoints within its 15 ps margin in
the functional mode and inserted 336 hold buffers (route-2's tree: 6,347
endpoints, 72 buffers, -70.1 ps left); the shift mode needed none. Global
routing ended without overflow on M2 to M7.

The setup misses are port paths. Clock-gating checks from
``sol_rsp_ready`` into the response entries' clock gates (-34.5 ps at
global routing): the entries moved up on a pop, so their enables waited
for the input, and a gate's clock pin leads its registers by the subtree
below it. And ``net_out_ready`` into the egress packet count (-31.7 ps):
synthesis put the read enable in at the count's carry input, seven gates
from the register, and the capture register's early clock carries the
5% derate against the mean arrival from which the input delay counts.

3. Routing and the ECO stage
============================

Detailed routing took 62.6 minutes on twelve threads (peak 29.8 GB; the ECO's routing 56.9 minutes, 31.1 GB) and
ended with no violation and no antenna violation. The ECO stage then
timed the routed block on its own extraction:

=====================  ==========  ==========  ============  ================
When                   Setup (ps)  Hold (ps)   Shift hold    Slew violations
=====================  ==========  ==========  ============  ================
Before the ECO         -28.4       -19.0       +0.6          79
After the ECO          -26.6       +5.8        +8.0          46
=====================  ==========  ==========  ============  ================

It made 299 threshold swaps (cells of missing setup paths and drivers of
slew violators) and inserted 23 ``BUFx2`` hold buffers, every hold
endpoint within 5 ps having setup slack for one. With a buffer added,
the stage removed every signal wire and routed the block again on its
guides; that routing also ended with no violation. This is the first
run of the stage to its end. The final stage's own report (one
extraction, read for both corners) gave -8.1 ps setup and -0.7 ps hold
after fill.

The placement picture ``hfe_final.png`` is drawn from 6_final.odb.
``scripts/route_picture.py`` drew only the macros' names from this GDS,
none of the metal; the cause was not looked into, and no routed picture
is committed.

4. Sign-off
===========

``make signoff SIGNOFF_THREADS=8`` then ran ``signoff run signoff/hfe.toml``
(modes func and shift, corners SS, TT and FF; figures written to
``runs/signoff.csv``) and the project's own checks. The command ended
SIGNOFF FAIL with 21 checks passed.

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
slack       fail    setup -12.8 ps at SS (4 endpoints, -31.3 ps in all), from
                    ``sol_rsp_ready`` into ``_81249_/ENA`` and three more gates;
                    TT +106.9, FF +172.8 ps; hold +8.9 / +11.0 / +4.0 ps at
                    SS / TT / FF in both modes; shift setup +4.48 ns
clocks      open    port skew over 45.5 ps only at the reset synchronizer's
                    second stage (112.2 ps SS), which is clocked early on
                    purpose; clock slew 79.3 ps at TT (7 pins over 60);
                    latency 438.2 ps, skew 148.2 ps (command's figures)
electrical  open    46 pins over 320 ps at SS, worst 347.9 ps; 28 at TT and FF
ir          pass    VDD 2.385%, VSS 2.181% (at most 2.4%); the row for route-1's
                    drop is now stale
power       pass    93.76 mW at TT, of which 57.57 mW macros (estimate)
routing     fail    Min_Area 27,083 (23,008 on M2), Corner_Spacing 4,959
drc         fail    V1.M2.EN.2 20,959, M3.S.6 1,461, M2.S.6 248, V1.S.3 9,
                    M2.S.2 1; 12 database shapes on M2 missing from the GDS
lvs         fail    the same 12 missing shapes
==========  ======  ===========================================================

The routing, DRC and LVS misses are new: route-1, routed once by the same
detailed-routing stage and taken to GDS without an ECO, had none. Here
the ECO stage removed every signal wire and routed the block a second
time in its own session, and the router counted that routing clean. The
second routing is therefore the first suspect; the cause was not looked
into in this run.

The project's own checks, on 6_final:

=========================  ======  ============================================
Check                      Result  Figure
=========================  ======  ============================================
Idle power ratio           fail    5.65 of 36.19 mW, 15.6% (at most 15%)
Quarter-rate power ratio   fail    16.84 of 36.19 mW, 46.5% (at most 40%)
Flops behind clock gates   pass    97.00% of 12,223
SLVT share                 pass    4.18% of 65,264 instances
Starting utilization       pass    53.98% at the floorplan
Scan shift simulation      pass    9 chains, 12,217 flops, no wrong bit
Reset simulation           pass    no control output unknown after reset
Floorplan rules            pass    every rule
=========================  ======  ============================================

Each own check first failed on its planted fault in the same run. Both
power ratios rose from route-1 (12.0% and 44.3%); the 736 buffers of the
leaf balance are the first suspect for the idle rise of 1.4 mW, which was
not measured by instance in this run.
