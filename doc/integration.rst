.. ===========================================================================
.. integration.rst
.. Integration notes of the Zaniah-SIC macro
.. ===========================================================================

========================================
Zaniah-SIC Integration Notes
========================================

1 Macro
=======

Zaniah-SIC is one flat ASAP7 macro, ``zaniah``, of 216.432 x 144.180 um. It
runs a 1.125 GHz core clock ``clk`` and a synchronous 562.5 MHz AXI4-Lite
clock ``lite_clk``, holds six 256 x 128 SRAMs and routes its signals on M2 to
M7. M8 and M9 carry no signal of the block and are left to the modem's power
grid, which lands on the block's M7 straps. Port functions and the register
map are given in the Zaniah-SIC Interface, and the hand-off views in the
Zaniah-SIC Hand-off Record, section 1.

Every measured figure names its source. S3 is the whole sign-off run of
layout R6 (Zaniah-SIC Runs), and 01069ab is the routed layout of that commit,
which is newer than R6 and not yet in the run table. Pins and scan chains are
the same on both layouts.

2 Pins
======

The input stream enters on the west edge and the output stream leaves on the
east edge, both on M4 and below the SRAM columns. Clocks, resets, AXI4-Lite,
``irq`` and scan are on the south edge on M5. The north edge has no pins.
The tables below are generated from the routed DEF by ``make pin-table`` and
are generated again whenever the layout changes.

.. include:: pins.rst

3 Clocks
========

3.1 Alignment and skew
----------------------

``lite_clk`` is ``clk`` divided by two outside the block, from the same
source, with rising edges aligned at the pins, so every rising edge of
``lite_clk`` falls on a rising edge of ``clk``. The constraints generate
``lite_clk`` from the ``clk`` pin, and a path between the two domains is
timed over one ``clk`` period of 888.889 ps. Every event that crosses is
carried by a level or a count that holds for at least one ``lite_clk``
period, so the block has no synchronisers and no asynchronous inputs.

The ``lite_clk`` tree holds about 600 sinks against 11,500 on ``clk`` and
comes out shorter. Delay buffers at its root bring the crossing registers of
the two trees within 30 ps of each other at SS and FF, and the clock check
judges the routed layout against the same limit. A skew between the two pins
adds to this offset one for one. The crossings have a full core period for
setup, so the hold margin at FF sets the skew that the block tolerates. The
following table gives the worst crossing slacks of 01069ab, read with
extracted parasitics, 5% derates and the clock uncertainty of the constraints.

================== ============ ============ ============ ============
Crossing           Setup, SS    Hold, SS     Setup, FF    Hold, FF
================== ============ ============ ============ ============
clk to lite_clk    +291.4 ps    +47.8 ps     +578.1 ps    +14.5 ps
lite_clk to clk    +116.5 ps    +68.0 ps     +504.5 ps    +29.2 ps
================== ============ ============ ============ ============

A late ``lite_clk`` takes its skew from the hold slack of the crossings into
``lite_clk`` and from the setup slack of those out of it. An early one takes
it from the other two. The rising edge of ``lite_clk`` must therefore reach
its pin at most 14 ps after and at most 29 ps before that of ``clk``.

3.2 Insertion delay
-------------------

The following table gives the insertion delay of each tree, measured by the
clock check (Zaniah-SIC Layout and Netlist Checks, section 7) with clocks
propagated and the derates removed. Insertion is the latest rising-edge
arrival at a sink, and the mean is taken over the registers, as the port
budgets of section 8.2 take it.

========== ====== ============ ============= ========== =========
Clock      Corner Insertion    Mean at the   Skew       Source
                               registers
========== ====== ============ ============= ========== =========
clk        SS     247.3 ps     220.2 ps      118.9 ps   01069ab
lite_clk   SS     225.4 ps     218.3 ps      16.3 ps    01069ab
clk        FF     146.0 ps     130.4 ps      69.1 ps    01069ab
lite_clk   FF     135.8 ps     130.2 ps      12.3 ps    01069ab
========== ====== ============ ============= ========== =========

The earliest ``clk`` sinks are the six SRAM clock pins (128 to 166 ps at SS),
which are clocked ahead of their registers on purpose to save hold buffers on
their inputs. They account for most of the ``clk`` skew.

4 Resets
========

Both resets are synchronous and active low, and their clocks must run while
they are low. Either can be asserted alone and in any order. The following
table gives each reset's minimum length and what it does on its own.

============== ============== ================ ==========================================
Reset          Clock          Minimum length   Effect when asserted alone
============== ============== ================ ==========================================
``rst_n``      ``clk``        8 ``clk``        core, both streams, pilot generator,
                              cycles           ``REPORT_COUNT``, ``DROP_COUNT`` and the
                                               latency registers
``lite_rst_n`` ``lite_clk``   4 ``lite_clk``   AXI4-Lite slave and register file, with
                              cycles           the staged and applied sets at their
                                               defaults and ``irq`` low
============== ============== ================ ==========================================

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A
bundle in flight is lost and a report in progress ends without ``tlast``.
After ``rst_n`` the ingress discards beats until one carries both
``s_axis_tuser`` bits, and the SRAM contents are not cleared. The register
file keeps its values.

While ``lite_rst_n`` is low, the AXI4-Lite slave accepts no request and
drives no response, and a request in progress is dropped. The core finishes
its bundle with its shadow set, and the next load pass copies the defaults.

Each domain passes its reset state to the other as a level, so a reset of one
domain neither invents nor loses an interrupt event. Both pins also reach the
port registers directly, which clear at the first edge that samples the pin
low (section 8.3).

5 Scan
======

Every flip-flop is a scan flip-flop on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` must be held low in operation, because the
functional constraints, the timing models and the equivalence proof all take
it as 0. In shift, ``scan_en`` is high and both clocks run at 200 MHz (5 ns)
from one source with rising edges aligned, ``lite_clk`` undivided, and the
port budgets of the shift mode apply (section 8.2). Clock gates take
``scan_en`` as their test enable and are open through the shift. The block
has no capture mode of its own, only the functional and shift modes.

The following table gives the chains, traced by the scan check (Zaniah-SIC
Layout and Netlist Checks, section 9) from the final netlist of 01069ab.

================================= ============ =========== ==============
Chains                            Clock        Flip-flops  Polarity
================================= ============ =========== ==============
0, 5, 10                          ``clk``      705 each    inverting
1 to 4, 6 to 9, 11 to 14          ``clk``      706 each    not inverting
15                                ``lite_clk`` 601         inverting
================================= ============ =========== ==============

The scan cells have only an inverting output, so a chain of an odd number of
flip-flops returns its input inverted. The chains hold 11,188 flip-flops, and
a full load takes 706 shift cycles.

6 Power
=======

6.1 Grid
--------

The block has M1 and M2 rails and straps up to M7, as the following table
gives. Spacing is the gap between the VDD and VSS straps of a pair, and the
rails of the two nets alternate at the row boundaries.

========================= ========== ========== ========== ==========
Layer and use             Direction  Width (um) Spacing    Pitch (um)
                                                (um)
========================= ========== ========== ========== ==========
M1, M2 rails              horizontal 0.018                 0.540
M5 straps                 vertical   0.120      0.072      5.400
M6 straps                 horizontal 0.288      0.096      10.800
M7 straps, supply pins    vertical   0.544      0.128      10.800
M5 straps over the SRAMs  vertical   0.120      0.072      2.160
========================= ========== ========== ========== ==========

The SRAM supplies are M4 bars across each macro, which the M5 straps over the
SRAMs join to M6. The M7 straps run from y = 2.151 to 142.029 um.

6.2 Landing points
------------------

The block's supply pins are its M7 straps (section 2). The IR analysis takes
the modem's M8 straps as running east to west every 50 um from 25 um above
the south edge, with a via stack onto every M7 strap that they cross. The
following table gives the resulting feed points.

====== ===================================== ================== ======
Rail   M7 strap x (um)                       M8 strap y (um)    Points
====== ===================================== ================== ======
VDD    5.832 + 10.8 k, k = 0 to 19           25, 75, 125        60
VSS    5.160 + 10.8 k, k = 0 to 19           25, 75, 125        60
====== ===================================== ================== ======

A modem grid with other M8 positions or a wider pitch changes the IR drop,
which must then be analysed again with its own feed points.

6.3 IR drop and power
---------------------

The following table gives the static IR drop against the block's share of 3%
of the supply, and the power behind it.

================================ ============== ============ ======
Figure                           Limit          Measured     Source
================================ ============== ============ ======
Static IR drop, VSS              3%             1.75%        S3
Static IR drop, VDD              3%             1.67%        S3
SRAM power in the IR analysis    >= 21.0 mW     21.14 mW     S3
Block power, workload at TT      none           44.95 mW     S3
================================ ============== ============ ======

Each SRAM counts 3.5 mW in the analysis. Its Liberty view gives 3.03 mW of
clock-pin power at 1.125 GHz and 0.13 mW of leakage, so 0.35 mW is added to
every instance. The SRAM power and the IR drop are estimates (section 8.4).

7 Monitor keep-out
==================

The modem's thermal and process monitor is placed in a keep-out of the
block, which must sit at the block's hot spot. The following table gives its
position and the layers left open. Coordinates are in um from the south-west
corner of the die.

========================== ===================================================
Item                       Value
========================== ===================================================
Centre                     (72.144, 72.090), a third of the die width and
                           half its height
Keep-out                   15 x 15 um, (64.644, 64.590) to (79.644, 79.590)
Placement blockage         19 x 19 um with the 2 um halo, (62.644, 62.590) to
                           (81.644, 81.590)
Inside the block           no cells and no M1 to M3 over the blockage, M1 and
                           M2 rails cut. M4 and above cross it.
LEF abstract               M1 to M3 open over the 15 x 15 um keep-out, the
                           halo covered. M4 to M7 covered over the whole die.
Hottest 20 x 20 um window  |hot-window-power|, |hot-window-position|
Distance to the keep-out   |hot-window-distance|
========================== ===================================================

The derotation and despread logic of both lanes is held around the keep-out
at global placement (Zaniah-SIC Specification, section 7.1). The hottest
window and its distance are taken from the power map of the final run. A
window touches the keep-out at a distance of 0 um.

8 Timing views
==============

8.1 Views and corners
---------------------

The block is timed in the functional mode with ``scan_en`` at 0. The
following table gives the timing models of the hand-off.

==================== ====== =============================================
Model                Corner Cells and SRAM
==================== ====== =============================================
``zaniah_SS.lib``    SS     ASAP7 LVT and RVT cells at SS, SRAM typical
                            view
``zaniah_FF.lib``    FF     ASAP7 LVT and RVT cells at FF, SRAM typical
                            view
==================== ====== =============================================

Each model is written in a session of its own, so that neither corner lends
the other its delays. Both come from the functional constraints with the
``set_driving_cell`` line removed, so no arc holds the delay of a port
driver. The parent's own drivers and loads then time the pins.

8.2 Port budgets
----------------

The following table gives the delays that the constraints leave outside the
block, in ps. Every minimum is 0.

================================ ============ ========= ==========
Ports                            Clock        Input     Output
================================ ============ ========= ==========
``s_axis_*``                     ``clk``      310       310
``m_axis_*``                     ``clk``      445       445
``rst_n``                        ``clk``      444
``scan_in``, ``scan_out`` 0-14   ``clk``      444       444
``scan_in``, ``scan_out`` 15     ``lite_clk`` 444       444
``s_axil_*``, ``lite_rst_n``,    ``lite_clk`` 890       890
``irq``
Every port, shift mode           both         2,000     2,000
================================ ============ ========= ==========

In the constraints each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output is loaded with 5 fF. The clock uncertainty is 25 ps for setup and 8 ps
for hold, and cells and nets carry 5% derates. Every delay counts from the
mean arrival of its clock at the block's registers (section 3.2), not from the
clock pin. A parent whose registers are balanced to that arrival can use the
delays as its own budgets.

8.3 Inputs with logic before the first register
-----------------------------------------------

Every output is driven by a register through a port buffer. Every other
input meets a register behind its port buffer, directly or through the
handshake logic of its interface, with more than 190 ps of setup slack at SS.
Three inputs reach deeper logic first. ``m_axis_tready`` drives the egress
pop logic and the load enable of its output registers. ``rst_n`` and
``lite_rst_n`` are combined with their registered copies into the reset of
the port units (ingress and egress, and the AXI4-Lite slave with its register
file), so that the port registers clear at the first edge that samples the
pin low. The following table gives their paths on 01069ab.

================== ======== ============= =========== ============ ==========
Port               Budget   Inside, SS    Setup       Latest       Hold
                                          slack, SS   arrival      slack, FF
================== ======== ============= =========== ============ ==========
``m_axis_tready``  445 ps   264 ps        +91.1 ps    536 ps       +26.6 ps
``rst_n``          444 ps   281 ps        +77.7 ps    521 ps       +27.7 ps
``lite_rst_n``     890 ps   425 ps        +385.3 ps   1,275 ps     +18.8 ps
================== ======== ============= =========== ============ ==========

The path inside runs from the pin to the register input, with the port
buffer and the late derate. The latest arrival is the budget plus the setup
slack, counted as in section 8.2, and an input that arrives later fails.
``m_axis_tready`` and ``rst_n`` keep less than 100 ps beyond their budgets,
so the parent must meet those budgets as given.

8.4 Estimates
-------------

The SRAM has a typical-only Liberty view, which both corners use and the
constraints derate by 10% early and late. Every figure on a path to or from
an SRAM is therefore an estimate, in the timing models too, and so are the
SRAM power and the IR drop of section 6.3.

9 Open items
============

The block is not signed off. The following items are open.

- Hot spot. On R6 the hottest window (1.194 mW) lay 71.1 um from the
  keep-out, and the check failed. 01069ab holds the lanes around the
  keep-out. Its figures of section 7 come from the final run.
- Crossing skew. The clock check measures -30.2 ps at SS on 01069ab, 0.2 ps
  over its limit of 30 ps, and -16.5 ps at FF.
- Sources. The clock, scan and port figures are of 01069ab, and the IR and
  power figures of R6. Both are replaced by those of the final run.
- Testbench. Six mutants survive within the bars of the mutant check.

.. |hot-window-power| replace:: *power to be filled from the final run*
.. |hot-window-position| replace:: *position to be filled from the final run*
.. |hot-window-distance| replace:: *to be filled from the final run*
