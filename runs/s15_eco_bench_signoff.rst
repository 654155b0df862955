.. ===========================================================================
.. s15_eco_bench_signoff.rst
.. Whole sign-off of release 1.2 with the later bench patch
.. ===========================================================================

========================================
S15 ECO Sign-off with the Later Bench
========================================

1 Run
=====

The bench patch of commit ded8e26 checks the clock edge of each drop event
against release 1.1 in both ``lite_clk`` phases, clears around the events
and drops just before ``rst_n``. Its lock, design, bench, mutants and
coverage had passed on the patched copy (S14), but no whole sign-off had run
its longer drop run at gate level. S15 is ``make eco-signoff`` on commit
7a2d8a3, whose RTL, layout scripts and ECO are those of release 1.2, in a
clean clone with a copy of the build folders of R13 and E1. The ECO layout
was not rebuilt, and the patched copy and its synthesis were made again from
the committed patches.

2 Result
========

The run gave ``SIGNOFF PASS zaniah_eco: 30 passed`` in 27 minutes, with
antenna, rebuilt, levels and faults not applicable, and every own check of
the ECO passed after it. The figures equal those of S11, and the record
check passed on all 19 figures. The following lines are from the run.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  gatesim      16 of 16 items passed, 1057 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaniah_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS compare-chains: clocks and polarities as in the start, full load 706 cycles
   PASS eco-paths: 17 cells, func mode, SS

The same two mutants survive as in S11. Setup is +14.3 ps at SS, hold +2.9 ps
at FF, the workload takes 40.38 mW and the drop 2.27%.

3 Failed or unchecked
=====================

Nothing failed. The run read the build folders that release 1.2 had left,
so it is not a clean rebuild; the clean ``make signoff`` of release 1.3
(S17) repeats this configuration from an empty build folder.
