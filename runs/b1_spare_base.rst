.. ===========================================================================
.. b1_spare_base.rst
.. Spare-cell base B1 on layout E1
.. ===========================================================================

========================================
B1 Spare-Cell Base
========================================

1 Layout
========

Layout B1 is layout E1 of release 1.2 with 69 groups of spare cells in its
free sites, so that a later fix can be made in the metal layers alone. The
RTL, function, ``ID`` (0x5A530101), ports, pins, pin order and outline are
those of E1, and no cell of E1 moved or was removed. The spare plan is given
in the Zaniah-SIC Specification, section 7.5, and was written before the
first fix on B1 was mapped.

``flow/spare_eco.tcl`` read E1's routed database, removed the fill, found
the free sites of every row around the cells, the monitor keep-out and the
SRAMs' halos, and placed each group at the free sites nearest to its grid
point. Every cell of E1 was locked during legalization, which moved no
spare. The start held no placement region, since the lane fences serve
global placement only and are removed after it, so no spare joined a fence
group. The tie nets were routed after an incremental global route, the fill
was placed again and the router ended with no marker after four passes. The
stage took 2 minutes with the GDS.

2 Groups
========

The grid gave 70 points: 45 on the 20 um grid, 16 in the four channels
between SRAMs and 9 on the 10 um grid over the register file, whose cells
span x 62.0 to 92.9 um and y 2.2 to 32.1 um. One point was dropped. The
following table gives the dropped point and the extremes of the others
(``build/zaniah_spare/reports/spare_groups.tsv`` holds every group).

=========== ======= ====================== ==================================
Group       Grid    Point (um)             Result
=========== ======= ====================== ==================================
g30         coarse  72.16, 72.16           dropped, no free site within 5 um,
                                           the point lies inside the monitor
                                           keep-out
g34         coarse  72.16, 92.16           placed, farthest cell 3.62 um
g21         coarse  72.16, 52.16           placed, farthest cell 2.89 um
g00 to g69  all     --                     placed, farthest cell 0.68 um or
                                           more
=========== ======= ====================== ==================================

``scripts/spare_reach.py`` sampled every row of B1's DEF at each micron
(76,624 samples). The farthest sample lies 15.19 um from the point of its
nearest group, at (98.2, 38.2) um just beyond the corner of the register
file's fine grid, and the samples more than 15 um away round to 0.00%.

The following table gives the spare cells by type. ``check-spares`` counted
them in the final netlist and found every input on its group's tie net and
no output connected.

====================== ======= ===========
Cell                   Count   Area (um2)
====================== ======= ===========
SDFHx1_ASAP7_75t_R     138     50.30
INVx1_ASAP7_75t_R      138     6.04
NAND2xp5_ASAP7_75t_R   138     8.05
NOR2xp33_ASAP7_75t_R   138     8.05
AO21x1_ASAP7_75t_R     69      6.04
OA21x2_ASAP7_75t_R     69      7.04
XOR2xp5_ASAP7_75t_R    69      9.05
BUFx4f_ASAP7_75t_R     69      8.05
TIELOx1_ASAP7_75t_R    69      3.02
Total                  897     105.63
====================== ======= ===========

The spares take 1.24% of E1's cell area of 8,532.23 um2, inside the plan's
0.5% to 2%. They are the one class of cells in B1 that serves no function of
the release. Sign-off run S19 gave them 0.0997 uW of leakage at TT and no
switching or internal power, from its power table of instances.

3 Frozen figures
================

Sign-off run S19 compared B1 with E1's final DEF. The following table gives
its figures against the goals of ``signoff/zaniah_spare.toml``.

=================== ======== ============================================
Figure              S19      Goal
=================== ======== ============================================
``cells_added``     897      897, the plan's 69 groups of 13 cells
``cells_moved``     0        0
``cells_removed``   0        0
``cells_resized``   0        0 (not a goal in S19's configuration)
``nets_rerouted``   160      500 or fewer, stated by the plan
=================== ======== ============================================

The 160 nets are the 69 new tie nets and 91 nets of E1 that the router moved
next to the new cells. The frozen check passed on ports, pins, pin order,
outline, placement, clock tree and logic, with the 138 spare flops as the
changes that ``except`` allows in the clock tree and in the logic.

4 Before and after
==================

The following table gives the sign-off figures of E1 (run S15) and B1 (run
S19).

=================================== ===================== =====================
Figure                              E1                    B1
=================================== ===================== =====================
Setup slack, SS                     +14.28 ps             +14.18 ps
Hold slack, FF                      +2.92 ps              +3.01 ps
Shift setup slack, SS               +1.435 ns             +1.435 ns
Cell area                           8,532.23 um2          8,637.86 um2
Workload power                      40.380 mW             40.381 mW
Logic power                         19.303 mW             19.304 mW
Leakage                             0.79497 mW            0.79507 mW
Wire length                         426,999 um            427,509 um
IR drop, VSS                        2.27%                 2.27%
=================================== ===================== =====================

The flow's own timing after the ECO, on its extraction, equalled its figures
for E1 before it (setup +9.3 ps at SS, hold 0.0 ps at FF).

5 Sign-off
==========

S19, ``signoff run signoff/zaniah_spare.toml --record`` on B1, gave SIGNOFF
PASS with 29 checks (antenna, rebuilt, levels and faults not applicable, and
the record written). The equivalence and ``rtl`` checks are those of E1 and
passed with the spares in place. The ``rtl`` check rests 503 of 34,593
compare points on random cycles, as for E1. Its configuration had no goal on
``cells_resized``, which was added afterwards.

Own checks C6 on B1 are listed in section 6.

6 Own checks
============

C6 ran ``make spare-checks``: the layout checks, the scan-shift and
four-state checks on B1's netlist, the spare check and its self-test, the
scan-shift self-test with a spare flop clocked and left off its chain, and
the chain table against E1's.

Every check passed. The following table gives their figures.

=============================== ============================================
Check                           C6 on B1
=============================== ============================================
Stage use                       every stage arrives at 533 ps or later
Register fanout                 24 at most
Vt mix                          LVT 24.24%, RVT 75.76%, SLVT 0%
Utilization                     57.52%, 19.78% more cell area than synthesis
Crossing skew                   -28.51 ps at SS, -24.24 ps at FF (func)
Hot spot                        1.259 mW, touching the keep-out (1.132 mW
                                apart from it)
Scan shift                      16 chains, 11,184 flops, full load 706
                                cycles, 138 spare flops left out
Four-state after reset          no unknown control output
Spares                          69 groups, 897 cells, 105.63 um2, all idle
Chains against E1               same clocks, polarities and lengths
Views                           abstract and models pass (``make spare-views``)
Self-tests                      spare check with an open input, scan shift
                                with a clocked spare flop off its chain
=============================== ============================================

The crossing skew of -28.51 ps leaves 1.49 ps to the limit of 30 ps, as on
E1.

The following pictures show the spares (red) among B1's cells, over the
whole block and over the register file with its fine grid.

.. image:: images/b1_spares.png

.. image:: images/b1_spares_close_up.png

7 Failed or unchecked
=====================

- The start held no placement region, so the rule that a spare inside an
  exclusive region joins its group ran on none. It was not tried on a start
  with regions.
- The 15 um reach is met up to 0.19 um at the corner of the fine grid.
