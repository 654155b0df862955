.. ===========================================================================
.. e1_drop_count_eco.rst
.. Functional ECO of release 1.2 on layout R13
.. ===========================================================================

========================================
E1 Release 1.2 ECO
========================================

1 Change
========

Release 1.2 stops ``DROP_COUNT`` at 65,535, sets ``BUNDLE_DROPPED`` for every
dropped bundle and reads ``ID`` as 0x5A530101 (Zaniah-SIC Interface,
sections 5.3 and 5.4). Release 1.1 is frozen, so the change was made as an
ECO on the routed database of R13 (``eco/README.rst`` gives the plan). The
patches in ``eco/`` are applied to a copy of the release under
``build/zaniah_eco/src``, and the copy is synthesized with the release's
script. That netlist is the reference of the ECO's equivalence check, and the
patched copy is the design of its bench and ``rtl`` check.

``flow/functional_eco.tcl`` read R13's routed database and made the change
by queries on it. The count's load term takes the drop only while some count
bit is 0, two flip-flops ``u_sequencer.drop_recent_q[1:0]`` hold the drop for
two ``clk`` cycles, the drop event ORs them in, and bit 0 of the read data
is set when the ``ID`` word is read. The new flip-flops went on
``clknet_leaf_72_clk``, the ungated leaf of 13 of the 16 ``drop_count_q``
flip-flops. The new cells were placed at the centre of the cells that they
join and legalized with every start cell locked. The touched nets lost their
wires and were routed again after an incremental global route. The router
ended with no marker after three passes, and the whole ECO took 4 minutes.

2 Cells
=======

The ECO added the 17 cells of the following table and removed none.

============================================ ============= ======================================
Cell                                         Master        Use
============================================ ============= ======================================
``eco_drop_zero_0``, ``_4``, ``_8``, ``_12`` OR4x1         some bit of four count bits is 0
``eco_drop_any_zero``                        OR4x1         some bit of the count is 0
``eco_drop_counted_n``                       NAND2x1       inverted drop to the count's hold term
``eco_drop_counted``                         INVx1         drop to the count's 16 load terms
``u_sequencer.drop_recent_q[0]$_DFF_P_``     SDFHx1        drop one cycle back, chain 5
``u_sequencer.drop_recent_q[1]$_DFF_P_``     SDFHx1        drop two cycles back, chain 6
``eco_drop_recent_0``                        INVx1         ``drop_recent_q[0]`` to ``[1]``
``eco_drop_recent``                          NAND2x1       either recent drop
``eco_drop_event``                           OR2x2         count change or recent drop
``eco_id_low``, ``eco_id_high``              AND3x1        read address 0, two halves
``eco_id_data``                              AO21x1        ``ID`` bit 0 into ``read_data_q[0]``
``eco_scan_recent_0``, ``eco_scan_recent_1`` INVx1         polarity of the new scan hops
============================================ ============= ======================================

The flip-flops carry the names that synthesis gives them in the patched copy,
so the equivalence check pairs them by name. Every added cell is RVT, like
the cells around it.

The following picture (``make eco-picture``, layout E1) shows the added cells
in red among the cells of R13 in grey, with clock buffers in black, in a
window of 18 x 27 um beside the register file.

.. image:: images/e1_eco.png
   :width: 400

3 Frozen figures
================

The sign-off's ``frozen`` check compared E1 with R13's routed DEF and kept
ports, pins, pin order, outline, placement and clock tree. Its figures were
as follows (run S11), each within the goal that the ECO configuration sets.

=================== ======== ======
Figure              E1       Goal
=================== ======== ======
``cells_added``     17       <= 60
``cells_removed``   0        <= 20
``cells_resized``   0
``cells_moved``     0        0
``nets_rerouted``   49       <= 500
=================== ======== ======

The two new flip-flops are the clock tree's only change and stand under
``except`` in ``signoff/zaniah_eco.toml``. Of the 49 rerouted nets, 47 were
touched by the edits, the leaf ``clknet_leaf_72_clk`` and two ``scan_en``
nets among them, and the router moved two more.

4 New paths
===========

The worst paths through each group of added cells, timed by ``make
eco-paths`` on the sign-off's parasitics of E1, had the slack of the
following table. The shift mode gave the same hold slack and over 4.3 ns of
setup slack.

=================================== =============== ==============
Cells                               Setup, func, SS Hold, FF
=================================== =============== ==============
Count at 65,535 (7 cells)           +364.4 ps       +104.9 ps
``drop_recent_q[0]``, D and SI      +538.2 ps       +34.5 ps
``drop_recent_q[1]``, D and SI      +690.6 ps       +17.9 ps
Drop event into ``irq_status_q[1]``
and ``irq_q``                       +214.5 ps       +56.8 ps
``ID`` bit 0                        +442.3 ps       +57.5 ps
Scan hop inverters                  +675.8 ps       +29.5 ps
=================================== =============== ==============

The least hold slack is that of the scan input of ``drop_recent_q[1]``, which
joins chain 6 between two lane-1 ``energy_0_q`` flip-flops on another leaf,
15 um away. The stage compares every endpoint within 20 ps of its limit with
the start: no setup endpoint got worse, and at FF only the scan input of
``report_count_q[15]`` lost hold slack, from +4.4 to +3.2 ps in the flow's
extraction. No endpoint fell below its limit in either mode at SS or FF, so
no local repair was made.

5 Before and after
==================

The following table compares R13 (sign-off run S8, own checks C3) with E1
(sign-off run S11, own checks C4).

=================================== ===================== =====================
Figure                              R13                   E1
=================================== ===================== =====================
Setup slack, func, SS               +14.3 ps              +14.3 ps
Hold slack, func, FF                +2.9 ps               +2.9 ps
Setup slack, shift, SS              +1.44 ns              +1.44 ns
Hold slack, shift, FF               +2.9 ps               +2.9 ps
Workload power                      40.38 mW              40.38 mW
Cell area                           8,530 um2             8,532 um2
Placed cells and SRAMs              52,153                52,170
Crossing skew, func, SS / FF        -28.61 / -24.24 ps    -28.51 / -24.24 ps
Static IR drop, VSS / VDD           2.27% / 2.08%         2.27% / 2.08%
Hottest window                      1.259 mW, touching    1.259 mW, touching
Hottest window apart from it        1.132 mW              1.132 mW
Router markers, DRC, LVS            0, pass, pass         0, pass, pass
=================================== ===================== =====================

The crossing skew moved by 0.1 ps at SS, since the leaf of the new
flip-flops took two more sinks and its wires were routed again. Its 21 old
sinks arrive 1.5 to 2.1 ps later at SS, but the worst crossing starts on
another leaf.

6 Bench patch
=============

The bench patch was written from the interface change by an author other than
the RTL patch's, and was committed before it. It adds the run
``+test=drop_count``, which drops 131,096 bundles in 201,021 cycles (about 1 s
in the sign-off's simulator, against 40 s), and removes no check beyond the
two expectations that the change reverses. Its hunks are listed in the
following table.

=============================== ===================================================
Hunk of ``tb/zaniah_tb.sv``     Adds or changes
=============================== ===================================================
``@@ -18,6 +18,7 @@``           ``DROP_LIMIT`` = 65535, the count's top value
``@@ -41,6 +42,9 @@``           names of the ``IRQ_STATUS`` bits for the event checks
``@@ -139,6 +143,7 @@``         ``cases_folder``, default ``tests/cases``
``@@ -304,7 +309,7 @@``         ``load_case`` reads from ``cases_folder``
``@@ -475,17 +480,25 @@``       ``drops_seen`` and ``count_drop()``, which holds the
                                expected count at 65,535 (reversed expectation: the
                                count of release 1.1 wrapped)
``@@ -502,7 +515,7 @@``         the interrupting start beat counts through
                                ``count_drop()``
``@@ -511,11 +524,11 @@``       the missing and early ``tlast`` drops count through
                                ``count_drop()``
``@@ -744,7 +757,7 @@``         expected ``ID`` 0x5A530101 (reversed expectation)
``@@ -1581,11 +1594,185 @@``    the ``drop_count`` test, with drops back to back,
                                reads against drops 0 to 15 cycles apart below
                                and at the top, one and two drops in each
                                ``lite_clk`` phase after a W1C clear with
                                ``BUNDLE_DROPPED`` and ``irq`` checked, a report
                                at the top, both resets at the top and a second
                                climb that ends with two drops from 65,534
``@@ -1598,6 +1785,7 @@``       dispatch of ``+test=drop_count``
=============================== ===================================================

The patch also adds the run to ``tb/runs.txt`` and to the run table and test
plan of ``tb/README.rst`` (section 4, Drop count tests), says where the cases
come from, and lists what it leaves unchecked. The model patch sets ``ID``,
holds the count and raises an event on every drop, and adds three model
tests. The case patch changes only ``defaults_core.hex``, which now reads
``ID``.

Run once on the release 1.1 RTL with the other three patches, the new run
failed as it must, at the first drop past 65,535:

.. code-block:: text

   zaniah_tb: test drop_count, seed 1, clk period 0.888889 ns
   BENCH FAIL: register 0x50 reads 00000000, expected 0000ffff on a drop at 65535, phase 0 (cycle 99513, test drop_count)
   BENCH FAIL: register 0x50 reads 00000002, expected 0000ffff on two drops at 65535, phase 0 (cycle 99575, test drop_count)
   BENCH FAIL: DROP_COUNT read 6 against a drop from 65535 to 65535 at 65535 (cycle 99741, test drop_count)
   BENCH FAIL: 8 errors in test drop_count

The cases, config and resets runs failed there only on their ``ID`` reads,
and the other four runs passed. On the patched copy every run passes, 29 of
30 mutants are caught (19 of 20 in control logic, the two survivors being
those of release 1.1 in ``zs_cancel_lane.v`` and ``zs_sram.v``), and
coverage is 99.8% of lines and 98.5% of branches.

7 Review
========

Before the script was committed, its plan, the RTL patch and a first draft
of the script with its trial layout were reviewed by trying to break them
(Zaniah-SIC Design Review, section 6). The patched RTL ran in lockstep with
release 1.1 for 16.8 million cycles and 4.3 million drops, 1.38 million of
them at 65,535, with ``irq``, ``IRQ_STATUS`` and every handshake equal on
every cycle. The review found no fault in the RTL patch or the netlist edits.
It found three faults of the first draft (nets named as cells, the timer's
warning that deleted the result, and the clash of make targets), which are
mended, a wrong chain table in the integration notes, and two gaps of the
bench, which rows ER-6 and ER-7 give.

8 Release runs
==============

``make signoff`` ran once from a clean checkout of commit f3fc8ac with an
empty build folder (run S12), in 50 minutes. It rebuilt R13 with its final
DEF and netlist equal byte for byte to those of R13, passed the sign-off of
release 1.1 and its own checks and self-tests, then made the ECO, whose final
DEF equals that of E1, and passed its sign-off, its own checks (run C4
again), the chain comparison and its self-test, and the path report:

.. code-block:: text

   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaniah_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS utilization: 57.17% with 18.31% more cell area than synthesis
   PASS clocks: func at SS
   PASS hotspot: the hottest window touches the monitor keep-out
   PASS scan-shift: every chain returned its pattern
   PASS xprop: every control output is known for 200 cycles after reset
   PASS compare-chains: clocks and polarities as in the start, full load 706 cycles
   PASS eco-chains-selftest: the spoiled input was refused

``signoff run signoff/zaniah_eco.toml --release`` then ran on the same build
(run S13). It allows no open item, and ``signoff/pending`` is empty. Its
report gives the verdict ``PASS`` with ``release`` true:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1580 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaniah_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The landing check (``make ci``) passed from a clean clone of the same commit
with an empty ``HOME`` in 12 minutes.

9 Failed or unchecked
======================

- The first whole sign-off of the ECO configuration (S11) failed power and
  IR drop, because the power workload was named without the cases folder
  that the patched bench's runs carry, and the goals and record that need
  them. With the name mended, the power, IR and goal checks passed in a run
  of their own, and S11's figures above are those of both runs.
- The first draft of the script gave new nets the names of their cells. The
  sign-off's netlist reader refused it, and the own checks did not.
- The bench of release 1.2 does not check the exact clock edge of each drop
  event against release 1.1, nor drops 0 to 3 cycles before ``rst_n`` is
  sampled (review rows ER-6 and ER-7). Both gaps were found by altered RTL
  copies that pass it; the released RTL matched release 1.1 in the review's
  lockstep run. A bench patch after the release closes them: ``irq`` must rise
  4 clk cycles after the drop's beat in one ``lite_clk`` phase and 3 in the
  other, below and at 65,535, W1C clears are timed around each event, and
  drops 0 to 3 cycles before ``rst_n`` expect release 1.1's result. Both
  altered copies fail it, and the drop run grew to 655,413 drops in 990,877
  cycles (about 6 s). Its lock, design, bench, mutants and coverage passed on
  the patched copy (run S14: 29 of 30 mutants, 99.8% of lines, 98.5% of
  branches). The whole sign-off, whose gate-level runs it lengthens, was not
  run with it.
- The stage detects an endpoint that the ECO takes below its limit and
  stops. It has no automatic repair, and none was needed on E1.
- ``REPORT_COUNT`` is not driven to its wrap, which takes over 25 million
  cycles, and a drop inside ``lite_rst_n`` at 65,535 is not simulated.
- Power, IR drop and the SRAM paths rest on the SRAM's typical-only model, as
  for R13.
