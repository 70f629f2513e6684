.. ===================================================================
.. full-1.rst    First run from synthesis towards the GDS
.. ===================================================================

==============================
full-1: first through-run
==============================

``make gds`` of commit aa741bb ran from synthesis with 4 threads. It
stopped twice before routing, and both faults were in the project's own
scripts.

The first start synthesized without any register clock gate. The wrapper
of ``dfflibmap`` passed clockgate a selection that left out the capture
registers, and clockgate skips every module that is not selected whole::

    7. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
    grep -c ICGx1 1_2_yosys.v    ->    5

The capture registers' enables are now turned into multiplexers first
(``dffunmap -ce-only``), and clockgate runs on the whole design: 95 gates.

The second start reached global routing. The clock tree stages gave the
figures below, then the stage stopped on its own overflow check, which
looked for the router's congestion table in captured output that held
none. The stage now relies on the router itself, which stops on overflow
when ``-allow_congestion`` is not given.

==================================  ==============
Figure (slow corner, estimated)     After 4_3
==================================  ==============
Setup WNS (ps)                      -56.8
Setup TNS (ps)                      -75.7
Hold WNS (ps)                       -153.4
Hold buffers                        293
Register arrival spread (ps)        415
Reset synchronizer lead (ps)        334
Area (um2, utilization)             27,410 (60%)
==================================  ==============

The synchronizer's tap had been chosen from an estimate and led the
register mean by 334 ps instead of 250. Hold repair then stopped with
RSZ-0064 on the short reset paths (``u_sync_core.u_stage2`` to
``u_grid.ram_ce[3]``, -153 ps at SS). The tap is now measured, at a
lead of 150 ps.
