.. ------------------------------------------------------------------
.. README.rst
.. Functional ECO of release 1.2
.. ------------------------------------------------------------------

=====================================
Zaniah-SIC Release 1.2 Functional ECO
=====================================

1 Change
========

Release 1.2 changes three items of the register file and nothing else.
``DROP_COUNT`` stops at 65,535 instead of wrapping, ``BUNDLE_DROPPED`` is
set for every dropped bundle whether or not the count moves, and ``ID``
reads 0x5A530101. Release 1.1 (layout R13) stays frozen: its RTL, bench,
cases, model, constraints, synthesis script and layout scripts are not
edited, and ``make`` still builds R13.

The change is held as patches, which ``make eco-src`` applies to a copy of
the release under the ECO's build folder.

================== ==========================================================
Patch              Contents
================== ==========================================================
``rtl.patch``      saturating count, two ``drop_recent_q`` flops, drop event
                   and identifier
``model.patch``    the reference model
``cases.patch``    case files regenerated from the patched model
``bench.patch``    the bench, its test plan and its new run
================== ==========================================================

2 Logic
=======

The count's enable becomes ``bundle_dropped & ~&drop_count_q``. Two flops
in the ``clk`` domain, ``drop_recent_q[1:0]``, hold ``bundle_dropped``
delayed by one and two cycles. Since ``lite_clk`` runs at half the rate of
``clk`` with aligned rising edges, a pulse that spans two ``clk`` cycles
is sampled by exactly one ``lite_clk`` edge. The event becomes

``~either_reset & ((drop_count != drop_seen_q) | (|drop_recent))``

A drop changes ``drop_recent_q[0]`` at the same ``clk`` edge as the count,
so the event is raised at the same ``lite_clk`` edge as in release 1.1
while the count moves, and still raised once the count stays at 65,535.
Two drops in one ``lite_clk`` period set the bit once, as before. The
count comparison is kept, so no cell of the start is removed.
``drop_recent_q`` has no reset, because ``bundle_dropped`` is low during
``rst_n`` and the event is masked while either domain is in reset.

Bit 0 of the read data is set when the ``ID`` word is read.

3 Netlist edits
===============

The script ``flow/functional_eco.tcl`` reads the routed database of R13
and finds every object by query, not by generated name.

======================== ===================================================
Edit                     Cells added
======================== ===================================================
Count at 65,535          four OR4 over the count's inverted outputs and one
                         OR4 of those (some bit is 0), a NAND2 that gives
                         the inverted counted drop to the hold term and an
                         inverter that gives the counted drop to the 16
                         load terms; found as the inverter of
                         ``bundle_dropped`` whose loads reach the count's D
                         pins
Recent drops             two SDFHx1 flops named as synthesis names them,
                         an inverter between them
Drop event               NAND2 of the two flops' inverted outputs and an OR2
                         with the count comparison, found as the input of
                         the ``irq_status_q[1]`` next-state cell whose
                         fan-in holds only ``drop_seen_q`` and
                         ``drop_count_q``; that cell also feeds ``irq_q``
Identifier               two AND3 over the inverted read address and an
                         AO21 ahead of the D pin of ``read_data_q[0]``
Scan                     one inverter in each new hop
======================== ===================================================

4 Clock, scan and placement
===========================

Both new flops are ungated, like the other status counts, and go on the
leaf of ``clk`` that drives most ``drop_count_q`` flops. That leaf's
arrival is already the one that the count's crossing into ``lite_clk``
sees, so the crossing skew stays as measured.

Each new flop joins a different chain of 705 ``clk`` flops, in the hop
with the shortest detour from the flop's place. An inverter after the
new flop keeps the chain's polarity, so the two chains become 706 flops
long and still inverting, and a full load stays 706 cycles. The new
flops' SE pins take the scan-enable net of their successor in the chain.

New cells are placed at the centre of the cells that they connect to,
and legalized with every cell of the start locked.

5 Route and timing
==================

Fillers are removed, global routes are made for the whole layout, and the
touched nets lose their wires before an incremental global route and a
detailed route. Fillers are placed again. Timing is then checked on
extracted wires at SS and FF in both modes, against the start's.
