.. ===================================================================
.. route-2.rst    Second full pass, ended at the tree repair
.. ===================================================================

=======================================
route-2: ended at the tree repair
=======================================

``make cts`` of the flow of commit a781acd (RTL d881d66, the denser supply
grid, scan chains ordered by clock gate) ran from synthesis with 4
threads a stage. Placement ended at +2.3 ps setup and +17.7 ps hold with
ideal clocks, and 25,700 um2 placed. The chains changed clock net 7 to
46 times each, against nearly every flop in route-1.

The clock-tap stage then ran the port-register moves of commit 1765e14.
Its own report, with the estimated parasitics of placement:

=====  =====  ==========  ==========  ==========  ========
Round  Moved  SS mean     FF mean     Worst (ps)  Over 25
=====  =====  ==========  ==========  ==========  ========
0      76     528.7       302.7       143.7       1,083
1      86     536.8       305.7       221.8       965
2      51     538.7       306.1       260.6       848
3      27     541.3       307.1       296.0       791
4      n/a    544.3       308.3       363.8       792
=====  =====  ==========  ==========  ==========  ========

The count outside 25 ps fell, but the worst register moved further from
the mean every round. The step predicts a register's new arrival from
the target net's driver and the register's present wire delay. Leaf
buffers and registers that move onto upper nets load those nets, which
makes every sink below them later, so the prediction fails exactly where
the moves gather. The run was stopped in its tree repair stage and the
step was taken out (commit 9ad3414). The SRAM taps of this run gave leads
of 38 to 110 ps at SS and 2 to 62 ps at FF, as in route-1.

After the revert
================

``make cts`` of commit 4e7b40c then ran the clock-tap stage without the
moves and the tree repair stage on the same placement. The repair ended
at -74.1 ps setup (-1,774 ps total) and -70.1 ps hold at the slow and fast corners
(27,201 um2): the hold repair found 6,347 endpoints in the functional mode
and stopped after 72 buffers (RSZ-0064). The worst hold paths ran from
``sol_rsp_ready`` into the solver's port registers and from the
accumulator banks into ``u_regs``, both into late subtrees.

The tree of 4_1_cts, timed with the placement estimate and the M5 clock
RC, showed why. Its leaf nets' registers sat from 468.8 to 629.2 ps at SS
around a register mean of 528.1 ps. The tree builder had put chains of up
to twenty ``BUFx12f`` delay buffers ahead of the ungated branch and of
the ingress and tracker gates, and those subtrees came out 40 to 100 ps
late; the accumulator and grid subtrees, behind one or two delay buffers,
came out up to 59 ps early. The port registers lie in the late subtrees:
1,065 of 1,344 were more than 40 ps from the mean at SS.

Leaf balance trials
-------------------

A measured step (``flow/clock_balance.tcl``, commit 498c586) removes
delay buffers over late leaves and adds ``BUFx4`` ahead of early ones, in
rounds that are each timed again. Four forms were tried on the same
4_1_cts database; the last two went on through the clock-tap and repair
stages. Figures at SS with the placement estimate; port figures are the
worst port register from the register mean, at SS and FF.

=====================================  =======  =====  ==============  ===============  ===============
Form                                   Removed  Added  Leaves (ps)     Port SS / FF     Repaired hold
=====================================  =======  =====  ==============  ===============  ===============
Before                                 0        0      -59.1 / +101.1  101.1 / 90.6     -70.1 ps
Rounds of both, strict removal         11       1,425  -18.1 / +84.7   84.8 / 81.6      not run
Removal, then addition                 28       193    -16.1 / +45.1   45.1 / 57.6      -21.1 ps
Two passes of each, by range middle    31       736    -11.7 / +29.5   29.6 / 48.6      see route-3
=====================================  =======  =====  ==============  ===============  ===============

The first form added buffers while it removed them, so the mean rose
and the late chains stayed. Removing first brings the late subtrees in
and lowers the mean; judging a subtree by the middle of its range rather
than its mean lets the chain over the ungated branch go, whose two halves
stand 50 ps apart. The last form went into the flow. The setup misses
left after repair in the third form (-30.1 ps) are clock-gating checks on
unit-internal gates, whose clock pins come earlier once their delay
chains go.
