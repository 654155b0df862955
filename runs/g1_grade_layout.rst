.. ===========================================================================
.. g1_grade_layout.rst
.. Layouts G1 to G8 of the 1.2 GHz grade
.. ===========================================================================

========================================
G1 to G8 1.2 GHz Grade Layout
========================================

1 Start
=======

The baseline G0 timed layout E1 against the grade's constraints and found
1,180 endpoints short of setup at SS, the worst by 41.44 ps, all of them
``clk`` register paths through the arithmetic of the lanes and the selector,
with 96% of their delay in cells and 15 to 37% RVT cells on them. No port,
crossing or SRAM path failed, and hold passed. Each run below starts from
the patched RTL of release 1.2 with ``constraints/func_1200.sdc``, the
floorplan, macros, keep-out, fences and grid of E1, and every signal pin of
``flow/pins_e1.tsv``. The runs are judged at placement first, since every
failing class of G0 is cell delay.

2 Synthesis at the grade's clock
================================

The first run (G1) synthesized at 833.333 ps with the 1.125 GHz grade's
settings (LVT and RVT, balanced goal). Synthesis estimated the clock missed
by 17 ps, and placement left -42.3 ps, with the correlator's energy
accumulators worst. Their paths ripple through ``FAx1`` carries, whose weak
output drives 3.8 fF in 118 ps at a slew of 139 ps, and three RVT cells
near their end. Four trials followed, each judged after detailed placement.

The following table gives the five synthesis settings at placement. Cell
area counts the SRAMs and taps, and utilization is that of the placed core.

===== ======================================= ====== ========= ======== ====== =====
Run   Setting                                 Cells  Synthesis Placed   Area   Util.
                                                     area, um2 WNS, ps  um2
===== ======================================= ====== ========= ======== ====== =====
G1    LVT and RVT, balanced                   48,732 15,576    -42.3    16,997 57.4%
G2    as G1, ``FAx1`` barred                  55,073 16,349    +50.5    17,865 60.3%
G3    LVT and RVT, speed goal                 50,081 15,703    +5.0     17,079 57.6%
G4    RVT logic barred, speed goal            48,900 15,594    +19.3    16,998 57.3%
G5    RVT logic barred, balanced              47,534 15,492    +5.3     16,927 57.1%
===== ======================================= ====== ========= ======== ====== =====

Barring the full adder (G2) gains most, but its netlist fills 55.69% of the
core at the floorplan, over the floorplan check's 55% bound, and its cells
would grow past the 9,380 um2 target by routing (design review, row GR-5).
It was dropped. Mapping the logic to LVT alone and building for speed (G4)
gave +19.3 ps for 924 cells more than G5 and 2 um2 more placed area than G1;
the RVT clock gate cell stays free, since the script frees it after the bar.
G4 is the grade's setting (``SYNTH_zaniah_1200`` in the Makefile), and its
netlist fills 53.14% of the core at the floorplan.

3 Hold and the ECO
==================

G4 routed with +20.2 ps of setup and -2.6 ps of hold at FF after detailed
routing, with the 5 ps hold margin of the 1.125 GHz grade. Global routing had
left +5.3 ps, so the short paths lost 7.9 ps to the detailed routes, and the
worst were the scan input ports into their first flops. G6 raised the margin
to 12 ps (``flow/settings_1200.tcl``). It left +3.1 ps at FF after routing,
having lost 8.9 ps, +24.6 ps of setup before the routed threshold swap and
+9.8 ps after it (10,367 cells to RVT at the 10 ps guard band).

The sign-off's slack check on G6 (its slack, electrical, frozen, placement and
size checks only) gave +14.14 ps of setup and two classes of hold miss:

- ``scan_en`` to the SE pins of ``u_regs.cinit_q[2]``, -15.0 ps at FF in the
  shift mode. The delay buffer that the tree stage puts at the port was
  measured while ``scan_en`` was one unbuffered net whose load delayed every
  SE pin. The repair after the tree then buffered it, and the delay buffer
  came to drive four pins of ``u_regs`` directly, 21 ps after the port. The
  flow times the functional mode only, with ``scan_en`` at 0, so no later
  repair saw it.
- ``scan_in[8]`` to ``u_pilot.base_q[106]``/SI, -0.5 ps at SS, a scan port
  that the flow had left 2.9 ps above zero on its own extraction.

The cause of the first lies in the tree stage, which the 1.125 GHz grade
shares, and R13 must stay as it is. The grade therefore ends with an ECO on
its routed layout (G7, G8): the finishing stage writes ``routed.odb``, the
sign-off extracts its parasitics, and ``flow/eco.tcl`` reads them, times hold
with ``scan_en`` free as in shift, repairs and routes the changed nets again
into ``final.odb``. G7 read the constraints before the parasitics, which
measures the port budgets from another reference register than the sign-off
(design review, row GR-2). G8 reads the parasitics first and saw the same
misses as the sign-off: -1.3 ps at SS in the functional mode and -13.9 ps with
``scan_en`` timed. It added three hold buffers and routed five nets again,
with no router marker. The sign-off checks of G7 gave +14.14 ps of setup and
+7.45 ps of hold, and frozen passed.

G8 holds 254 hold buffers in 230 chains, against 185 in 134 chains on E1
(``make grade-compare``, from ``make power-breakdown``). Their classes are
those of the 1.125 GHz grade. The input stream's capture registers
``u_ingress.beat_data_q`` take 43, as on E1, since ``s_axis_*`` has a minimum
budget of 0. The configuration's ``threshold_q`` takes 26 (E1 44). Scan hops
into SI pins take most of the rest, at least 126 in 18 register groups of the
lanes, where LVT makes the hop from one flop's QN to the next SI shorter than
on E1. ``core_reset`` keeps its 2, and the ECO's scan_en fix adds 2 at the SE
pins of ``u_regs.cinit_q``.

The following table gives the flow's own figures of G4, G6 and G8 by stage,
setup at SS and hold at SS and FF in ps.

===== ============ ============ ============ ============ ================
Run   After tree   Global route Detail route Threshold    ECO
                                             swap
===== ============ ============ ============ ============ ================
G4    +12.0 /      +14.4 /      +20.2 /      +9.9         --
      +13.4, +5.3  +17.5, +5.3  -2.5, -2.6
G6    +9.5 /       +18.2 /      +24.6 /      +9.8         --
      +21.0, +12.0 +18.8, +12.0 +2.9, +3.1
G8    as G6        as G6        as G6        as G6        +14.0 / -1.3,
                                                          +1.3 before;
                                                          3 buffers
===== ============ ============ ============ ============ ================

4 Sign-off of G8
================

Sign-off run S16 (``signoff run signoff/zaniah_1200.toml``, with
``--record``) gave ``SIGNOFF PASS zaniah_1200: 29 passed`` on G8, with
antenna, rebuilt, levels and faults not applicable and the record written
for the first time. The frozen check kept the ports, pins, pin order and
outline of E1, so the grade drops into its slot. The own checks on G8 (run C5,
``make grade-checks``, with ``make grade-compare`` for the leakage and hold
buffers) all passed. The following lines are from the run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 331 s
   PASS  power        4 of 4 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  goals        7 of 7 items passed, 0 s
           note: leakage_power_mw = 0.79878, with no bound
   SIGNOFF PASS zaniah_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS stage-use: every stage arrives at 500 ps or later
   PASS vt: SLVT share 0.00% is within 32%
   PASS hotspot: the hottest window touches the monitor keep-out
   PASS chain-balance: 10579 clk flops in 15 chains of 705 to 706, full load 706 cycles

The following table compares E1 with G8. It is written by ``make
grade-compare``, which times each mode and corner in a session of its own
with the sign-off's parasitics (S11 for E1, S16 for G8) and reads the
sign-off's figures and the own checks. Power is on the workload at TT at each
grade's own period, and the standard-cell leakage is that of ``make
power-breakdown``.

.. include:: g_grade_compare.inc

The grade keeps the setup slack of E1 at a clock 55.6 ps shorter. Its hold is
4.6 ps better at FF, since the ECO timed the scan paths and the 12 ps margin
covered the routing loss. Power rises by 2.77 mW, of which the SRAMs take
1.39 mW by the clock alone. The logic (clock tree, flops and logic) takes
20.68 mW against 19.30 mW, 0.09 mW above the 20.59 mW of E1 at 1.2 GHz, for
333 um2 (3.9%) more cell area and 3.3 points more LVT. Standard-cell leakage
rises by 18% at TT and 15% at SS. No SLVT cell is used, so the guard band
against the 32% cap was not needed, and the share stays 0%. The hottest window
takes 14% more power and still touches the keep-out.

Scan keeps 16 chains on the same ports, with no chain mixing clocks. The
grade has 10,579 ``clk`` flops against E1's 10,583 and the same 601
``lite_clk`` flops, so the 15 ``clk`` chains hold 705 or 706 flops and a full
load takes 706 cycles. Eight chains differ in length and six in polarity from
E1's, as the scan order follows the new placement.

.. image:: images/g8_grade.png
   :width: 600

The picture shows G8 by unit (``make picture`` on ``build/zaniah_1200``).
The floorplan is that of E1, and the correlator stays fenced round the
monitor keep-out.

5 The 1.125 GHz grade
=====================

The grade's configuration, the shared stage rules and the grade's settings
file leave the 1.125 GHz grade's files alone. To check it, R13 and E1 were
built from an empty build folder with the new rules, before the grade's ECO
stage was added, and their final DEF, final netlist and both synthesis
netlists had the same SHA-256 as the builds of release 1.2. The clean
``make signoff`` of the release repeats that on the release commit.

6 Release 1.3
=============

Run S17 is ``make signoff`` from a clean checkout of commit 73070be with an
empty build folder, in 85 minutes. R13 and E1 came out with the same final
DEF, final netlist and synthesis netlists as release 1.2, byte for byte, and
G8 with the same final DEF and netlist as the build of S16. Each
configuration passed, with every own check and self-test after it, and the
record check of the grade passed on all 19 figures of S16.

.. code-block:: text

   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zaniah_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zaniah_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS chain-balance: 10579 clk flops in 15 chains of 705 to 706, full load 706 cycles
   PASS pin-shapes-selftest: the spoiled input was refused

Run S18, ``signoff run signoff/zaniah_1200.toml --release`` on the build of
S17, gave ``SIGNOFF PASS zaniah_1200: 30 passed`` in 23 minutes, with
``release`` true in its report.

7 Failed or unchecked
=====================

- G2 (``FAx1`` barred) was not routed, since it failed the floorplan bound.
  G3 and G5 were placed only.
- The first sign-off checks of G6 failed hold in the shift mode (``scan_en``)
  and at SS (``scan_in[8]``), as section 3 says. The tree stage's delay at the
  ``scan_en`` port is still measured before the enable's tree is buffered,
  and only the grade's ECO mends what that leaves. In the 1.125 GHz grade the
  same measurement happens to hold (S15).
- The ECO stage mends hold with ``scan_en`` free in the functional
  constraints, not in the shift mode's own constraints, whose clocks differ.
  The sign-off then timed both modes.
- The own ECO check of E1 (``scripts/eco_paths.tcl``) reads the constraints
  before the parasitics, as the ECO stage did before G8, so its port paths
  would be timed from another reference register. Its 17 cells lie on
  internal paths, and it was left as it is.
- The power and IR figures rest on the SRAM's typical-only view, and the
  power workload's activity has no cell delays.
- Hold at FF is +7.45 ps and the crossing skew 25.7 ps of 30 ps, margins that
  no further run widened.
