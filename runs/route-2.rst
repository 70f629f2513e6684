.. ===================================================================
.. route-2.rst    Second full pass, stopped at the clock taps
.. ===================================================================

==============================
route-2: stopped at the taps
==============================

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
