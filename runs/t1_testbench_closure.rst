.. ===========================================================================
.. t1_testbench_closure.rst
.. Testbench closure on further mutant draws, release 1.7
.. ===========================================================================

==========================================
T1 to T3 Testbench Closure of Release 1.7
==========================================

1 Job
=====

Release 1.7 closes gaps of the testbench that further mutant draws found.
The RTL, the RTL patches of E1, F1 and F2, the constraints, the flow scripts
and every layout are those of release 1.6. The sign-off's mutant check draws
30 mutants over all modules and 20 more in control logic from each
expression's text, and ``--seed`` gives another draw. The following runs
belong to this job.

====== ===================================================================
Run    Content
====== ===================================================================
T1     draws with the benches of release 1.6 (commit a03fa50): seeds 2 to 6
       on the main RTL, seeds 2 and 3 on the patched copies of E1, F1 and
       F2, each ``signoff run CONFIG --only mutants --seed N`` in a folder
       of its own; the sign-off's own draws are those of S28
T2     the new benches run alone (``--only design,bench``) on every copy,
       the copies' model and case checks, and each re-based bench patch on
       the RTL before its fix
T3     the draws of T1 repeated with the new benches, whose code equals
       that of commit 44b0d4e
S29    ``make signoff`` of release 1.7 from a clean checkout with an empty
       build folder, with the own draw of every configuration
====== ===================================================================

2 Draws before and after
========================

The following table gives each draw's mutants: drawn, caught by a failing
or hanging run, replaced by the tool's proof of equivalence or set aside by
its rule for RAM pins and scan mode, and alive. A replaced mutant is
redrawn, so a draw can hold more than 30 or 20. The own draws are those of S28
before and S29 after.

==== ==== =================================== =================================== ================================ ================================
Copy Seed All, before                         All, after                          Control, before                  Control, after
==== ==== =================================== =================================== ================================ ================================
main own  31: 29 caught, 1 proved, 1 alive    31: 29 caught, 1 proved, 1 alive    20: 19 caught, 1 alive           20: 19 caught, 1 alive
main 2    31: 25 caught, 1 proved, 5 alive    31: 26 caught, 1 proved, 4 alive    21: 18 caught, 1 proved, 2 alive 21: 18 caught, 1 proved, 2 alive
main 3    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    20: 16 caught, 4 alive           20: 16 caught, 4 alive
main 4    33: 26 caught, 3 proved, 4 alive    33: 28 caught, 3 proved, 2 alive    20: 17 caught, 3 alive           20: 19 caught, 1 alive
main 5    32: 28 caught, 2 set aside, 2 alive 32: 29 caught, 2 set aside, 1 alive 20: 20 caught                    20: 20 caught
main 6    30: 26 caught, 4 alive              30: 28 caught, 2 alive              20: 17 caught, 3 alive           20: 17 caught, 3 alive
E1   own  31: 29 caught, 1 proved, 1 alive    31: 29 caught, 1 proved, 1 alive    20: 19 caught, 1 alive           20: 19 caught, 1 alive
E1   2    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    21: 18 caught, 1 proved, 2 alive 21: 18 caught, 1 proved, 2 alive
E1   3    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    20: 16 caught, 4 alive           20: 16 caught, 4 alive
F1   own  31: 29 caught, 1 proved, 1 alive    31: 29 caught, 1 proved, 1 alive    20: 19 caught, 1 alive           20: 19 caught, 1 alive
F1   2    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    21: 18 caught, 1 proved, 2 alive 21: 18 caught, 1 proved, 2 alive
F1   3    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    20: 16 caught, 4 alive           20: 16 caught, 4 alive
F2   own  31: 29 caught, 1 proved, 1 alive    31: 29 caught, 1 proved, 1 alive    20: 19 caught, 1 alive           20: 19 caught, 1 alive
F2   2    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    21: 18 caught, 1 proved, 2 alive 21: 18 caught, 1 proved, 2 alive
F2   3    31: 26 caught, 1 proved, 4 alive    31: 26 caught, 1 proved, 4 alive    20: 16 caught, 4 alive           20: 16 caught, 4 alive
==== ==== =================================== =================================== ================================ ================================

The copies draw the same mutants as the main RTL with the same seed,
because their patches leave the drawn expressions' text alone, so seeds 2
and 3 of E1, F1 and F2 repeat the main draws of those seeds. Seed 2 of the
main RTL fails the bar of 26 of 30 before the new checks (25 caught) and
meets it after. Mutant 1 of seed 2 (the second drop of a start beat with
``tlast``) was caught on the copies already, by E1's drop_count run.

No draw fell in F1's ``DROP_COUNT_FULL`` logic, in F2's ``OVERLAP`` flag or
in the ``ID`` constant of any fix. One mutant of E1's own draw fell in E1's
logic (``u_regs.either_reset`` stuck at 1 in ``drop_event``) and was caught
before and after. The count is taken from the lines that each fix's RTL
patch adds or changes, found by comparing the patched sources level by
level.

3 Survivors and their answers
=============================

The draws left 31 survivors on the main RTL over seeds 2 to 6. Eight are
killed by checks that drive and read the ports alone, each written from the
specification or the interface and seen to fail with its mutant on and to
pass without it in the same mutated build. The following table gives them.

==== ====== ==================================================== =============================== ======================
Seed Number Cause of the survival                                Check (run)                     Source
==== ====== ==================================================== =============================== ======================
2    1      no stimulus: no start beat with ``tlast`` inside an  ``start_with_last_in_bundle``   interface 3.3
            open bundle in the main bench                        (review)
4    20     check too weak: every case decides far from          ``threshold_edges`` (cases)     specification 4.5
            ``THRESHOLD``
4    95     as above                                             ``threshold_edges`` (cases)     specification 4.5
4    31     no stimulus: no bundle index reaches 16              ``late_bundle_index`` (review)  specification 3.4,
                                                                                                 interface 3.3, 4.2
4    109    no stimulus: no occasion starts at the first edge    ``occasion_against_lite_reset`` interface 5.2,
            of ``lite_rst_n``                                    (resets)                        specification 3.4
5    11     no stimulus: no two eligible ports within 2^25 at    ``port_order_case`` (cases)     specification 3.3,
            that range of energy                                                                 4.3 to 4.7
6    21     no stimulus: no tie of ports 1000 and 1001           ``port_order_case`` (cases)     as above
6    12     check too weak: APPLY in flight only of the values   ``apply_in_flight`` (config)    interface 3.2, 5.2,
            already applied                                                                      specification 4.1
==== ====== ==================================================== =============================== ======================

The messages seen with the mutants on were, for example:

.. code-block:: text

   BENCH FAIL: register 0x50 reads 00000001, expected 00000002 after a start beat with tlast inside an open bundle
   BENCH FAIL: band_edges record 198, report beat 0: got ...6321700100cf06, expected ...7001008102
   BENCH FAIL: watchdog: case max_cancel_0 stopped with 0 outputs received
   BENCH FAIL: staged_unapplied record 204, report beat 0: got ...1540301003b05, expected ...53001002903
   BENCH FAIL: port_order record 192, report beat 0: got ...17001008303, expected ...10701008303
   BENCH FAIL: eight_ports record 199, report beat 0: got ...01000101, expected ...7632500100ed06

The other 23 survivors cannot be shown at the ports or registers. The test
plan gives the reasoning for each (Zaniah-SIC Testbench, section 5). It is
reasoning from the RTL and not a proof. For the sequencer's and selector's
survivors a trace of every output port, with the mutant on and off in the
same build, matched cycle for cycle in all seven runs, except seed 6 number
106, whose reports are bit-exact but one cycle earlier per port pass. For
three lane survivors a probe of the internal registers in a throwaway bench
confirmed the argument. Neither the traces nor the probes are part of the
project. One survivor, seed 2 number 25, was also tried with a case built to
make its stray write happen: the write was seen and the report stayed
bit-exact.

4 Bench time and runs
=====================

The following table gives the simulated time of all runs together in the
sign-off's Verilator run of each bench, before (S28) and after (T2), against
the budget of 40 s. G8 runs E1's bench, and B1 and D4 run F1's.

============ ==== ========== ========== =====================================
Copy         Runs Before     After      Changed runs
============ ==== ========== ========== =====================================
main         7    1.29 s     1.31 s     cases 58,083 to 62,933 cycles, review
                                        50,019 to 50,925, config 14,143 to
                                        16,469, resets 45,397 to 50,413
E1           8    6.06 s     5.91 s     as the main bench
F1           9    16.54 s    14.32 s    as the main bench, drop_full
                                        1,977,555 to 2,077,565 cycles
F2           10   15.97 s    14.70 s    as F1
============ ==== ========== ========== =====================================

The times are Verilator's wall times and move with the machine's load by
more than the change (F1's copy ran its longer drop_full run in less time
than in S28); the cycle counts are exact. No run was added, so F2's copy
keeps ten runs. The workload run ends at
12,927 cycles in every copy, as before. The power check of R13 on its built
layout with the new bench gave 40.376 mW, equal to release 1.6's 40.3762 mW
(T2, ``--only power``).

5 Patches
=========

The bench patches of E1, F1 and F2 were re-based by three-way merges of
every file they touch, from release 1.6's patched copies onto the new main
bench, level by level. Their models and cases did not change, so the model,
cases and RTL patches stay as released, and each copy's case generator check
and model self-test pass. The merges met four overlaps, each resolved by
keeping both sides: a register name beside F2's ``CARRIER_PRBS``, the
known-weakness paragraphs of each copy after the main ones, each copy's own
paragraph of run times, and F1's new section 5.4 before F2's section 6.

Each re-based bench was then run once on the RTL before its fix:

============ ============ ============================================================
Bench        RTL          Result
============ ============ ============================================================
E1           release 1.1  fails 4 of 8 runs: ``ID`` reads 5a530100 for 5a530101, and
                          ``DROP_COUNT`` reads 00000000 for 0000ffff at 65,535
F1           E1           fails 4 of 9 runs: ``ID`` reads 5a530101 for 5a530102, also in
                          the drop_full run
F2           F1           fails 8 of 10 runs: ``ID`` reads 5a530102 for 5a530103, and
                          header bit 25 reads 0 on ``carrier_last_bundle`` and on the
                          workload's moved-back bundle
============ ============ ============================================================

6 F1's gap: drops against both resets
=====================================

F1's bench patch gains ``drop_against_both_resets`` at the end of its
drop_full run (F1's test plan, section 5.4). A single drop is taken 0 to 7
cycles before the edge that samples ``rst_n`` and ``lite_rst_n`` low
together, and once more at 65,534, each followed by a start beat with
``tlast`` around the rise of both resets. ``irq`` is compared at every
``clk`` edge against the interface's rules, with each outcome that the
interface leaves free accepted for drops nearer than four cycles, and
``IRQ_ENABLE``, ``IRQ_STATUS`` and ``DROP_COUNT`` are read after the pulse.
The run's log gives, for example:

.. code-block:: text

   drop 4 cycles before both resets from 1: irq stayed low, start beat taken 2 cycles after their rise in phase 0
   drop 5 cycles before both resets from 1: irq rose 3 cycles after the beat, start beat taken 3 cycles after their rise in phase 1
   drop 8 cycles before both resets from 65534: irq rose 4 cycles after the beat, start beat taken 3 cycles after their rise in phase 1

The run passes on F1's RTL, where the drops 0 to 4 cycles ahead are hidden
by the pulse and those 5 and 6 cycles ahead raise ``irq`` at the edge before
it. On E1's RTL, which has no ``DROP_COUNT_FULL``, the run stops at its
first ``ID`` check; with that check's error limit raised in a throwaway copy
of the bench, the new steps fail as well (``irq 0 4 cycles after the drop's
beat, expected high, on a drop 8 cycles before both resets from 65534``, and
18 failed reads of ``IRQ_ENABLE``). A plausible fault, ``irq`` left out of
the register file's reset branch, passes all nine runs of F1's release 1.6
bench and fails the new steps four times (``irq 1 ... after both resets
fell``). The run grows from 1,977,555 to 2,077,565 cycles, nearly all of it
one more climb to 65,534. Two drops from one start beat are not placed
against both resets.

7 Clean rebuild
===============

``make signoff RELEASE=--release RELEASE_COMPACT=--release
RELEASE_CMETAL=--release RELEASE_MAIN=--release`` from a clean checkout of
44b0d4e with an empty build folder and the locked files in place took 222
minutes (run S29). It rebuilt R13, E1, G8, B1, F1, D4 and F2 with final DEFs
and netlists equal byte for byte to those of release 1.6, and gave ``SIGNOFF
PASS`` on all seven configurations, R13, B1, F1, D4 and F2 by the release
bars. Every own check and self-test passed (run C10). The following table
gives the figures that the job must keep.

============ ================== =============== ================== ==================== ==================
Layout       ``bench_cycles``   ``power_mw``    Release 1.6        Coverage, lines and  Mutants, all and
                                                ``power_mw``       branches             control
============ ================== =============== ================== ==================== ==================
R13          12,927             40.3762         40.3762            99.79%, 98.31%       96.7%, 95%
E1           12,927             40.3797         40.3797            99.79%, 98.52%       96.7%, 95%
G8           12,927             43.1468         43.1468            99.79%, 98.52%       96.7%, 95%
B1           12,927             40.3808         40.3808            99.79%, 98.52%       96.7%, 95%
F1           12,927             40.3819         40.3819            99.79%, 98.52%       96.7%, 95%
D4           12,927             40.2382         40.2382            99.79%, 98.52%       96.7%, 95%
F2           12,927             40.2409         40.2409            99.79%, 98.52%       96.7%, 95%
============ ================== =============== ================== ==================== ==================

Coverage and the mutant check of every configuration equal release 1.6's:
the new checks reach no line or branch that the benches missed before, and
the sign-off's own draw keeps its two survivors. ``signoff lock`` passed and
``signoff/pending`` was empty.

8 Failed or unchecked
=====================

- The reasoning for the 23 survivors is not a proof, and the mutant check's
  proof decided none of them.
- Seed 6 number 106 changes the schedule of the reports by one cycle per
  port pass. The specification plans the schedule only roughly, so no check
  expects an exact cycle, and a design that loses a cycle there passes.
- The window of two ``clk`` cycles after an occasion's first beat, in which
  an APPLY is still taken by the pilot generator, is not checked against the
  interface's wording.
- The draws of T1 and T3 ran side by side at one job each, so their run
  times are not figures of the bench. The times above come from the
  sign-off's own bench runs.
- The bench wall times of S29 (1.39 s for the main bench up to 28.1 s for
  F2's) were taken while the sign-off ran the runs side by side and are
  longer than the figures of T2; every one is within the 40 s budget.
- The landing check took 34.9 minutes on an idle machine at commit
  44b0d4e, against 14.2 minutes at a03fa50 and an aim of about 20. Its
  benches branch runs the main bench with mutants and coverage (9.6 minutes)
  and then F2's (26 minutes, 12.5 of them in the simulator's build of the
  bench); the layouts branch with E1's and F1's bench runs ended 3 minutes
  earlier. A split of the benches into two branches was not tried.
