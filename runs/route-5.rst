.. ===================================================================
.. route-5.rst    Fifth pass: read-credit path, scan enable slew
.. ===================================================================

=======================================================
route-5: read-credit path and scan enable slew, stopped
=======================================================

Run route-5 started from synthesis of RTL 3df7eee with the flow of that
commit: route-4's flow with the scan enable nets repaired at global
routing (case analysis lifted) and the ECO making threshold swaps only.
It was stopped after global routing, which it reached with setup worse
than route-4's.

=======================  ==========  ==========  ==========  ===========
Stage                    WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
=======================  ==========  ==========  ==========  ===========
Placement (3_3)          -1.4        -1.7        +16.3       25,794
Tree repair (4_3)        -26.1       -85.5       +11.2       27,156
Global routing (5_1)     -38.5       -775.5      +2.1        27,162
=======================  ==========  ==========  ==========  ===========

The scan enable repair worked: global routing's report lists no pin over
its slew limit (route-4: 64, 62 of them scan enable inputs), for 8
buffers on 6 nets.

The RTL change did not shorten the path it was made for. The worst path
at global routing still runs from ``sol_req_valid`` into
``u_solver.sol_req_ready`` through nine cells, an XNOR2 among them:
synthesis, which sees no input arrival times, rebuilt the credit
comparison around the late select. At global routing its capture register's early clock arrives 91.0 ps
before the budget reference register's late clock (479.2 against
570.2 ps), and the solver's head fields, whose load multiplexers take
``sol_req_valid``, now miss too (-26.8 ps). The tree repair's clock
report puts the earliest port register 87.9 ps before the clk mean (late
arrivals, SS); route-4's report read 98.2 ps for the same measure, so
that figure does not set the two runs apart. Sign-off measures port
registers from their own mean instead. Why route-5 loses 23 ps more than
route-4 on this path at global routing is not established.

The SRAM clock pins lead their input registers by 65.3 to 104.1 ps at
SS (route-4: 39.9 to 105.6) and 12.3 to 49.9 ps at FF.

What was run: ``make route`` in a separate build folder, stopped once
global routing had saved its database.
