.. ===========================================================================
.. checks.rst
.. Project checks of the Zaniah-SIC layout and netlists
.. ===========================================================================

====================================
Zaniah-SIC Layout and Netlist Checks
====================================

1 Scope
=======

The sign-off command judges timing, power, IR drop, DRC, LVS and the other
checks of its own. The figures below are not among them, so the project
measures them with short scripts of its own. Every script takes the layout
database or netlist as an argument, prints one ``FIGURE name value`` line for
each figure and ends with a ``PASS`` or ``FAIL`` line. It exits non-zero on a
miss, on a missing input, on a report line that it does not understand and on
any figure that it could not measure.

The layout scripts run in the router's Tcl shell with OpenROAD commands, the
simulations in the simulator named in ``tools/``. Every check is a make target
of ``scripts/checks.mk``, which reads ``DB`` (default
``build/zaniah/final.odb``, with its DEF beside it) and ``NETLIST`` (default
``build/zaniah/final.v``).

2 Checks
========

The following table gives each check, what it reads and its limit.

================= ========================================== ====================================
Target            Reads                                      Limit
================= ========================================== ====================================
check-stage-use   ``DB``, SS libraries, functional mode,     every arithmetic stage at least
                  parasitics                                 533 ps (Specification, section 5.2)
check-fanout      ``DB``                                     at most 24 sinks (Specification,
                                                             section 7.3)
check-vt          ``DB``                                     SLVT at most 32% of cells
                                                             (Specification, section 7.3)
check-utilization ``DB``, synthesized netlist                reported only (Specification,
                                                             section 7.1 sets the floorplan's)
check-clocks      ``DB``, SS and FF libraries, both modes,   crossing skew within 30 ps, clock
                  parasitics                                 slew within the SDC's limit
check-hotspot     DEF, sign-off power table or an activity   hottest window touches the keep-out
                  file                                       (Specification, section 7.1)
check-scan-shift  netlist with stitched chains               every chain returns its pattern
                                                             (Specification, section 6.4)
check-xprop       synthesized or final netlist               no control output unknown after
                                                             reset (Specification, section 6.2)
eco-chains        chain tables of R13 and of the ECO layout  each chain's clock and polarity as
                                                             on R13, none longer than R13's
                                                             longest (Specification, section
                                                             6.4)
================= ========================================== ====================================

``make eco-checks`` runs every check of the table on the ECO layout of
release 1.2 (``build/zaniah_eco/final.odb``), then ``eco-chains`` and
``eco-paths``. ``eco-paths`` (``scripts/eco_paths.tcl``) reports the worst
setup path at SS and hold path at FF through each cell that the ECO added, in
both modes, on the sign-off's parasitics of the ECO layout. It has no limit,
since the sign-off's slack check judges every path, and fails only when a
file, a cell or a path through a cell is missing.

3 Stage use
===========

The stages and the instance name patterns of their registers stand in one
table at the top of ``scripts/check_stage_use.tcl``.

===== ============================================= ===========================
Stage Logic                                         Registers
===== ============================================= ===========================
D     derotation and block despread of the lane     ``u_cancel.sum_q``
C1    derotation and despread of the correlator     ``u_corr.sum_q``
F1    products and carry-save tree                  ``u_filter.f1_i``, ``f1_q``
F2    carry-propagate adder, round and saturate     ``u_filter.result_q``
B     rebuild, subtraction and saturation           ``u_cancel.residual_q``
===== ============================================= ===========================

For each stage the worst setup path at the slow corner that ends at its
registers is taken, and its data arrival is measured from the launching clock
pin to the data pin, so clock latency is excluded. A routed database is timed
from the parasitics given in ``SPEF`` (the sign-off extraction) or, without
them, from ``extract_parasitics``. A placed database is timed from placement
estimates.

4 Register fanout
=================

Every register named ``u_config.chosen_port_q*``, ``u_config.cover_code_q*``
or ``u_config.coef_q*``, and every clone (the same name with a ``_clone``
suffix), is counted. A sink is any input pin on the register's output net,
the next flip-flop's scan input included, or a port. The largest count is the
figure.

5 Threshold voltage mix
=======================

Cells are counted by their name suffix (``_L``, ``_R``, ``_SL``). Taps,
fill and decap cells and the SRAM macros are left out of both counts, and a
cell of any other flavour fails the check.

6 Utilization
=============

Utilization is the area of the standard cells and the SRAM macros over the
core area, with taps, fill and decap left out as at the floorplan. The cell
area growth compares the same cell area with that of the synthesized netlist
(``SYNTH_NETLIST``). Neither figure has a limit here, but an unplaced instance
fails the check.

7 Clocks
========

The check runs once for each mode (``func``, ``shift``) and corner (SS, FF),
with clocks propagated and the derates removed, so that the figures belong to
the tree alone. It prints the largest insertion delay and the skew of ``clk``
and ``lite_clk`` at the rising edge. For every path that crosses between the
two clocks, the tree latency at the capturing register is compared with that
at the launching one, and the largest difference must stay within 30 ps. A
path from an input port (``scan_en`` in shift) has no launching register and
is held by its port budget instead. A database whose clock ports still drive their registers directly has no tree
and fails.

Where a file in ``constraints/`` sets ``set_max_transition -clock_path``, the
slew at every clock pin of the layout (buffers, clock gates and register clock
pins) is read at each corner and mode, and any pin over the smallest such
limit fails the check. Without that command the slew is not measured, and the
check says so.

8 Hot spot
==========

The power of each instance is read from the sign-off power table
(``build/signoff/zaniah/power/instances.tsv``) when it exists. Otherwise it is
computed at the typical corner from an activity file (``ACTIVITY``, a VCD or
SAIF of the workload, with its scope in ``ACTIVITY_SCOPE``). Positions come
from the DEF, and each instance spreads its power over the 2 um squares under
it. A 20 x 20 um window slides on the 2 um grid, and the hottest one must
touch the 15 x 15 um monitor keep-out centred at one third of the die width
and half its height. The check also prints the power of the hottest window
that does not touch the keep-out, which gives the margin. Note that the table
holds the SRAMs' Liberty power only, without the 3.5 mW per macro assumed for
IR drop.

9 Scan shift
============

``scripts/check_scan_shift.py`` traces each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]`` through scan inputs and repeaters, and
records its length, its clock and whether it inverts. Each scan cell has only
an inverting output, so a chain inverts when it holds an odd number of
flip-flops and inverters. The testbench ``tb/scan_shift_tb.sv`` holds
``scan_en`` high, runs both clocks at the 5 ns shift period and drives every
chain with alternating bits, a walking one and a maximal-length sequence,
twice the longest chain and 64 cycles in all. Each ``scan_out[i]`` must return
every bit after the chain's length, in the chain's polarity.

The cell models are generated at run time from the kit's slow Liberty by
Yosys (``read_liberty``), and the clock gates (LVT and RVT) and the SRAM use
the project's own models in ``sim/``. The netlist with stitched chains is written from
``build/zaniah/6_scan_stitch.odb`` (later ``final.v``) by the router.

10 Four-state reset
===================

The testbench ``tb/xprop_tb.sv`` runs the netlist from an all-X state with
both clocks running, holds ``rst_n`` low for 8 ``clk`` cycles and
``lite_rst_n`` low for 4 ``lite_clk`` cycles, and then watches the control
outputs for 200 ``clk`` cycles. None of ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tuser``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``irq`` may be X
or Z in that time. The cell models are those of section 9.

11 Self-tests
=============

Each check has a ``-selftest`` target that makes one spoiled input from a
good one and passes only when the check refuses it with its own message.
A passing self-test prints its ``PASS`` line and, indented under it, the
check's refusal after ``refused with:``, without the check's ``FAIL`` word,
so that a passing self-test prints no line that starts with ``FAIL``.

========================== ===================================================
Target                     Spoiled input
========================== ===================================================
check-stage-use-selftest   the F2 registers of the DEF renamed
check-fanout-selftest      the first clone of each register merged back
check-vt-selftest          every LVT cell of the DEF made SLVT
check-utilization-selftest one cell of the DEF left unplaced
check-clocks-selftest      every ``lite_clk`` tree buffer made a BUFx2
check-hotspot-selftest     the die of the DEF drawn three times as large
check-scan-shift-selftest  the scan enable of one flip-flop tied low
check-xprop-selftest       the core reset port disconnected
eco-chains-selftest        chain 1 of the ECO layout's table made not to
                           invert
========================== ===================================================
