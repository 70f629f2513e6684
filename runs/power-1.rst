.. ===================================================================
.. power-1.rst    Quarter-rate power: where it goes, three changes
.. ===================================================================

=========================================
power-1: the quarter-rate standard cells
=========================================

Route-7's final netlist drew 13.73 mW of standard-cell power in the
quarter-rate window against 32.66 mW at full load (42.0%, limit 40%). Run
power-1 split both figures by cell from sign-off's own per-instance
tables (``power_quarter`` and ``power_full`` of route-7b), tried three
changes against the causes, and judged each at the tree stage or global
routing on route-8's placed database (commit 670ca09). The power of a
database before routing was estimated by the sign-off method (TT
Liberty, per-pin activity of route-7b's gate-level simulation, matched
by name) on placement parasitics. On route-7's global routes that
estimate read 42.4% against sign-off's 42.0% on its final layout.

1. Where the quarter-rate power goes
====================================

Cells whose quarter-rate power is over 90% of their full-load power run
at every edge in both windows. They make up about 7 mW of the 13.73 mW.

====================================  ======  ==========  ==========  ========
Always running at quarter rate        Cells   Full (mW)   Quarter     Idle
====================================  ======  ==========  ==========  ========
Clock buffers (x12f, x8, x4)          1,796   3.92        3.92        1.54
Registers                             2,704   1.30        1.32        0.87
Hold buffers                          5,303   1.26        1.26        1.26
Other logic                           14,825  0.32        0.44        0.30
====================================  ======  ==========  ==========  ========

During a quarter-rate fold the ingress, accumulator, grid and tracker
gates stay open the whole window, since each unit always holds a flit,
so the unit trees above the group gates run as at full load. The
registers that run in every window include the 534 solver request fields
(0.71 mW), which were clocked at every edge on the ungated branch
although the solver port is idle in all three windows. The hold buffers
that toggle even at idle are mostly on ``net_in_data`` and
``sol_req_data``, which the testbench drives with new data every cycle
whether or not valid is high. The tree builder's 142 delay buffers
(``BUFx12f``) drew 1.15 mW in both windows. Every SRAM is selected only
on access: at quarter rate the chip enable of grid bank 0 is high 12% of
the time and that of packet buffer 0 25%.

2. Changes tried
================

The changes and their figures are listed below. Trials t5, t7, t8 and t9
built the tree again from route-8's placement with the changed
``flow/cts.tcl``; t6 ran only the tree repair again, on route-8's clock
tap database.

=====  ==========================================  ====================================
Trial  Change                                      Result
=====  ==========================================  ====================================
pa     delay chains made of ``BUFx2`` on route-7b  full 32.66 to 32.14 mW, quarter
       (92 buffers, last of each chain kept),      13.73 to 13.21 mW (41.1%), idle
       sign-off's power method                     4.17 to 3.90 mW
t5     as pa, in the flow, chains not shortened    leaf balance added 1,286 buffers
                                                   (684 without), the port branch
                                                   93 ps later
t7     chains shortened to their built delay at    1,244 balance buffers; global
t8/t9  SS (three rules)                            routing -16.3 ps, hold -3.6 ps
t6     hold repair with ``HB1xp67`` to             5,117 hold cells against 8,862
       ``HB4xp67`` (RVT)                           ``BUFx2``; setup -20.3 ps as before;
                                                   hold power 2.31 to 1.17 mW (full),
                                                   1.73 to 1.01 mW (quarter)
=====  ==========================================  ====================================

A delay chain of ``BUFx2`` cells runs slower than one of ``BUFx12f``
where its cells lie apart, and shortening the chains to their built
delay left the unit branches 10 to 20 ps off. The leaf balance then added
about 560 more ``BUFx4`` cells, which draw about 0.37 mW at every edge
and take back most of the 0.52 mW that the chains saved. The change was
not kept.

The delay cells give the same hold for 42% fewer cells and about half of
the hold power, at the same setup slack. On the estimate the tree repair
database went from 32.34 to 31.57 mW at full load and from 14.66 to
14.12 mW at quarter rate, or 45.3% to 44.7%. The change went into the
flow (commit e45331a).

The third change is the solver capture gate (commit c450b78): the 534
request fields behind one gate of their own, open while a request is
offered or the skid register is full. It removes about 1 mW from every
window, so it lowers the idle ratio more than the quarter one. It was
reviewed first (``doc/design_review.rst`` section 6) and is measured by
the run that lays it out.

3. Reading
==========

Route-8's database estimates at 45.3% where route-7's estimated 42.4%.
The estimate matches activity by instance name, and 42 of route-8's 222
clock gates were renumbered by synthesis and carry no activity from
route-7b's simulation, so the two figures are not comparable and only
differences on one database are used. Sign-off's own figure for route-8
is in ``route-8.rst``.

None of the changes reaches 40%. The always-running part of the quarter
window is mostly the unit trees above the group gates, which the unit
gates keep running while a unit holds any flit. Gating below the unit
gates by pipeline stage, or closing a unit gate between quarter-rate
flits, would reach it, and both change the architecture.
