.. ===========================================================================
.. s5_closure_signoff.rst
.. Whole sign-off run of layout R8 and the own checks
.. ===========================================================================

========================================
S5 Whole Sign-off of R8
========================================

1 Layout R8
===========

R8 is R7 with two changes to the clock-tree stage (commit f9944a3). On R7 the
project's clock check failed by 0.21 ps: the largest crossing skew at SS was
-30.21 ps, on paths from ``lite_clk`` that were captured by early ``clk``
registers of ``u_config`` and ``u_pilot``, while the paths into
``lite_clk`` stayed within -16.6 to +9.8 ps. The tree stage balanced the two
clocks by their mean latency at the crossings with buffers of about 22 ps,
which left a mean offset of 15.4 ps. Centring the two ranges needs an offset
of about 22 ps, so three buffers now go at the port and a fourth, smaller
step of about 15 ps at the root of the ``lite_clk`` tree. Every output port
that shares its net with another port also gets a buffer of its own, which
takes the load of ``s_axil_awready`` out of the timing view of
``s_axil_wready``.

Two other balances were tried on the way and not kept. Balancing by the
largest skew of any single crossing path, estimated at the tree stage,
ended at +11.9 ps there and at -52.1 ps after routing. A smaller last step
of BUFx4 or BUFx2 at the port or the root added 17 ps or more and pushed the
offset under 16 ps.

R8 was built from a clean checkout of commit 0c379aa; its placed and routed
DEF are equal to those of the trial build.

2 Verdict
=========

The whole sign-off ran with ``--record`` on R8:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1219 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaniah: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database (run C2):

.. code-block:: text

   PASS stage-use: every stage arrives at 533 ps or later
   PASS fanout: no register drives more than 24 sinks
   PASS vt: SLVT share 0.00% is within 32%
   PASS utilization: 58.66% with 18.30% more cell area than synthesis
   PASS clocks: func at SS        (crossing skew -23.47 ps)
   PASS clocks: func at FF        (crossing skew -15.77 ps)
   hotspot: hottest window (76.0 48.0) to (96.0 68.0) um holds 1.298 mW
   FIGURE hotspot_apart_window_mw 1.218
   PASS hotspot: the hottest window touches the monitor keep-out
   PASS scan-shift: every chain returned its pattern
   PASS xprop: every control output is known for 200 cycles after reset
   PASS views: abstract
   PASS views: models

.. image:: images/r8_power.png
   :width: 600

3 Figures
=========

The following table gives the main figures of S5 and C2 beside those of S4
on R7.

=============================== ================ ================
Figure                          R7 (S4)          R8 (S5, C2)
=============================== ================ ================
Setup slack, func, SS           +36.3 ps         +35.7 ps
Setup slack, shift, SS          +2.50 ns         +2.50 ns
Hold slack, func / shift, FF    +9.5 / +9.5 ps   +8.9 / +8.9 ps
Crossing skew, SS / FF          -30.2 / -16.5 ps -23.5 / -15.8 ps
Static IR drop, VSS / VDD       1.90% / 1.78%    1.90% / 1.78%
SRAM power for IR               21.11 mW         21.11 mW
Power on the workload, TT       44.45 mW         44.40 mW
Hottest window, apart from it   1.309, 1.238 mW  1.298, 1.218 mW
Hold buffers                    1,524            1,638
Placed cells and SRAMs          56,269           56,109
Cell area                       8,972 um2        8,975 um2
Mutants caught, all / control   27 of 30, 19/20  29 of 30, 19/20
Coverage, lines / branches      99.6% / 98.1%    99.8% / 98.3%
=============================== ================ ================

The bench of S5 is that of commit fdd5781, with the new cases and the exact
latency reads. Two mutants survive, within the bars, for the reasons that
the testbench README gives. The IR drop, the SRAM power and every path that
touches an SRAM rest on the SRAM's typical-only abstract model and are
estimates.
