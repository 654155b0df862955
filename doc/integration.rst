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
grid, which lands on the block's M7 straps. The cells are the kit's LVT and
RVT cells, 24.66% and 75.34% of the 52,153 standard cells of layout R13
(run C3), and no SLVT cell is used. Port functions and the register map are
given in the Zaniah-SIC Interface, and the hand-off views in the Zaniah-SIC
Hand-off Record, section 1.

Every measured figure names its source (Zaniah-SIC Runs). Layout R13 is the
final routed layout, and sign-off run S8 is the whole sign-off run on it. The
layout figures were measured on R13 by ``make integration-figures`` and by
the project's own checks (run C3), and the sign-off figures come from S8.

Release 1.1 recovers power in synthesis and layout (R9 to R13 Power
Recovery). The RTL, the ports and the functional constraints are those of
release 1.0. A parent sees the changes in the pin positions (section 2), the
clock tree and its gates (section 3.2), the timing of ``scan_en`` in shift
(section 5) and the power (section 6.3).

Release 1.2 changes the register file by an ECO on the routed layout R13
(layout E1, Zaniah-SIC Release 1.2 ECO record). ``DROP_COUNT`` stops at
65535, ``BUNDLE_DROPPED`` is set for every drop and ``ID`` reads 0x5A530101
(Zaniah-SIC Interface, sections 5.3 and 5.4). The ports, pins, pin order,
outline, placement of every R13 cell and the clock tree are those of R13.
Seventeen cells are added beside the drop count and the register file, among
them two flip-flops on two scan chains (section 5). The views of E1 lie under
``build/zaniah_eco/views/`` with the same names as those of R13 (Zaniah-SIC
Hand-off Record, section 5), and the figures of this document hold for E1
where section 14 does not say otherwise.

The 1.2 GHz grade lays out the RTL of release 1.2 anew with ``clk`` at
1.2 GHz and ``lite_clk`` at 600 MHz. It keeps the outline, ports, pin shapes
and pin order of E1, so it drops into the same place in the modem, and its
function, registers and ``ID`` are those of release 1.2. Its clocks, timing
models, netlist, scan chains and power differ, as section 9 gives. Elsewhere
this document describes the 1.125 GHz grade, R13 and E1.

Release 1.4 adds spare cells to E1 (layout B1) and makes a new interrupt
from them in the metal layers alone (layout F1), as section 10 gives.

The compact derivative lays out release 1.4's function anew in a die of
196.560 x 131.220 um with the same ports, pin sides and pin order, as
section 11 gives, and fix F2 adds header bit 25 to it in the metal layers
alone, as section 12 gives.

Release 1.8 takes the pilot set at the edge that accepts an occasion's
first beat in E2, E3 and E4, which add new cells to F1, D4 and F2, and in
G9, the 1.2 GHz grade laid out anew, as section 13 gives.

2 Pins
======

The input stream enters on the west edge and the output stream leaves on the
east edge, both on M4 and below the SRAM columns. Clocks, resets, AXI4-Lite,
``irq`` and scan are on the south edge on M5. The north edge has no pins.
The tables below are generated from the routed DEF by ``make pin-table`` and
are generated again whenever the layout changes. The flow places the pins
along their edges, so their order is not fixed. On R13, 306 of the 407
signal pins lie elsewhere on their edge than on R8, and the parent must take
the positions from the table of the layout that it integrates.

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

The ``lite_clk`` tree holds about 600 sinks against 10,600 on ``clk`` and
comes out shorter. Delay buffers at its port and at its root bring the
crossing registers of the two trees within 30 ps of each other at SS and FF,
and the clock check judges the routed layout against the same limit. On
layout R13 the largest skew across a crossing is -28.61 ps at SS and
-24.24 ps at FF (run C3), with the ``lite_clk`` register clocked earlier. A
skew between the two pins adds to this offset one for one. The crossings
have a full core period for setup, so the hold margin at FF sets the skew
that the block tolerates.
The following table gives the worst crossing slacks of layout R13, read with
the parasitics of the hand-off views, 5% derates and the clock uncertainty of
the constraints.

================== ============ ============ ============ ============
Crossing           Setup, SS    Hold, SS     Setup, FF    Hold, FF
================== ============ ============ ============ ============
clk to lite_clk    +197.8 ps    +81.9 ps     +531.3 ps    +35.4 ps
lite_clk to clk    +117.7 ps    +57.4 ps     +507.3 ps    +21.6 ps
================== ============ ============ ============ ============

A late ``lite_clk`` takes its skew from the hold slack of the crossings into
``lite_clk`` and from the setup slack of those out of it. An early one takes
it from the other two. The rising edge of ``lite_clk`` must therefore reach
its pin at most 35 ps after and at most 21 ps before that of ``clk``.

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
clk        SS     290.21 ps    257.11 ps     142.96 ps  R13
lite_clk   SS     251.94 ps    244.15 ps     16.72 ps   R13
clk        FF     172.26 ps    149.63 ps     79.77 ps   R13
lite_clk   FF     147.81 ps    143.52 ps     9.79 ps    R13
========== ====== ============ ============= ========== =========

The earliest ``clk`` sinks are the six SRAM clock pins (147 to 167 ps at SS,
92 to 101 ps at FF), which are clocked ahead of their registers on purpose to
save hold buffers on their inputs. They account for most of the ``clk`` skew.

The tree of R13 is built from buffers sized by their loads, 704 buffers from
BUFx4 to BUFx16f, most of them BUFx6f and BUFx8. It carries 115 clock gates,
the 35 of the RTL and 80 that synthesis inferred for register groups that
seldom change (Zaniah-SIC Specification, section 6.5), and 9,677 of the
11,182 flip-flops are behind a gate. The tree is longer than that of release
1.0, so a parent that balances its registers to the block must take the mean
arrivals of the table above.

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
port budgets of the shift mode apply (section 8.2). Every clock gate, of the
RTL or inferred, takes ``scan_en`` as its test enable and is open through the
shift. The block has no capture mode of its own, only the functional and
shift modes.

In the shift mode ``scan_en`` is timed as a core input with the shift budget
(0 to 2 ns against ``clk``), from its port to every SE pin and every test
enable. Its change between shift and capture is therefore checked at SS and
FF like that of any other input. Two delay buffers stand at its port, so that
its tree reaches the latest SE pin after the clock. The parent must meet the
budget at the pin.

The following table gives the chains, traced by the scan check (Zaniah-SIC
Layout and Netlist Checks, section 9) from the final netlist of layout R13.
Every chain returned its pattern in the shift test of run C3.

================================= ============ =========== ==============
Chains                            Clock        Flip-flops  Polarity
================================= ============ =========== ==============
0, 1, 3, 5, 6, 8, 10, 11, 13      ``clk``      705 each    inverting
2, 4, 7, 9, 12, 14                ``clk``      706 each    not inverting
15                                ``lite_clk`` 601         inverting
================================= ============ =========== ==============

The scan cells have only an inverting output, so a chain without an inverter
between its flip-flops returns its input inverted when it holds an odd number
of them. The chains hold 11,182 flip-flops, and a full load takes 706 shift
cycles.

Layout E1 of release 1.2 adds ``u_sequencer.drop_recent_q[0]`` to chain 5,
between ``drop_count_q[6]`` and ``drop_count_q[2]``, and
``u_sequencer.drop_recent_q[1]`` to chain 6, between two ``energy_0_q``
flip-flops of lane 1. Each is followed by an inverter, so both chains keep
their polarity. The following table gives the chains of E1, traced from its
final netlist, and every chain returned its pattern in the shift test of run
C4. The chains hold 11,184 flip-flops, and a full load still takes 706 shift
cycles.

================================= ============ =========== ==============
Chains (E1)                       Clock        Flip-flops  Polarity
================================= ============ =========== ==============
0, 1, 3, 8, 10, 11, 13            ``clk``      705 each    inverting
5, 6                              ``clk``      706 each    inverting
2, 4, 7, 9, 12, 14                ``clk``      706 each    not inverting
15                                ``lite_clk`` 601         inverting
================================= ============ =========== ==============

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
Static IR drop, VSS              3%             2.27%        S8
Static IR drop, VDD              3%             2.08%        S8
SRAM power in the IR analysis    >= 21.0 mW     21.08 mW     S8
Block power, workload at TT      <= 40.4 mW     40.38 mW     S8
Logic power, workload at TT      <= 20.96 mW    19.30 mW     S8
Leakage at TT                    <= 0.796 mW    0.795 mW     S8
================================ ============== ============ ======

The drop is 15.87 mV on VSS and 14.6 mV on VDD. On both rails the largest
drop lies near the north edge, at the clock buffer of ``u_ram_est_1`` at
about (170.0, 141.3) um, north of the last M8 strap at y = 125 um.

Release 1.1 draws 40.38 mW on the workload at TT, against 44.40 mW in
release 1.0. Of this, the clock tree takes 3.55 mW, the flip-flops 8.38 mW,
the other logic 7.37 mW and the SRAMs 21.08 mW. Logic power is the block's
power less that of the SRAMs. The standard cells leak 0.022 mW at TT, and
the rest of the leakage is that of the SRAMs' view.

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
Hottest 20 x 20 um window  1.259 mW, (76.0, 76.0) to (96.0, 96.0)
Distance to the keep-out   0 um (touching)
Hottest window elsewhere   1.132 mW
========================== ===================================================

The derotation and despread logic of both lanes is held around the keep-out
at global placement (Zaniah-SIC Specification, section 7.1). The hottest
windows were found by the hot-spot check (Zaniah-SIC Layout and Netlist
Checks, section 8) on layout R13, with the instance power of sign-off run S8.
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
with the port budgets, every port slack of each model of layout R13 lies
within +5 and -10 ps of the block's own (Zaniah-SIC Hand-off Record,
section 1).

The following table gives the worst slacks of the block in sign-off run S8,
with extracted parasitics, derates and clock uncertainty.

================================ ============ ======
Slack                            Worst        Source
================================ ============ ======
Setup, functional mode, SS       +14.3 ps     S8
Hold, functional mode, FF        +2.9 ps      S8
Setup, shift mode, SS            +1.44 ns     S8
Hold, shift mode, FF             +2.9 ps      S8
================================ ============ ======

The worst setup path of the shift mode runs from ``scan_en`` to the test
enable of a clock gate. The worst hold path of both modes starts at
``scan_in[6]``, so the minimum input delay of 0 must be met as given.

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

``scan_en`` has no budget in the functional mode, where it is held at 0. In
the shift mode it counts among the core inputs against ``clk``.

In the constraints each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output is loaded with 5 fF. The clock uncertainty is 25 ps for setup and 8 ps
for hold, and cells and nets carry 5% derates. Every delay counts from the
mean arrival of its clock at the block's registers (section 3.2), not from the
clock pin. In sign-off run S8 every register at a port lies within 23 ps of
that mean at every corner of the functional mode. A parent whose registers
are balanced to that arrival can use the delays as its own budgets.

8.3 Inputs with logic before the first register
-----------------------------------------------

Every output is driven by a register through a port buffer of its own,
which drives no other port. Most port buffers are inverters, because the scan
flip-flops have only an inverting output. ``s_axil_wready`` carries the same
value as ``s_axil_awready`` and is buffered from that port's net. Every other
input meets a register behind its port buffer, directly or through the
handshake logic of its interface, with at least 196 ps of setup slack at SS.
Three inputs reach deeper logic first. ``m_axis_tready`` drives the egress
pop logic and the load enable of its output registers. ``rst_n`` and
``lite_rst_n`` are combined with their registered copies into the reset of
the port units (ingress and egress, and the AXI4-Lite slave with its register
file), so that the port registers clear at the first edge that samples the
pin low. The following table gives their paths on layout R13.

================== ======== ============= =========== ============ ==========
Port               Budget   Inside, SS    Setup       Latest       Hold
                                          slack, SS   arrival      slack, FF
================== ======== ============= =========== ============ ==========
``m_axis_tready``  445 ps   269 ps        +70.6 ps    516 ps       +8.2 ps
``rst_n``          444 ps   335 ps        +36.3 ps    480 ps       +12.1 ps
``lite_rst_n``     890 ps   563 ps        +235.2 ps   1,125 ps     +11.6 ps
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

9 The 1.2 GHz grade
===================

9.1 Differences
---------------

The 1.2 GHz grade is built from ``signoff/zaniah_1200.toml`` in
``build/zaniah_1200``. Its ``clk`` runs at 833.333 ps and its ``lite_clk`` at
1,666.67 ps, still divided by two outside the block with rising edges aligned
at the pins (Zaniah-SIC Specification, section 7.4). Synthesis, placement,
clock tree and routing are new, but the pins keep the positions, layers and
shapes of E1, so the pin tables of section 2 hold for the grade. The
following table gives what a parent sees change.

=============================== ================================ ================================
Item                            E1, 1.125 GHz grade              1.2 GHz grade
=============================== ================================ ================================
``clk`` and ``lite_clk``        888.889 and 1,777.78 ps          833.333 and 1,666.67 ps
Functional constraints          ``constraints/func.sdc``         ``constraints/func_1200.sdc``
``rst_n`` and scan budgets      444 ps                           417 ps
Timing models                   timed at 888.889 ps              timed at 833.333 ps on the
                                                                 grade's netlist
Netlist, parasitics, tree       those of E1                      new (sections 9.3 and 9.4)
Scan chains                     section 5                        section 9.5
Power                           section 6.3                      section 9.6
Outline, pins, pin order        216.432 x 144.180 um, E1's pins  the same
Function, registers, ``ID``     release 1.2, 0x5A530101          the same
Shift mode                      5 ns, ``constraints/shift.sdc``  the same
=============================== ================================ ================================

Every other budget of section 8.2 stays in ps, as do the drivers, loads,
uncertainty and derates of the constraints.

9.2 Views
---------

``make grade-views`` builds the grade's views under
``build/zaniah_1200/views/``, with the same file names as those of R13 and E1
(Zaniah-SIC Hand-off Record, section 6). The views of one grade must not be
mixed with those of the other. The timing models, the netlist, the
parasitics and the constraints all belong to the grade's layout. Only the
pins and the outline, in the LEF abstract and the GDS, match those of E1.

9.3 Clocks
----------

The following table gives the worst crossing slacks of both grades, read as
in section 3.1 with the parasitics of each grade's views. The 1.125 GHz
figures are those of R13 (run C3), and the grade's come from run C5.

================== ========= ============ ============ ============ ============
Crossing           Grade     Setup, SS    Hold, SS     Setup, FF    Hold, FF
================== ========= ============ ============ ============ ============
clk to lite_clk    1.125 GHz +197.8 ps    +81.9 ps     +531.3 ps    +35.4 ps
clk to lite_clk    1.2 GHz   +91.9 ps     +79.2 ps     +478.7 ps    +24.2 ps
lite_clk to clk    1.125 GHz +117.7 ps    +57.4 ps     +507.3 ps    +21.6 ps
lite_clk to clk    1.2 GHz   +78.7 ps     +61.0 ps     +448.3 ps    +27.6 ps
================== ========= ============ ============ ============ ============

For the grade, the rising edge of ``lite_clk`` must therefore reach its pin at
most 24 ps after and at most 27 ps before that of ``clk``, against 35 ps and
21 ps for the 1.125 GHz grade. As there, both limits come from the hold
slacks at FF.

The following table gives the clock figures of both grades, measured as in
section 3.2 and by the clock check. The largest skew across a crossing is
taken over every crossing endpoint, and the crossings of the grade hold
within 30 ps at SS and FF in both modes.

============================== ================ ================ ================ ================
Figure                         1.125 GHz, SS    1.2 GHz, SS      1.125 GHz, FF    1.2 GHz, FF
============================== ================ ================ ================ ================
Largest skew across a crossing -28.61 ps        -25.68 ps        -24.24 ps        -21.33 ps
``clk`` insertion              290.21 ps        290.78 ps        172.26 ps        164.11 ps
``clk`` mean at registers      257.11 ps        261.53 ps        149.63 ps        147.04 ps
``clk`` skew                   142.96 ps        108.88 ps        79.77 ps         63.01 ps
``lite_clk`` insertion         251.94 ps        260.36 ps        147.81 ps        152.77 ps
``lite_clk`` mean at registers 244.15 ps        251.83 ps        143.52 ps        148.08 ps
``lite_clk`` skew              16.72 ps         18.06 ps         9.79 ps          9.10 ps
SRAM clock pins                147 to 167 ps    181.9 to         92 to 101 ps     101.1 to
                                                196.1 ps                          113.1 ps
Source                         R13, C3          C5               R13, C3          C5
============================== ================ ================ ================ ================

E1 reads -28.51 ps of crossing skew at SS and the figures of R13 otherwise
(run C4). In the grade the crossing skew is largest from
``u_regs.cinit_q`` to the gated ``u_pilot.base_q``, and the shift mode gives
the same figures as the functional mode. The SRAM clock pins are still
clocked ahead of their registers, by less than in R13, which is why the
``clk`` skew is smaller. A parent that balances its registers to the block
must take the grade's mean arrivals.

9.4 Port paths
--------------

The following table gives the three inputs with logic before their first
register (section 8.3) for both grades, measured as in that section. The
budget of ``rst_n`` is 417 ps in the grade.

================== ========= ======== ============= =========== ============ ========== ======
Port               Grade     Budget   Inside, SS    Setup       Latest       Hold       Source
                                                    slack, SS   arrival      slack, FF
================== ========= ======== ============= =========== ============ ========== ======
``m_axis_tready``  1.125 GHz 445 ps   269 ps        +70.6 ps    516 ps       +8.2 ps    R13
``m_axis_tready``  1.2 GHz   445 ps   256 ps        +27.1 ps    472 ps       +20.6 ps   C5
``rst_n``          1.125 GHz 444 ps   335 ps        +36.3 ps    480 ps       +12.1 ps   R13
``rst_n``          1.2 GHz   417 ps   269 ps        +34.3 ps    451 ps       +13.0 ps   C5
``lite_rst_n``     1.125 GHz 890 ps   563 ps        +235.2 ps   1,125 ps     +11.6 ps   R13
``lite_rst_n``     1.2 GHz   890 ps   459 ps        +220.1 ps   1,110 ps     +22.3 ps   C5
================== ========= ======== ============= =========== ============ ========== ======

``m_axis_tready`` and ``rst_n`` keep less than 40 ps beyond their budgets in
the grade, so the parent must meet those budgets as given. Their worst setup
paths at SS end at ``u_egress.read_pointer_q[2]``. Every other input of the
grade meets a register with at least 175.5 ps of setup slack at SS, and each
of the 190 outputs is driven by a register through a port buffer of its own
(run C5).

9.5 Scan chains
---------------

The grade has a synthesis of its own, and its final netlist holds 44 register
clones against the 48 of E1, so its chains hold other flip-flops. The pins,
the clock of each chain, the 705 or 706 ``clk`` flip-flops of a chain and the
706 cycles of a full load are kept, but eight chains change length and six
change polarity against the table of E1 in section 5. The following table gives the chains of the grade,
traced by the scan check from its final netlist (run C5). A parent that loads
the table of E1 must take this one instead.

================================== ============ =========== ==============
Chains (1.2 GHz grade)             Clock        Flip-flops  Polarity
================================== ============ =========== ==============
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13 ``clk``      705 each    inverting
3, 7, 11, 14                       ``clk``      706 each    not inverting
15                                 ``lite_clk`` 601         inverting
================================== ============ =========== ==============

The chains hold 11,180 flip-flops. The scan-shift check of run C5
simulated a full load and unload of every chain on the grade's netlist, and
each returned its pattern.

9.6 Power
---------

The following table gives the static IR drop and the power of the grade in
sign-off run S16, against its bounds (Zaniah-SIC Specification, section 7.4),
beside the 1.125 GHz grade in sign-off run S8.

================================ ============== ============= =============
Figure                           Limit, 1.2 GHz 1.2 GHz, S16  1.125 GHz, S8
================================ ============== ============= =============
Static IR drop, VSS              3%             2.14%         2.27%
Static IR drop, VDD              3%             2.03%         2.08%
SRAM power in the IR analysis    >= 22.4 mW     22.47 mW      21.08 mW
Block power, workload at TT      not bound      43.15 mW      40.38 mW
Logic power, workload at TT      <= 22.36 mW    20.68 mW      19.30 mW
Leakage at TT                    not bound      0.799 mW      0.795 mW
================================ ============== ============= =============

The standard cells alone leak 0.0254 mW at TT and 0.2415 mW at SS, against
0.0216 mW and 0.2108 mW for the 1.125 GHz grade, with no SLVT cell in either
grade (``make grade-compare`` on the sign-off runs S11 and S16, run C5).

The workload runs at the grade's clocks. Of its 43.15 mW, the clock tree
takes 3.58 mW, the flip-flops 8.98 mW, the other logic 8.12 mW and the SRAMs
22.47 mW. The drop is 15.0 mV on VSS and 14.2 mV on VDD, and on both rails
it is largest at the clock buffer of ``u_ram_est_1`` near the north edge, at
about (170.0, 141.6) um, as in R13. The feed points of section 6.2 apply
unchanged. The SRAM power and the IR drop are estimates (section 8.4).

The hottest 20 um window of the grade takes 1.431 mW (R13 1.259 mW) and
touches the monitor keep-out of section 7 (run C5, with the power of S16).

9.7 Sign-off timing
-------------------

The following table gives the worst slacks of the grade in sign-off run S16,
with extracted parasitics, derates and clock uncertainty, beside those of
the 1.125 GHz grade in S8.

================================ ============= =============
Slack                            1.2 GHz, S16  1.125 GHz, S8
================================ ============= =============
Setup, functional mode, SS       +14.1 ps      +14.3 ps
Hold, functional mode, FF        +7.5 ps       +2.9 ps
Setup, shift mode, SS            +1.38 ns      +1.44 ns
Hold, shift mode, FF             +7.5 ps       +2.9 ps
================================ ============= =============

The worst setup path of the shift mode again runs from ``scan_en`` to the
test enable of a clock gate. The worst hold path of both modes is a scan hop
from ``u_ram_rx.write_data_q[127]`` to ``u_ram_res_a.write_data_q[117]``. In
S16 every register at a port lies within 17 ps of the mean arrival of its
clock at every corner of the functional mode, so the budgets can be used as
described in section 8.2. The grade holds 55,007 standard cells with
8,864.7 um2 of cell area, against 52,170 and 8,532 um2 for E1 (S11).

10 Release 1.4
==============

10.1 Layouts
------------

Release 1.4 holds two layouts of the 1.125 GHz grade. Layout B1 is layout E1
with 69 groups of spare cells in its free sites, the function, ports, pins,
pin order and outline of E1, and ``ID`` 0x5A530101. Layout F1 is B1 with the
``DROP_COUNT_FULL`` interrupt made from 19 of those spares in the metal
layers alone, and ``ID`` 0x5A530102 (Zaniah-SIC Interface, sections 5.3 and
5.4). F1 keeps every cell of B1, fill included, in its place, so a parent
that holds B1 takes F1 by a change of its metal masks. The 1.2 GHz grade
carries neither the spares nor the fix.

The spares are tied off and drive nothing. Their clocks are tied low, so they
add no clock load, and at TT they leak 0.1 uW in all (Zaniah-SIC Runs, record
of B1). A parent must not connect to them.

10.2 Views
----------

Each layout has views of its own, with the names, contents and checks of the
other layouts (``make spare-views`` and ``make metal-views``). Their timing
models differ from those of E1 by less than 0.2 ps at any port, and F1's
interrupt output ``irq`` keeps its register, so its port budget is unchanged.

10.3 Scan chains
----------------

B1 keeps the chains of E1, with the spare flops on none of them. F1 adds the
two new flops to chain 15, the ``lite_clk`` chain, each followed by an
inverter, so the chain keeps its polarity. ``IRQ_STATUS[2]`` lies between
``staged_coefficient_q[0][4]`` and ``drop_seen_q[6]``, and ``IRQ_ENABLE[2]``
between ``staged_port_mask_q[2]`` and ``staged_threshold_q[1]``. The
following table gives the chains of F1, traced from its final netlist. The
chains hold 11,186 flip-flops, and a full load still takes 706 shift cycles.

================================= ============ =========== ==============
Chains (F1)                       Clock        Flip-flops  Polarity
================================= ============ =========== ==============
0, 1, 3, 8, 10, 11, 13            ``clk``      705 each    inverting
5, 6                              ``clk``      706 each    inverting
2, 4, 7, 9, 12, 14                ``clk``      706 each    not inverting
15                                ``lite_clk`` 603         inverting
================================= ============ =========== ==============

11 The compact derivative
=========================

11.1 Differences
----------------

The compact derivative is built from ``signoff/zaniah_compact.toml`` in
``build/zaniah_compact`` (layout D4). It holds release 1.4's function
(layout F1, ``ID`` 0x5A530102) in a smaller slot, laid out anew at the same
clocks and with the same ports, pin sides and pin order (Zaniah-SIC
Specification, section 7.7). It carries 59 groups of spare cells from the
start, so that it can take a metal-only fix as F1 did. The following table
gives what a parent sees change against F1.

=============================== ================================ ================================
Item                            F1                               Compact derivative (D4)
=============================== ================================ ================================
Outline                         216.432 x 144.180 um             196.560 x 131.220 um
Pin positions                   sections 2 and 10                section 11.2
LEF abstract                    keep-out open at (72.144,        keep-out open at (65.52,
                                72.090) um                       65.61) um
Timing models, netlist,         those of F1                      new (section 11.3)
parasitics, tree
Power and IR                    section 6.3                      section 11.4
Feed points                     60 a rail, section 6.2           54 a rail, section 11.4
Spares                          69 groups, 897 cells             59 groups, 767 cells
Function, registers, ``ID``     release 1.4, 0x5A530102          the same
Ports, pin sides and order      section 2                        the same
Clocks, modes, budgets          sections 3 and 8.2               the same
Scan chains                     section 10.3                     the same lengths, 706 cycles
=============================== ================================ ================================

The spares are tied off and drive nothing, as in F1, and a parent must not
connect to them.

11.2 Pins
---------

Each pin keeps its edge, layer, shape and place in the order along its edge.
The south pins keep their share of the width on the 0.096 um track grid, and
the stream pins keep their pitch and their distance below the SRAMs, so the
input stream lies at y = 29.964 to 43.020 um on the west edge and the output
stream at y = 19.692 to 43.020 um on the east edge. The following table is
generated from D4's routed DEF.

.. include:: pins_compact.rst

11.3 Views and timing
---------------------

``make compact-views`` builds the derivative's views under
``build/zaniah_compact/views/``, with the file names, contents and checks of
those of R13 (Zaniah-SIC Hand-off Record, section 8). The views of one
layout must not be mixed with those of another. The following table gives
the worst slacks of D4 in sign-off run S24 beside those of F1 in S20.

================================ ============= =============
Slack                            D4, S24       F1, S20
================================ ============= =============
Setup, functional mode, SS       +13.5 ps      +14.2 ps
Hold, functional mode, FF        +4.4 ps       +3.0 ps
Setup, shift mode, SS            +1.16 ns      +1.44 ns
Hold, shift mode, FF             +4.4 ps       +3.0 ps
================================ ============= =============

Every register at a port lies within 14 ps of the mean arrival of its clock
at every corner in S24, against 44.4 ps for ``clk``, so the budgets of
section 8.2 hold as they stand. The largest crossing skew is -28.79 ps at SS
against 30 ps (run C8).

11.4 Power and IR
-----------------

The grid is that of section 6.1 over the smaller core. The modem's M8 straps
keep their pitch of 50 um from y = 25 um, and the feed points are written
again for the derivative, as the following table gives.

====== ===================================== ================== ======
Rail   M7 strap x (um)                       M8 strap y (um)    Points
====== ===================================== ================== ======
VDD    5.832 + 10.8 k, k = 0 to 17           25, 75, 125        54
VSS    5.160 + 10.8 k, k = 0 to 17           25, 75, 125        54
====== ===================================== ================== ======

The following table gives the static IR drop and the power of D4 in S24
against its bounds, beside F1 in S20.

================================ ============== ============ ============
Figure                           Limit          D4, S24      F1, S20
================================ ============== ============ ============
Static IR drop, VSS              3%             1.32%        2.27%
Static IR drop, VDD              3%             1.31%        2.08%
SRAM power in the IR analysis    >= 21.0 mW     21.08 mW     21.08 mW
Block power, workload at TT      not bound      40.24 mW     40.38 mW
Logic power, workload at TT      <= 20.96 mW    19.16 mW     19.31 mW
Leakage at TT                    not bound      0.796 mW     0.795 mW
Standard-cell leakage at TT      <= 0.0266 mW   0.0230 mW    --
================================ ============== ============ ============

The largest drop lies at a clock buffer at (92.7, 54.0) um beside the lane
fences. No point of the smaller core lies as far from a feed row as the
north strip of the larger die, where F1's drop peaks. The hottest 20 um
window takes 1.437 mW and touches the monitor keep-out (run C8). The SRAM
power and the IR drop are estimates (section 8.4).

12 Fix F2
=========

12.1 Differences
----------------

Fix F2 is built from ``signoff/zaniah_compact_metal.toml`` in
``build/zaniah_compact_metal``. It is layout D4 with header bit 25,
``OVERLAP``, and ``ID`` 0x5A530103 made from seven of its spare cells in the
metal layers alone (Zaniah-SIC Interface, sections 4.2 and 5.3; Zaniah-SIC
Specification, section 7.8). A parent that combines the estimates of
adjacent bundles reads the final bundle's overlap from bit 25 and need not
recompute it from ``CARRIER_PRBS`` and the index. F1, layout D4 and the 1.2
GHz grade do not have the bit, which reads 0 there, and keep their ``ID``.
The following table gives what a parent sees change against D4 and F1.

=============================== ==================== ==================== =========================
Item                            F1                   D4                   F2
=============================== ==================== ==================== =========================
Header bit 25                   0                    0                    ``OVERLAP``
``ID``                          0x5A530102           0x5A530102           0x5A530103
Outline, ports, pins, pin order section 2            section 11.2         as D4
LEF abstract                    section 10.2         section 11.3         as D4 (409 pins, keep-out
                                                                          open at (65.52, 65.61) um)
Cells and places                B1's                 D4's                 D4's, fill included
Timing models, netlist,         F1's                 D4's                 new (section 12.2)
parasitics
Scan chains                     section 10.3         section 11.1         section 12.3
Spares                          69 groups, 19 used   59 groups, none used 59 groups, 7 used
=============================== ==================== ==================== =========================

12.2 Views and timing
---------------------

``make compact-metal-views`` builds F2's views under
``build/zaniah_compact_metal/views/``, with the names, contents and checks of
those of R13. D4's views must not be used with F2's netlist: the new clock
sink and the rerouted nets change the parasitics of 18 nets. The models
differ from the block by at most 0.53 ps. The following table gives the worst
slacks of F2 in sign-off run S27 beside those of D4 in S24.

================================ ============= =============
Slack                            F2, S27       D4, S24
================================ ============= =============
Setup, functional mode, SS       +11.1 ps      +13.5 ps
Hold, functional mode, SS        +3.3 ps       +5.9 ps
Hold, functional mode, FF        +4.4 ps       +4.4 ps
Setup, shift mode, SS            +1.15 ns      +1.16 ns
================================ ============= =============

The new sink changes the register that gives ``clk``'s mean arrival, so the
port budgets move by about 2.7 ps. The worst hold at SS is the scan input
``scan_in[7]``. Power, leakage and IR drop are D4's within 0.01% (section
11.4).

12.3 Scan chains
----------------

The new flop joins chain 7, which grows from 705 to 706 flops. The full load
stays 706 cycles, and no chain mixes clocks. The following table gives F2's
chains.

================================ ============ =========== ============
Chains                           Clock        Flops       Polarity
================================ ============ =========== ============
0, 1, 3, 4, 6, 9, 10, 12, 13     ``clk``      705 each    inverting
7                                ``clk``      706         inverting
2, 5, 8, 11, 14                  ``clk``      706 each    not inverting
15                               ``lite_clk`` 603         inverting
================================ ============ =========== ============

13 Release 1.8 layouts
======================

Release 1.8 takes the pilot set at the ``clk`` edge that accepts an
occasion's first beat (Zaniah-SIC Interface, section 5.2). E2, E3 and E4 are
F1, D4 and F2 with 26, 28 and 28 new cells on free sites, built from
``signoff/zaniah_pilot.toml``, ``signoff/zaniah_compact_pilot.toml`` and
``signoff/zaniah_compact_metal_pilot.toml`` in ``build/zaniah_pilot``,
``build/zaniah_compact_pilot`` and ``build/zaniah_compact_metal_pilot`` by
``make pilot-views``. Their outline, ports, pins, pin order, placement and
clock tree are those of the layout each one mends, and so are their scan
chains and ``ID``. G9 is the 1.2 GHz grade laid out anew in ``build/zaniah_1200``
with E1's outline and pins (``make grade-views``). The views of F1, D4, F2 and
G8 must not be used with the netlists of release 1.8.

Each new set of cells hangs on ``s_axis_tvalid``, ``s_axis_tuser[0]`` and
``s_axis_tuser[1]`` through a BUFx12f beside each port, so those ports load
the parent's driver more. The following table gives their pin capacitance
in the SS models of the views, with that of ``s_axis_tdata[0]`` beside it.

============================ ========== ========== ========== ==========
Pin, SS model                E2         G9         E3         E4
============================ ========== ========== ========== ==========
``s_axis_tvalid``            3.29 fF    0.78 fF    3.07 fF    3.07 fF
``s_axis_tuser[0]``          3.25 fF    0.80 fF    3.39 fF    3.39 fF
``s_axis_tdata[0]``          1.36 fF    1.76 fF    0.76 fF    0.76 fF
============================ ========== ========== ========== ==========

The sign-off timed the ports with the driver that the specification
gives, and the new paths from the three ports keep at least 35.9 ps of
setup slack at SS and 30.9 ps of hold slack at FF on the sign-off's
parasitics (runs S31 to S33, own checks C12 to C14). The clean rebuild of
release 1.8 has not run (Zaniah-SIC Release Record, section 10).

14 Open items
=============

Sign-off run S8 passed every check that applies to the block, and the
project's own checks passed on layout R13 (run C3). The clean rebuild S9
reproduced R13 and passed the whole sign-off, every own check and every
self-test. The block closes with the figures of S8, and the README states
whether it is released.

For release 1.2, sign-off run S11 passed every check that applies on the
ECO layout E1, and the own checks passed on it (run C4). E1 differs from the
figures of this document only as follows: 52,170 standard cells, 8,532 um2 of
cell area, a largest crossing skew of -28.51 ps at SS, and the chain table of
section 5. Its timing views, not those of R13, go with its netlist.

For the 1.2 GHz grade, sign-off run S16 passed every check that applies on
its layout, the frozen check of ports, pins, pin order and outline against E1
included. Every own check passed on its final layout (run C5): stage use
(696.7 ps at least, against 500 ps), register fanout (24), threshold voltage
(27.90% LVT, 72.10% RVT, no SLVT), utilization (58.29%), clocks in both modes
at SS and FF, hot spot, scan shift, chain balance and X propagation after
reset, and the view check on its abstract and models.

For the compact derivative, sign-off run S24 passed every check that
applies on layout D4, the frozen check of ports and pin order against F1
included, and every own check passed on it (run C8): stage use (732.3 ps at
least), register fanout (24), threshold voltage (24.41% LVT, 75.59% RVT, no
SLVT), utilization (69.99%), clocks in both modes at SS and FF, hot spot,
scan shift, chain balance, X propagation after reset, spares, floorplan,
standard-cell leakage, and the view check on its abstract and models. Its
crossing skew leaves 1.2 ps of the 30 ps bound, and its hot spot leads by
3.7%.

For fix F2, sign-off run S27 passed every check that applies on its layout,
the frozen check of base layers, ports, pins, pin order and outline against
D4 included, and every own check passed on it (run C9), with the spares
counted as used and idle and the paths through each used spare timed in both
modes at SS and FF.

The following weaknesses remain.

- Estimates. The timing figures on SRAM paths, the SRAM power and the IR drop
  rest on the SRAM's typical-only view (section 8.4).
- Testbench. Two mutants survive within the bars of the mutant check. By the
  reasoning of the Zaniah-SIC Testbench, section 5, no test at the ports or
  registers can kill them, but neither is proved equivalent.
