.. ===================================================================
.. cts-2.rst    Clock tree variants on route-6's placement
.. ===================================================================

=============================================
cts-2: clock tree variants at the tree stage
=============================================

Run cts-2 built the clock tree again on route-6's placed database
(RTL 3df7eee) in thirteen variants of ``flow/cts.tcl``, each in a session
of its own with four threads, and measured each right after the tree
builder, before the leaf balance and the clock taps: the clock buffers
and gates, and the late clock arrival at SS of the 12,163 registers of
``clk`` that the tree reaches (placement estimate, M6 clock wire RC).
The SRAM clock pins are off the tree at this stage.

1. Results
==========

The variants and their figures are listed below. The base is route-6's
tree stage.

=========  ==============================================  ============  =====  ======  =====  ======
Variant    Change from the base                            Buffers       Min    Mean    Max    P95
                                                           (x12f / x8)   (ps)   (ps)    (ps)   (ps)
=========  ==============================================  ============  =====  ======  =====  ======
base       route-6: ICGx1 RVT gates                        1,812 / 726   445.5  516.8   645.7  591.4
sc30       leaf clusters of 30 within 60 um                1,780 / 232   474.6  523.7   629.6  592.1
dist       repeaters 100 um apart                          1,545 / 726   457.4  517.9   609.2  583.9
dbd0       delay buffer derate 0                           as base       as base
bal        balance levels                                  as base       as base
e1         unit gates ICGx4, group gates ICGx2, LVT        1,786 / 726   389.5  453.0   546.1  507.5
e9         every gate ICGx4, LVT                           1,782 / 726   390.7  452.4   546.1  506.9
e7         e1 with BUFx4 as tree buffer                    1,409 / 726   399.5  493.5   606.3  541.9
e8         e1 with clusters of 30 in 80 um, repeaters      1,487 / 230   401.9  457.7   536.4  505.4
           100 um apart
e4         e1 with the ungated registers behind one        1,802 / 726   407.8  468.5   542.7  510.8
           BUFx12f at the centre
e10        e1 with the ungated registers behind a sixth    1,806 / 726   411.5  473.3   532.8  510.7
           ICGx4 at the centre
e6         e1 with a BUFx12f at the clk pin                1,813 / 726   461.8  511.7   587.6  545.2
e5         e4 and e6                                       1,828 / 726   471.5  514.7   591.4  535.1
=========  ==============================================  ============  =====  ======  =====  ======

In e10 the sixth gate's enable was joined to the accumulator gate's
enable net, only so that the timer propagates a clock through it: with
its enable tied high (first attempt), the timer passed no edge and the
625 registers behind it had no arrival.

2. Reading
==========

Sizing the gates is the one change that shortens the tree: the root gates
as synthesized (ICGx1, RVT) drove their subtrees with 95 ps of slew and
took 62 ps each, and ICGx4 and ICGx2 in LVT take the register mean from
517 to 453 ps and the latest register from 646 to 546 ps. Larger leaf
clusters save buffers but raise the slew at the leaves: taken through the
clock taps (trial T1, stopped there), e8 gave 2,387 registers over the
45 ps slew bound and 1,297 balance buffers, so it was dropped. A pin
buffer, or a common head for the ungated registers, makes the tree
builder balance around it and adds 15 to 60 ps to the mean. The tree
builder balances every branch to the slowest, with delay buffers above
and below the root gates (three on the unfold branch ahead of its gate
in e1), so the 300 ps of section 12.3 needs a trunk and root level built
by the flow, not the tree builder's own balance.

Gate sizing (e1) went into ``flow/cts.tcl`` (commit 6049fb4).

3. Trial T2
===========

Trial T2 took the gate sizing through the clock taps, the tree repair and
global routing, on the placed database of route-7 (commit f81bc3f, with
the port fan-out trees) and with the constraints read after the
parasitics (commit da66154). Route-7's own stages, the same placement
with the earlier tree and constraint order, are the comparison.

==================================  ============  ============
Figure                              Route-7       Trial T2
==================================  ============  ============
Leaf balance buffers added          940           317
Useful-skew groups clocked later    11 of 73      35 of 68
Register mean at SS, tree repair    524.5 ps      449.9 ps
Register mean at SS, global routes  n/a           468.4 ps
Tree repair WNS / hold              -21.4 / +14.1 +1.0 / +11.5
Global routing WNS                  -29.6 ps      -14.3 ps
Global routing TNS                  -279.5 ps     -68.6 ps
Global routing hold                 -10.6 ps      -0.9 ps
Hold buffers at global routing      9,092         7,213
Delay buffers of the tree builder   142           121
==================================  ============  ============

Part of the setup gain is the constraint order, which took about 20 ps
of pessimism off every port path (``corr-1.rst``). The worst paths at
global routing are now inside the accumulator (``u_accum.req_addr[5]``
into ``ram_fwd_value``, -14.3 ps) and the solver's ready register
(-8.9 ps). The SRAM taps came out worse: with the shorter tree the
unit's own tree offers less lead, and three macros sit under 60 ps at SS
(``u_ingress.pb0`` 41.6 ps, its tap on the ingress gate's own output,
``u_grid.g2`` 50.2 ps, ``u_grid.g0`` 55.0 ps), with 0 to 2 ps at FF.
Trial T2 was not routed.

Trial T3 was T2 with the tree builder's repeaters 100 um apart (variant
dist), on the same placement. Its tree held 2,094 tree buffers against
2,360, but the leaf balance then added 633 buffers, and global routing
ended at WNS -19.2 ps (``sol_req_valid`` into ``ready_q``), TNS -25.0 ps,
hold -1.3 ps, with 8,836 hold buffers and a register mean of 475.0 ps.
The hold buffers and the worst path count against it, and the setting was
not kept.

Trial T4 was the whole flow of commit d4423a2 (the solver's port
selection of cb257c4, gate sizing, constraints after parasitics) from
synthesis to global routing in a new clone. Its global routing first
stopped in the timing repair with ODB-0372, a split-load move
disconnecting a pin of a port tree's dont_touch net; with the trees
released at global routing (commit a4a6439) it reached WNS -13.5 ps,
TNS -396.7 ps and hold -8.7 ps (the reset synchronizer into
``u_grid.ram_ce[3]``), with 684 leaf balance buffers, 8,899 hold buffers
and a register mean of 520.5 ps at SS on the global routes. On this
placement the tree came out 52 ps longer than T2's, and the worst paths
are port paths from ``net_out_ready``, ``sol_req_write`` and
``sol_req_valid`` (-13.5 to -9.5 ps). The gain of T2 therefore does not
hold from one placement to the next; the tree builder's own balance
decides the insertion, which is why section 12.3 of the specification
plans a trunk and root level built by the flow.
