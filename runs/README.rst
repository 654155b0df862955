.. ===========================================================================
.. README.rst
.. Run table of the Zaniah-SIC layout
.. ===========================================================================

========================================
Zaniah-SIC Runs
========================================

1 Run table
===========

Each run that decided something has a record beside this table. Slack is in
ps at the slow corner (setup) and the fast corner (hold), area in um2 with the
8,427 um2 of SRAMs included. Overflow counts global-route edges above their
real capacity, and DRC counts the router's markers.

===== ========== ===== ================= ====== ===== ====== ======== ===== ========
Run   Commit     LANES Stage reached     WNS    TNS   Hold   Overflow DRC   Area
===== ========== ===== ================= ====== ===== ====== ======== ===== ========
R1    f7e5cd7    4     synthesis         --     --    --     --       --    17,321
R1    1292372    2     synthesis         --     --    --     --       --    15,760
R2    f7e5cd7    4     detailed place.   +10.3  0     --     --       --    --
R3    f7e5cd7    4     detailed route    +25.9  0     +6.5   0        0     19,855
R4    40f55cb    2     detailed route    +15.9  0     +6.9   0        0     17,986
R5    31cecf2    2     detailed route    +16.8  0     +7.2   0        0     --
R6    3e890ea    2     detailed route    +31.5  0     +7.8   0        0     18,125
R7    01069ab    2     detailed route    +30.8  0     +9.8   1        0     17,539
R8    f9944a3    2     detailed route    +27.4  0     +9.0   1        0     17,542
R9    --         2     detailed route    +21.0  0     +10.2  5        0     17,225
R10   --         2     detailed route    +32.3  0     +10.4  9        0     17,243
R11   --         2     detailed route    +17.6  0     +8.7   8        0     17,167
R12   --         2     detailed route    +28.5  0     +8.2   9        0     17,148
R13   cb729f0    2     detailed route    +26.9  0     +2.9   6        0     17,097
E1    e17e804    2     ECO on R13        +9.3   0     +0.0   --       0     17,099
G1    --         2     detailed place.   -42.3  -570  --     --       --    16,997
G2    --         2     detailed place.   +50.5  0     --     --       --    17,865
G3    --         2     detailed place.   +5.0   0     --     --       --    17,079
G4    --         2     detailed route    +20.2  0     -2.6   --       0     16,998
G5    --         2     detailed place.   +5.3   0     --     --       --    16,927
G6    4531794    2     detailed route    +24.6  0     +3.1   2        0     --
G7    --         2     ECO on G6         +9.8   0     +7.6   --       0     --
G8    25ab526    2     ECO on G6         +9.8   0     +7.6   2        0     17,292
B1    c365167    2     spares on E1      +9.3   0     +0.0   --       0     17,065
F1    23bea1d    2     metal ECO on B1   +9.3   0     +0.0   --       0     17,065
D1    --         2     detailed route    +28.9  0     +2.7   1        0     17,123
D2    --         2     ECO on D2         +9.7   0     +4.4   1        0     17,086
D3    8bededc    2     ECO on D3         +8.5   0     +4.1   6        0     --
D4    f880ec1    2     ECO on D4         +10.2  0     +4.2   9        0     17,073
F2    c400b95    2     metal ECO on D4   +6.7   0     +4.2   --       0     17,073
P1    --         2     metal ECO trials  +1.3   0     +0.4   --       0     --
P2    --         2     new-cell trials   +9.3   0     +0.3   --       0     --
G9    11b9d86    2     detailed route    +10.1  0     +5.7   4        0     17,199
E2    6416151    2     ECO on F1         +9.3   0     +0.3   --       0     17,068
E3    6416151    2     ECO on D4         +6.7   0     +4.2   --       0     17,077
E4    6416151    2     ECO on F2         +6.7   0     +4.2   --       0     17,077
===== ========== ===== ================= ====== ===== ====== ======== ===== ========

2 Records
=========

- r1_first_synthesis.rst: cell counts at four and two lanes, and the choice
  of ``LANES``.
- r3_first_route.rst: the first routed layout and the port buffers that the
  sign-off's electrical check asked for.
- r4_two_lanes.rst: the layout at two lanes.
- s1_first_signoff.rst: the first whole sign-off run, its four failures and
  their fixes.
- s2_frozen_signoff.rst: the sign-off of the frozen RTL, its IR-drop miss
  and the denser grid of R6.
- s3_final_signoff.rst: the whole sign-off run of R6, and the open hot spot.
- r7_hot_spot_and_hold.rst: the despread fences at the monitor, hold repair
  at its causes, and sign-off run S4 on R7.
- s5_closure_signoff.rst: the crossing balance of R8, and the whole sign-off
  run S5 with every own check passing (run C2).
- s6_release.rst: ``make signoff`` from a clean checkout (S6) and the release
  run (S7) of release 1.0.
- r13_power_recovery.rst: the power recovery of release 1.1 through layouts
  R9 to R13 (clock gating, clock tree, threshold swaps, hold repair at its
  causes, ``scan_en`` in shift), and sign-off run S8 on R13.
- s9_release.rst: ``make signoff`` from a clean checkout (S9) and the release
  run (S10) of release 1.1.
- e1_drop_count_eco.rst: the functional ECO of release 1.2 on R13 (layout
  E1), its cells, frozen figures and new paths, sign-off run S11 and own
  checks C4, the clean rebuild S12 and the release run S13.
- s15_eco_bench_signoff.rst: the whole sign-off of the ECO configuration
  with the bench of the later bench patch (S15).
- g0_grade_baseline.rst: layout E1 timed against the 1.2 GHz grade, the
  failing endpoints by class, and the grade's plan.
- g1_grade_layout.rst: the 1.2 GHz grade's layouts G1 to G8 (synthesis
  settings, hold margin, the ECO on the sign-off's parasitics), sign-off run
  S16 and own checks C5, and the table against E1.
- b1_spare_base.rst: the spare-cell base B1 on layout E1 (groups placed and
  dropped, spares by type, figures against E1), sign-off run S19 and own
  checks C6.
- f1_metal_fix.rst: the metal-only fix F1 on B1 (the mapping cell by cell,
  nets rerouted, the new paths' slack, figures against B1), sign-off run S20
  and own checks C7.
- d1_compact_derivative.rst: the compact derivative's layouts D1 to D4
  (baseline against R13, idle spares, the hot spot on the window grid, the
  shared output), sign-off runs S22 and S24, own checks C8, the table
  against F1, and the clean rebuild S25 of all six configurations.
- f2_compact_metal_fix.rst: the metal-only fix F2 on D4 (the landing points
  in D4, the mapping cell by cell, nets rerouted, the new paths' slack,
  figures against D4), sign-off run S27, own checks C9 and the clean rebuild
  S28 of all seven configurations.
- t1_testbench_closure.rst: the testbench closure of release 1.7 (mutant
  draws T1 before and T3 after the new checks, each survivor's cause and
  answer, the re-based bench patches and their runs T2 on the RTL before
  each fix, F1's drops against both resets), and the clean rebuild S29 of
  all seven configurations with own checks C10.
- p1_pilot_set.rst: the pilot set of release 1.8 taken at the first beat
  (cause, the metal-only trials P1, the new-cell trials P2, G9's layout
  P3), the layouts E2, E3 and E4, sign-off runs S30 to S33 and own checks
  C11 to C14.
- s34_clean_rebuild.rst: ``make signoff`` from a clean checkout with an
  empty build folder on all ten configurations (S34), its verdicts and
  figures against the recorded ones, and its own checks.

Sign-off runs S1 to S5 read the layouts R4 to R8 in turn, S6 and S7 the
clean rebuild of R8, S8 the layout R13, S9 and S10 the clean rebuild
of R13, S11 the ECO layout E1, and S12 and S13 the clean rebuild of R13 and
E1. S15 read E1 with the later bench patch, S16 the grade's layout G8, and
S17 and S18 the clean rebuild of R13, E1 and G8 for release 1.3. S19 read
the spare-cell base B1 and S20 the fix F1. S21 is the clean rebuild of all
five layouts for release 1.4, with the release bars on B1 and F1. S22 read
the compact derivative's layout D2, S23 (stopped) D3 and S24 D4, and S25 is
the clean rebuild of all six layouts for release 1.5. S26 repeated the
whole sign-off of ``zaniah`` on S25's build with the locked files beside the
checkout, which S25's first run lacked. S27 read fix F2 on D4, and S28 is
the clean rebuild of all seven layouts for release 1.6. S29 is the clean
rebuild of all seven layouts for release 1.7, whose layouts are those of
release 1.6 and whose benches are new; T1 to T3 are its bench and mutant
runs, which build no layout. S30 to S33 read release 1.8's layouts G9, E2,
E3 and E4 on the build of that work, with ``--record``. S34 is ``make
signoff`` of all ten configurations from a clean checkout, without the
release bars.
WNS, hold and overflow of R7 to R13 are the flow's own figures after
detailed routing and at global route (edges one track over), and the
sign-off figures are in the records. From R9 on, the WNS is read before the
threshold swap on the routed layout, which spends setup slack down to its
10 ps guard band. R9 to R12 were built from the working tree between
commits and are described in the record of the power recovery. The WNS and
hold of E1 are the flow's after the ECO, on its own extraction, and equal its
figures for R13 before the ECO. The sign-off gives +14.3 and +2.9 ps for
both layouts.
G1 to G5 differ in their synthesis settings only, and their WNS is read
after detailed placement. G4 to G8 give the flow's figures after detailed
routing and before the threshold swap, and G7 and G8 after their ECO on the
flow's own extraction. G6 to G8 have 2 global-route edges over capacity. The
area of G8 is the sign-off's cell area with the SRAMs. B1 and F1 give the
flow's figures after their ECO on its own extraction, equal to E1's, and
the sign-off's cell area with the SRAMs.
D1 gives the flow's figures after detailed routing, before the threshold
swap, with its broken spares. D2 to D4 give the flow's figures after their
first ECO round on its own extraction, and their area is the sign-off's cell
area with the SRAMs. F2 gives the flow's figures after its ECO on its own
extraction, equal to those of D4's final layout on the same extraction. Their overflow counts the gcells of the congestion
report at global route, where repair rerouting leaves them one track over.
P1 and P2 give the flow's figures of the last metal-only trial and the
new-cell trial on F1, built from the working tree between commits. G9's ECO
stage found setup and hold met on the sign-off's parasitics of its routed
layout and kept that layout unchanged; its WNS and hold are the figures that
the stage read, in the build of run S34. E2 to E4 give the flow's figures
after their ECO on the flow's own extraction. The area of G9 to E4 is the
sign-off's cell area with the SRAMs.
runs/signoff.csv holds the figures that the last recorded runs wrote: S8
for ``zaniah``, S11 for ``zaniah_eco``, S30 for ``zaniah_1200``, S19 for
``zaniah_spare``, S20 for ``zaniah_metal``, S24 for ``zaniah_compact``, S27
for ``zaniah_compact_metal``, S31 for ``zaniah_pilot``, S32 for
``zaniah_compact_pilot`` and S33 for ``zaniah_compact_metal_pilot``.
