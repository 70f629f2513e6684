.. ===================================================================
.. bench-1.rst    First bench, coverage and mutant run on the RTL
.. ===================================================================

==============================
bench-1: bench on the full RTL
==============================

1. Run
======

The sign-off command ran the lock, design and bench checks on the RTL of
commit a5dbd93, and then design, bench, coverage and mutants on the same RTL
with the unfold header fix of the next commit. The figures below are the
bench's own, as the command printed them.

2. Results
==========

The figures of the run are listed below against their goals.

=====================================  ========  =========
Figure                                 Measured  Goal
=====================================  ========  =========
bench_fold_random_flits_per_kcycle     966.67    >= 500
bench_fold_banked_flits_per_kcycle     1000      >= 1000
bench_unfold_flits_per_kcycle          1000      >= 1000
bench_complete_latency_cycles          11        <= 13
=====================================  ========  =========

The command's lines were these::

    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 392 s

3. Failure on the way
=====================

The first mutant run stopped before drawing any mutant, because the bench
failed on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 98 s
        error run: with no mutant on, run test=unfold of hfe_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL at 3485.197 ns:
        egress flit 33 (packet 1, flit 0) is ...226500, expected ...226503

The header of every odd-numbered unfold packet lost its direction code. The
unfold walk wrote the stored header fields with an indexed part-select
(``header_fields[8*next_packet[0] +: 8]``), which Yosys elaborated
differently from Verilator. The fix writes each half with its own plain
select. The bench then passed in both readings.

4. Survivors
============

Six mutants survived within the bars (26 of 30 and 14 of 20 are needed).
They are listed by the command as survivors 16, 25, 95, 101, 102 and 111, in
the clock gate enable, the tracker's phase compare, a write-buffer counter
of bank 5, the end-of-packet detect and look-ahead of the egress, and the
STATUS block count. Each gets a bench check, and the next run records
whether it is caught.
