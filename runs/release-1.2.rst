.. ===================================================================
.. release-1.2.rst    Release 1.2 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.2
==========================

Release 1.2 is commit cf7807e. Its layout is run route-12
(``route-12.rst``), the whole flow of that commit in one ``make signoff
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

The figures of the release are those of ``route-12.rst`` sections 2 to
4: setup +1.8 ps at SS (an input and an output of the solver port), hold
+5.2, +7.2 and +4.4 ps at SS, TT and FF; slew 278.7 ps worst at SS and
273.7 ps at FF; clock slew 44.6 ps at TT; port register skew 29.0 ps at
SS; register mean 389.0 ps at SS; IR drop VDD 2.145% and VSS 2.129%;
standard-cell power 30.43 mW at full load, 1.54 mW idle (5.1%) and
11.24 mW at quarter rate (36.9%); SRAM clock lead 69.9 to 88.8 ps at SS;
3,606 hold cells.

2. Views
========

``make views`` built the views from the final database and the sign-off's
parasitics and power runs, and ``make views-check`` read each one back
after failing on a spoiled copy. The files and their sizes:

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               88,269,290
Timing model, SS            ``hfe_SS.lib``            960,240
Timing model, TT            ``hfe_TT.lib``            958,510
Timing model, FF            ``hfe_FF.lib``            957,583
Netlist                     ``hfe.v``                 7,462,675
Parasitics, SS              ``hfe_SS.spef``           107,088,792
Parasitics, TT              ``hfe_TT.spef``           107,088,792
Parasitics, FF              ``hfe_FF.spef``           107,088,792
Constraints                 ``hfe.sdc``               535,351
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,313
Power, quarter rate         ``power_quarter.json``    6,280
Power, full load            ``power_full.json``       6,286
==========================  ========================  ================

3. Open items
=============

``signoff/pending`` holds no row. The open points of the design are
listed in ``route-12.rst`` section 6: the register mean against the
300 ps of specification 12.3, the hold cells that serve no missing path,
the thin setup margin at the solver port, and the port register skew of
29.0 ps against the 25 ps budget.
