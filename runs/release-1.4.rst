.. ===================================================================
.. release-1.4.rst    Release 1.4 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.4
==========================

Release 1.4 is commit 06e17bb. Its layout is run route-14
(``route-14.rst``): the flow of commit b5fda71, whose flow inputs equal
06e17bb's, in one ``make signoff SIGNOFF_THREADS=8`` from a new clone with
an empty build folder, stopped once the GDS was written, then 06e17bb's
own ``make signoff SIGNOFF_THREADS=8`` in a new clone on a copy of that
build folder. That make found every layout stage up to date, ran the
sign-off and the own checks, and ended with the sign-off passing and one
own check failing. The release bars, ``signoff run signoff/hfe.toml
--release``, ran in the same clone on the same database after it.

=================================  ==========================================================
Run                                Verdict
=================================  ==========================================================
``make signoff``, sign-off         SIGNOFF PASS, 27 checks passed
``signoff run --release``          SIGNOFF PASS, 28 checks passed
Own checks                         all pass but the SRAM clock lead (``u_grid.g0``, 44.2 ps
                                   at SS against 60 to 100 ps)
=================================  ==========================================================

The checks with nothing to judge are the lock comparison (no lock in the
checkout), frozen layers, antennas (the kit has no antenna rules), rebuilt
views, hardened levels and faults, and, in the sign-off run, the record,
which was written rather than compared. Under the release bars the record
was compared with the figures that the sign-off run had written
(``signoff.csv``, committed after the run), and its 25 items passed.

1. Figures
==========

The figures of the release are those of ``route-14.rst`` sections 2 and
3: setup +2.5 ps at SS (the solver request valid; the response outputs
+4.1 ps), hold +15.9, +12.6 and +2.8 ps at SS, TT and FF; slew 275.6 ps
worst at SS and 268.5 ps at FF; clock slew 47.6 ps at TT; port register
skew 26.7 ps at SS; register mean 385.5 ps at SS; IR drop VDD 2.221% and
VSS 2.062%; standard-cell power 29.59 mW at full load, 1.45 mW idle
(4.9%) and 10.94 mW at quarter rate (37.0%); SRAM clock lead 44.2 to
89.4 ps at SS.

2. Views
========

``make views`` built the views from the final database and the sign-off's
parasitics and power runs, and ``make views-check`` read each one back
after failing on a spoiled copy. The files and their sizes:

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               87,105,568
Timing model, SS            ``hfe_SS.lib``            960,386
Timing model, TT            ``hfe_TT.lib``            958,733
Timing model, FF            ``hfe_FF.lib``            957,847
Netlist                     ``hfe.v``                 7,286,674
Parasitics, SS              ``hfe_SS.spef``           105,728,884
Parasitics, TT              ``hfe_TT.spef``           105,728,884
Parasitics, FF              ``hfe_FF.spef``           105,728,884
Constraints                 ``hfe.sdc``               536,821
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,311
Power, quarter rate         ``power_quarter.json``    6,280
Power, full load            ``power_full.json``       6,287
==========================  ========================  ================

The integration notes (Lirone-HFE chip integration notes) and the pin map give
the figures of these views.

3. Open items
=============

``signoff/pending`` holds one row, the SRAM clock lead of ``u_grid.g0``.
The open points of the design are listed in ``route-14.rst`` section 6:
that lead, the register mean against the 300 ps of specification 12.3,
the port register skew of 26.7 ps against the 25 ps budget, and the hold
margin at FF.
