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
Each was then applied by hand to a copy of the RTL and run against a
stronger bench. The outcome is listed below.

========  ==========================================  ===================================
Mutant    Place and change                            Outcome
========  ==========================================  ===================================
101       egress end of packet without valid and      caught: ``test=unfold`` holds the
          ready                                       last flit and checks the phase
102       egress look-ahead stuck at 0                caught: 1,920 flits must take 1,920
                                                      cycles in every unfold
111       STATUS block count, one bit inverted        caught: ``test=latency`` compares
                                                      STATUS with the reports
16        ingress gate enable, reset term inverted    not visible at the ports: the gate
                                                      is then open outside reset, and in
                                                      reset the ingress still gets at
                                                      least one edge
25        tracker phase compare, one bit stuck        not visible at the ports: only the
                                                      tracker's gate gets extra edges, and
                                                      the one state it would miss lasts a
                                                      single cycle after SOLVE
95        bank 5 write counter, retire inverted       not visible at the ports: the
                                                      counter is only tested for zero and
                                                      never exceeds 8 of its 16 values
========  ==========================================  ===================================

The three that stay are a weakness of the bench that no port-level test
reaches. They are listed here and in the README, and the next mutant run
(a new draw) records whether the new checks hold.
