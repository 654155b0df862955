.. ===========================================================================
.. r13_power_recovery.rst
.. Power recovery of release 1.1, layouts R9 to R13
.. ===========================================================================

========================================
R9 to R13 Power Recovery
========================================

1 Baseline
==========

Release 1.0 (layout R8, rebuilt from a clean checkout in run S6) closed at
1.125 GHz with power left in the clock tree, the ungated registers, the LVT
cells and the hold buffers. ``make power-breakdown`` read it from the routed
database with the parasitics and the workload activity of S6. Its figures
agree with the sign-off's power table within 0.52% on every instance.

.. code-block:: text

   Power by group at TT     Internal mW Switching mW   Leakage mW     Total mW
   Clock                         1.7137       2.7853     0.002387       4.5015
   Sequential                   10.2584       1.0477     0.031939      11.3381
   Combinational                 2.6057       4.8218     0.018908       7.4463
   Flops 11188, behind a clock gate 7517 (67.19%), 35 clock gates
   1638 hold buffers in 1161 chains

The clock tree held 452 buffers, all BUFx12, BUFx12f or BUFx16f. The
largest hold classes were ``u_pilot.active_store_q`` (388 buffers, the copy
between two gated trees that arrived 25 ps apart at FF), the input stream
``u_ingress.beat_data_q`` (371) and the residual-energy registers behind
the lanes' gated trees (125).

2 Runs
======

Every run below was built from synthesis or from the stage that changed,
at eight threads, and judged at the tree and global-route stages before its
routed figures were read.

R9 put every change that the reports justified into one run:

- ``scripts/gating_candidates.py`` read the workload activity of S6 and
  found 28 enable groups of 8 bits or more, 2,240 bits in all, whose
  outputs change on under 15% of cycles. The pilot generator's 310 state
  bits change on 0.3% of cycles, the egress queue's 650 bits on 0.7% and
  the SRAM read registers on 2 to 12%. Synthesis gates them with RVT
  gates of 8 to 32 bits. A first limit of 160 bits gave 29 gates, but
  synthesis then counted no tree behind them and missed its clock by
  204 ps; without a limit it built 284 gates.
- The clock tree took BUFx4 to BUFx12f, sized by load.
- LVT cells and flip-flops swapped to RVT after setup repair on the tree
  and again on the routed layout (specification, section 7.3).
- ``scan_en`` was timed in the shift mode and delayed at its port.

A first build of R9 shrank the die to 213.8 x 142.6 um, because the
floorplan sized it from 54% of the smaller netlist. It was stopped at the
tree, and the die is now the outline of RTL freeze. R9 reached 19.32 mW of
logic power on the workload (sign-off ``--only power``), with the clock tree
at 3.79 mW and the flip-flops at 8.28 mW. Leakage at TT fell to 0.020 mW
(read without the workload activity, against 0.049 mW on R8), but 1,386 hold buffers remained, and the project's clock check read a
crossing skew of -29.86 ps at SS, 0.14 ps inside its bound:

.. code-block:: text

   clocks: 464 crossing endpoints, largest skew -29.86 ps from
           u_sequencer.cancel_latency_q[2]$_DFFE_PP_/QN to
           u_regs.staged_threshold_q[2]$_SDFFE_PP0P_/D

R10 left the four status counts that ``lite_clk`` reads ungated, which took
their clock back to that of the other ``clk`` registers at the crossing.
Its tree came out so that the ``lite_clk`` balance took a third buffer,
and ``clk`` came 6.1 ps after ``lite_clk`` at the crossings at FF in place
of 17.3 ps, so the 156 buffers on the copy from ``u_regs.cinit_q`` to
``u_pilot.base_q`` went away. 1,188 hold buffers
remained, 379 of them at the input stream.

R11 let the input port buffers step to slower cells (BUFx2 RVT, then HB1
to HB4) while their paths missed hold, and sized the roots of the gated
branches by load, which took the clock tree from 1,081 to 819 cells. The
count fell to 1,102, with 293 still at the input stream. A path of R11 at
FF showed why:

.. code-block:: text

   s_axis_tdata[76] (in)                              0.7  139.4
   port_s_axis_tdata_76_5256/Y (HB4xp67_ASAP7_75t_R) 48.3  187.7
   hold10263/Y (BUFx4_ASAP7_75t_R)                   22.5  210.2
   hold12068/Y (BUFx2_ASAP7_75t_R)                   12.4  222.6
   ...
                                                     42.1  slack (MET)

The port budgets count from the register whose clock lies nearest the
mean arrival. The flow read the constraints before it estimated any wire,
so it took that register from a tree without wires, and hold repair
padded the input paths far past what the routed layout needed. R12 reads
the constraints again once the wires are estimated, as the sign-off reads
them after its parasitics. It came to 1,035 hold buffers.

Most of those were added at global route. There the hold repair found five
ends under its 5 ps margin, and it inserted 724 buffers and resized 387
cells, which took the worst hold slack at FF from +0.8 to +10.5 ps.

By default the repair also pads ends that meet its margin and aims past it.
R13 lets it mend only the ends that miss the margin and aim 1 ps past it.
R13 also raised the guard band of the swap on the tree from 20 to 40 ps,
since the worst path of R12 lost 33 ps from the placement estimate to
global routes, and setup repair at global route then changed the
threshold flavour of 7,635 cells. R13 came to 185 hold buffers and is the
layout of release 1.1.

The following table gives the flow's figures of each run after detailed
routing (slack in ps, hold at FF) and the figures of ``make power-breakdown``.

===== ======= ====== ========= ======= ========== ============ ===========
Run   Setup   Hold   Hold      LVT     Leakage    Gated share  Cell area
                     buffers   share   TT, mW                  um2
===== ======= ====== ========= ======= ========== ============ ===========
R8    +27.4   +9.0   1,638     57.0%   0.0495     67.2%        8,975
R9    +21.0   +10.2  1,386     23.9%   0.0201     87.0%        8,658
R10   +32.3   +10.4  1,188     24.5%   0.0206     86.5%        8,676
R11   +17.6   +8.7   1,102     24.2%   0.0197     86.5%        8,600
R12   +28.5   +8.2   1,035     24.4%   0.0197     86.5%        8,581
R13   +26.9   +2.9   185       24.7%   0.0197     86.5%        8,530
===== ======= ====== ========= ======= ========== ============ ===========

The leakage in this table is read without the workload activity, which
not every run had; section 6 gives it with the activity. The setup figures
are those before the routed swap. The swap then spends
the slack down to the 10 ps guard band (9.3 ps on R13 by the flow's
extraction).

3 Hold buffers left
===================

The 185 hold buffers of R13 are in the following classes, counted at their
last load.

=============================== ======= =============================================
Class                           Buffers Cause
=============================== ======= =============================================
Scan inputs                     76      hops between two leaves of the tree, and
                                        hops from a free to a gated branch
Input ports                     50      minimum budget of 0 against the mean clock
                                        arrival; 43 on ``u_ingress.beat_data_q``,
                                        whose port buffers reached the last cell of
                                        their ladder (HB4)
From ``lite_clk``               44      ``u_config.threshold_q`` captures from
                                        ``lite_clk`` registers that are clocked
                                        12 ps before it at FF
Other short paths               15      single paths, such as the cancellation
                                        delay line (6) and the reset registers (3)
=============================== ======= =============================================

No class comes from the clock tree any more. The pilot store copy, the
residual-energy registers and the copy into ``u_pilot.base_q`` have none.

4 Threshold flavours
====================

The swap keeps every path through a swapped cell above its guard band at
SS. On R13 it swapped 11,840 cells on the tree and 8,889 on the routed
layout, 20,729 in all, and 12,861 LVT cells stay, 24.7% of the cells. The
flip-flop swap costs most: on R8, one LVT scan flip-flop on the worst path
lost 28.7 ps when it took RVT.

The kit's highest flavour (SRAM) has views at SS, TT and FF, and the
sign-off reads each corner in the flavours that the layout uses, so its
corners would need nothing more. The layout would need that flavour's LEF
and GDS in the flow, the GDS merge and the project's own checks. It was not
used, because little is left for it to take. On R13 the RVT cells leak
0.0052 mW of the 0.0216 mW at TT on the workload, and the SRAM flavour
leaks about a quarter of RVT (SDFHx1: 51 against 220 pW), so it could save
0.0039 mW at most, and only on paths with large slack. The 12,861 LVT cells
on the critical paths leak 0.0163 mW, three quarters of the total.

5 ``scan_en`` in shift
======================

With ``scan_en`` timed from its port in the shift mode, R8 missed hold at
the SE pins that are clocked latest, by 42.4 ps at SS and 27.6 ps at FF,
since the port drove some SE pins directly. The tree stage now adds delay
buffers at the port until every ``scan_en`` path holds the hold margin at
SS and FF. On R13 two BUFx4 RVT took the slack from -52.6 / -30.9 ps to
+42.7 / +13.6 ps (SS / FF) at the tree, and the sign-off passed the shift
mode (section 6).

6 Figures
=========

The following table compares release 1.0 (layout R8, sign-off run S6 and
own checks C2) with release 1.1 (layout R13, sign-off run S8 and own checks
C3). Power is on the workload at TT. Leakage is the power breakdown's, at
TT with the workload activity as the sign-off reads it, and at SS with the
timer's default activity, which gives 0.0495 and 0.0197 mW at TT.

=================================== ===================== =====================
Figure                              R8                    R13
=================================== ===================== =====================
Workload power                      44.40 mW              40.38 mW
Logic power (without the SRAMs)     23.29 mW              19.30 mW (-17.1%)
Clock tree                          4.50 mW               3.55 mW
Flip-flops (sequential)             11.34 mW              8.38 mW
Combinational                       7.45 mW               7.37 mW
Standard-cell leakage, TT           0.0532 mW             0.0216 mW (-59%)
LVT / RVT at TT                     0.0512 / 0.0021 mW    0.0163 / 0.0052 mW
Standard-cell leakage, SS           0.486 mW              0.211 mW (-57%)
LVT / RVT at SS                     0.462 / 0.024 mW      0.145 / 0.065 mW
SRAM leakage (typical view)         0.773 mW              0.773 mW
Vt mix, LVT / RVT / SLVT            57.0 / 43.0 / 0%      24.7 / 75.3 / 0%
Flip-flops behind a clock gate      7,517 of 11,188       9,677 of 11,182
                                    (67.2%)               (86.5%)
Clock gates                         35                    115
Clock tree cells                    487                   819
clk insertion / skew, SS            247.8 / 120.0 ps      290.2 / 143.0 ps
Hold buffers                        1,638                 185
Cell area                           8,975 um2             8,530 um2
Placed cells and SRAMs              56,109                52,153
Setup slack, func, SS               +35.7 ps              +14.3 ps
Hold slack, func and shift, FF      +8.9 ps               +2.9 ps
Setup slack, shift, SS              +2.50 ns              +1.44 ns
Crossing skew, SS                   -23.5 ps              -28.6 ps
Static IR drop, VSS / VDD           1.90% / 1.78%         2.27% / 2.08%
Hottest window                      1.298 mW, touching    1.259 mW, touching
Hottest window apart from it        1.218 mW              1.132 mW
Router markers, DRC, LVS            0, pass, pass         0, pass, pass
=================================== ===================== =====================

Setup slack went to the threshold swaps down to their guard band. Hold
slack at FF is the repair's margin of 5 ps less what the wires lost after
global routing. The shift setup slack now includes ``scan_en``'s paths. The
clock insertion rose with the smaller buffers, and the skew of ``clk``
includes the SRAM clock pins, which are clocked ahead of their registers on
purpose. The worst IR drop lies where it lay on R8, at the top edge in the
channel between ``u_ram_est_0`` and ``u_ram_est_1``, at the clock buffer of
``u_ram_est_1``. Placement now puts more of ``u_ram_scratch``'s write
registers into that channel (0.20 mW in a window of 20 x 14 um there,
against 0.15 mW on R8). S8 passed 28 checks, with the
goals that hold the new power, leakage and cell area, and wrote the figures
of runs/signoff.csv with ``--record``.

.. image:: images/r13_power.png
   :width: 600

The picture shows the power map of R13 in mW per 2 x 2 um square.

7 Not checked
=============

- Power, leakage and IR drop rest on the SRAM's typical-only model and are
  estimates.
- The flow's own hold figures at global route rest on estimated wires. The
  hold slack at FF came down from +8.9 to +2.9 ps, since the repair no
  longer pads ends that meet its margin.
- Leakage at SS is the project's own figure; the sign-off computes power at
  TT only.
