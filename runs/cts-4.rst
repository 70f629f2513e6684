.. ===================================================================
.. cts-4.rst    Leaf balance with a measured added delay, to global route
.. ===================================================================

==========================================================
cts-4: the leaf balance's added delay, measured
==========================================================

Trial cts-4 took route-12's tree stage (``4_1_cts.odb``, the same file as
route-12's and route-13's by checksum) through the clock taps, the tree
repair and global routing with four threads, in five variants. All three
carry the hold margin of 8 ps of route-13 (``hold-2.rst``), so their
reference is trial hold-2, which took route-12's tap stage through the
same two stages with that margin. None of the variants went into the
flow.

1. Cause
========

The leaf balance (``flow/clock_balance.tcl``, specification section 12.3)
puts a ``BUFx4`` ahead of a tree buffer whose leaves are early, judged
against an added delay of 15 ps. On route-12's tap stage its 1,043
``BUFx4`` take 24.7 to 49.1 ps at SS (median 30.4 ps) on the same
placement estimate that the balance times with. Each addition therefore
overshoots by about 15 ps; the overshoot raises the register mean, which
makes more leaves early, which brings more additions. Route-12's balance
report shows it: the mean stood at 397.8 ps after the removals and rose
by 1 to 5 ps in each of the fifteen rounds of additions, to 422.0 ps.

2. Variants
===========

======  ====================================================================
Name    Change to route-13's flow
======  ====================================================================
A       The added delay is measured: 30 ps in the first round (route-12's
        median), then in each round the median delay at SS of the balance
        buffers in place. The rules of the balance are otherwise unchanged.
B       As A, with ``BUFx12f`` as the added buffer and 16 ps in the first
        round (the tree builder's ``BUFx12f`` delay buffers take 14.5 to
        19 ps in route-12's sign-off paths).
C       As A, and where a macro's best tap leads its input registers by
        less than 70 ps (corrected estimate), a ``BUFx4`` goes ahead of
        each highest tree buffer whose leaf nets hold only registers that
        drive that macro, so that those registers are clocked later.
D       As C, with port registers left out of the lag: a tree buffer
        whose leaves hold a port register gets no lag buffer.
E       As A, with the two fixes of the review of variant D (design
        review section 8, DR-49 and DR-50): a buffer goes in where the
        leaves are early by half the measured delay or more, and a macro
        whose best tap leads by under 70 ps (corrected) tries up to 16
        more candidates that the estimate puts earlier than its best.
        No input lag.
======  ====================================================================

3. Results
==========

Figures at SS on the flow's own estimates; hold is the worst of SS and FF.
The tap stage's SRAM leads are the corrected estimates of
``4_2_clock_taps.rpt`` (section 12.3), those at global routing the
figures of ``5_1_clock_tree.rpt``.

=======================================  =========  =========  ==========  ==========  ==========  ==========  ==========
Figure (SS)                              Route-12   hold-2     A           B           C           D           E
=======================================  =========  =========  ==========  ==========  ==========  ==========  ==========
Hold margin of the repairs (ps)          15         8          8           8           8           8           8
Tap stage: delay buffers removed         24         24         18          24          18          18          18
Tap stage: balance buffers added         1,043      1,043      9           20          9           9           150
Tap stage: measured added delay (ps)     n/a        n/a        29.4-30.8   22.8        29.4-30.8   29.4-30.8   28.8-30.0
Tap stage: register mean (ps)            422.0      422.0      398.0       400.5       398.0       398.0       401.1
Tap stage: leaves from the mean (ps)     -23.5 to   -23.5 to   -21.5 to    -16.8 to    -21.5 to    -21.5 to    -14.4 to
                                         +17.9      +17.9      +44.6       +42.1       +44.6       +44.6       +41.5
Tap stage: SRAM lead, least (ps)         73.6 (g0)  73.6 (g0)  57.2 (g0)   57.2 (g0)   83.4 (g1)   63.3 (pb0)  61.1 (pb0)
Tap stage: SRAM input lag buffers        n/a        n/a        n/a         n/a         19          7           n/a
Tree repair: register mean (ps)          422.9      422.9      399.7       402.1       400.7       400.2       402.8
Tree repair: setup WNS (ps)              -0.37      -0.37      -1.09       -0.76       -1.17       -1.09       -2.04
Tree repair: setup TNS (ps)              -0.60      -0.37      -10.64      -2.89       -6.86       -9.38       -10.72
Tree repair: hold WNS (ps)               +9.44      +6.81      +6.73       +6.44       -2.69       +7.30       +6.78
Tree repair: hold cells                  3,465      1,717      2,284       2,384       2,147       2,298       2,362
Tree repair: instances                   65,774     64,026     63,616      63,721      63,498      63,636      63,829
Tree repair: input groups clocked later  18 of 67   18 of 67   64 of 66    64 of 66    64 of 66    64 of 66    60 of 66
Global routing: register mean (ps)       444.3      434.6      413.9       424.2       423.0       422.0       425.5
Global routing: setup WNS (ps)           -6.06      -4.85      -9.64       -28.64      -9.98       -15.52      -9.95
Global routing: setup TNS (ps)           -25.0      -47.2      -41.0       -279.8      -20.3       -364.6      -62.1
Global routing: hold WNS (ps)            +5.24      +1.88      -0.17       -2.16       -0.77       -4.80       -3.13
Global routing: hold cells               3,602      1,725      2,289       2,391       2,308       2,306       2,369
Global routing: port registers from      -9.4 to    -10.0 to   -14.0 to    -25.2 to    -15.1 to    -14.1 to    -17.1 to
the mean (ps)                            +33.8      +33.8      +31.9       +32.9       +41.0       +32.9       +31.3
Global routing: SRAM lead at SS (ps)     71.7 to    71.6 to    19.9 (g0)   64.6 to     72.2 to     69.5 to     63.2 to
                                         104.3      106.0      to 90.1     104.8       118.0       109.7       107.7
Global routing: SRAM lead at FF (ps)     20.0 to    21.3 to    -37.6 (g0)  12.6 to     26.5 to     16.6 to     16.9 to
                                         54.7       56.6       to 40.3     54.3        60.4        44.3        53.8
Global routing: placed area (um2)        26,899     26,708     26,671      26,682      26,674      26,671      26,691
=======================================  =========  =========  ==========  ==========  ==========  ==========  ==========

On variant A's tap stage, 12,040 of the 12,175 registers of ``clk`` lie
within 20 ps of the mean. The 76 later than 20 ps sit on 30 leaf nets,
and the latest are single registers behind the clock slew stage's own
``BUFx4`` (section 12.3), 20 to 45 ps after the mean. Ten registers lie
more than 50 ps before it, among them the reset synchronizer's second
stage, launched early on purpose (-143.8 ps).

4. Reading
==========

Variant A does what the balance was meant to do: 9 buffers instead of
1,043, and the register mean stays where the tree builder and the
removals left it, 24 ps under route-12's at the tap stage and 21 ps under
hold-2's at global routing. About 570 more hold cells than hold-2 come
with the wider spread of the leaves, against 1,034 fewer clock buffers,
which toggle at every edge of their branch.

Two things stop it. The first is the SRAM clock lead. With the balance
no longer lifting the whole block, the input registers of ``u_grid.g0``,
``u_grid.g2`` and ``u_ingress.pb0`` sit near the mean, and no tap
candidate within reach leads them by 70 ps: ``u_grid.g0`` had 57.2 ps
corrected at the tap stage and 19.9 ps at SS (-37.6 ps at FF) at global
routing. Route-12's leads of 60 to 100 ps at SS had come from the
balance's overshoot, which had lifted those registers with the rest.
The second is setup at global routing, 4.8 ps worse than hold-2's
(-9.64 ps), at a clock gate enable (``u_accum.u_retire.tok_block[5]``)
and the solver response outputs.

Variant B's ``BUFx12f`` takes 22.8 ps rather than 16, and its global
routing ends at -28.6 ps; it was not pursued.

Variant C gives the three macros their lead (84.4 to 97.0 ps corrected at
the tap stage, and every macro 72.2 to 118.0 ps at SS and 26.5 to 60.4 ps
at FF at global routing), with 19 buffers. But the registers behind
``u_ingress.pb0`` are the ingress port's input registers
(``u_ingress.in_data_q``): clocked about 30 ps later, they missed hold
from ``net_in_data`` by up to 2.7 ps at FF after the tree repair, whose
hold pass could not mend them (RSZ-0064), and the latest port register
moved to 41.0 ps from the mean at global routing, against the port skew
budget of 25 ps and the sign-off limit of 45.45 ps. ``u_ingress.pb1`` came
out at 118.0 ps, over the window.

Variant D leaves the port registers out. Its 7 lag buffers bring
``u_grid.g0`` and ``u_grid.g2`` to 85.6 and 97.0 ps corrected, while
``u_ingress.pb0`` stays at 63.3 ps; at global routing every macro leads
by 69.5 to 109.7 ps at SS and 16.6 to 44.3 ps at FF, and the port
registers lie -14.1 to +32.9 ps from the mean, as in hold-2. The tree
repair meets hold (+7.30 ps). Its global routing reads -15.5 ps, at the
reset paths from ``rst_n`` into accumulator bank 7 (a ``set_max_delay``
that ignores clock latency, so the tree does not move it; hold-2 read
+0.5 ps there, variants A and C +26.9 and +22.9 ps and B -4.0 ps), and
hold -4.8 ps at FF from
``sol_req_data`` into the solver's skid registers, which the useful skew
stage clocks later in every variant (64 of 66 groups against 18 of 67 in
hold-2). These two groups move by 10 to 40 ps between variants that do
not touch them, so setup and hold at global routing do not rank these
variants to a few ps; the register mean, the hold cells, the SRAM leads
and the port register spread do.

The tree repair's databases of route-13 and hold-2 differ in their bytes
although both stages' logs read the same figures, and their global
routings then differ by a few ps (route-13 -5.26 ps, TNS -84.0 ps, hold
+1.72 ps, against hold-2's -4.85, -47.2 and +1.88 ps, with the same 1,725
hold cells); route-12 and trial cts-3 did the same. So figures of a trial
from the tree repair on are not those of a full run of the same scripts.

Variant E follows the review. Its balance adds 150 buffers and leaves the
block at 401.1 ps, -14.4 to +41.5 ps from the mean (the late end is again
the registers behind the slew buffers). The further candidates gave
``u_grid.g0`` a tap on the upper part of its own delay chain
(``delaynet_103_clk``, 92.1 ps corrected, where the first 16 candidates
reached 57.2 ps), and at global routing every macro leads by 63.2 to
107.7 ps at SS and 16.9 to 53.8 ps at FF, the port registers lie -17.1 to
+31.3 ps from the mean and the mean is 425.5 ps, 9.1 ps under hold-2's.
``u_ingress.pb0`` had no earlier candidate in reach and stays at 61.1 ps
corrected. The price is about 640 more hold cells than hold-2 and the
clock gate enable of ``u_accum.u_retire.tok_block[5]`` at -10.0 ps
(hold-2 -4.3 ps), which variants A and C show as well. That register
hangs behind a clock slew buffer (``clock_slew_8``) and is clocked at
464.4 ps, the latest of the block at global routing, while the gate it
enables is clocked at 296.5 ps, against 440.3 and 316.7 ps in hold-2.

Variant E was then routed (eight threads, where the flow takes twelve, so
its wires are not those that a flow run would draw), beside route-13's
sign-off, with 0 router violations, and extracted in the ECO's own
extraction stage. Before any ECO it reads -38.7 ps of setup (TNS
-211.3 ps) and -8.3 ps of hold, with 3 hold endpoints under 0 ps and 24
within the ECO's 5 ps margin in either mode. Route-13's routed block read
-38.1 ps and -4.4 ps before its ECO, which then added 18 hold cells.

5. Open
=======

* The balance's added delay of 15 ps, which is wrong by a factor of two,
  stays in the flow: fixing it alone takes the SRAM leads below the
  specification's window.
* Variant D gave 12.6 ps less register mean than hold-2 at global
  routing, 1,034 fewer clock buffers and about 580 more hold cells, with
  the SRAM leads and port registers in their windows. Its review (design
  review section 8, DR-48 to DR-54) withdrew the input lag: it takes hold
  and setup from the lagged registers' other paths and gives the SRAM
  little at FF. Variant E carries the review's two other fixes and is
  the candidate for the next full run; the port registers as a target of
  the balance (DR-48) are not yet in it. Its routed hold misses (-8.3 ps)
  are deeper than route-13's (-4.4 ps) and go to the ECO.
* The 45 registers behind the clock slew buffers are the latest leaves of
  the block in every variant.
* The register mean stays far from the 300 ps of section 12.3 in every
  variant: the balance no longer lifts it, and what remains is the depth
  of the tree below the unit gates.
