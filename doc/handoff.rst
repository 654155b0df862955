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
the block's (layout R8: SS setup -3.77 ps and hold -2.07 ps at worst, FF
setup +0.94 ps and hold -2.65 ps). Figures that involve the SRAMs rest on
their typical-only abstract view and are estimates.

2 Stage use, fanout and Vt mix
==============================

The figures below were measured by the project's own checks on the routed
layout R8 (run C2), at SS with extracted parasitics.

Every arithmetic register stage of the cancellation pipeline must use at
least 533 ps, 60% of the 888.9 ps period, on its worst path. The following
table gives the worst path ending at each stage.

====== ======================================== ========== =========
Stage  Logic                                    Arrival    Use
====== ======================================== ========== =========
D      derotation and block despread            716.0 ps   80.6%
C1     correlator derotation and despread       755.3 ps   85.0%
F1     filter products and carry-save tree      774.4 ps   87.1%
F2     final adder, round and saturate          743.6 ps   83.7%
B      rebuild, subtraction and saturation      758.0 ps   85.3%
====== ======================================== ========== =========

The chosen-port, cover-code and coefficient registers and their clones, 108
registers of which 54 are clones, drive at most 24 sinks each, scan inputs
counted (limit 24). Each clone is on a scan chain.

The cell mix, with taps, fill and decap cells left out of both counts, is
given in the following table.

======== ========= =========
Vt       Share     Limit
======== ========= =========
LVT      56.96%
RVT      43.04%
SLVT     0.00%     32%
======== ========= =========

3 Clocks
========

The following table gives the insertion delay and skew that the clock check
measured in the functional mode (run C2), as the Zaniah-SIC Checks document
defines them. The skew of ``clk`` includes the six SRAM clock pins, which are
clocked ahead of their registers on purpose (about 128 ps at SS against 200
to 248 ps at the registers).

========== ====== =========== ======== ============================
Clock      Corner Insertion   Skew     Largest skew between the
                                       clocks at a crossing
========== ====== =========== ======== ============================
clk        SS     247.8 ps    120.0 ps -23.5 ps
lite_clk   SS     218.9 ps    16.5 ps
clk        FF     146.3 ps    69.9 ps  -15.8 ps
lite_clk   FF     131.7 ps    12.2 ps
========== ====== =========== ======== ============================

4 Layout
========

Layout R8 holds 56,109 cells and SRAMs after routing, taps and fill left
out, of which 1,638 are hold buffers. The utilization is 58.66%, with 18.3%
more cell area than synthesis. The run record of R7 gives the classes of the
remaining hold buffers.
