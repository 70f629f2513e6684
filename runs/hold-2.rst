.. ===================================================================
.. hold-2.rst    Hold margin of the tree repair, a trial on route-12's tree
.. ===================================================================

==================================================
hold-2: an 8 ps hold margin in the tree repair
==================================================

Trial hold-2 took route-12's clock tap stage (commit cf7807e, the same
database file as route-12's) through the tree repair and global routing
with the hold margin of ``repair_hold`` at 8 ps instead of 15 ps, in
``flow/cts_repair.tcl`` (both modes) and ``flow/global_route.tcl``, with
four threads. Nothing else changed. The change did not go into the flow.

On route-12's final database, 2,197 of the 3,606 hold cells serve no path
that would miss hold without them, and 1,675 of those would leave 0 to
15 ps of hold (``route-12.rst`` section 3). The margin covers the error
of the placement estimate against the extraction, but the ECO repairs
hold again on the extracted block with a 5 ps margin, and on route-12 it
needed 4 cells for it. The figures below are the flow's own: setup at
SS, hold the worst of SS and FF, and the routed counts the same in scan
shift as in the functional mode.

=========================================  ============  ============
Figure                                     Route-12      hold-2
=========================================  ============  ============
Tree repair, hold cells                    3,465         1,717
Tree repair, setup WNS (ps)                -0.37         -0.37
Tree repair, hold WNS (ps)                 +9.44         +6.81
Global routing, hold cells                 3,602         1,725
Global routing, setup WNS (ps)             -6.06         -4.85
Global routing, setup TNS (ps)             -25.0         -47.2
Global routing, hold WNS (ps)              +5.24         +1.88
Global routing, placed area (um2)          26,899        26,708
Routed, before the ECO: hold endpoints     1             4
under 0 ps, functional mode
Routed, before the ECO: hold endpoints     4             22
0 to 5 ps, functional mode
Routed, before the ECO: hold WNS (ps)      -3.0          -4.9
Routed, before the ECO: setup WNS (ps)     -41.6         -42.1
Routed, before the ECO: setup TNS (ps)     -300.3        -389.6
=========================================  ============  ============

Half of the hold cells go, and the tree repair's own hold check at the
estimate stays positive. Setup at global routing is -4.85 ps against
route-12's -6.06 ps, with more endpoints failing by a little (TNS -47.2
against -25.0 ps). The route-12 column gives route-12's own stage logs;
this record first gave trial cts-3's global routing figures there
(-3.54 ps, TNS -5.8 ps, hold +5.92 ps), which route-12 did not repeat
(``route-12.rst`` section 1). The trial was then
routed (with six threads, where the flow takes twelve, so its wires are
not those that a flow run would draw) and extracted in the ECO's own
extraction stage, and its hold and setup were read on that extraction at
both corners in both modes. Four endpoints miss hold, by up to 4.9 ps,
and 22 more lie within the ECO's 5 ps margin, so the ECO would add about
26 hold cells where route-12's added 4, against about 1,880 fewer from
the tree repair. The routed setup is 0.5 ps worse than route-12's before
the ECO.

Open: the trial has not been taken through the ECO and sign-off, so the
cells that the ECO would add, the setup that its swaps recover and the
hold margins at sign-off are not known.
