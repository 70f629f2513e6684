.. ===================================================================
.. place-2.rst    Placement with the scan chains stitched
.. ===================================================================

==============================
place-2: stitched chains
==============================

The flow of commit d621d30 ran from synthesis through the chain stage to
detailed placement in a fresh clone under ``.ci/run``, with 4 threads.
The chains are stitched by location after global placement: eight ``clk``
chains of 1,519 and 1,520 flops and one ``pclk`` chain of 62. The stage's
report ends::

    check_setup: clean
    Design area 25698 um^2 57% utilization.
    tns max 0.00
    wns max 0.00
    worst slack max 1.00
    worst slack min 13.66

Setup at the slow corner is met with ideal clocks (worst slack +1.0 ps, on
the core reset fan-out into the accumulator's write buffers). The early
sign-off passed placement, sdc, constrained and exceptions, and every rule
of the floorplan check passed. Hold is not meaningful before the clock
tree, and the reset fan-out is the path to watch once it is built.
