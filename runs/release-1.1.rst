.. ===================================================================
.. release-1.1.rst    Release 1.1 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.1
==========================

Release 1.1 is commit 11a66c1. Its layout is run route-11
(``route-11.rst``), the whole flow of commit d9e68da in one ``make
signoff`` from a new clone with an empty build folder. Commit 11a66c1
differs from d9e68da only in ``signoff/pending``, from which it removes
the two rows for slew at FF: route-11 meets slew at every corner, so those
rows had nothing failing under them and failed route-11's sign-off on
their own.

The release run is ``make signoff SIGNOFF_THREADS=8`` in a new clone of
11a66c1, whose build folder held a copy of route-11's flow folder. Every
flow stage was kept by its content stamp, since no input of any stage
changed, and the run made the sign-off, the three power runs, the own
checks and the views again from route-11's final database. The release
bars, ``signoff run signoff/hfe.toml --release``, ran on the same
database after it.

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
which was written rather than compared. Under the release bars the record was
compared with the figures that the sign-off run had written, and its 25
items passed.

1. Figures
==========

The figures of the release are those of ``route-11.rst`` sections 5 to
7, which the release run's sign-off, power runs and own checks gave
again: setup +1.4 ps at SS (an output; +3.8 ps inside), hold +12.5, +13.9
and +5.5 ps at SS, TT and FF; slew 281.1 ps worst at SS and 271.5 ps at
FF; clock slew 45.4 ps at TT; port register skew 23.6 ps at SS; register
mean 419.8 ps at SS; IR drop VDD 2.217% and VSS 2.124%; standard-cell
power 30.34 mW at full load, 1.85 mW idle (6.1%) and 11.35 mW at quarter
rate (37.4%); SRAM clock lead 67.4 to 91.2 ps at SS; 3,774 hold cells.

2. Views
========

``make views`` built the views from the final database and the release
run's parasitics and power runs, and ``make views-check`` read each one
back after failing on a spoiled copy. The files and their sizes:

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               88,227,114
Timing model, SS            ``hfe_SS.lib``            960,296
Timing model, TT            ``hfe_TT.lib``            958,585
Timing model, FF            ``hfe_FF.lib``            957,653
Netlist                     ``hfe.v``                 7,449,966
Parasitics, SS              ``hfe_SS.spef``           107,089,601
Parasitics, TT              ``hfe_TT.spef``           107,089,601
Parasitics, FF              ``hfe_FF.spef``           107,089,601
Constraints                 ``hfe.sdc``               515,401
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,308
Power, quarter rate         ``power_quarter.json``    6,279
Power, full load            ``power_full.json``       6,284
==========================  ========================  ================

3. Open items
=============

``signoff/pending`` holds no row. Not met, and not judged by a check:

* The clock tree is the tree builder's, with a register mean of 419.8 ps
  at SS; the short tree of section 12.3 of the specification is not
  built.
* Of the hold cells, the port inputs (889), register pairs (1,196) and
  register-to-SRAM paths (1,143) are not fixed at their causes.
* Setup at SS passes by 1.4 ps.

CI ran ``.ci/run`` on commit d9e68da and on the commit that adds this
record, each in a new clone with an empty home folder, and passed.
