.. ===================================================================
.. ir-1.rst    Supply grid study on the route-1 layout
.. ===================================================================

==============================
ir-1: supply grid study
==============================

Route-1's sign-off run read a static drop of 6.11% on VDD and 5.14% on
VSS against the limit of 2.4%. The study below reran the sign-off
command's own IR script (``build/signoff/hfe/ir/VDD.tcl`` of that run,
same instance powers, same layer resistances) on the route-1 final
database with one change at a time. Only VDD was run. The figures are
estimates, since the SRAM power rests on their abstract models.

1. Where the drop sits
======================

The drop map of route-1 is high over the whole central band of the
block (30 to 43 mV in 20 um bins between y = 80 and 160 um), and worst at
(37.8, 161.2) um, beside the west SRAM column. Each bump was given to the
analysis as one point on each M9 strap under its pad. Giving instead a
point every strap width along each strap under the 16 um pad (the pad
joins the strap over its whole height) lowered the drop to 4.99%. With
that feed model, each group of layers in turn was given a near-zero
resistance:

=====================================  ==============  ===============
Layers at near-zero resistance         Drop (%)        Drop removed
=====================================  ==============  ===============
none                                   4.99            0 mV
M8, M9 and their vias                  4.10            6.3 mV
M7 and V7                              4.25            5.2 mV
M5, M6 and V5, V6                      3.97            7.2 mV
M3, M4 and V3, V4                      2.47            17.7 mV
M1, M2 and V1, V2                      3.46            10.8 mV
all vias                               3.22            12.5 mV
=====================================  ==============  ===============

Widening the M8 and M9 straps (2.0 and 3.0 um) gained only 0.26 points.
The drop sits in the lower straps, at 10.8 um on M3 and M4, and in the
rails between them.

2. Denser lower straps
======================

The grid was then rebuilt by ``flow/pdn.tcl`` with other pitches on the
same database (signal wires kept, supply wires replaced) and analysed
again:

===========  ===========  ===========  ===========  ===========  ========
M3 pitch     M4 pitch     M5 pitch     M6 pitch     M7 pitch     Drop (%)
===========  ===========  ===========  ===========  ===========  ========
10.8         10.8         5.4          10.8         10.8         4.99
5.4          10.8         5.4          10.8         10.8         3.20
5.4          5.4          5.4          10.8         10.8         2.51
5.4          5.4          5.4          10.8         5.4          2.31
5.4          5.4          5.4          5.4          10.8         2.29
5.4          5.4          5.4          5.4          5.4          2.12
5.4          5.4          2.7          5.4          10.8         2.19
===========  ===========  ===========  ===========  ===========  ========

The grid of the last row is taken (commit 35ec566): M3, M4 and M6 at
5.4 um and M5 at 2.7 um, with M7 kept at 10.8 um since it is the top
signal layer. It leaves 0.21 points of margin on this layout. The M6
straps at 5.4 um take about 12 of each 84 tracks, so each half of the
west column keeps well over the 259 free tracks that its pins need. The
new grid's drop on its own layout comes from the next full run.

3. SRAM power in the analysis
=============================

The sign-off command adds the SRAM power of the limits (2.0 mW for each
``fakeram_256x128``, 2.5 mW for each ``fakeram7_64x256``) to the power
that the SRAMs' own Liberty gives them (about 3.0 mW each at full load).
Route-1's analysis therefore carried 57.5 mW of SRAM power where the
requirements count 26 mW. The check is stricter than the requirement by
that much, and the grid above is sized for the stricter figure.
