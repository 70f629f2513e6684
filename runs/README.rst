.. ===================================================================
.. README.rst    Runs of the halo fold and unfold engine
.. ===================================================================

==============================
Lirone-HFE runs
==============================

1. Table of runs
================

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty. Before the clock tree the
clocks are ideal, so hold is not yet meaningful and is given as read.
Area is the placed area of standard cells, taps and macros.

============  ==========  ===============  ========  ========  ========  ==========  =====  ============
Run           RTL commit  Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow    DRC    Area (um2)
============  ==========  ===============  ========  ========  ========  ==========  =====  ============
bench-1       a5dbd93     RTL bench        n/a       n/a       n/a       n/a         n/a    n/a
place-1       a5dbd93     placement        0.0       0.0       +13.9     not routed  n/a    25,642
bench-2       8dd44c7     RTL bench        n/a       n/a       n/a       n/a         n/a    n/a
place-2       d621d30     placement        +1.0      0.0       +13.7     not routed  n/a    25,698
============  ==========  ===============  ========  ========  ========  ==========  =====  ============

The records of these runs are ``bench-1.rst``, ``place-1.rst`` and
``place-2.rst``. Run
bench-2 is the mutant run of CI on the stronger bench of commit 8dd44c7:
design, bench and mutants pass, and the survivors are 16, 25 and 95 only,
which ``bench-1.rst`` explains. The
layout picture ``hfe_place.png`` is of run place-1, drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.
