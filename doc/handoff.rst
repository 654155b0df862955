.. ===========================================================================
.. handoff.rst
.. Hand-off record of the Zaniah-SIC macro
.. ===========================================================================

========================================
Zaniah-SIC Hand-off Record
========================================

1 Views
=======

``make views`` builds the hand-off views of the routed macro from a clean
checkout and checks them against the layout. The following table lists them.

==================================== ==========================================
File under ``build/zaniah/views/``   Content
==================================== ==========================================
``zaniah.gds``                       layout with the cells streamed in; the
                                     SRAMs stay the kit's abstract cells
``zaniah.lef``                       abstract: pins on their edges and layers,
                                     M1 to M7 covered except the 15 x 15 um
                                     keep-out, which M1 to M3 leave open
``zaniah.v``                         final netlist with the 16 scan chains
``zaniah.spef``                      extracted parasitics
``zaniah_SS.lib``, ``zaniah_FF.lib`` timing models, each written in a session
                                     of its own corner
``func.sdc``, ``shift.sdc``          the block's constraints of both modes
``zaniah_func.sdc``,                 the same modes written by the timer for
``zaniah_shift.sdc``                 the netlist
``compare_SS.rpt``,                  port slacks of each model against the
``compare_FF.rpt``                   block's own at the same corner
==================================== ==========================================

The timing models are written from constraints without the driving cell on
the clock port, so no arc carries the port driver's delay. They carry no
derate, so the parent applies its own. Read back with the port budgets of
the constraints, every port slack of each model lies within +5 and -10 ps of
the block's (layout R13: SS setup -5.64 ps and hold +3.11 ps at worst, FF
setup -1.44 ps and hold -1.23 ps). Figures that involve the SRAMs rest on
their typical-only abstract view and are estimates.

2 Stage use, fanout and Vt mix
==============================

The figures below were measured by the project's own checks on the routed
layout R13 (run C3), at SS with extracted parasitics.

Every arithmetic register stage of the cancellation pipeline must use at
least 533 ps, 60% of the 888.9 ps period, on its worst path. The following
table gives the worst path ending at each stage.

====== ======================================== ========== =========
Stage  Logic                                    Arrival    Use
====== ======================================== ========== =========
D      derotation and block despread            742.8 ps   83.6%
C1     correlator derotation and despread       806.3 ps   90.7%
F1     filter products and carry-save tree      797.1 ps   89.7%
F2     final adder, round and saturate          791.4 ps   89.0%
B      rebuild, subtraction and saturation      773.4 ps   87.0%
====== ======================================== ========== =========

The chosen-port, cover-code and coefficient registers and their clones, 102
registers of which 48 are clones, drive at most 24 sinks each, scan inputs
counted (limit 24). Each clone is on a scan chain.

The cell mix, with taps, fill and decap cells left out of both counts, is
given in the following table.

======== ========= =========
Vt       Share     Limit
======== ========= =========
LVT      24.66%
RVT      75.34%
SLVT     0.00%     32%
======== ========= =========

3 Clocks
========

The following table gives the insertion delay and skew that the clock check
measured in the functional mode (run C3), as the Zaniah-SIC Layout and
Netlist Checks, section 7, define them. The skew of ``clk`` includes the six
SRAM clock pins, which are clocked ahead of their registers on purpose, so
the ``clk`` insertion spans 147.25 to 290.21 ps at SS with the SRAM pins at
its early end.

========== ====== =========== =========== ============================
Clock      Corner Insertion   Skew        Largest skew between the
                                          clocks at a crossing
========== ====== =========== =========== ============================
clk        SS     290.21 ps   142.96 ps   -28.61 ps
lite_clk   SS     251.94 ps   16.72 ps
clk        FF     172.26 ps   79.77 ps    -24.24 ps
lite_clk   FF     147.81 ps   9.79 ps
========== ====== =========== =========== ============================

The tree of R13 holds 704 buffers sized by their loads and 115 clock gates,
the 35 of the RTL and 80 that synthesis inferred.

4 Layout
========

Layout R13 holds 52,153 standard cells after routing, taps, fill and decap
left out, and the six SRAMs (sign-off run S8). Of these cells, 185 are hold
buffers, in the classes of the following table (R9 to R13 Power Recovery,
section 3). The utilization is 57.16%, with 18.37% more cell area than
synthesis (run C3).

================== ======= ==============================================
Class              Buffers Cause
================== ======= ==============================================
Scan inputs        76      hops between two leaves of the tree, and from
                           a free to a gated branch
Input ports        50      minimum budget of 0 against the mean clock
                           arrival, 43 of them on ``u_ingress.beat_data_q``
From ``lite_clk``  44      ``u_config.threshold_q`` captures from
                           ``lite_clk`` registers clocked 12 ps earlier
                           at FF
Other short paths  15      single paths
================== ======= ==============================================

5 Release 1.2 ECO layout
========================

Release 1.2 is the ECO layout E1, made from the routed database of R13 by
``make eco`` (Zaniah-SIC Release 1.2 ECO record). ``make eco-views`` builds
its views under ``build/zaniah_eco/views/``, with the names, contents and
checks of section 1, and ``make eco-checks`` runs the own checks on it. The
netlist of the views is the ECO's final netlist, and the reference netlist
of its equivalence check is the patched RTL synthesized with the release's
script, ``build/zaniah_eco/synth/zaniah.v``.

E1 holds the cells of R13 at their places and 17 cells more, with none
removed or resized, so the tree, the Vt mix and the stage use are those of
R13 within rounding. The figures that the own checks measured on E1 (run
C4) are given in the following table.

=============================== ============== ==============
Figure                          R13 (C3)       E1 (C4)
=============================== ============== ==============
Vt mix, LVT / RVT / SLVT        24.66 / 75.34  24.65 / 75.35
                                / 0.00%        / 0.00%
Utilization                     57.16%         57.17%
Worst stage use                 742.8 ps       742.8 ps
Register fanout                 24             24
Crossing skew, func, SS / FF    -28.61 /       -28.51 /
                                -24.24 ps      -24.24 ps
Crossing skew, shift, SS / FF   -28.23 /       -28.13 /
                                -24.13 ps      -24.13 ps
=============================== ============== ==============

6 1.2 GHz grade views
=====================

``make grade-views`` builds the views of the 1.2 GHz grade from its final
layout, after the grade's timing ECO, under ``build/zaniah_1200/views/``. The
files have the names and contents of section 1. The view check passed on the
abstract, whose 409 pins match the DEF and which leaves the keep-out open on
M1 to M3, and on both models (run C5). The netlist is the grade's final
netlist, and the reference netlist of its equivalence check is the patched
RTL of release 1.2 synthesized with the grade's settings,
``build/zaniah_1200/synth/zaniah.v``. Sign-off run S16 proved the two equal
and found no change of ports, pins, pin order or outline against E1.

The timing models are written from ``constraints/func_1200.sdc`` without the
driving cell, with ``clk`` at 833.333 ps and ``lite_clk`` at 1,666.67 ps.
They hold the arcs of the grade's layout and must not be used with the
netlist of E1. Read back with the grade's port budgets, every port slack of
each model lies within +5 and -10 ps of the block's, and the comparison
passed at both corners. The following table gives the worst differences,
model less block, as ``make grade-views`` wrote them to ``compare_SS.rpt``
and ``compare_FF.rpt`` beside the views.

============== ============ ============ ============ ============
Layout         SS setup     SS hold      FF setup     FF hold
============== ============ ============ ============ ============
R13            -5.64 ps     +3.11 ps     -1.44 ps     -1.23 ps
1.2 GHz grade  -5.71 ps     -2.08 ps     -5.01 ps     +3.18 ps
============== ============ ============ ============ ============

The worst setup differences of the grade are those of ``m_axis_tready`` at SS
and ``s_axil_wready`` at FF. The scan chains of the netlist differ from those
of E1 and are given in the Zaniah-SIC Integration Notes, section 9.5.

7 Release 1.4 views
===================

``make spare-views`` and ``make metal-views`` build the views of layouts B1
and F1 under ``build/zaniah_spare/views/`` and ``build/zaniah_metal/views/``,
with the names, contents and checks of section 1. The netlist of B1's views
holds the 897 spare cells, and that of F1 the 19 spares that the fix uses.
The reference netlist of B1's equivalence check is that of E1, and F1's is
the fix's patched RTL synthesized with the release's script,
``build/zaniah_metal/synth/zaniah.v``. The view check passed on both
abstracts, whose 409 pins match the DEF, and on all four models. The
following table gives the worst differences, model less block, beside those
of R13.

============== ============ ============ ============ ============
Layout         SS setup     SS hold      FF setup     FF hold
============== ============ ============ ============ ============
R13            -5.64 ps     +3.11 ps     -1.44 ps     -1.23 ps
B1             -5.64 ps     +3.10 ps     -1.44 ps     -1.22 ps
F1             -5.74 ps     +3.18 ps     -1.44 ps     -1.19 ps
============== ============ ============ ============ ============

Both layouts keep the tree, the stage use and the register fanout of E1. The
Vt mix, utilization and crossing skew of each are given in its run record.
F1's chain 15 holds 603 flip-flops (Zaniah-SIC Integration Notes, section
10.3).

8 Compact derivative
====================

``make compact-views`` builds the views of layout D4 under
``build/zaniah_compact/views/``, with the names, contents and checks of
section 1. The LEF abstract is 196.560 x 131.220 um with M1 to M3 open over
the 15 x 15 um keep-out at (65.52, 65.61) um, which the view check finds
2.013 um clear of every obstruction, and its 409 pins match the DEF. The netlist holds the 767
idle spare cells. The reference netlist of its equivalence check is F1's
patched RTL synthesized with the release's script. The following table
gives the worst differences of the timing models, model less block.

============== ============ ============ ============ ============
Layout         SS setup     SS hold      FF setup     FF hold
============== ============ ============ ============ ============
F1             -5.74 ps     +3.18 ps     -1.44 ps     -1.19 ps
D4             -0.49 ps     -0.53 ps     -0.41 ps     -0.23 ps
============== ============ ============ ============ ============

The figures below were measured by the project's own checks on D4 (run C8),
at SS with extracted parasitics. The following table gives the worst path
ending at each arithmetic stage of the cancellation pipeline, against the
limit of 533 ps.

====== ========== ========== =========
Stage  Registers  Arrival    Use
====== ========== ========== =========
D      160        732.3 ps   82.4%
C1     640        782.1 ps   88.0%
F1     308        795.2 ps   89.5%
F2     192        788.3 ps   88.7%
B      128        794.9 ps   89.4%
====== ========== ========== =========

The chosen-port, cover-code and coefficient registers and their clones, 99
registers of which 45 are clones, drive at most 24 sinks each, scan inputs
counted (limit 24), and each clone is on a scan chain. Of the 52,671
standard cells, with taps, fill and decap cells left out, 24.41% are LVT,
75.59% RVT and none SLVT (limit 32%).

9 Fix F2
========

``make compact-metal-views`` builds the views of layout F2 under
``build/zaniah_compact_metal/views/``, with the names, contents and checks of
section 1. F2 keeps D4's outline, ports, pins and pin order, so its LEF
abstract equals D4's in size, pins and keep-out (409 pins, M1 to M3 open at
(65.52, 65.61) um, 2.013 um clear of every obstruction). The netlist holds
the 760 idle spare cells, the seven used ones and the tie cell that fed
header bit 25, now without a load. The reference netlist of its equivalence
check is F2's patched RTL synthesized with the release's script. The
following table gives the worst differences of the timing models, model
less block.

============== ============ ============ ============ ============
Layout         SS setup     SS hold      FF setup     FF hold
============== ============ ============ ============ ============
D4             -0.49 ps     -0.53 ps     -0.41 ps     -0.23 ps
F2             -0.49 ps     -0.53 ps     -0.41 ps     -0.23 ps
============== ============ ============ ============ ============

The following table is F2's one-page record, from sign-off run S27 and own
checks C9.

================================ ==================================================
Item                             F2
================================ ==================================================
Configuration, build folder      ``signoff/zaniah_compact_metal.toml``,
                                 ``build/zaniah_compact_metal``
Start                            D4's final database, ``build/zaniah_compact``
Function                         header bit 25 ``OVERLAP``, ``ID`` 0x5A530103
Spares used                      1 flop, 3 inverters, 1 NAND2, 1 NOR2, 1 AO21 of
                                 767
Cells added, moved, removed,     0, 0, 0, 0
resized
Nets rerouted                    18 (goal 300 or fewer)
Sign-off                         SIGNOFF PASS, 29 checks
Setup, func SS; shift SS         +11.1 ps; +1.15 ns
Hold, worst (func and shift)     +3.3 ps at SS, +4.4 ps at FF
Power, logic power, leakage      40.24 mW, 19.16 mW, 0.7964 mW
Cell area, IR drop               8,646.5 um2, 1.32%
Crossing skew                    -28.79 ps at SS, -20.98 ps at FF
Stage use, fanout, SLVT          732.3 ps, 24, 0%
Standard-cell leakage, TT        0.0230 mW
================================ ==================================================

The following table gives F2's scan chains. Chain 7 holds the new flop.

================================ ============ =========== ============
Chains                           Clock        Flops       Polarity
================================ ============ =========== ============
0, 1, 3, 4, 6, 9, 10, 12, 13     ``clk``      705 each    inverting
7                                ``clk``      706         inverting
2, 5, 8, 11, 14                  ``clk``      706 each    not inverting
15                               ``lite_clk`` 603         inverting
================================ ============ =========== ============
