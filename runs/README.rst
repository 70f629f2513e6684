.. ===================================================================
.. README.rst    Runs of the halo fold and unfold engine
.. ===================================================================

==============================
Lirone-HFE runs
==============================

1. Table of runs
================

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty. Before the clock tree the
clocks are ideal, so hold is not yet meaningful and is given as read.
Area is the placed area of standard cells, taps and macros.

============  ==========  ===============  ========  ========  ========  ==========  =======  ============
Run           RTL commit  Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow    DRC      Area (um2)
============  ==========  ===============  ========  ========  ========  ==========  =======  ============
bench-1       a5dbd93     RTL bench        n/a       n/a       n/a       n/a         n/a      n/a
place-1       a5dbd93     placement        0.0       0.0       +13.9     not routed  n/a      25,642
bench-2       8dd44c7     RTL bench        n/a       n/a       n/a       n/a         n/a      n/a
place-2       d621d30     placement        +1.0      0.0       +13.7     not routed  n/a      25,698
cts-1         d093e1a     clock tree       -106.5    -618      -133.0    not routed  n/a      27,448
full-1        d093e1a     clock tree       -56.8     -76       -153.4    not routed  n/a      27,410
route-1       d093e1a     GDS, sign-off    -82.8     -5,150    -25.4     0           0        27,633
ir-1          d093e1a     IR analysis      n/a       n/a       n/a       n/a         n/a      27,633
eco-1         d093e1a     ECO, stopped     -83.2     n/a       -25.4     n/a         n/a      27,633
route-2       d881d66     clock tree       -74.1     -1,774    -70.1     not routed  n/a      27,201
route-3       d881d66     GDS, sign-off    -12.8     -31       +4.0      0           22,678   27,115
route-4       ad6746a     GDS, sign-off    -17.3     -19       -11.8     0           0        27,169
route-5       3df7eee     global routing   -38.5     -776      +2.1      0           n/a      27,162
route-6       3df7eee     GDS, sign-off    -21.1     -355      +5.9      0           0        27,162
trial P       3df7eee     global routing   -19.4     -101      -2.2      0           n/a      27,158
trial Q       3df7eee     GDS, sign-off    -28.9     -624      +0.4      0           0        27,140
cts-2         3df7eee     clock tree       n/a       n/a       n/a       not routed  n/a      n/a
trial T2      3df7eee     global routing   -14.3     -69       -0.9      0           n/a      26,969
trial T3      3df7eee     global routing   -19.2     -25       -1.3      0           n/a      27,056
corr-1        3df7eee     analysis         -21.1     n/a       n/a       n/a         n/a      n/a
trial T4      cb257c4     global routing   -13.5     -397      -8.7      0           n/a      27,107
hold-1        3df7eee     analysis         n/a       n/a       +5.9      n/a         n/a      n/a
route-7       3df7eee     GDS, sign-off    -6.6      -23       +4.3      0           0        27,171
route-7b      3df7eee     GDS, sign-off    -4.7      -5        +4.3      0           0        27,171
power-1       cb257c4     global routing   -16.3     -200      -3.6      0           n/a      27,001
route-8       cb257c4     GDS, sign-off    -11.2     -11       +1.5      0           0        27,108
route-9       c450b78     GDS, sign-off    +3.0      0         +5.5      0           0        27,003
release-1.0   c450b78     sign-off         +3.0      0         +5.5      0           0        27,003
route-10      9b031bf     GDS, sign-off    +1.7      0         +5.8      0           0        27,051
route-11      9b031bf     GDS, sign-off    +1.4      0         +5.5      0           0        26,902
release-1.1   9b031bf     sign-off         +1.4      0         +5.5      0           0        26,902
cts-3         9b031bf     global routing   -3.5      -6        +5.9      0           n/a      26,897
route-12      9b031bf     GDS, sign-off    +1.8      0         +4.4      0           0        26,907
release-1.2   9b031bf     sign-off         +1.8      0         +4.4      0           0        26,907
hold-2        9b031bf     routed           -42.1     -390      -4.9      0           n/a      26,708
cts-4 A       9b031bf     global routing   -9.6      -41       -0.2      0           n/a      26,671
cts-4 C       9b031bf     global routing   -10.0     -20       -0.8      0           n/a      26,674
cts-4 D       9b031bf     global routing   -15.5     -365      -4.8      0           n/a      26,671
cts-4 E       9b031bf     routed           -38.7     -211      -8.3      0           n/a      26,691
route-13      9b031bf     GDS, sign-off    +0.1      0         +4.5      0           0        26,719
release-1.3   9b031bf     sign-off         +0.1      0         +4.5      0           0        26,719
route-14      bb32b80     GDS, sign-off    +2.5      0         +2.8      0           0        26,685
release-1.4   bb32b80     sign-off         +2.5      0         +2.8      0           0        26,685
route-15      bb32b80     GDS, sign-off    +1.2      0         +3.1      0           0        26,685
release-1.5   bb32b80     sign-off         +1.2      0         +3.1      0           0        26,685
bench-3       bb32b80     RTL bench        n/a       n/a       n/a       n/a         n/a      n/a
============  ==========  ===============  ========  ========  ========  ==========  =======  ============

From the clock tree on, timing is with propagated clocks: estimated from
placement at the clock tree, from the global routes at global routing, and
extracted from the routed layout after that. Hold is the worst hold slack
of the functional mode at either corner as the flow reports it.

The records of these runs are ``bench-1.rst``, ``place-1.rst``,
``place-2.rst``, ``cts-1.rst``, ``full-1.rst``, ``route-1.rst``,
``ir-1.rst``, ``eco-1.rst``, ``route-2.rst``, ``route-3.rst``, ``route-4.rst``, ``route-5.rst``,
``route-6.rst``, ``trial-q.rst``, ``cts-2.rst`` (with trials T2 to T4),
``corr-1.rst``, ``hold-1.rst``, ``route-7.rst``, ``power-1.rst``
(its row gives trial t7 at global routing), ``route-8.rst``, ``route-9.rst``,
``release-1.0.rst``, ``route-10.rst``, ``route-11.rst``, ``release-1.1.rst``,
``cts-3.rst``, ``route-12.rst``, ``release-1.2.rst``, ``hold-2.rst``,
``cts-4.rst``, ``route-13.rst``, ``release-1.3.rst``, ``route-14.rst``,
``release-1.4.rst``, ``route-15.rst``, ``release-1.5.rst`` and
``bench-3.rst``.
Release 1.0 is commit 71814f3 on route-9's layout; its row is the sign-off
of that commit on route-9's database. Release 1.1 is commit 11a66c1 on
route-11's layout (commit d9e68da, the RTL of 9b031bf), and its row is the
sign-off of that commit on route-11's database. Release 1.2 is commit
cf7807e (the RTL of 9b031bf), whose own ``make signoff`` is route-12; its
row is the release bars' run on route-12's database. Trial cts-3 is the
same commit's tree on route-11's placement, to global routing, and trial
hold-2 route-12's clock taps with an 8 ps hold margin, routed but not
taken through the ECO (its row is the routed block before the ECO).
Trial cts-4 took route-12's tree through the clock taps and global
routing with the leaf balance's added delay measured (variant A) and,
in variants C and D, with the input registers of three SRAMs clocked
later (D leaves the port registers out), and in variant E with the fixes
of its review, routed but not taken through the ECO (its row is the
routed block before the ECO); none went into the flow. Release 1.3 is commit 140e435
(the RTL of 9b031bf), the 8 ps hold margin of trial hold-2, whose own
``make signoff`` is route-13; its row is the release bars' run on
route-13's database.
Release 1.4 is commit 06e17bb (the RTL of bb32b80). Its layout is route-14,
the flow of commit b5fda71 (the same flow inputs) to the GDS, on which
06e17bb's own ``make signoff`` ran no layout stage again; its row is the
release bars' run on route-14's database.
Release 1.5 is commit df111e8 (the RTL of bb32b80). Its layout is
route-15, which took route-14's databases to the routed block and ran
the ECO of commit 0eca2e4 (the SRAM tap moved up the tree) and the final
stage of commit 89cfb4b (the SRAM lead measured on the final extraction);
the ECO again at f4b99d1, with its review's fixes, wrote the same DEF,
netlist and extraction. On that build the release's own ``make signoff``
ran no layout stage again, and its row is the release bars' run on
route-15's database.
Route-10 lays out commit 9c2a20f (the RTL of 9b031bf); its sign-off fails
on slew at FF, which its row does not show (``route-10.rst``); route-11's
fails only on the two pending rows for that slew, which then had nothing
failing under them (``route-11.rst``). Runs ir-1 and eco-1 worked on route-1's
final and routed databases; their figures are those databases' before
any change. Run route-2 ended after its tree repair stage, which it reached twice
(the second time without the port-register moves); its figures are those
of that repair, whose total negative slack the stage did not report. Run
route-4's row gives its sign-off's setup at SS and hold at FF (TNS is
sign-off's sum over the missing endpoints), and the area at global
routing; its DRC column is sign-off's, and so are route-6's. Route-6 is
the whole flow from an empty build folder in one ``make signoff``; trials
P and Q ran its clock taps, tree repair and global routing again with the
flow changes of ``route-6.rst`` section 8. Trial P was not routed further;
trial Q was routed and signed off, and its row gives sign-off's setup at
SS, TNS and hold at FF (``trial-q.rst``).
Run
bench-2 is the mutant run of CI on the stronger bench of commit 8dd44c7:
design, bench and mutants pass, and the survivors are 16, 25 and 95 only,
which ``bench-1.rst`` explains. bench-3 is the bench, mutant, gate and
tracker size checks on the RTL of bb32b80 with the bench of commit
d7ad59d, which holds ``net_out_ready`` low across a STOP in the unfold run
and builds the bench at tracker sizes 64 and 256 as well
(``bench-3.rst``). The placement picture ``hfe_place.png`` is
drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``,
and the routed picture, once the GDS exists, by
``scripts/route_picture.py``.

2. RTL freeze
=============

The RTL is frozen at commit d093e1a, the RTL of run route-1, with
``TRACKER_ENTRIES`` = 128, the planned size. The outline is fixed with it:
at 54% starting utilization the synthesized cells (7,001 um2 at the
floorplan stage) and the macros (17,460 um2) give a core of 217.944 x
207.900 um (45,311 um2) and a die of 222.264 x 212.220 um (47,169 um2).

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The first such change is ready:
route-1's global routing showed sol_req_valid reaching the load enables
of 267 solver request registers too late (-80.8 ps). Commit d881d66 makes
those registers load whenever they are free. It passes the bench,
coverage and mutants, and takes the clock tree stage to -29.9 ps and
global routing to -36.0 ps (TNS -1,056 ps, hold met). It was reverted
until the full pass of d093e1a was signed off or closed, and went in
again with commit 247684f; runs route-2 and route-3 carry it. With it the
floorplan stage of route-3 read 53.98% of a core of 217.728 x 207.630 um
(45,207 um2), die 222.048 x 211.950 um (47,063 um2).

The second change is commit 989e1f7: route-3's tree repair, global
routing and sign-off showed ``sol_rsp_ready`` reaching the clock gate
enables of the solver's response entries too late (-12.8 ps at SS in
sign-off, four gates). The entries now form a ring and load only when
written. It passes the bench, coverage and mutants with the same figures
and survivors. Run route-4 lays it out.

The third change is commit ad6746a, from route-3's power runs
(``route-4.rst``): the solver's request fields load only while a request
is offered, and each tracker counter's clear sits inside its load
enable, so that synthesis gives the counter a clock gate. It passes the
bench, coverage and mutants; a fourth survivor appears, a counter bit
that a block expecting four tokens never sets (``route-4.rst``).

The fourth change is commit 3df7eee, from route-4's ECO and sign-off
(-17.3 ps at SS from ``sol_req_valid`` into ``sol_req_ready``, whose
cells were already of the fastest flavour): the read-credit comparison
behind ``ready_q`` is worked out from ``owed_q`` for each value of the
late port terms and selected by them. A Yosys equivalence proof of the
old and new solver module passes (and fails on a changed credit term),
and the bench, coverage and mutants pass with the same survivors. Run
route-5 laid it out as far as global routing, where the path was no
shorter: synthesis rebuilt the comparison (``route-5.rst``). The change
stays, equivalent and without effect, until a structural fix replaces it.

The fifth change, commit cb257c4, is that structural fix. Route-6's
sign-off and the global routes of the flow after it still put the path
from ``sol_req_valid`` into ``ready_q`` among the worst (-29.6 ps at
global routing on the placement of commit f81bc3f, in the flow's order
of reading, and -8.9 ps in trial T2). The next values of ``ready_q``,
``owed_q`` and ``skid_valid_q`` are now worked out from registers alone
for each case of the late ports, and kit cells (``AO22x2``, ``AO332x2``,
``AO322x2``) make the final selection, as ``hfe_clock_gate`` does with its
ICG, so that synthesis keeps the structure: ``sol_req_valid`` reaches
those D pins through two cells, not up to nine, and arrives 205 ps
earlier in the synthesized netlist at SS with ideal clocks. A Yosys
equivalence proof against the module before it passes for every signal
pair from any common state, and fails on a spoiled copy
(``make solver-equiv``); the bench passes with coverage of 761 of 761
lines and 448 of 448 branches, and the mutants with the same figures and
survivors. No layout has been run with it yet. It replaces the credit
rewrite of 3df7eee, whose logic it contains.

The sixth and seventh changes, the solver capture gate with the head
valid selection (c450b78) and the reset on the retirement token's block
index (9b031bf), are described in ``route-8.rst`` and ``route-10.rst``.

The eighth change, commit bb32b80, repairs three defects of release 1.3.
STATUS.INGRESS_BUSY, which also refuses FOLD and UNFOLD, was the ingress
unit's clock request masked by the phase. It fell while the stopped
fold's last sums were still in the accumulator, so a FOLD accepted then
counted them in the new fold, and the clock-gate terms of the ingress and
unfold requests set INGRESS_BUSY and UNFOLD_BUSY for a cycle at the
engine's own phase changes, where a command was refused. Both flags now
come from the flits that ``net_in`` accepted and the tracker has not
counted, and from the unfold run (specification section 3). In the APB
register file the raw core reset reached the input of ``pready_q`` and
the load enable of ``prdata_q`` through separate cones, so a reset just
before the edge that ends a read could end it normally with the previous
read's data. Only the request and ready registers read it now. The
STOP-and-refold test (in ``test=errors``), the STATUS-edge test (in
``test=apb``) and ``make race-check``, a simulation of the register file
in which the reset reaches each register at its own time, fail on release
1.3's RTL and pass on this one. The bench passes with coverage of 759 of
759 lines and 447 of 447 branches, and the mutants with 27 of 30 and 19
of 20 caught and the same survivors. Run route-14 lays it out.
