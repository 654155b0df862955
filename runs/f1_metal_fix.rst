.. ===========================================================================
.. f1_metal_fix.rst
.. Metal-only fix F1 on the spare-cell base B1
.. ===========================================================================

========================================
F1 Metal-Only Fix
========================================

1 Change
========

Fix F1 adds ``DROP_COUNT_FULL`` to the register file: ``IRQ_STATUS[2]`` is
set at each ``lite_clk`` edge that sets ``BUNDLE_DROPPED`` while
``DROP_COUNT`` is 65,535, ``IRQ_ENABLE[2]`` enables it into ``irq``, and
``ID`` reads 0x5A530102 (Zaniah-SIC Interface, sections 5.3 and 5.4). The
change was made on the routed database of layout B1 from its spare cells,
with every cell of B1, fill included, kept as the same cell in the same
place. The patches in ``metal/`` apply after those of release 1.2 to a copy
under ``build/zaniah_metal/src``. That copy, synthesized with the release's
script, is the reference of F1's equivalence check, and the patched copy is
the design of its bench and ``rtl`` check.

The bench patch was written from the interface change alone and committed
first (5294bd0). Run on the release 1.2 RTL, its new run failed as it must:

.. code-block:: text

   BENCH FAIL: register 0x00 reads 5a530101, expected 5a530102  (cycle 45, test drop_full)
   BENCH FAIL: irq stayed low, expected to rise 3 cycles after the drop's beat on the drop that reaches 65535, phase 1 (cycle 98878, test drop_full)
   BENCH FAIL: IRQ_STATUS 00000002, expected 00000006 on the drop that reaches 65535, phase 1 (cycle 98889, test drop_full)

The runs cases, config and resets failed there only where they read ``ID``
or the ``IRQ_ENABLE`` read-back, and the other five runs passed. The plan of
the netlist edits was reviewed before the ECO script was written
(Zaniah-SIC Design Review, section 8, rows MR-1 to MR-10).

2 Mapping
=========

``flow/metal_eco.tcl`` found the nets of the change on B1 by register names
and fan-in queries (``metal/README.rst``, section 3) and took 19 idle
spares, each the nearest of its type to the cell ahead of the register that
it serves. The following table gives the mapping, cell by cell, as the ECO
wrote it to ``build/zaniah_metal/reports/metal_mapping.tsv``. Nets named
``fix_*`` are new and appear without the prefix, and the others are B1's
nets found by the queries (``net743`` is ``~core_in_reset``, ``net5476`` the
slave out of reset, ``_014126_`` no clear, ``_000332_`` the QN of
``write_data_q[2]``, ``_014235_`` and ``_014236_`` the inverted and true
write enable, ``_013692_`` with ``_013682_`` and ``_013694_`` with
``_013674_`` the read selects, ``_050204_`` and ``_013731_`` the old D terms
of ``irq_q`` and ``read_data_q[2]``).

===== ============== ====================================================== ================
Gate  Spare          Inputs                                                 Output
===== ============== ====================================================== ================
FS2   ``g66_sdf1``   ``CLK=clknet_leaf_13_lite_clk, D=status_2_next,        status_2
                     SE=net191, SI=_000088_``
FE2   ``g66_sdf0``   ``CLK=clknet_leaf_17__011903_, D=enable_2_next,        enable_2
                     SE=net200, SI=_000075_``
G1    ``g66_nand0``  ``A=net_eco_drop_event, B=net743``                     event_n
G2    ``g66_nor1``   ``A=event_n, B=net_eco_drop_any_zero``                 set_2
G3    ``g66_nor0``   ``A=_014126_, B=_000332_``                             clear_2
G4    ``g63_nor0``   ``A=status_2_n, B=clear_2``                            hold_2
G5    ``g66_oa0``    ``A1=set_2, A2=hold_2, B=net5476``                     status_2_next
G6    ``g63_nor1``   ``A=_014235_, B=_000332_``                             write_2
G7    ``g65_nor0``   ``A=_014236_, B=enable_2_n``                           keep_2
G8    ``g63_oa0``    ``A1=write_2, A2=keep_2, B=net5476``                   enable_2_next
G9    ``g66_ao0``    ``A1=status_2_next, A2=enable_2_next, B=_050204_``     irq_next
G10   ``g62_nor1``   ``A=_013692_, B=_013682_``                             status_read
G11   ``g65_nor1``   ``A=_013694_, B=_013674_``                             enable_read
G12   ``g66_inv0``   ``A=status_2_n``                                       status_2_q
G13   ``g66_inv1``   ``A=enable_2_n``                                       enable_2_q
G14   ``g63_ao0``    ``A1=status_read, A2=status_2_q, B=_013731_``          data_2_a
G15   ``g65_ao0``    ``A1=enable_read, A2=enable_2_q, B=data_2_a``          data_2_new
G16   ``g63_inv1``   ``A=status_2_n``                                       g16_scan
G17   ``g65_inv0``   ``A=enable_2_n``                                       g17_scan
===== ============== ====================================================== ================

The identifier took no spare: the AO21 of release 1.2 (``eco_id_data``)
moved from ``read_data_q[0]`` to ``read_data_q[1]`` with bit 1's old term on
its B input, and ``read_data_q[0]`` took its old term back.

FS2 went into chain 15 between ``staged_coefficient_q[0][4]`` and
``drop_seen_q[6]``, whose next flop shares its clock leaf, with no detour.
FE2 went in between ``staged_port_mask_q[2]`` and ``staged_threshold_q[1]``
of its own bank clock leaf, with a detour of 4.5 um. The chain grew from 601
to 603 flops.

The following table gives the spares by type after the fix, as
``check-spares`` counted them in F1's netlist.

====== ====================== ====== ======
Type   Master                 Used   Left
====== ====================== ====== ======
sdf    SDFHx1_ASAP7_75t_R     2      136
inv    INVx1_ASAP7_75t_R      4      134
nand   NAND2xp5_ASAP7_75t_R   1      137
nor    NOR2xp33_ASAP7_75t_R   7      131
ao     AO21x1_ASAP7_75t_R     3      66
oa     OA21x2_ASAP7_75t_R     2      67
xor    XOR2xp5_ASAP7_75t_R    0      69
buf    BUFx4f_ASAP7_75t_R     0      69
tie    TIELOx1_ASAP7_75t_R    0      69
====== ====================== ====== ======

3 Frozen figures
================

Sign-off run S20 compared F1 with B1's final DEF. The frozen check passed on
base layers (every cell and fill cell of B1 as the same cell in the same
place), ports, pins, pin order and outline. The following table gives its
figures against the goals of ``signoff/zaniah_metal.toml``.

=================== ======== ========================
Figure              S20      Goal
=================== ======== ========================
``cells_added``     0        0
``cells_moved``     0        0
``cells_removed``   0        0
``cells_resized``   0        0
``nets_rerouted``   46       300 or fewer
=================== ======== ========================

The ECO touched 46 nets (``build/zaniah_metal/reports/metal_nets.txt``):
the 19 new ``fix_*`` nets, the 4 tie nets of the groups that gave spares
(g62, g63, g65 and g66), both clock leaves that took a new flop, and 21 nets
of B1 that gained or lost a load (the drop event, the resets, the clear, the
write enables, the full-count term, the read selects, the old D terms, the
scan hops and scan enables, and the identifier's terms). The router moved no other net, named no net unreachable, so no further net
lost its wires, and ended with no marker.

4 New paths
===========

``make metal-checks`` timed the paths through each used spare on S20's
parasitics, in both modes with each mode's own constraints
(``scripts/eco_paths.tcl``). Every slack is positive. The following table
gives the smallest slack of each kind, and the logs under
``build/zaniah_metal/checks/`` hold every spare.

================================================== ==================== ============
Path                                               Mode, corner         Slack
================================================== ==================== ============
``drop_count_q[10]`` through G1, G2, G5 and G9 to  func, SS             +162.5 ps
``irq_q/D`` (the ``clk`` to ``lite_clk`` crossing)
``drop_count_q[10]`` to FS2/D                      func, SS             +232.0 ps
``u_egress.busy_q`` through G14 and G15 to         func, SS             +261.2 ps
``read_data_q[2]/D``
``lite_rst_n`` to FE2/D                            func, SS             +493.3 ps
``staged_coefficient_q[0][4]`` to FS2/SI (scan     func and shift, FF   +17.1 ps
hop)
``staged_port_mask_q[2]`` to FE2/SI (scan hop)     func and shift, FF   +31.2 ps
FS2 through G16 to ``drop_seen_q[6]/SI``           func and shift, FF   +42.4 ps
``irq_enable_q[1]`` through G9 to ``irq_q/D``      func and shift, FF   +66.8 ps
``lite_rst_n`` to FS2/D                            func and shift, FF   +70.2 ps
shift setup, any path through a spare              shift, SS            +2,503.7 ps
================================================== ==================== ============

The flow's own comparison after routing, on its extraction, found no setup
endpoint worse than on B1 and one hold endpoint newly within 20 ps, the new
scan input FS2/SI (17.6 ps). The ECO took no endpoint below its limit. The
self-test of the path check cut the ``clk`` period to 300 ps and saw it fail
through ``spare_g65_ao0``.

5 Before and after
==================

The following table gives the sign-off figures of B1 (run S19) and F1 (run
S20) and the own checks of each (C6, C7).

================================ ==================== ====================
Figure                           B1                   F1
================================ ==================== ====================
Setup slack, func, SS            +14.18 ps            +14.18 ps
Hold slack, func and shift, FF   +3.01 ps             +3.01 ps
Shift setup slack, SS            +1.435 ns            +1.435 ns
Cell area                        8,637.86 um2         8,637.86 um2
Workload power                   40.381 mW            40.382 mW
Logic power                      19.304 mW            19.305 mW
Leakage                          0.79507 mW           0.79508 mW
Power of the spares              0.0997 uW            0.787 uW
Wire length                      427,509 um           427,785 um
IR drop, VSS                     2.27%                2.27%
Crossing skew, func, SS          -28.51 ps            -28.51 ps
Chain 15, full load              601, 706 cycles      603, 706 cycles
Spares used                      0 of 828             19 of 828
================================ ==================== ====================

The used spare flops add 0.69 uW of internal power on the workload. The
goals of F1 are the bounds of B1 (40.4 mW, 20.96 mW, 0.796 mW, 8,711 um2),
and every figure lies within them.

6 Sign-off and own checks
=========================

S20, ``signoff run signoff/zaniah_metal.toml --record`` on F1, gave SIGNOFF
PASS with 29 checks (antenna, rebuilt, levels and faults not applicable, and
the record written). The bench of F1's patched copy passed all nine runs
(13 items), the new run ``drop_full`` with 1,977,555 cycles, and the gate
simulation of F1's netlist passed 18 items. Mutants and coverage of the
patched copy passed. The equivalence check proved F1's netlist equal to the
patched copy's synthesis with ``scan_en`` at 0, pairing the spare flops
with ``irq_status_q[2]`` and ``irq_enable_q[2]``, and the ``rtl`` check
passed with 494 of 34,599 compare points resting on random cycles, as for
E1. An early run of equiv, rtl, frozen and structure had passed before.

Own checks C7 (``make metal-checks``) passed on F1: stage use (533 ps or
later), register fanout (24), Vt mix (LVT 24.24%, RVT 75.76%, SLVT 0%),
utilization (57.52%), clocks in both modes at SS and FF, crossing skew
(-28.51 ps at SS), hot spot (1.259 mW, touching the keep-out), scan shift
through all 16 chains with chain 15 at 603 flops, chain balance, four-state
after reset, the spare count, the chains against B1 and the paths through
every used spare. The self-tests of the spare check (a used NOR2 with an
open input), of the scan-shift check (a clocked spare flop off its chain)
and of the path check (a 300 ps period) each saw their check fail. The views
passed their check (``make metal-views``).

The following picture shows the used spares (red, named) among the cells of
the register file.

.. image:: images/f1_metal_close_up.png

7 Clean rebuild
===============

Run S21 was ``make signoff RELEASE=--release`` from a clean checkout of
100efe8 with an empty build folder, and took 140 minutes. It rebuilt R13, E1
and G8 with final DEFs and netlists equal byte for byte to those of release
1.3's clean rebuild (S17), and B1 and F1 equal byte for byte to the layouts
of S19 and S20. The following table gives its verdicts. Every own check and
self-test of the five layouts passed.

======================= ======================================================
Configuration           S21
======================= ======================================================
``zaniah`` (R13)        SIGNOFF PASS, 29 checks
``zaniah_eco`` (E1)     SIGNOFF PASS, 30 checks
``zaniah_1200`` (G8)    SIGNOFF PASS, 30 checks
``zaniah_spare`` (B1)   SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_metal`` (F1)   SIGNOFF PASS, 30 checks, ``--release``, release true
======================= ======================================================

8 Failed or unchecked
=====================

- The two groups nearest the flops gave most of their gates (rows MR-7 of
  the review): groups g63 and g66 keep no NOR2, inverter, AO21 or OA21.
  Groups 10 um away keep theirs.
- The two clock leaves that took the new flops were routed again whole. Hold
  was timed on every endpoint and holds, but their skew was not compared
  sink by sink with B1's.
- The new scan hop into FS2 holds by 17.1 ps at FF, the smallest margin of
  the fix; B1's worst hold of +3.0 ps is elsewhere and unchanged.
- The bench's new run takes the two-drop edges from 65,533 from a
  measurement on F1's RTL, and checks no drop against both resets at once
  (``tb/README.rst`` of the patched copy). No drawn mutant fell in the new
  logic, so the mutant score says nothing of it.
- The ECO script has no step that takes the wires off a net that the
  detailed router names unreachable and routes it again. None was named,
  and any router marker stops the stage.
- The equivalence proof holds ``scan_en`` at 0. The scan enable of the new
  flops rests on the scan-shift simulation.
