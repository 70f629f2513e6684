.. ===================================================================
.. route-1.rst    First routed run
.. ===================================================================

==============================
route-1: first routing
==============================

``make gds`` of commit 133a2dd and the fixes that followed it (RTL
d093e1a) ran from synthesis with 4 threads a stage and 12 for detailed
routing. Synthesis gave 95 clock gates, the capture registers ungated.
A later ``make`` in the same build folder restarted the early stages
after an RTL edit, so the ECO, final and GDS stages were then run by the
flow's ``run`` target on the saved routed database and the synthesis of
this run.

1. Clock tree
=============

The tree was built as in cts-1. The synchronizer's tap was measured, but
no net within 30 um of it gave more than 52.8 ps of lead (aim 150 ps),
because the delay chain of the ungated branch lies elsewhere in this
placement. The clock report of the repaired tree reads::

    Corner slow
      clk            12169    449.8    558.3    636.3   186.5
      port registers  1344    504.8    577.7    635.7   worst 77.4 from the clk mean
    Corner fast
      clk            12169    261.8    322.2    394.7   132.9
      port registers  1344    303.4    340.3    394.6   worst 72.4 from the clk mean

The port registers lie up to 77 ps from the register mean, against 45 ps
(5% of the period) allowed. The SRAM leads are 24 to 101 ps at SS and -13
to 53 ps at FF. The four upper grid banks (g0 to g3) found no tap of
their unit's tree within 50 um and lead least.

2. Global routing
=================

Global routing passed without overflow on M2 to M7 (signals) and M4 to M7
(clocks), both before and after repair. Hold repair on the routed
parasitics had not moved 2,901 endpoints after 27 minutes and was
stopped. On placement parasitics it took under a minute (121 buffers).
The incremental router then crashed in the placer's orientation update
(signal 11), so the repaired block is now routed again in full.

=====================================  ==============
Figure (slow corner, global routes)    After 5_1
=====================================  ==============
Setup WNS (ps)                         -80.8
Setup TNS (ps)                         -6,065
Hold WNS (ps)                          -36.8
Overflow                               0
Area (um2, utilization)                27,823 (61%)
=====================================  ==============

Every setup miss starts at the solver request port. Its 500 ps budget
leaves 409 ps, in which sol_req_valid had to reach the load enables of
267 skid and head registers::

    Startpoint: sol_req_valid (input port clocked by clk)
    Endpoint: u_solver.skid_data_q[254]$_DFFE_PP_
                                 -80.8   slack (VIOLATED)

The registers now load whenever they are free (commit d881d66), and
sol_req_valid reaches only the valid bits. On that RTL the clock tree
stage ends at -29.9 ps (TNS -493 ps), on the data bits of the same port
(sol_req_data[248] to the head register), against -56.8 ps before.

3. Detailed routing
===================

Detailed routing took 69 minutes on 12 threads (peak 30.7 GB) and ended
with no violation after starting from 12,958 after the first pass::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 654388 um.
    Total number of vias = 710647.

The sign-off command's timing group, run on the routed database before
the ECO, extracted its own parasitics and gave::

    fail setup/func/SS: -0.082785 ns, sol_req_valid to u_solver.skid_data_q[254]$_DFFE_PP_/D;
         287 of 26692 endpoints miss, by 5.15 ns in all
    fail hold/func/FF: -0.025408 ns, u_tracker.g_block[38].count_q[5]$_SDFFE_PP0P_/QN to
         u_regs.seq[0]$_SDFFE_PN0P_/SI; 16 of 26658 endpoints miss, by 0.1839 ns in all
    fail slew/func/SS: 24 pins over; worst place9595/A 0.3326 ns (at most 0.32)

The flow's own figure before the ECO (setup -83.2 ps, hold -25.4 ps) is
within 1 ps of these.

4. ECO
======

The ECO stage failed in all three forms that were tried, each on the
routed database, before it changed anything::

    router's incremental mode       [ERROR RSZ-0074] Failed to build tree from global routes
                                    for pin 'hold30515/Y' and net 'net30515'
    placement parasitics only       Signal 11, grt::GlobalRouter::addDirtyNet from
                                    rsz::SwapPinsMove::swapPins
    global route first, placement   [ERROR RSZ-0074], as in the first form
    parasitics for the repair

The resizer reaches for global routes of the nets that it changes, and the
routed database gives it none that it can use. The ECO stays open; a form
that writes the repaired netlist into a fresh session of the routed DEF,
with the global router not loaded, is the next to try.

5. Final views and sign-off
===========================

With the ECO open, the final stage ran on the routed database itself
(``5_2_route.odb`` copied as the ECO's output), and the GDS merge
followed. The whole sign-off run and the project's own checks were made on
these views. ``hfe_final.png`` shows the placement of the final database.

The sign-off run ended SIGNOFF FAIL with 24 checks passed. Its misses::

    fail setup/func/SS: -0.082785 ns; 287 of 26692 endpoints miss
    fail hold/func/FF: -0.025408 ns; 16 of 26658 endpoints miss
    fail port_skew/func/SS/clk: 0.067463 ns (at most 0.04545), u_ingress.in_valid_q
    fail slew/func/TT: 118.59 ps (at most 60), u_solver.skid_data_q[6]$_DFFE_PP_/CLK
    fail drop/VDD: 6.1119 % (at most 2.4), 42.8 mV at hold11671 (37.827, 161.19)
    fail drop/VSS: 5.1399 % (at most 2.4), 36 mV at place10414 (37.827, 163.62)

DRC, LVS, routing, equivalence, the RTL comparison, gate simulation,
crossings, structure, power and the goals passed. The power check was also
run on the idle and quarter-rate windows of test=quarter, and
``scripts/power_ratios.py`` gave idle 12.0% (pass) and quarter-rate 44.3%
of full-load standard-cell power (miss, against 40%). The scan shift
simulation passed on all nine chains and the reset simulation passed, both
on the final netlist. runs/signoff.csv holds the recorded figures.

The IR drop was not analysed further in this run. The worst points lie in
the ingress strip beside the west SRAM column.
