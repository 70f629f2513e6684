.. ===================================================================
.. hold-1.rst    Hold buffers of route-6 by path class
.. ===================================================================

======================================
hold-1: route-6's hold buffers by class
======================================

Run hold-1 is ``flow/hold_report.tcl`` (``make hold-report``) on
route-6's final database, with its extracted SPEF at both corners and
sign-off's instance power of the workload. Each hold buffer's output
cone is traced to its endpoints, and the worst hold path through it to
each endpoint is timed at SS and FF, in the functional mode and in scan
shift. A buffer serves a mode where such a path would miss hold without
the hold buffers on it. The report first fails on a database with no hold
buffers (route-6's clock tap stage). The 8,840 buffers came from the tree
repair (8,803), global routing (35) and the ECO (2).

================================  ==========  =====  =====  =======  =====  ========  ========
Class                             Functional  Shift  Both   Neither  Total  Area um2  Power uW
================================  ==========  =====  =====  =======  =====  ========  ========
Scan hop                          0           233    16     2,170    2,419  176.3     184.7
Port input                        2,713       8      0      14       2,735  199.4     1,196.3
Register to register              1,345       0      25     1,282    2,652  193.3     414.0
Register to SRAM                  699         0      8      323      1,030  75.1      253.2
Reset                             4           0      0      0        4      0.3       0.0
Total                             4,761       241    49     3,789    8,840  644.4     2,048.1
================================  ==========  =====  =====  =======  =====  ========  ========

Of the 3,789 that serve neither mode, 3,661 would leave 0 to 15 ps of
slack without them: they pay for the repair's 15 ps hold margin. The
"needed" counts are upper bounds, since a buffer's removal is taken to
cost its own delay; on 28 buffers removed one at a time (placement
parasitics) the slack fell by 8 to 14 ps against 11 to 25 ps assumed.

1. Causes, class by class
=========================

Port inputs take 58% of the hold buffers' power. They are mostly
``sol_req_data`` (1,369) and ``net_in_data`` (1,244), about five buffers a
bit: at FF the reference register's clock arrives at 259.7 ps and a
capture register's at 321.9 ps (``sol_req_data[72]``), against a 0 ps
minimum input delay. The capture registers sat on the ungated branch's
delay chain, 62 ps after the reference.

Of the register to register buffers, 733 are on ``u_accum.srsp_data``
into ``u_solver.rsp_data_q``, whose capture clock on the same delay
chain (298.1 ps at FF) trails the launch (247.6 ps); 363 more sit inside
``u_accum.g_half`` between different clock gates.

At the SRAM inputs, the wire from each tap buffer (beside its leaf
driver) to the macro's clock pin takes 69.8 ps (``pb0``) and 41.3 ps
(``g0``) at FF, so those macros no longer lead their launching registers
there, and the 50 ps macro hold time needs buffers.

Scan hops within one leaf clock net (6,965) carry 64 buffers; hops across
leaf nets (5,249, over 1,737 leaf nets) carry 2,883 on 2,682 hops. The
clock side of the shift hold check averages 8.2 ps within a leaf net and
13.9 ps across (up to 68 ps). The chains are stitched by location before
the tree, grouped by clock gate, and the tree then splits each gated net
into many leaves; ordering the chains by leaf net after the tree would
bring the crossings down to about the 1,737 leaf boundaries.

2. What follows
===============

The shorter tree of trial T2 (``cts-2.rst``) had 7,213 hold buffers at
global routing against 9,092 for the same placement with the earlier
tree. The classes above give the next fixes: the port capture registers
nearer the mean, no delay chain under the solver's response registers,
SRAM tap buffers at the macro pins, and chains ordered by leaf clock net
after the tree. The kit's HB delay cells are barred by the ``*xp*``
don't-use pattern; letting the hold repair use them would cut the count
but not the cause. None of these was run yet.

The report reads the flow's single SPEF at both corners, and shift mode
is the functional constraints with the flops' SE pins held, not
``hfe_shift.sdc``; sign-off's figures may differ.
