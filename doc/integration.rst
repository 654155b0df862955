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

Every measured figure names its source (Zaniah-SIC Runs). Layout R8 is the
final routed layout, and sign-off run S5 is the whole sign-off run on it. The
layout figures were measured on R8 by ``make integration-figures`` and by the
project's own checks, and the sign-off figures come from S5.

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
comes out shorter. Delay buffers at its port and at its root bring the
crossing registers of the two trees within 30 ps of each other at SS and FF,
and the clock check judges the routed layout against the same limit. On
layout R8 the largest skew across a crossing is -23.5 ps at SS and -15.8 ps
at FF, with the ``lite_clk`` register clocked earlier. A skew between the two
pins adds to this offset one for one. The crossings have a full core period
for setup, so the hold margin at FF sets the skew that the block tolerates.
The following table gives the worst crossing slacks of layout R8, read with
the parasitics of the hand-off views, 5% derates and the clock uncertainty of
the constraints.

================== ============ ============ ============ ============
Crossing           Setup, SS    Hold, SS     Setup, FF    Hold, FF
================== ============ ============ ============ ============
clk to lite_clk    +282.8 ps    +55.1 ps     +575.6 ps    +18.2 ps
lite_clk to clk    +126.0 ps    +77.6 ps     +509.3 ps    +30.9 ps
================== ============ ============ ============ ============

A late ``lite_clk`` takes its skew from the hold slack of the crossings into
``lite_clk`` and from the setup slack of those out of it. An early one takes
it from the other two. The rising edge of ``lite_clk`` must therefore reach
its pin at most 18 ps after and at most 30 ps before that of ``clk``.

3.2 Insertion delay
-------------------

The following table gives the insertion delay of each tree with clocks
propagated and the derates removed, as the clock check (Zaniah-SIC Layout and
Netlist Checks, section 7) measures it. Insertion is the latest rising-edge
arrival at a sink, and the mean is taken over the registers, as the port
budgets of section 8.2 take it.

========== ====== ============ ============= ========== =========
Clock      Corner Insertion    Mean at the   Skew       Source
                               registers
========== ====== ============ ============= ========== =========
clk        SS     247.81 ps    220.38 ps     119.99 ps  R8
lite_clk   SS     218.85 ps    211.60 ps     16.45 ps   R8
clk        FF     146.31 ps    130.65 ps     69.89 ps   R8
lite_clk   FF     131.70 ps    126.13 ps     12.20 ps   R8
========== ====== ============ ============= ========== =========

The earliest ``clk`` sinks are the six SRAM clock pins (128 to 165 ps at SS,
76 to 102 ps at FF), which are clocked ahead of their registers on purpose to
save hold buffers on their inputs. They account for most of the ``clk`` skew.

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
drives no response, and a request in progress is dropped. An ``APPLY`` write
in progress gets no response, and both register sets hold their defaults
after the reset whether or not it was executed. The core finishes its bundle
with its shadow set, and the next load pass copies the defaults.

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
Layout and Netlist Checks, section 9) from the final netlist of layout R8.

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
Static IR drop, VSS              3%             1.90%        S5
Static IR drop, VDD              3%             1.78%        S5
SRAM power in the IR analysis    >= 21.0 mW     21.11 mW     S5
Block power, workload at TT      none           44.40 mW     S5
================================ ============== ============ ======

On both rails the largest drop lies near the north edge, at the clock
buffer of ``u_ram_est_1`` at about (170.0, 141.6) um, north of the last M8
strap at y = 125 um.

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
Hottest 20 x 20 um window  1.298 mW, (76.0, 48.0) to (96.0, 68.0)
Distance to the keep-out   0 um (touching)
Hottest window elsewhere   1.218 mW
========================== ===================================================

The derotation and despread logic of both lanes is held around the keep-out
at global placement (Zaniah-SIC Specification, section 7.1). The hottest
windows were found by the hot-spot check (Zaniah-SIC Layout and Netlist
Checks, section 8) on layout R8, with the instance power of sign-off run S5.
A window touches the keep-out at a distance of 0 um, and the hottest window
elsewhere is the hottest one that does not touch it.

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
driver. The parent's own drivers and loads then time the pins. Read back
with the port budgets, every port slack of each model of layout R8 lies
within +5 and -10 ps of the block's own (Zaniah-SIC Hand-off Record,
section 1).

The following table gives the worst slacks of the block in sign-off run S5,
with extracted parasitics, derates and clock uncertainty.

================================ ============ ======
Slack                            Worst        Source
================================ ============ ======
Setup, functional mode, SS       +35.7 ps     S5
Hold, functional mode, FF        +8.9 ps      S5
Setup, shift mode, SS            +2.50 ns     S5
Hold, shift mode, FF             +8.9 ps      S5
================================ ============ ======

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
clock pin. In sign-off run S5 every register at a port lies within 10 ps of
that mean at every corner. A parent whose registers are balanced to that
arrival can use the delays as its own budgets.

8.3 Inputs with logic before the first register
-----------------------------------------------

Every output is driven by a register through a port buffer of its own,
which drives no other port. Most port buffers are inverters, because the scan
flip-flops have only an inverting output. ``s_axil_wready`` carries the same
value as ``s_axil_awready`` and is buffered from that port's net. Every other
input meets a register behind its port buffer, directly or through the
handshake logic of its interface, with at least 192 ps of setup slack at SS.
Three inputs reach deeper logic first. ``m_axis_tready`` drives the egress
pop logic and the load enable of its output registers. ``rst_n`` and
``lite_rst_n`` are combined with their registered copies into the reset of
the port units (ingress and egress, and the AXI4-Lite slave with its register
file), so that the port registers clear at the first edge that samples the
pin low. The following table gives their paths on layout R8.

================== ======== ============= =========== ============ ==========
Port               Budget   Inside, SS    Setup       Latest       Hold
                                          slack, SS   arrival      slack, FF
================== ======== ============= =========== ============ ==========
``m_axis_tready``  445 ps   268 ps        +83.3 ps    528 ps       +24.6 ps
``rst_n``          444 ps   288 ps        +64.0 ps    508 ps       +22.3 ps
``lite_rst_n``     890 ps   426 ps        +383.7 ps   1,274 ps     +22.7 ps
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

Sign-off run S5 passed every check that applies to the block, and the
project's own checks and their self-tests passed on layout R8. The block
closes with the figures of S5, and the README states whether it is released.
The following weaknesses remain.

- Estimates. The timing figures on SRAM paths, the SRAM power and the IR drop
  rest on the SRAM's typical-only view (section 8.4).
- Testbench. Two mutants survive within the bars of the mutant check. By the
  reasoning of the Zaniah-SIC Testbench, section 5, no test at the ports or
  registers can kill them, but neither is proved equivalent.
