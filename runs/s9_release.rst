.. ===========================================================================
.. s9_release.rst
.. Clean rebuild, whole sign-off and release run of release 1.1
.. ===========================================================================

========================================
S9 and S10 Release 1.1
========================================

1 Clean rebuild
===============

``make signoff`` ran once from a clean checkout of commit 6e08bb8 with an
empty build folder (run S9). It built the layout from synthesis to GDS, the
hand-off views and their checks, the feed points, the whole sign-off and the
project's own checks with their self-tests, in 31 minutes. The rebuilt
final DEF and netlist equal those of R13 byte for byte, and the record check
found every main figure within 2% of those of S8:

.. code-block:: text

   PASS views: abstract
   PASS views: models
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS stage-use: every stage arrives at 533 ps or later
   PASS fanout: no register drives more than 24 sinks
   PASS vt: SLVT share 0.00% is within 32%
   PASS utilization: 57.16% with 18.37% more cell area than synthesis
   PASS clocks: func at SS
   PASS clocks: func at FF
   PASS clocks: shift at SS
   PASS clocks: shift at FF
   PASS hotspot: the hottest window touches the monitor keep-out
   PASS scan-shift: every chain returned its pattern
   PASS xprop: every control output is known for 200 cycles after reset

Every one of the ten self-tests refused its spoiled input. The figures equal
those of S8 and C3, which the README gives.

2 Release run
=============

``signoff run signoff/zaniah.toml --release`` then ran on the same build
(run S10). It allows no open item, and ``signoff/pending`` is empty:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1306 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaniah: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` true.

3 Notes
=======

The equivalence of the RTL with the netlist (the sign-off's ``rtl`` check)
passed, with 488 of 34,587 compare points of the cancellation lanes'
residual registers resting on 20,000 random cycles rather than a proof, as
its note says. The two surviving mutants, the SRAM's typical-only model
behind the power, IR and SRAM path figures, the activity taken from a run
without cell delays, and the sign-off's DRC on 66 of the die's 330 windows
are stated in the sign-off notes and the integration notes.
