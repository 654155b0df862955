.. ===========================================================================
.. releases.rst
.. Release record of the Zaniah-SIC macro
.. ===========================================================================

========================================
Zaniah-SIC Release Record
========================================

1 Releases
==========

Zaniah-SIC is one flat ASAP7 macro, ``zaniah``, that detects and cancels the
co-scheduled DMRS ports in each bundle of received pilots. A release is a
commit whose whole sign-off passed from a clean checkout with an empty build
folder, and each release stays buildable from its commit. The following
table gives every release with its layouts and runs (Zaniah-SIC Runs).

======= ======== ============ ============ ==================== ======================
Release Commit   Layouts      ``ID``       Sign-off runs        Clean rebuild
======= ======== ============ ============ ==================== ======================
1.0     14eaab4  R8           0x5A530100   S5, C2               S6, release run S7
1.1     6e08bb8  R13          0x5A530100   S8, C3               S9, release run S10
1.2     f3fc8ac  E1           0x5A530101   S11, C4              S12, release run S13
1.3     73070be  G8           0x5A530101   S16, C5              S17, release run S18
1.4     100efe8  B1, F1       0x5A530101,  S19, C6, S20, C7     S21
                              0x5A530102
1.5     7eb5fdb  D4           0x5A530102   S24, C8              S25, lock run S26
1.6     46e2777  F2           0x5A530103   S27, C9              S28
1.7     44b0d4e  as 1.6       as 1.6       T1 to T3             S29
1.8     --       E2, G9, E3,  as F1, G8,   S30 to S33, C11 to   not run
                 E4           D4, F2       C14
======= ======== ============ ============ ==================== ======================

Some limits hold for every release. Two mutants of the sign-off's draw
survive within its bars, for the reasons given in the Zaniah-SIC Testbench,
section 5, and neither is proved equivalent. From release 1.7 on, the same
section gives the reasoning for the survivors of the draws with seeds 2 to
6. The power, the IR drop and the
SRAM path figures rest on the SRAM's typical-only abstract model and are
estimates (Zaniah-SIC Integration Notes, section 8.4).

2 Release 1.0
=============

Release 1.0 is commit 14eaab4, with the routed layout R8. Sign-off run S5
passed on R8 with every own check passing (run C2), ``make signoff`` from a
clean checkout rebuilt and passed it (run S6), and the release run followed
on the same build (run S7). Releases 1.0 and 1.1 read ``ID`` as
0x5A530100.

Release 1.0 drew 23.29 mW of logic power and leaked 0.053 mW in its standard
cells at TT and 0.486 mW at SS. The SS figure is taken at the timer's default
activity, as for every release.

3 Release 1.1
=============

Release 1.1 is commit 6e08bb8, with the routed layout R13. It recovers power
at the clock, outline, memories and limits of release 1.0. Synthesis gates
the register groups that hold their value on most workload cycles, the clock
tree is sized by load, cells with setup slack to spare are moved from LVT to
RVT, and hold buffers are repaired at their causes. ``scan_en`` is timed in
the shift mode from this release on.

``make signoff`` from a clean checkout of 6e08bb8 gave ``SIGNOFF PASS`` with
every own check and self-test passing (run S9), and the release run
``signoff run signoff/zaniah.toml --release`` passed on the same build (run
S10). The figures of release 1.1 come from the whole sign-off run S8 and the
own checks C3 on R13, which S9 and S12 reproduced. R13 gave the figures of E1
in section 5.2 except those that the ECO of release 1.2 changed. Later
commits leave the RTL, bench, constraints and layout scripts of release 1.1
as they were. The runs, the causes and a before-and-after table are given in
the record of the power recovery (Zaniah-SIC Runs).

The picture of R13 by unit (``doc/images/layout.png``, made by ``make
picture``) shows its floorplan. The lanes' derotation and despread logic
(the correlator) is fenced around the monitor keep-out, one third in from the
west edge at mid-height, so that the hot spot lies at the monitor.
``u_ram_rx`` and ``u_ram_res_a`` are placed at the north-west and the four
other SRAMs at the north-east. Layout E1 of release 1.2 is R13 with 17 cells
added by an ECO, so the picture holds for it too.

4 Release 1.2
=============

Release 1.2 is commit f3fc8ac, with the layout E1. It changes the register
file by an ECO on the routed layout R13. ``DROP_COUNT`` stops at 65535,
``BUNDLE_DROPPED`` is set for every dropped bundle and ``ID`` reads
0x5A530101 (Zaniah-SIC Interface, sections 5.3 and 5.4). The RTL, bench,
cases, model, constraints, synthesis script and layout scripts of release 1.1
are kept, and the change is held as patches in ``eco/`` that the build
applies to a copy. The ECO added 17 cells, moved and removed none and routed
49 nets again. The record of the ECO (Zaniah-SIC Runs) lists the cells, the
new paths and a before-and-after table against R13.

``make signoff`` from a clean checkout of f3fc8ac rebuilt R13 byte for byte
and gave ``SIGNOFF PASS`` on release 1.1 and on the ECO configuration
``signoff/zaniah_eco.toml``, with every own check and self-test passing on
both layouts (run S12). The release run ``signoff run
signoff/zaniah_eco.toml --release`` passed on the same build (run S13).
``signoff/pending`` was empty. The figures of E1 come from sign-off run S11
and own checks C4 (section 5.2).

The review of the ECO found two gaps in the bench of release 1.2
(Zaniah-SIC Design Review, rows ER-6 and ER-7). The bench does not check the
exact clock edge of each drop event against release 1.1, and it does not
drive drops in the last cycles before ``rst_n``. A later commit closed both
in ``eco/bench.patch`` alone. The bench, mutants and coverage passed on the
patched copy (run S14), and the whole sign-off of the ECO configuration
passed with the new bench (run S15, and again in S17).

5 Release 1.3
=============

5.1 Change and sign-off
-----------------------

Release 1.3 is commit 73070be. It adds the 1.2 GHz grade
(``signoff/zaniah_1200.toml``, build folder ``build/zaniah_1200``), which
lays out the RTL of release 1.2 anew at a ``clk`` period of 833.333 ps and a
``lite_clk`` period of 1,666.67 ps. It keeps the outline, ports, pin shapes
and pin order of layout E1, so it takes the same slot in the modem.
Synthesis maps the logic to LVT for speed, every signal pin is placed from a
table of E1's pins, and an ECO on the sign-off's parasitics of the routed
layout ends the flow.

The grade's layout G8 gave ``SIGNOFF PASS`` with every own check passing
(runs S16 and C5), and its frozen check proves the drop-in against E1.
``make signoff`` from a clean checkout of 73070be with an empty build folder
(run S17) rebuilt R13 and E1 byte for byte and gave ``SIGNOFF PASS`` on
``zaniah``, on ``zaniah_eco`` with the later bench patch, and on
``zaniah_1200``, with every own check passing. The release run ``signoff run
signoff/zaniah_1200.toml --release`` then passed on the same build (run S18).
``signoff/pending`` was empty. The baseline of the grade on E1 (G0), its
layouts G1 to G8 and a before-and-after table against E1 are given in the
run records (Zaniah-SIC Runs). G8 keeps the floorplan of R13
(``runs/images/g8_grade.png``).

5.2 Targets and results of both grades
--------------------------------------

The following table compares the targets of both grades with the figures of
the 1.125 GHz grade (release 1.2, layout E1) and of the 1.2 GHz grade
(release 1.3, layout G8). Each figure names the run that made it (Zaniah-SIC
Runs), the first for E1 and the second for G8. Power and leakage are on the
workload at TT at each grade's own period unless stated.

=================================== ============ ============== ============ ============== =========
Target                              1.125 GHz    1.125 GHz (E1) 1.2 GHz      1.2 GHz (G8)   Runs
=================================== ============ ============== ============ ============== =========
``clk`` period, func                888.889 ps   met            833.333 ps   met            S11, S16
Setup slack, func, SS               >= 0         +14.3 ps       >= 0         +14.1 ps       S11, S16
Hold slack, func and shift, FF      >= 0         +2.9 ps        >= 0         +7.5 ps        S11, S16
Setup slack, shift (200 MHz), SS    >= 0         +1.44 ns       >= 0         +1.38 ns       S11, S16
Cancellation latency                <= 30 cycles 20 cycles      <= 30 cycles 20 cycles      S11, S16
Decision latency                    <= 10 cycles 8 cycles       <= 10 cycles 8 cycles       S11, S16
Bundle spacing, sustained workload  <= 3,200     1,536 cycles   <= 3,200     1,536 cycles   S11, S16
Logic power (block less SRAMs)      <= 20.96 mW  19.30 mW       <= 22.36 mW  20.68 mW       S11, S16
Block power                         <= 40.4 mW   40.38 mW       recorded     43.15 mW       S11, S16
Leakage with the SRAMs, TT          <= 0.796 mW  0.795 mW       recorded     0.799 mW       S11, S16
Standard-cell leakage, TT           <= 0.0266 mW 0.0216 mW      recorded     0.0254 mW      C4, C5
Standard-cell leakage, SS           <= 0.243 mW  0.211 mW       recorded     0.242 mW       C4, C5
Hold buffers (hold repair)          < 1,000      185            < 1,000      254            C4, C5
Cell area                           <= 8,540 um2 8,532 um2      <= 9,380 um2 8,865 um2      S11, S16
Static IR drop, worst rail          <= 3%        2.27%          <= 3%        2.14%          S11, S16
SRAM power for IR                   >= 21 mW     21.08 mW       >= 22.4 mW   22.47 mW       S11, S16
Cells after synthesis               about 50,000 47,781         about 50,000 48,894         S11, S16
Die at 3:2, outline of RTL freeze   31,250 um2   31,205 um2     31,250 um2   31,205 um2     S11, S16
Ports, pins, pin order, outline     --           --             as E1        as E1          S16
Utilization at the floorplan        <= 55%       52.79%         <= 55%       53.14%         R13, G8
Vt mix, LVT / RVT / SLVT            SLVT <= 32%  24.7 / 75.3 /  SLVT <= 32%  27.9 / 72.1 /  C4, C5
                                                 0%                          0%
Stage use, cancellation pipeline    >= 533 ps    743 ps         >= 500 ps    697 ps         C4, C5
Fanout of lane-wide registers       <= 24        24             <= 24        24             C4, C5
Crossing skew, clk and lite_clk     <= 30 ps     28.5 ps        <= 30 ps     25.7 ps        C4, C5
Hot spot touches the keep-out       0 um         0 um,          0 um         0 um,          C4, C5
                                                 1.259 mW                    1.431 mW
Scan: chains shift, full load       pass, 706    pass, 706      pass, 706    pass, 706      C4, C5
X after reset                       pass         pass           pass         pass           C4, C5
Line and branch coverage            >= 90%       99.8%, 98.5%   >= 90%       99.8%, 98.5%   S11, S16
Router markers, DRC, LVS            none         0, pass, pass  none         0, pass, pass  S11, S16
ECO cells added, moved, removed     <= 60, 0,    17, 0, 0       --           --             S11
                                    <= 20
ECO nets routed again               <= 500       49             --           --             S11
=================================== ============ ============== ============ ============== =========

The standard-cell leakage and the hold buffers are read by ``make
power-breakdown`` and ``make grade-compare``, since the sign-off does not
measure them. The sign-off's goals of the 1.125 GHz grade hold its workload
power, logic power, cell area and leakage with the SRAMs in both of its
configurations, and the ECO configuration also holds the ECO's figures. The
goals of the 1.2 GHz grade hold its SRAM power, logic power and cell area,
and its leakage is recorded. Its stage-use limit is 60% of its own period.
The record of stage use, fanout, Vt mix and clocks and the table of hand-off
views are given in the Zaniah-SIC Hand-off Record, sections 1 to 3.

5.3 Open and unchecked
----------------------

The lock of release 1.3 holds the grade's limits. The earlier release
commits were signed off against the lock of their time, so they now fail
their own ``lock`` check.

6 Release 1.4
=============

6.1 Change and sign-off
-----------------------

Release 1.4 is commit 100efe8. It adds two layouts of the 1.125 GHz grade,
and the 1.2 GHz grade gets neither of them.

Layout B1 (``signoff/zaniah_spare.toml``, build folder
``build/zaniah_spare``) is layout E1 of release 1.2 with 69 groups of spare
cells, 897 cells and 105.6 um2 in all. An ECO on E1's routed database placed
them into its free sites on the grid of the Zaniah-SIC Specification,
section 7.5. No cell of E1 moved or was removed, and B1 keeps E1's function,
``ID`` 0x5A530101, ports, pins, pin order and outline.

Layout F1 (``signoff/zaniah_metal.toml``, build folder
``build/zaniah_metal``) builds ``IRQ_STATUS[2]`` (``DROP_COUNT_FULL``), its
enable and ``ID`` 0x5A530102 from 19 of those spares in the metal layers
alone. Every cell of B1, fill included, keeps its master and place, and the
sign-off's frozen check proves the base layers unchanged. The change of F1
is held as patches in ``metal/``, applied after those of release 1.2.

B1 and F1 gave ``SIGNOFF PASS`` with every own check passing (runs S19, C6,
S20 and C7). ``make signoff RELEASE=--release`` from a clean checkout of
100efe8 with an empty build folder took 140 minutes (run S21). It rebuilt
R13, E1 and G8 byte for byte, with final DEFs and netlists equal to those of
release 1.3's clean rebuild, and B1 and F1 byte for byte. It gave ``SIGNOFF
PASS`` on ``zaniah``, ``zaniah_eco``, ``zaniah_1200``, ``zaniah_spare`` and
``zaniah_metal``, the last two by the release bars (release true), and every
own check and self-test passed. ``signoff/pending`` was empty. The groups
placed and dropped, F1's mapping cell by cell and the tables against E1 and
B1 are given in the run records (Zaniah-SIC Runs), and the review of the
request and of F1's plan in the Zaniah-SIC Design Review, section 8.

6.2 Targets and results
-----------------------

The following table gives the targets of release 1.4 and the figures of
layouts B1 and F1. Their power and leakage are on the workload at TT.

============================== ================== ================= ================= =========
Target                         Bound              B1                F1                Runs
============================== ================== ================= ================= =========
Sign-off                       SIGNOFF PASS       pass, 29 checks   pass, 29 checks   S19, S20
Setup slack, func, SS          >= 0               +14.2 ps          +14.2 ps          S19, S20
Hold slack, func and shift, FF >= 0               +3.0 ps           +3.0 ps           S19, S20
Setup slack, shift, SS         >= 0               +1.44 ns          +1.44 ns          S19, S20
Block power                    <= 40.4 mW         40.38 mW          40.38 mW          S19, S20
Logic power                    <= 20.96 mW        19.30 mW          19.31 mW          S19, S20
Leakage with the SRAMs, TT     <= 0.796 mW        0.7951 mW         0.7951 mW         S19, S20
Cell area                      <= 8,711 um2       8,638 um2         8,638 um2         S19, S20
Static IR drop, worst rail     <= 3%              2.27%             2.27%             S19, S20
Spare area, share of E1's cell 43 to 170 um2      105.6 um2, 1.24%  as B1             C6
area
Spare inputs tied, outputs     all                all 828 spares    809 idle, 19 used C6, C7
open
Cells added, moved, removed,   B1: 897, 0, 0, 0;  897, 0, 0, 0      0, 0, 0, 0        S19, S20
resized                        F1: 0, 0, 0, 0
Nets routed again              B1 <= 500, F1 <=   160               46                S19, S20
                               300
Base layers, ports, pins, pin  as the start       as E1             as B1             S19, S20
order, outline
Crossing skew, clk and         <= 30 ps           28.5 ps           28.5 ps           C6, C7
lite_clk
Scan: chains shift, full load  pass, 706          pass, 706         pass, 706 (chain  C6, C7
                                                                    15: 603)
Stage use, fanout, Vt mix,     pass               pass              pass              C6, C7
utilization, hot spot, X after
reset, views
Bench of F1's patched copy,    pass               --                9 runs pass,      S20
mutants, coverage                                                   99.8%, 98.5%
============================== ================== ================= ================= =========

6.3 Open and unchecked
----------------------

B1 and F1 keep E1's margins, a crossing skew of 28.5 of 30 ps and +3.0 ps of
hold at FF. The records of B1 and F1 (Zaniah-SIC Runs) list what went
unchecked, among them the skew of the two rerouted clock leaves sink by sink
and the new logic, in which no drawn mutant fell.

7 Release 1.5
=============

7.1 Change and sign-off
-----------------------

Release 1.5 is commit 7eb5fdb. It adds the compact derivative
(``signoff/zaniah_compact.toml``, build folder ``build/zaniah_compact``),
which lays out release 1.4's function (F1's patched RTL, ``ID`` 0x5A530102)
anew at 1.125 GHz in a 3:2 die of 196.560 x 131.220 um, 25,793 um2 against
31,205 um2 and so 17% smaller. It keeps F1's ports and their order along each
edge, and 59 groups of spare cells are placed right after detailed
placement, so it can take a metal-only fix as F1 did. Its floorplan, fences,
pins, spare stage and ECO rounds are derived in the Zaniah-SIC
Specification, section 7.7. D4 keeps the SRAM groups of R13 in its smaller
die, with the lane fences open to the west (``runs/images/d4_compact.png``).

Layout D4 gave ``SIGNOFF PASS`` with every own check passing (runs S24 and
C8). It has +13.5 ps of setup slack and +4.4 ps of hold slack, draws
19.16 mW of logic power against 20.96 mW and leaks 0.0230 mW in its standard
cells against 0.0266 mW. It holds 8,646.5 um2 of cells against 8,711 um2,
drops 1.32% on its worst rail, and its hot spot lies at the monitor.

``make signoff RELEASE=--release RELEASE_COMPACT=--release`` from a clean
checkout of 7eb5fdb with an empty build folder took 165 minutes (run S25).
It rebuilt R13, E1, G8, B1 and F1 byte for byte, with final DEFs and
netlists equal to release 1.4's, and D4 byte for byte. It gave ``SIGNOFF
PASS`` on all six configurations, B1, F1 and the derivative by the release
bars (release true), and every own check and self-test passed. The locked
files were laid beside that checkout only after its first run, so the run
of ``zaniah`` judged no lock item. Run S26 repeated that run on the same
build with the lock in place and gave ``SIGNOFF PASS zaniah: 29 passed``.
``signoff/pending`` was empty. The layouts D1 to D4 and a table against F1
are given in the record of the derivative (Zaniah-SIC Runs), and the review
of the request and of the floorplan in the Zaniah-SIC Design Review,
section 9.

7.2 Targets and results
-----------------------

The following table gives the targets of release 1.5 and the figures of the
compact derivative's layout D4 beside those of F1. Power and leakage are on
the workload at TT.

================================ ==================== ================= =================== =========
Target                           Bound                F1                Compact (D4)        Runs
================================ ==================== ================= =================== =========
Sign-off                         SIGNOFF PASS         pass, 29 checks   pass, 29 checks     S20, S24
Die, 3:2 within 1%               <= 25,800 um2        31,205 um2        25,793 um2, 1.498   S20, S24
                                 (derivative)
Utilization at the floorplan     <= 66% (derivative)  --                64.18%              C8
Ports and pin order              as F1                --                as F1               S24
Setup slack, func, SS            >= 0                 +14.2 ps          +13.5 ps            S20, S24
Hold slack, func and shift, FF   >= 0                 +3.0 ps           +4.4 ps             S20, S24
Setup slack, shift, SS           >= 0                 +1.44 ns          +1.16 ns            S20, S24
Logic power                      <= 20.96 mW          19.31 mW          19.16 mW            S20, S24
Block power                      recorded             40.38 mW          40.24 mW            S20, S24
Leakage with the SRAMs, TT       recorded             0.7951 mW         0.7964 mW           S20, S24
Standard-cell leakage, TT        <= 0.0266 mW         --                0.0230 mW           C8
Cell area with the spares        <= 8,711 um2         8,638 um2         8,646 um2           S20, S24
Static IR drop, worst rail       <= 3%                2.27%             1.32%               S20, S24
Stage use, cancellation pipeline >= 533 ps            pass              732 ps              C7, C8
Fanout of lane-wide registers    <= 24                24                24                  C7, C8
Vt mix, SLVT                     <= 32%               0%                0%                  C7, C8
Crossing skew, clk and lite_clk  <= 30 ps             28.5 ps           28.8 ps             C7, C8
Hot spot touches the keep-out    0 um                 0 um, 1.259 mW    0 um, 1.437 mW      C7, C8
Scan: chains shift, full load    pass, 706            pass, 706         pass, 706           C7, C8
Spares                           plan of section 7.5, 69 groups, 828    59 groups, 708      C6, C8
                                 0.5% to 2% of the    spares            spares, 90.3 um2
                                 cell area                              (1.04%)
Bench of F1's patched copy,      pass, <= 30, <= 10,  pass, 20, 8,      pass, 20, 8, 1,536  S20, S24
latencies, spacing               <= 3,200 cycles      1,536
Router markers, DRC, LVS         none                 0, pass, pass     0, pass, pass       S20, S24
================================ ==================== ================= =================== =========

The plan of section 7.5 is that of the Zaniah-SIC Specification.

7.3 Open and unchecked
----------------------

The crossing skew of D4 leaves 1.2 ps of its 30 ps bound, its hold slack at
FF is +4.4 ps, and its hot spot leads the next window by 3.7%. All three are
listed as weak in the record of the derivative (Zaniah-SIC Runs), with what
else failed or went unchecked. The standard-cell leakage of F1 was not
measured by the power breakdown.

8 Release 1.6
=============

8.1 Change and sign-off
-----------------------

Release 1.6 is commit 46e2777. It adds fix F2
(``signoff/zaniah_compact_metal.toml``, build folder
``build/zaniah_compact_metal``), layout D4 with header bit 25, ``OVERLAP``,
and ``ID`` 0x5A530103 made from seven of its spare cells in the metal layers
alone (Zaniah-SIC Interface, sections 4.2 and 5.3; Zaniah-SIC
Specification, section 7.8). Every cell of D4, fill included, keeps its
master and place, and F2 keeps D4's outline, ports, pins and pin order. F1,
D4 and the 1.2 GHz grade do not get the change.

Layout F2 gave ``SIGNOFF PASS`` with every own check passing (runs S27 and
C9), with 0 cells added, moved, removed or resized and 18 nets rerouted
against 300. It has +11.1 ps of setup slack and +3.3 ps of hold slack at SS
(+4.4 ps at FF), draws 19.16 mW of logic power against 20.96 mW, holds
8,646.5 um2 of cells against 8,711 um2 and drops 1.32% on its worst rail.
The review of the request and of the netlist plan is given in the Zaniah-SIC
Design Review, section 10, and the mapping, paths and figures against D4 in
the record of F2 (Zaniah-SIC Runs).

``make signoff RELEASE=--release RELEASE_COMPACT=--release
RELEASE_CMETAL=--release`` from a clean checkout of 46e2777 with an empty
build folder and the locked files in place took 213 minutes (run S28). It
rebuilt R13, E1, G8, B1, F1 and D4 with final DEFs and netlists equal byte
for byte to those of release 1.5, and F2 equal to S27's. It gave ``SIGNOFF
PASS`` on all seven configurations (``zaniah`` with 29 checks, the lock
included, the others with 30), B1, F1, D4 and F2 by the release bars
(release true), and every own check and self-test passed. ``signoff lock``
passed and ``signoff/pending`` was empty.

8.2 Landing check
-----------------

The landing check runs the layouts and the benches as two branches side by
side. The benches of E1 and F1 and F1's synthesis with its equivalence moved
to ``make signoff``, whose whole sign-offs of E1 and F1 run those benches
with mutants and coverage, and F2's model check, bench with mutants and
coverage, synthesis and equivalence came in. The following table gives its
time on 15 cores.

============ ======== ================================================ ==========
Check        Commit   Machine                                          Time
============ ======== ================================================ ==========
Before       3c8819b  shared with layout, synthesis and sign-off runs  25.6 min
After        c400b95  idle                                             15.5 min
============ ======== ================================================ ==========

8.3 Open and unchecked
----------------------

F2's worst hold slack, +3.3 ps at SS on a scan input, and its setup slack
come from port budgets that the new clock sink moved by about 2.7 ps. The
plan review ran after the script's first draft had made a trial layout, the
time before the change was measured on a shared machine, and a second draw
of mutants on F2's copy left six alive in logic that F2 does not touch. The
record of F2 lists what else failed or went unchecked.

9 Release 1.7
=============

9.1 Change and sign-off
-----------------------

Release 1.7 is commit 44b0d4e. It closes gaps of the testbench that the
mutant draws with seeds 2 to 6 found, with the RTL, the RTL patches of E1,
F1 and F2, the constraints, the flow scripts and every layout of release
1.6. Six directed checks at the ends of the cases, review, config and
resets runs kill eight of the 31 survivors of those draws on the main RTL,
and the test plan gives the reasoning for the other 23 (Zaniah-SIC
Testbench, section 5). The bench patches of E1, F1 and F2 were re-based on
the new bench, and F1's drop_full run gains drops against both resets. No
run was added, so F2's copy keeps ten. The draws, each survivor's answer
and the patches' runs on the RTL before each fix are given in the record of
T1 to T3 (Zaniah-SIC Runs), and the review of the request in the Zaniah-SIC
Design Review, section 11.

``make signoff RELEASE=--release RELEASE_COMPACT=--release
RELEASE_CMETAL=--release RELEASE_MAIN=--release`` from a clean checkout of
44b0d4e with an empty build folder and the locked files in place took 222
minutes (run S29). It rebuilt R13, E1, G8, B1, F1, D4 and F2 with final DEFs
and netlists equal byte for byte to those of release 1.6, and gave
``SIGNOFF PASS`` on all seven configurations, R13, B1, F1, D4 and F2 by the
release bars (release true). ``bench_cycles`` (12,927) and ``power_mw`` of
every configuration equal release 1.6's, coverage and the sign-off draw's
mutants are unchanged, and every own check and self-test passed (run C10).
``signoff lock`` passed and ``signoff/pending`` was empty.

9.2 Landing check
-----------------

While the bench and its patches are out of the lock, the landing check runs
the main bench with mutants and coverage and the bench runs of E1 and F1
beside F2's bench with mutants and coverage. The following table gives its
time on 15 cores.

============ ======== ================================================ ==========
Check        Commit   Machine                                          Time
============ ======== ================================================ ==========
Before       a03fa50  idle                                             14.2 min
After        44b0d4e  idle                                             34.9 min
============ ======== ================================================ ==========

9.3 Open and unchecked
----------------------

The landing check misses its aim of about 20 minutes, because the main
bench and F2's bench, each with mutants, run one after the other and the
simulator's build of F2's bench took 12.5 minutes. The reasoning for the 23
survivors is not a proof, and the mutant check's proof decided none of
them. One of them moves the reports by a cycle per
port pass, which the specification leaves free. The pilot generator of
this release takes its set two cycles after an occasion's first beat, so
an APPLY or ``lite_rst_n`` in that window reaches the occasion; release
1.8 mends it (section 10). The record of T1 to T3 lists what else failed or
went unchecked.

10 Release 1.8
==============

10.1 Change and sign-off
------------------------

Release 1.8 takes ``FIRST_CRB``, ``CARRIER_PRBS`` and the ``CINIT`` values at
the ``clk`` edge that accepts an occasion's first beat, as the interface
states (Zaniah-SIC Interface, section 5.2), on every layout in use. Before,
the pilot generator took them two edges later, so an ``APPLY`` or a
``lite_rst_n`` acting at that edge or the next one reached the occasion and
its reports were computed with the wrong set. The change is held as patches
in ``pilot_set/`` after each layout's own, with its check
``occasion_against_set_change``, which fails on the RTL before the change.
Nothing else changes, ``ID`` included.

E2, E3 and E4 are ECOs on F1, D4 and F2 with 26, 28 and 28 new LVT cells
on free sites, no other cell moved (``flow/pilot_eco.tcl``). The metal-only
variant from the spares missed setup by 1.1 ps on F1 at the sign-off and by
more on D4 and F2. G9 lays the 1.2 GHz grade out anew from the patched RTL
with the grade's flow and E1's pins. The trials and the netlist edits are
given in the record of P1 to P3 (Zaniah-SIC Runs), and the cases worked
through in the Zaniah-SIC Design Review, section 12.

Each layout passed its whole sign-off with ``--record`` on the build of
this work (runs S30 to S33), and its own checks and self-tests passed (runs
C11 to C14). The clean rebuild that makes release 1.8 (``make signoff`` from
a clean checkout with the release bars) has not run, so no commit is named
for the release yet.

10.2 Targets and results
------------------------

The following table gives the sign-off's figures of the four layouts.

==================================== ========== ========== ========== ==========
Figure                               E2 (S31)   G9 (S30)   E3 (S32)   E4 (S33)
==================================== ========== ========== ========== ==========
Checks passed                        29         29         29         29
Setup slack, func, SS                +14.2 ps   +13.5 ps   +13.0 ps   +11.1 ps
Hold slack, FF                       +2.7 ps    +5.5 ps    +3.6 ps    +3.5 ps
Worst path through the new cells,    +40.3 ps,  --         +36.6 ps,  +35.9 ps,
setup SS and hold FF                 +30.9 ps              +36.6 ps   +36.7 ps
Block power                          40.38 mW   43.29 mW   40.24 mW   40.24 mW
Logic power                          19.31 mW   20.82 mW   19.16 mW   19.16 mW
Leakage with the SRAMs, TT           0.7951 mW  0.7997 mW  0.7965 mW  0.7965 mW
Cell area                            8,641 um2  8,772 um2  8,650 um2  8,650 um2
Cells added, moved, removed, resized 26, 0, 0,  --         28, 0, 0,  28, 0, 0,
                                     0                     0          0
Nets routed again                    39         --         40         41
Mutants, all and control             28 of 30,  28 of 30,  28 of 30,  28 of 30,
                                     19 of 20   19 of 20   19 of 20   19 of 20
==================================== ========== ========== ========== ==========

``bench_cycles`` is 12,927 on every layout, as before.

10.3 Open and unchecked
-----------------------

The clean rebuild and the release bars have not run. The mended layouts
keep the ``ID`` of the layouts they mend, so a host cannot tell them apart.
The sign-off's draw leaves a new survivor in the change, the reset of the
base position held off, which the reasoning of the Zaniah-SIC Release 1.8
Pilot Set at the Beat, section 4, finds unobservable at the ports, without
a proof. E3's and E4's hold slack
stays within a few ps, as D4's and F2's did, and the spares of F1, D4 and F2
are left for later fixes.
