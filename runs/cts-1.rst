.. ===================================================================
.. cts-1.rst    First clock tree and its repair
.. ===================================================================

==============================
cts-1: first clock tree
==============================

The clock tree stages of commit aa741bb ran on the placed database of
place-2, with the synthesis of that run (capture registers still behind
clock gates), 4 threads. Timing is at the slow corner with parasitics
estimated from placement. Four attempts were made inside the run, each
from the saved database of the stage before.

1. Findings
===========

The first tree put the SRAM clock pins on the end of long taps, so that
they arrived up to 90 ps after the registers that drive their inputs. The
taps were placed beside the tap net's driver, and a tap up to 115 um away
was taken on its predicted arrival alone. The taps are now chosen by
measuring every candidate at both corners.

The unit clock gates lead their registers by the depth of the tree below
them (about 300 ps at SS). The core reset leaves its synchronizer through
about twenty levels of logic into those gates' enables and the pipeline
registers, and missed them by 281 ps::

    _81387_/ENA (ICGx1_ASAP7_75t_R)      1109.27 1390.61 -281.34 (VIOLATED)
    Startpoint: u_clocks.u_sync_core.u_stage2
    569.6  569.6   clock network delay (propagated)
    323.8 1232.8   clock network delay (propagated)

Clocking the synchronizer's second stage from the ungated branch's delay
chain, 250 ps ahead of the register mean, brought the setup TNS from
-203,912 ps to -7,359 ps before repair. The clock wire estimate was also
the platform's (51 ohm/um) in the stages after the tree, and is now M5's
in every stage from the tree on.

What was left are the gates whose enables come from ports: the net_in
and solver request capture registers (sol_req_valid, net_in_valid). The
specification's clock plan puts these registers on the ungated branch, so
synthesis now leaves them out of clock gating (791 flops).

Cloning every register gate into groups of 48 nearby registers was tried
and dropped: the enables gained (setup -34.9 ps against -106.4 ps), but
the spread of register arrivals grew from 217 to 367 ps and hold TNS to
-247,539 ps before repair.

2. Figures
==========

The table gives the figures at the end of the repair stage.

==================================  ==============  =============
Figure                              Before repair   After repair
==================================  ==============  =============
Setup WNS (ps)                      -226.3          -106.5
Setup TNS (ps)                      -88,443         -618
Hold WNS (ps)                       -163.0          -133.0
Hold buffers                        0               1,080
Register arrival spread (ps, SS)    217             334
Area (um2, utilization)             25,698 (57%)    27,448 (61%)
==================================  ==============  =============

The hold misses left are on chain paths (QN to SI) between registers of
different gated branches. The 334 ps spread includes the synchronizer,
which is early on purpose. The SRAM leads reached 46 to 108 ps at SS but
only 1 to 53 ps at FF, because the lead is made of cell delay, which
scales with the corner.
