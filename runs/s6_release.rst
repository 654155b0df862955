.. ===========================================================================
.. s6_release.rst
.. Clean rebuild, whole sign-off and release run of release 1.0
.. ===========================================================================

========================================
S6 and S7 Release 1.0
========================================

1 Clean rebuild
===============

``make signoff`` ran once from a clean checkout of commit 14eaab4 with an
empty build folder (run S6). It built the layout from synthesis to GDS, the
hand-off views and their checks, the feed points, the whole sign-off and the
project's own checks with their self-tests. The rebuilt layout equals R8, and
the record check found every main figure within 2% of those of S5:

.. code-block:: text

   PASS views: abstract
   PASS views: models
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS stage-use: every stage arrives at 533 ps or later
   PASS fanout: no register drives more than 24 sinks
   PASS vt: SLVT share 0.00% is within 32%
   PASS utilization: 58.66% with 18.30% more cell area than synthesis
   PASS clocks: func at SS
   PASS clocks: func at FF
   PASS clocks: shift at SS
   PASS clocks: shift at FF
   PASS hotspot: the hottest window touches the monitor keep-out
   PASS scan-shift: every chain returned its pattern
   PASS xprop: every control output is known for 200 cycles after reset

Every self-test refused its spoiled input. The figures equal those of S5 and
C2, which the README gives.

2 Release run
=============

``signoff run signoff/zaniah.toml --release`` then ran on the same build
(run S7). It allows no open item, and ``signoff/pending`` is empty:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1646 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` true.

3 Notes
=======

The equivalence of the RTL with the netlist (the sign-off's ``rtl`` check)
passed, with 490 of 34,605 compare points of the cancellation lanes'
residual registers resting on 20,000 random cycles rather than a proof, as
its note says. The two surviving mutants, the SRAM's typical-only model
behind the power, IR and SRAM path figures, and the sign-off's DRC on 66 of
the die's 330 windows are stated in the sign-off notes and the integration
notes.
