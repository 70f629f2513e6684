.. ===================================================================
.. release-1.0.rst    Release 1.0 of the halo fold and unfold engine
.. ===================================================================

==========================
Release 1.0
==========================

Release 1.0 is commit 71814f3. Its layout is run route-9
(``route-9.rst``), the whole flow of commit c450b78 from a new clone with
an empty build folder. Commit 71814f3 differs from c450b78 only in its
documents and in ``signoff/pending``, from which it removes the row for
setup at SS: route-9 meets setup, so that row had nothing failing under
it and failed route-9's sign-off on its own.

The release run is ``make signoff SIGNOFF_THREADS=8`` in a new clone of
71814f3, whose build folder held a copy of route-9's flow folder. Every
flow stage was kept by its content stamp, since no input of any stage
changed, and the run made the sign-off, the three power runs, the own
checks and the views again from route-9's final database. The release
bars, ``signoff run signoff/hfe.toml --release``, ran on the same
database after the sign-off.

=================================  ==========================================================
Run                                Verdict
=================================  ==========================================================
``make signoff``, sign-off         SIGNOFF PASS, 27 checks passed
``signoff run --release``          SIGNOFF PASS, 28 checks passed
Own checks                         all pass but the reset simulation and the SRAM clock lead
=================================  ==========================================================

The checks with nothing to judge are the lock comparison (no lock in the
checkout), frozen layers, antennas (the kit has no antenna rules), rebuilt
views, hardened levels and faults, and, in the sign-off run, the record,
which was written rather than compared. Under the release bars the record
was compared with the figures that the sign-off run had written, and its
25 items passed.

1. Figures
==========

The figures of the release are those of ``route-9.rst`` sections 2 and 3,
which the release run's sign-off and power runs gave again to the last
digit: setup +3.0 ps at SS (an output), +95.7 ps at TT and +142.5 ps at
FF; hold +26.0, +13.5 and +5.5 ps; clock slew 49.1 ps at TT; port register
skew 25.7 ps at SS; IR drop VDD 2.244% and VSS 2.052%; standard-cell power
30.00 mW at full load, 1.85 mW idle (6.2%) and 11.27 mW at quarter rate
(37.6%).

2. Views
========

``make views`` built the views from the final database and the release
run's parasitics and power runs, and ``make views-check`` read each one
back after failing on a spoiled copy. The files and their sizes are
listed below.

==========================  ========================  ================
View                        File                      Size (bytes)
==========================  ========================  ================
Abstract                    ``hfe.lef``               190,336
Layout                      ``hfe.gds``               87,896,518
Timing model, SS            ``hfe_SS.lib``            960,395
Timing model, TT            ``hfe_TT.lib``            958,701
Timing model, FF            ``hfe_FF.lib``            957,831
Netlist                     ``hfe.v``                 7,524,206
Parasitics, SS              ``hfe_SS.spef``           106,767,549
Parasitics, TT              ``hfe_TT.spef``           106,767,549
Parasitics, FF              ``hfe_FF.spef``           106,767,549
Constraints                 ``hfe.sdc``               515,233
Power summary               ``power.txt``             1,257
Power, idle                 ``power_idle.json``       6,312
Power, quarter rate         ``power_quarter.json``    6,277
Power, full load            ``power_full.json``       6,286
==========================  ========================  ================

3. Open items
=============

Two of the project's own checks fail and stand in ``signoff/pending``:

* Reset simulation: ``blk_done_valid`` reads unknown after the core reset
  in the four-state simulation of the final netlist. The unknown starts at
  ``u_accum.u_retire.tok_block``, seven load-enabled bits with no reset,
  and passes through the enable of a tracker clock gate. With those bits
  forced to 0 the output is known on every edge after reset. A reset on
  ``tok_block`` is the fix.
* SRAM clock lead at SS: 51.7 to 107.2 ps against 60 to 100 ps, with
  ``u_grid.g0`` under and ``u_grid.g2`` and ``u_unfold.st0`` over the
  range. Sign-off's setup and hold at every macro pin pass at all three
  corners.

The clock tree is the tree builder's, with a register mean of 437.5 ps
at SS; the short tree of section 12.3 of the specification is not built.

CI ran ``.ci/run`` on commit 71814f3 in a new clone with an empty home
folder and passed.
