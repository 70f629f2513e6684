.. ===================================================================
.. release-1.3.rst    Release 1.3 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.3
==========================

Release 1.3 is commit 140e435. Its layout is run route-13
(``route-13.rst``), the whole flow of that commit in one ``make signoff
SIGNOFF_THREADS=8`` from a new clone with an empty build folder, which
ended SIGNOFF PASS with every own check passing. The release bars,
``signoff run signoff/hfe.toml --release``, ran in the same clone on the
same database after it.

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
was compared with the figures that the sign-off run had written
(``signoff.csv``, committed after the run), and its 25 items passed.

1. Figures
==========

The figures of the release are those of ``route-13.rst`` sections 2 to
4: setup +0.1 ps at SS (a solver response output; the request input
+3.7 ps), hold +7.4, +8.7 and +4.5 ps at SS, TT and FF; slew 275.3 ps
worst at SS and 267.2 ps at FF; clock slew 45.3 ps at TT; port register
skew 31.0 ps at SS; register mean 379.7 ps at SS; IR drop VDD 2.146% and
VSS 2.107%; standard-cell power 30.13 mW at full load, 1.47 mW idle
(4.9%) and 11.11 mW at quarter rate (36.9%); SRAM clock lead 69.2 to
88.5 ps at SS; 1,743 hold cells.

2. Views
========

``make views`` built the views from the final database and the sign-off's
parasitics and power runs, and ``make views-check`` read each one back
after failing on a spoiled copy. The files and their sizes:

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               87,277,792
Timing model, SS            ``hfe_SS.lib``            960,279
Timing model, TT            ``hfe_TT.lib``            958,511
Timing model, FF            ``hfe_FF.lib``            957,553
Netlist                     ``hfe.v``                 7,313,577
Parasitics, SS              ``hfe_SS.spef``           105,511,671
Parasitics, TT              ``hfe_TT.spef``           105,511,671
Parasitics, FF              ``hfe_FF.spef``           105,511,671
Constraints                 ``hfe.sdc``               521,827
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,313
Power, quarter rate         ``power_quarter.json``    6,283
Power, full load            ``power_full.json``       6,282
==========================  ========================  ================

The integration notes (Lirone-HFE chip integration notes) and the pin map give
the figures of these views.

3. Open items
=============

``signoff/pending`` holds no row. The open points of the design are
listed in ``route-13.rst`` section 5: the register mean against the
300 ps of specification 12.3, the thin setup margin at the solver port,
the port register skew of 31.0 ps against the 25 ps budget, and the hold
margin at FF.
