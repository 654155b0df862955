.. ===========================================================================
.. s34_clean_rebuild.rst
.. make signoff from a clean checkout, after the ECO report and self-test fix
.. ===========================================================================

=========================================
S34 Clean Rebuild of the Layouts in Use
=========================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit 75b119f with an empty
build folder, with ``THREADS`` at 8 and no release bars. Before any target
that they change ran, the checkout was brought forward to commit 425a4ac,
whose two later commits move the log folder of two self-tests and add a
sentence to the Zaniah-SIC Checks; every file that the run reads is the same
at the commit that adds this record.

The layout targets (``make grade compact``, then ``make compact-metal
pilot-synth`` with E3's and E4's layouts, then ``make spare metal`` with
E2's) ran in the same checkout beside the first sign-offs, two layouts at a
time, so that ``make signoff`` found every later layout up to date. The
sign-off runs themselves ran one at a time, in the order of the target.
``make signoff`` ended with exit status 0 after 337 minutes.

The locked files stood beside the checkout from E1's sign-off on. R13's run
came before, so its lock check was not applicable (``lock`` among the
checks not applicable below); ``signoff lock`` on the checkout passed.

2 Result
========

The run built R13, E1, G9, B1, F1, D4, F2, E2, E3 and E4 and gave
``SIGNOFF PASS`` on all ten configurations. R13 passed 28 checks, with
``lock`` among those not applicable (section 1); every other run passed
30. The column of recorded figures compares each of the 16 figures that
runs/signoff.csv holds for the configuration (slack, power, areas, cell and
endpoint counts, wire length, bench cycles and latencies) with S34's, to
five significant digits. Hold is the worst of both modes at every corner.

============================== ====== ======== ========= ======= ======== ================
Configuration                  Layout Verdict  Setup, SS Hold    Power    Recorded figures
============================== ====== ======== ========= ======= ======== ================
``zaniah``                     R13    PASS, 28 +14.3 ps  +2.9 ps 40.38 mW equal to S8
``zaniah_eco``                 E1     PASS, 30 +14.3 ps  +2.9 ps 40.38 mW equal to S11
``zaniah_1200``                G9     PASS, 30 +13.5 ps  +5.5 ps 43.29 mW equal to S30
``zaniah_spare``               B1     PASS, 30 +14.2 ps  +3.0 ps 40.38 mW equal to S19
``zaniah_metal``               F1     PASS, 30 +14.2 ps  +3.0 ps 40.38 mW equal to S20
``zaniah_compact``             D4     PASS, 30 +13.5 ps  +4.4 ps 40.24 mW equal to S24
``zaniah_compact_metal``       F2     PASS, 30 +11.1 ps  +3.3 ps 40.24 mW equal to S27
``zaniah_pilot``               E2     PASS, 30 +14.2 ps  +2.7 ps 40.38 mW equal to S31
``zaniah_compact_pilot``       E3     PASS, 30 +13.0 ps  +3.6 ps 40.24 mW equal to S32
``zaniah_compact_metal_pilot`` E4     PASS, 30 +11.1 ps  +3.3 ps 40.24 mW equal to S33
============================== ====== ======== ========= ======= ======== ================

G9's ECO stage read +10.1 ps setup at SS and +5.7 ps hold at FF (with
``scan_en`` timed) on the sign-off's parasitics of the routed layout, kept
the layout unchanged and wrote its result report, which ``make grade``
prints.

``bench_cycles`` is 12,927 on every configuration.

3 Own checks
============

Every own check and self-test that ``make signoff`` runs passed: the
project's checks of each layout, the chain comparisons, the paths through
the ECO and new cells, the spare checks, the floorplan and leakage checks
of the compact layouts (standard-cell leakage at TT 0.0230 mW on D4 and
F2, 0.0231 mW on E3 and E4, against 0.0266 mW), and the equivalence of F1's patched copy's netlist
with its RTL (equivalent). The output holds 528 lines that start with
``PASS``, among them 30 self-tests, each with the refusal that it expects,
and none that starts with ``FAIL``.

4 Not run
=========

- The release bars (``RELEASE=--release`` and the others) were not applied,
  so this run is not the release rebuild of release 1.8.
- R13's sign-off ran without the locked files beside the checkout, and its
  lock check was not applicable.
