.. ===========================================================================
.. f2_compact_metal_fix.rst
.. Metal-only fix F2 on the compact derivative
.. ===========================================================================

===========================================
F2 Metal-Only Fix of the Compact Derivative
===========================================

1 Change
========

Fix F2 adds header bit 25, ``OVERLAP``, and ``ID`` 0x5A530103 to layout D4
(Zaniah-SIC Interface, sections 4.2 and 5.3; specification, section 7.8).
The change is held as four patches after F1's in ``compact_metal/``. The
bench patch was written from the interface change apart from the RTL patch
and committed first. Run on F1's patched RTL it failed in eight of its ten
runs (``drop_count`` and ``review`` read neither the identifier nor a
flagged header), for example:

.. code-block:: text

   BENCH FAIL: register 0x00 reads 5a530102, expected 5a530103  (cycle 45, test overlap)
   BENCH FAIL: header bit 25 (OVERLAP) 0, expected 1 for bundle index 34 with CARRIER_PRBS 273 (cycle 21772, test overlap)
   BENCH FAIL: carrier_last_bundle record 683, report beat 0: got ...00020602 user 1 last 0,
               expected ...02020602 user 1 last 0 (cycle 31833, test cases)

The patched copy synthesized with the unchanged script is the reference of
F2's equivalence check. It holds ``u_sequencer.overlap_q`` and keeps
``u_egress.header_q[25]``, now with logic on its D pin.

2 Landing points in D4
======================

D4's netlist was read before the script was written. It holds
``u_egress.header_q[25]$_DFFE_PP_`` as a scan flop behind the header's
clock gate, its D pin on the tie cell ``u_egress.header_q[25]$_DFFE_PP__4434``
alone, and its QN already feeding the beat queue beside bit 24's. Bit 24's
flop takes its D from an inverter on the QN of
``u_sequencer.first_of_occasion_q``, which loads through an AO32 on the
ungated leaf ``clknet_leaf_82_clk``. So the egress needs no new register,
and the sequencer's new flop pairs with the first-of-occasion flag.

``u_regs.read_data_q[0]`` is behind the read's clock gate, so its D pin
carries the word's bit 0 directly. D4 serves that bit from no gate of the
release 1.2 ECO, and it needs a new term.

The script found each net by its fan-in registers and its function over
every state of them, worked out from the cells' Liberty functions:

==================== ============================ ====================================== ==================
Term                 Net of D4                    Driver and place                       Candidates
==================== ============================ ====================================== ==================
final bundle         ``_013753_``                 AND5 ``_053780_`` at (97.31, 12.55) um 3, one of them
                                                                                         positive
load select          ``net2880``                  inverter ``rebuffer2880`` at (99.87,   2 inputs of the
                                                  20.11) um                              AO32
not ID address       ``_014036_``                 ``_054057_`` at (84.19, 5.00) um       1, negative
old read bit 0       ``_013998_``                 OAI21 ``_054019_`` at (85.00, 5.80) um --
header tie           ``net4434``                  the tie cell at (134.76, 28.48) um     --
==================== ============================ ====================================== ==================

The pilot generator's carrier and index registers lie at x = 91 to 99 um
near the south edge, beside the sequencer, so the new wire from the
final-bundle net to the new flop is short.

3 Mapping
=========

The following table gives each used spare with its grid, place (cell
centre) and the distance, from cell origin to cell origin, to the nearest
cell of D4 on each net that it joins. The idle spare of each type nearest
to its anchor was taken, on the coarse grid for the sequencer and egress and
on the fine grid for the identifier.

===== ============== ======== ================ ========================================= =========================================
Gate  Spare          Grid     Place (um)       Joins                                     Nearest D4 pin
===== ============== ======== ================ ========================================= =========================================
FO    g01 ``sdf1``   coarse   (111.54, 12.82)  CLK on ``clknet_leaf_82_clk``, D from G2, CLK of ``bundle_index_q[4]``, 12.4 um; SI
                                               SI and SE of the hop, QN to G1, G3, G6    ``_058319_/A``, 11.0 um; SE
                                                                                         ``rebuffer550/A``, 3.3 um
G1    g01 ``nor1``   coarse   (111.62, 13.37)  A from FO's QN, B the load select         the load select's loads, 13.3 um
G2    g01 ``ao0``    coarse   (113.45, 12.02)  A1 final bundle, A2 load select, B G1     the final-bundle net's loads, 15.7 um
G3    g12 ``inv1``   coarse   (131.41, 31.73)  A FO's QN, Y to ``header_q[25]/D``        ``header_q[25]/D``, 6.2 um
G4    g49 ``inv1``   fine     (84.27, 6.62)    A the old read bit 0                      its OAI21, 1.4 um
G5    g49 ``nand1``  fine     (84.46, 6.62)    A from G4, B not ID address, Y to         ``_054057_``, 2.0 um; ``read_data_q[0]/D``,
                                               ``read_data_q[0]/D``                      2.9 um
G6    g01 ``inv0``   coarse   (110.89, 12.29)  A FO's QN, Y to the next flop's SI        ``load_history_q[6]/SI``, 13.7 um
===== ============== ======== ================ ========================================= =========================================

FO joined chain 7 (``scan_in[7]``, 705 flops) between
``u_sequencer.bundle_index_q[4]`` and
``lanes[0].u_lane.u_cancel.load_history_q[6]``, both on FO's own clock leaf,
with a detour of 23.2 um. The chain holds 706 flops and still inverts. The
following table gives the spares used and left.

====== ======= ====== ======
Type   Groups  Used   Left
====== ======= ====== ======
sdf    59      1      117
inv    59      3      115
nand   59      1      117
nor    59      1      117
ao     59      1      58
oa     59      0      59
xor    59      0      59
buf    59      0      59
====== ======= ====== ======

The pictures show the used spares among their neighbours and the new wires
over the whole die (``make compact-metal-picture``).

.. image:: images/f2_close_up.png

.. image:: images/f2_wires.png

4 Routing and frozen figures
============================

The script set the routing layers and layer adjustments of F1's script, ran a
full global route and then an incremental one, took the wires off every net
whose pins changed and routed them again in detail. 18 nets were touched
(``build/zaniah_compact_metal/reports/cmetal_nets.txt``): the 7 new ``fix_*``
nets, the tie nets of groups g01, g12 and g49, the clock leaf, the scan
enable ``net540``, the old scan hop, the final-bundle net, the load select,
the not-ID-address net, the old read bit and the header's tie net, which kept
its tie cell and lost its load. The router named no net unreachable and
ended with no marker. Sign-off run S27 compared F2 with D4's final DEF:

=================== ======== ========================
Figure              S27      Goal
=================== ======== ========================
``cells_added``     0        0
``cells_moved``     0        0
``cells_removed``   0        0
``cells_resized``   0        0
``nets_rerouted``   18       300 or fewer
=================== ======== ========================

A first build left the tie cell with no connection at all, and the frozen
check counted it as removed (``cells_removed`` 1). The tie cell now keeps its
net.

5 New paths
===========

The following table gives the worst slack through the used spares in the
functional mode, as the script read it on placement estimates before
routing, on the global route and on its own extraction after detailed
routing, and then in both modes on S27's parasitics (``make
compact-metal-paths``). No repair was needed.

============================================ ========= ========= ========= ========= =========
Path                                         Placed    Global    Routed    S27, func S27,
                                                       route                         shift
============================================ ========= ========= ========= ========= =========
``bundle_index_q[0]`` to FO/D, setup SS      +475.2    +472.1    +477.2    +479.3    +4,590.4
``bundle_begin_q`` through G1 to FO/D,       +531.0    +529.0    +528.8    +536.4    +4,647.5
setup SS
FO through G3 to ``header_q[25]/D``, setup   +614.7    +612.5    +609.7    +614.8    +4,725.9
SS
``core_reset`` through G4 and G5 to          +412.6    +414.9    +412.5    +415.2    --
``read_data_q[0]/D``, setup SS
``bundle_index_q[4]`` to FO/SI, hold FF      +29.3     +28.8     +28.8     +28.2     +28.2
``carrier_prbs_q[4]`` to FO/D, hold FF       +67.1     +67.8     +67.8     +66.2     +66.2
FO's own loop through G1, hold FF            +82.0     +83.2     +82.9     +80.2     +80.2
FO through G3 to ``header_q[25]/D``, hold FF +63.5     +64.1     +65.2     +63.4     +63.4
FO through G6 to ``load_history_q[6]/SI``,   +60.7     +61.0     +61.0     +58.6     +58.6
hold FF
============================================ ========= ========= ========= ========= =========

Slacks are in ps. In the shift mode the read path's worst setup through G4
and G5 starts at ``read_address_q[1]`` (+4,250.1 ps). The flow's comparison
after routing found no setup endpoint worse than on D4 and one hold endpoint
1.4 ps worse, ``load_history_q[5]/SI`` at +11.8 ps. The path check's
self-test cut the ``clk`` period to 300 ps and saw it fail through
``spare_g49_nand1``.

6 Before and after
==================

The following table gives the sign-off figures of D4 (run S24) and F2 (run
S27).

================================ ==================== ====================
Figure                           D4, S24              F2, S27
================================ ==================== ====================
Sign-off                         PASS, 29 checks      PASS, 29 checks
Setup slack, func, SS            +13.47 ps            +11.05 ps
Hold slack, func, SS             +5.93 ps             +3.27 ps
Hold slack, func and shift, FF   +4.36 ps             +4.36 ps
Setup slack, shift, SS           +1.156 ns            +1.154 ns
Workload power                   40.238 mW            40.241 mW
Logic power                      19.156 mW            19.159 mW
Clock power                      3.611 mW             3.613 mW
Leakage with the SRAMs, TT       0.79641 mW           0.79641 mW
Cell area                        8,646.49 um2         8,646.49 um2
IR drop, worst rail              1.32%                1.32%
Registers                        11,138               11,139
Crossing skew, func, SS          -28.79 ps            -28.79 ps
Chain 7, full load               705, 706 cycles      706, 706 cycles
Spares used                      0 of 767             7 of 767
Mutants, all and control         96.7%, 95%           96.7%, 95%
Line and branch coverage         99.79%, 98.52%       99.79%, 98.52%
================================ ==================== ====================

Both slack drops come from the port budgets. The new sink on the clock leaf
changes the register whose arrival the sign-off takes as ``clk``'s mean, so
every ``clk`` port budget moves by about 2.7 ps. The worst functional setup
and the worst hold at SS are port paths; the hold at SS is ``scan_in[7]``
into ``u_sequencer.cancel_largest_q[1]/SI``. Register-to-register slack is
unchanged.

7 Sign-off and own checks
=========================

S27, ``make compact-metal-signoff RELEASE_CMETAL=--record``, gave SIGNOFF
PASS on ``zaniah_compact_metal`` with 29 checks (antenna, rebuilt, levels,
faults and record not applicable, the record written). The bench passed all
ten runs (14 items), gate simulation 20 items, ``equiv`` proved F2's netlist
equal to the patched copy's synthesis with ``scan_en`` at 0, and ``rtl``
passed. The views passed their comparison (models within 0.53 ps).

Own checks C9 (``make compact-metal-checks``) passed on F2: stage use (732.3
ps or later against 533 ps), register fanout (24), Vt mix (LVT 24.41%, RVT
75.59%, SLVT 0%), utilization (69.99%), clocks in both modes at SS and FF,
crossing skew (-28.79 ps at SS, -20.98 ps at FF), hot spot (1.437 mW
touching the keep-out, 1.386 mW apart), scan shift through all 16 chains,
chain balance (15 ``clk`` chains of 705 to 706 flops, full load 706 cycles),
four-state after reset, the spare check with used and idle spares counted,
the floorplan check, the chains against D4's, the paths through every used
spare in both modes at SS and FF, and standard-cell leakage (0.0230 mW at TT
against 0.0266 mW). The self-tests of the spare check, the spare-scan check
and the path check each saw their check fail.

8 Clean rebuild
===============

Run S28 was ``make signoff RELEASE=--release RELEASE_COMPACT=--release
RELEASE_CMETAL=--release`` from a clean checkout of 46e2777 with an empty
build folder and the locked files beside it, and took 213 minutes. It
rebuilt R13, E1, G8, B1, F1 and D4 with final DEFs and netlists equal byte
for byte to those of release 1.5's clean rebuild (S25), and F2 equal byte for
byte to S27's layout. The following table gives its verdicts. Every own
check and self-test of the seven layouts passed, and F2's bench in S28 is
that of the final patches.

=========================== ===================================================
Configuration               S28
=========================== ===================================================
``zaniah`` (R13)            SIGNOFF PASS, 29 checks, the lock included
``zaniah_eco`` (E1)         SIGNOFF PASS, 30 checks
``zaniah_1200`` (G8)        SIGNOFF PASS, 30 checks
``zaniah_spare`` (B1)       SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_metal`` (F1)       SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_compact`` (D4)     SIGNOFF PASS, 30 checks, ``--release``, release true
``zaniah_compact_metal``    SIGNOFF PASS, 30 checks, ``--release``, release true
(F2)
=========================== ===================================================

9 Failed or unchecked
=====================

- The plan review (design review, section 10) ran after the first draft of
  the ECO script had made a trial layout, not before the script was written.
- S27 ran with the bench patch as it stood before its last revision, which
  changed the model and bench patches and not the cases. The final patches
  passed the bench on F2's RTL and failed it on F1's in separate runs,
  passed mutants and coverage in the landing check's run, and passed the
  whole sign-off in S28.
- A second draw of mutants with another seed (26 of 30 and 18 of 20 caught,
  within the bars) left six alive in logic that F2 does not touch
  (``u_sequencer.source_q[1]`` stuck at 0, ``u_ingress.missing_last`` stuck
  at 0, ``u_selector.sum_valid_q`` stuck at 1, two inverted constant bits of
  the sequencer's mode compares and ``position_q[1]`` of lane 1's
  cancellation stuck at 0). F2's own draw leaves the two known survivors.
  The main bench is locked, so no test was added for them, and neither draw
  is known to have hit the new flop.
- The smallest hold margin is now +3.27 ps at SS on a scan input port path,
  from the moved port budgets (section 6).
- The ECO script compares endpoints with D4 in the functional mode only,
  setup at SS and hold at FF. The shift mode and the other corners were
  judged by the sign-off's slack check and the path check, not compared
  endpoint by endpoint.
- The slack before routing was read in the functional mode only.
- The script's step that takes the wires off a net that the detailed router
  names unreachable was not exercised, because no net was named.
- The project's own equivalence job was not run on the routed netlist, where
  it leaves the used spare flop unpaired; the sign-off's ``equiv`` and
  ``rtl`` judge F2.
- The bench's own weaknesses are listed in its test plan: the clearing of
  the pilot generator's value by ``rst_n`` cannot be seen at the ports, and
  the bench's write latency and its four-cycle guard follow this design's
  latencies.
