.. ===========================================================================
.. d1_compact_derivative.rst
.. Layouts D1 to D4 of the compact derivative
.. ===========================================================================

========================================
D1 to D4 Compact Derivative
========================================

1 Baseline
==========

The compact derivative lays out F1's patched RTL in a die of 196.560 x
131.220 um (specification, section 7.7). D1 is its first placement: the
SRAM groups, pin edges and top alignment of release 1.1, F1's pins scaled to
the new edges in their order (``scripts/pin_scale.py``), C-shaped lane
fences open to the west, and the spare plan placed after detailed placement.
The netlist is F1's patched copy synthesized with the release's settings
(47,670 cells, 7,230.8 um2), which fills 64.18% of the core at the
floorplan. The following table compares D1 with layout R13, whose placement
and tree F1 keeps, at each stage of the flow. Figures are the flow's own, at
SS for setup and FF for hold, in ps.

===================================== ================ ================
Stage                                 R13 (F1's base)  D1
===================================== ================ ================
Detailed placement, setup WNS, TNS    +18.0, 0         +23.2, 0
Utilization after placement           57%              69%
Clock tree, setup WNS (SS)            +11.7            +21.3
Clock tree, hold WNS (FF)             +5.5             +5.6
Crossing, clk after lite_clk (SS, FF) 22.4, 12.0       20.0, 5.1
Global route before repair, setup     -19.2, -241.5    -0.9, -0.9
WNS, TNS
Global route before repair, hold WNS, -8.6, -30.1      -15.6, -115.6
TNS (FF)
Global-route congestion report        6 gcells         1 gcell, at the
                                                       mouth of the
                                                       channel of
                                                       ``u_ram_res_b``
Detailed route, setup and hold WNS    +26.9, +2.9      +28.9, +2.7
Router markers                        0                0
===================================== ================ ================

The following table gives setup WNS and TNS by class of path at SS for R13
and for D4, the final floorplan, on the flow's placement estimate: at
detailed placement (D4 after its spare stage) with ideal clocks, and after
the clock tree with the tree's latencies. The figures were read with the
timer's path queries on each stage's database.

=========================== =============== =============== =============== ===============
Class                       R13, placed     D4, placed      R13, tree       D4, tree
=========================== =============== =============== =============== ===============
Input to register           +37.1, 0        +74.8, 0        +25.8, 0        +43.7, 0
Register to output          +224.9, 0       +223.7, 0       +99.0, 0        +141.2, 0
``clk`` to ``clk``          +18.0, 0        -28.7, -28.7    +11.7, 0        +19.2, 0
``lite_clk`` to             +378.2, 0       +429.8, 0       +239.7, 0       +248.3, 0
``lite_clk``
``clk`` to ``lite_clk``     +345.7, 0       +299.1, 0       +172.7, 0       +195.9, 0
``lite_clk`` to ``clk``     +191.3, 0       +170.5, 0       +126.5, 0       +144.2, 0
Into the SRAMs              +508.9, 0       +588.1, 0       +342.2, 0       +414.6, 0
Out of the SRAMs            +583.2, 0       +582.1, 0       +658.9, 0       +648.1, 0
=========================== =============== =============== =============== ===============

D4's one placed miss is a clone of ``u_config.coef_q`` into the filter of
lane 1 (section 5), which the tree stage's repair mended. No class lost more
than 47 ps against R13, and the paths into the SRAMs gained, since the
channels are shorter.

Timing and routing held at the smaller outline. The placement by unit put
the ingress south of ``u_ram_rx`` next to the input stream pins and the
egress south-east next to the output stream pins.

2 Spares kept idle (D2)
=======================

On D1 the tree stage's sweep of unloaded buffers, meant for scan buffers
left behind by the stitch by leaf, took every idle spare buffer and
inverter, and repair then gave each tied spare input a tie cell of its own
(1,121 tie cells named after their groups). The spare check failed on D1's
netlist. D2 marks every spare and its tie net as not to be touched when
they are placed, and the sweep skips such cells. D2 kept 59 groups, 767
cells and 90.32 um2 from the spare stage to the final layout.

The spare stage of D2 to D4 placed 59 groups: 25 on the coarse grid, 16 in
the channels between SRAMs and 18 on the fine grid over the register file,
whose cells spread over x 25.4 to 84.1 um and y 2.2 to 35.1 um. The point
at (72.16, 72.16) um lies in the keep-out and was dropped. The farthest cell
lies 4.13 um from its point, within the 5 um rule. ``scripts/spare_reach.py``
sampled every row of D4 at each micron: 98.12% of the samples lie within
15 um of a group, and the farthest, 19.42 um away, lies at (62.4, 128.9) um
on the north edge above the keep-out, where the points beside the SRAMs are
left out and the point in the keep-out was dropped.

D2 also exposed two faults of the new ECO rounds. The tree stage's check
of test enables stopped on a clock inverter that repair had put into the
``scan_en`` tree, and now accepts clock inverters with their polarity. The
shift round read the parasitics of R13 from the default folder, and the
stage failed on 3,563 nets without parasitics. It now extracts its own.

Sign-off run S22 on D2 gave ``SIGNOFF PASS zaniah_compact: 29 passed`` with
setup +14.5 ps, hold +4.4 ps, 40.50 mW, 19.42 mW of logic power, 8,658.8
um2 of cells and 1.44% of IR drop on VSS. The project's hot-spot check
failed on it:

.. code-block:: text

   hotspot: hottest window (70.0 38.0) to (90.0 58.0) um holds 1.557 mW, keep-out (58.0 58.1) to (73.0 73.1) um
   FIGURE hotspot_window_mw 1.557
   FIGURE hotspot_keepout_distance_um 0.1
   FAIL hotspot: the hottest window lies 0.1 um from the monitor keep-out

3 Hot spot (D3)
===============

The check steps its windows by 2 um from the die's origin, so the lowest
window that touches the keep-out starts at y = 40 um, while lane 0's fence
reached y = 38.11 um. The window at y = 38 holds the whole bar and misses
the keep-out by 0.11 um (design review, rows FR-1 and FR-2). D3 ends the
bars at -25.5 and +26.0 um from the centre, inside the span of the touching
windows (40 to 92 um on both axes), moves the soft blockages beyond them,
and takes the arm to +26.0 um, 8.704 um short of the pin edge of
``u_ram_res_b``.

Two trials in a scratch folder decided the east side. They were judged with
S22's instance power mapped by name onto each layout, since a layout's own
power needs a sign-off run. The mapping leaves out the cells that each
layout adds, 33.7 to 36.3 mW of S22's 40.5 mW.

============================================= ========= =========== ========
Trial                                         Stage     Hottest     Margin
                                                        touching /
                                                        apart (mW)
============================================= ========= =========== ========
D2 (fences to 27.5 um)                        placement 1.172 /     fails
                                                        1.251
D3a: fences inside the touching windows       placement 1.150 /     1.3%
                                                        1.135
D3a                                           routed    1.298 /     1.4%
                                                        1.280
D3b = D3: D3a with a soft blockage over the   placement 1.101 /     7.3%
west 4 um of the channel of ``u_ram_res_b``             1.026
D3                                            routed    1.227 /     5.6%
                                                        1.162
============================================= ========= =========== ========

In D3a the window one step east of the keep-out, over the registers of the
channel of ``u_ram_res_b``, came next. The blockage serves global placement
only and moves those registers 4 um east.

The views of D3 failed their comparison at SS, so its sign-off run S23 was
stopped after its slack, corner and macro checks had passed:

.. code-block:: text

   FIGURE model_setup_difference_SS_ps -12.72
   FIGURE model_hold_difference_SS_ps 7.95
   FAIL compare: control_out setup of s_axil_wready differs by -12.72 ps
   FAIL compare: control_out hold of s_axil_wready differs by 7.95 ps

4 Shared output (D4)
====================

Synthesis drives ``s_axil_wready`` from a buffer on the net of
``s_axil_awready``, so the timing model of ``s_axil_wready`` carried the
load of the other port. The tree stage buffered only outputs that share a
net with another port or leave a cell that is no buffer. On the
derivative's settings it now also buffers each output whose net feeds a
cell, which gave 14 more port buffers (226 in all). D4's views then agree
with the block within 0.6 ps at both corners.

5 Flow of the derivative
========================

The derivative's flow is that of the 1.125 GHz grade with these stages and
settings of its own (``flow/settings_compact.tcl``, ``flow/compact.mk``):

- Synthesis is that of F1's patched copy, whose netlist the derivative
  copies, so the landing check synthesizes it once for both.
- The floorplan takes the outline and F1's pins scaled to it
  (``flow/pins_compact.tsv``), and the fences of section 3.
- The spare stage (``flow/spares.tcl``) places the groups of the spare plan
  in the free sites right after detailed placement, legalizes them with
  every other cell locked, drops a group whose cells lie more than 5 um from
  its point, ties every input, and fixes the cells.
- The tree stage starts from the spare stage. The delay at the ``scan_en``
  port is measured after the enable's buffer tree stands (503 nets on D4),
  which detailed placement builds. The flow budgets the port delay from
  that tree as built, against the shift mode's minimum budget of 0.
- The routed layout goes through two ECO rounds. The first reads the
  sign-off's parasitics of the routed layout with the functional
  constraints, times ``scan_en`` free as in shift, and repairs setup and
  hold (D4: 2 nets routed again). The second reads the shift mode's own
  constraints on the flow's extraction of the first round's result and
  repairs hold in that mode (D4: +3.1 ps at FF with nothing to mend, so the
  layout was kept as it was).

The derivative uses the functional and shift constraints of the 1.125 GHz
grade as they are, and needed no constraint of its own.

Global placement depends on the thread count: D3a ran at 4 threads and
placed with +17.4 ps of setup, while D3 and D4, at the flow's pinned 8
threads, placed with one endpoint at -28.7 ps (a clone of
``u_config.coef_q`` into the filter of lane 1), which the tree stage's
repair mended (+19.2 ps). Every D layout was built at 8 threads.

6 Before and after
==================

The following table gives the sign-off figures of F1 (run S20) and D4 (run
S24), with the own checks of each (C7 and C8). Every slack that the table
gives is positive, so every TNS is 0.

================================== ==================== ====================
Figure                             F1                   D4
================================== ==================== ====================
Die                                216.432 x 144.180 um 196.560 x 131.220 um
                                   (31,205 um2)         (25,793 um2)
Utilization, floorplan / final     -- / 57.52%          64.18% / 69.99%
Setup slack, func, SS / FF         +14.2 / +213.0 ps    +13.5 / +210.8 ps
Hold slack, func, SS / FF          +14.1 / +3.0 ps      +5.9 / +4.4 ps
Setup slack, shift, SS / FF        +1.435 / +2.228 ns   +1.156 / +2.096 ns
Hold slack, shift, SS / FF         +14.1 / +3.0 ps      +5.9 / +4.4 ps
Workload power at TT               40.382 mW            40.238 mW
Clock tree                         3.547 mW             3.611 mW
Flip-flops                         8.387 mW             8.493 mW
Other logic                        7.371 mW             7.051 mW
SRAMs                              21.077 mW            21.082 mW
Logic power (bound 20.96 mW)       19.305 mW            19.156 mW
Leakage, total at TT               0.7951 mW            0.7964 mW
Leakage, standard cells at TT      --                   0.0230 mW
(bound 0.0266 mW)
Vt mix, LVT / RVT / SLVT           24.24 / 75.76 / 0%   24.41 / 75.59 / 0%
Cell area (bound 8,711 um2)        8,637.9 um2          8,646.5 um2
Standard cells                     53,067               52,671
Hold delay cells (HB)              182                  162
Wire length                        427,785 um           421,042 um
IR drop, VSS / VDD                 2.27 / 2.08%         1.32 / 1.31%
Hottest window / hottest apart     1.259 mW / --        1.437 / 1.386 mW
Crossing skew, SS / FF             -28.51 ps / --       -28.79 / -20.98 ps
Scan chains, full load             16, 706 cycles       16, 706 cycles
Spares                             69 groups, 897 cells 59 groups, 767 cells,
                                                        90.3 um2
DRC, LVS                           pass, pass           pass, pass
================================== ==================== ====================

The standard-cell leakage of F1 was not measured by the power breakdown.
The derivative's logic draws 0.15 mW less than F1's, since the wires are
shorter, and its clock tree 0.06 mW more. Its IR drop is lower, because no
part of the smaller core lies as far from a feed row as the north strip of
the larger one, where E1's drop peaked. D4's worst drop lies at a clock
buffer at (92.7, 54.0) um beside the fences.

.. image:: images/d4_compact.png

The picture shows D4 by unit (``make compact-picture``). The spare groups
over the whole die are in ``images/d4_compact_spares.png``.

7 Sign-off and own checks
=========================

S24, ``signoff run signoff/zaniah_compact.toml --record`` on D4, gave
``SIGNOFF PASS zaniah_compact: 29 passed`` (antenna, rebuilt, levels and
faults not applicable, and the record written). The frozen check kept F1's
ports and their order along each edge. The bench of F1's patched copy
passed on the derivative's netlist (13 items), with the latencies and
bundle spacing of F1 (20 and 8 cycles, 1,536 cycles), and so did the gate
simulation, equivalence, mutants (two survivors, as in F1) and coverage.

.. code-block:: text

   figures: bench_cancel_latency_cycles=20 bench_decision_latency_cycles=8 bench_bundle_cycles=1536
     cell_area_um2=8646.5 power_mw=40.238 setup_slack_ns=0.013466 hold_slack_ns=0.004363 logic_power_mw=19.156
   SIGNOFF PASS zaniah_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks C8 (``make compact-checks``) passed on D4: stage use (732.3 ps or
later, against 533 ps), register fanout (24), Vt mix, utilization, clocks
in both modes at SS and FF, hot spot, scan shift through all 16 chains,
chain balance (15 ``clk`` chains of 705 to 706 flops, chain 15 of 603),
four-state after reset, the spare check with bounds from D4's cell area
(43.2 to 172.9 um2), the floorplan check with 118 idle spare flops left out,
and the standard-cell leakage. The self-tests of the spare check, of the
scan-shift check with a clocked spare, of the floorplan check with a clocked
spare off its chain and of the leakage bound each saw their check fail. The
views passed their comparison (at most 0.6 ps between model and block) and
their abstract check (``make compact-views``).

.. code-block:: text

   PASS hotspot: the hottest window touches the monitor keep-out
   FIGURE cross_skew_func_ss_ps -28.79
   PASS chain-balance: 10580 clk flops in 15 chains of 705 to 706, full load 706 cycles
   FIGURE spares: 59 groups, 767 cells, 90.32 um2
   PASS leakage: standard cells leak 0.0230 mW at TT, bound 0.0266 mW

8 Released layouts
==================

The derivative's stages change three shared scripts: the tree stage names
its start and accepts clock inverters on the test enable, its sweep of
unloaded buffers leaves cells that must not be touched, and the ECO stage
takes a mode and an extraction of its own. Each change is inert without the
derivative's settings or environment. R13 was rebuilt from its tree stage
and G8 from its tree stage through its ECO with the changed scripts, and
both final DEFs and netlists came out equal byte for byte to those of
release 1.4. The clean rebuild of section 9 checked all five again.

9 Clean rebuild
===============

Run S25 was ``make signoff RELEASE=--release RELEASE_COMPACT=--release``
from a clean checkout of 7eb5fdb with an empty build folder, and took 165
minutes while a dry run of the landing check shared the machine for its
first 25. It rebuilt R13, E1, G8, B1 and F1 with final DEFs and netlists
equal byte for byte to those of release 1.4's clean rebuild (S21), and D4
equal byte for byte to the layout of S24. The following table gives its
verdicts. Every own check and self-test of the six layouts passed.

======================= ======================================================
Configuration           S25
======================= ======================================================
``zaniah`` (R13)        SIGNOFF PASS, 28 checks (lock not applicable, S26)
``zaniah_eco`` (E1)     SIGNOFF PASS, 30 checks
``zaniah_1200`` (G8)    SIGNOFF PASS, 30 checks
``zaniah_spare`` (B1)   SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_metal`` (F1)   SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_compact`` (D4) SIGNOFF PASS, 30 checks, ``--release``, release true
======================= ======================================================

The locked files were not beside the clean checkout when its first run
began, so the run of ``zaniah`` judged no lock item, and the lock was laid
beside it before the run of ``zaniah_eco``. Run S26 repeated the whole
sign-off of ``zaniah`` on the same build with the lock in place and gave
``SIGNOFF PASS zaniah: 29 passed``, the lock's three items included.

10 Failed or unchecked
======================

- D1's spares were broken (section 2) and D1 was not signed off. D2 failed
  the hot-spot check and D3 the view comparison. The run of D3's sign-off
  (S23) was stopped.
- The crossing skew is -28.79 ps at SS against 30 ps, 1.2 ps in hand, less
  than F1's 1.5 ps. The worst pair runs from ``u_regs.cinit_q[1][9]`` on
  ``lite_clk`` to ``u_pilot.base_q[71]`` on ``clk``, whose leaf comes early.
  Moving the mean offset between the trees does not help, since the paths of
  the other direction then come as close. The two trees were not designed
  anew for more margin.
- The hot spot leads by 3.7% (1.437 against 1.386 mW), less than the 10% of
  the 1.125 GHz grade at its placement. The trials of section 3 were judged
  on mapped power, not the sign-off's.
- The hold slack at FF is +4.4 ps, and the floorplan review's case of a scan
  port hold rests on the ECO stage (row FR-9).
- The floorplan was reviewed on D1 and D2, not before the first layout.
- A site at the north edge above the keep-out lies 19.42 um from the
  nearest spare group, beyond the 14.2 um of a full grid (section 2).
- Congestion was judged from the global router's report of gcells over
  capacity (1 to 9 per layout, at channel mouths) and its overflow before
  rerouting; no congestion map was drawn.
- The SRAM paths, the SRAM power and the IR drop rest on the SRAM's
  typical-only view, as for every release.
