.. ===================================================================
.. bench-3.rst    Bench checks for two faults that every test passed
.. ===================================================================

=======================================================
bench-3: STATUS.UNFOLD_BUSY and the other tracker sizes
=======================================================

1. Run
======

``make bench gate-check tracker-sizes`` ran on commit d7ad59d (the RTL of
bb32b80) with signoff 1.6d and Verilator 5.046: the model self-test and
case check, ``signoff run --only lock,design,bench,coverage,mutants``, the
root clock gate bench and the new bench at tracker sizes 64 and 256
(``tb/tracker_sizes.sh``), each of the last two first on its spoiled
copies. Then ``make synth`` and ``signoff run signoff/hfe.toml --only
gatesim`` ran the new bench on the synthesized netlist. No other layout
stage ran.

2. Results
==========

=====================================  =============================================
Check                                  Result
=====================================  =============================================
lock, design, bench, coverage          pass (bench 16 of 16 items, 17 s)
mutants                                pass: 27 of 30 caught, 19 of 20 in control
                                       logic; survivors 15, 25, 26 and 95, the four
                                       that ``formal/mutant_survivors.rst`` answers
gate check, spoiled copies             each of the three fails as it must
gate check, RTL                        12 of 12 runs pass
tracker sizes, spoiled copies          both fail (section 3)
tracker sizes, RTL                     12 of 12 runs pass at 64 entries and 12 of
                                       12 at 256
gatesim, synthesized netlist           12 of 12 runs pass from three random starts
                                       and from all ones
gatesim, final netlist                 not run: no routed database on this
                                       machine, and the check ends in error on
                                       the missing file
=====================================  =============================================

The bench's figures at 128 entries are those of the runs before it:
966.67 and 1,000 flits per 1,000 cycles for the random and banked folds,
1,000 for the unfold, and a complete latency of 11 cycles (at most 13).
At 64 and at 256 entries the runs print the same four figures.

3. Two faults
=============

Each fault below is a one-line change of the RTL that passed every test
before this run. The RTL is not changed for them.

===========================================  =============================================
Fault                                        What now fails
===========================================  =============================================
``rtl/hfe_unfold.sv`` line 89,               ``test=unfold`` of the sign-off bench, 1 of
``assign running = armed && run;`` for       the 12 runs, on a copy of the RTL built by
``armed || run``                             hand with the same Verilator options and
                                             cell models as the sign-off bench; the other
                                             11 runs pass, and on the RTL all 12 pass
``rtl/hfe_accum_map.sv`` line 48 at          ``make tracker-sizes`` (its spoiled copy
``TRACKER_ENTRIES`` = 256,                   ``x0_at_256``): 11 of the 12 runs fail
``assign block = {x[4:0], y[3:1], zw[1]};``
for ``{x[4:1], ...}``
===========================================  =============================================

``armed`` and ``run`` are never high together, so with the first fault
STATUS.UNFOLD_BUSY never sets, and FOLD is taken while a stopped unfold
still sends its packet in progress. No run read STATUS or wrote FOLD in
that window. ``test=unfold`` now holds ``net_out_ready`` low in the
middle of a packet across the STOP, and its first failures on the fault
are these::

    BENCH FAIL at 10305.141 ns: UNFOLD_BUSY while the packet in progress at
    a STOP waits for net_out_ready: register 008 reads 00008000, expected
    00000008 (mask 0000000f)
    BENCH FAIL at 10365.141 ns: write of 00000001 to register 004:
    apb_pslverr 0, expected 1

The second fault drops ``x[4]`` from the block index, so blocks in the
upper half of x count the flits of the lower half. The sign-off bench
builds only the default size of 128 and may not override a parameter, so
no test built the engine at 256. ``make tracker-sizes`` builds the same
bench at 64 and 256 entries against a copy of the RTL whose top takes
that size as its default. On the fault its first failure is::

    BENCH FAIL at 4042.414 ns: block 69 reported after 0 of its 2 flits

Its other spoiled copy, ``y1_at_64`` (``{x[4:2], y[2:1], zw[1]}`` at 64),
fails 10 of 12 runs.

4. What these runs do not cover
===============================

- The first fault was applied by hand, once; no script repeats that
  demonstration. The sign-off mutant check draws its own mutants and did
  not draw this one.
- The bench at 64 and 256 entries runs the RTL only, at seed 1. The
  coverage and mutant checks, the gate-level runs and the layout are at
  128 entries alone.
- The new ``test=unfold`` has not run on a final netlist. Release 1.5's
  gate-level runs were made with the bench before it; the next sign-off
  of a layout runs the new one.
- At 64 and 256 entries the count of blocks complete after a fold that
  leaves some incomplete (``test=errors``) is the bench's own count of
  blocks whose expected flits have all been added, not the model's,
  which gives that figure at 128 entries only. The expected counts per
  block come from the model at every size.
