.. ===================================================================
.. release-1.5.rst    Release 1.5 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.5
==========================

Release 1.5 is commit df111e8. Its layout is run route-15
(``route-15.rst``): route-14's databases up to the routed block, then
the ECO and the final stage with the SRAM lead rules of specification
12.3. The ECO ran first at commit 0eca2e4 and then at f4b99d1, with the
fixes of its review, and both wrote the same DEF, netlist and extraction
(``route-15.rst`` section 6); the build folder of the second is the one
used here. Commit df111e8's flow inputs equal f4b99d1's. The release's
own ``make signoff SIGNOFF_THREADS=8``, in a new clone on a copy of that
build folder, found every layout stage up to date, ran the sign-off and
the own checks (22:56 to 23:38), and ended with the sign-off and every
own check passing. The release bars, ``signoff run signoff/hfe.toml
--release -j 6``, ran in another clone on another copy of the same build
at the same time (22:56 to 23:16).

=================================  ==========================================================
Run                                Verdict
=================================  ==========================================================
``make signoff``, sign-off         SIGNOFF PASS, 27 checks passed
``signoff run --release``          SIGNOFF PASS, 28 checks passed
Own checks                         all pass
=================================  ==========================================================

The checks with nothing to judge are the lock comparison (no lock in the
checkout), frozen layers, antennas (the kit has no antenna rules), rebuilt
views, hardened levels and faults, and, in the sign-off run, the record,
which was written rather than compared. Under the release bars the record
was compared with the figures of route-15's sign-off (``signoff.csv``),
and its 25 items passed.

1. Figures
==========

The figures of the release are those of ``route-15.rst`` sections 1
and 3: setup +1.2 ps at SS (the solver response outputs; the request
data +1.7 ps), hold +15.1, +11.2 and +3.1 ps at SS, TT and FF; slew
281.1 ps worst at SS and 248.8 ps at FF; clock slew 47.1 ps at TT; port
register skew 26.6 ps at SS; register mean 386.1 ps at SS; IR drop VDD
2.217% and VSS 2.063%; standard-cell power 29.59 mW at full load,
1.45 mW idle (4.9%) and 10.94 mW at quarter rate (37.0%); SRAM clock lead
69.9 to 90.1 ps at SS, ``u_grid.g0`` 71.5 ps.

2. Views
========

``make views`` built the views from the final database and the sign-off's
parasitics and power runs, and ``make views-check`` read each one back
after failing on a spoiled copy. The files and their sizes:

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               87,057,940
Timing model, SS            ``hfe_SS.lib``            960,386
Timing model, TT            ``hfe_TT.lib``            958,728
Timing model, FF            ``hfe_FF.lib``            957,847
Netlist                     ``hfe.v``                 7,285,766
Parasitics, SS              ``hfe_SS.spef``           105,597,699
Parasitics, TT              ``hfe_TT.spef``           105,597,699
Parasitics, FF              ``hfe_FF.spef``           105,597,699
Constraints                 ``hfe.sdc``               536,821
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,315
Power, quarter rate         ``power_quarter.json``    6,279
Power, full load            ``power_full.json``       6,279
==========================  ========================  ================

The integration notes (Lirone-HFE chip integration notes) and the pin map give
the figures of these views. They were taken from the views of route-15's
sign-off at 89cfb4b, whose timing models, abstract, netlist and
constraints equal these byte for byte, and whose parasitics differ only in
their date line.

3. Open items
=============

``signoff/pending`` is empty. The open points of the design are listed
in ``route-15.rst`` section 6: the ECO's estimate of a moved tap and its
other open review findings, the register mean against the 300 ps of
specification 12.3, the port register skew of 26.6 ps against the 25 ps
budget, and the hold margin at FF.
