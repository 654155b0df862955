.. ===========================================================================
.. p1_pilot_set.rst
.. Pilot set taken at the first beat, release 1.8
.. ===========================================================================

=======================================
P1 to P3 Pilot Set Taken at First Beat
=======================================

1 Cause
=======

The pilot generator copied ``FIRST_CRB``, ``CARRIER_PRBS`` and the four
``CINIT`` values at the occasion start, two ``clk`` edges after the edge E
that accepted the occasion's first beat: the ingress registers the beat at E
(``beat_valid_q``), raises ``occasion_start_q`` at E + 1, and ``zs_pilot``
loads ``base_q`` at E + 2. The register file's reset is ``lite_reset |
~lite_rst_n``, so a ``lite_rst_n`` first sampled at E or E + 1 put the
defaults into the applied set before the copy, and an ``APPLY`` that took
effect at either edge reached the occasion too. Every layout in use (F1, G8,
D4 and F2) had the fault. The bench's ``occasion_against_lite_reset`` could
not see it, because its case leaves the applied set at the defaults.

The mend (``pilot_set/rtl.patch``) gives the generator the ingress's
``occasion_accept``, ``s_axis_tvalid & tready_q & s_axis_tuser[0] &
s_axis_tuser[1]``, and loads ``carrier_prbs_q``, ``jump_remaining_q`` and
``base_q`` with it. The bundle index, the first-of-occasion flag and the base
position stay with the occasion start. The new check
``occasion_against_set_change`` (``pilot_set/bench.patch``) changes the
applied pilot set of ``carrier_last_bundle`` by ``lite_rst_n`` and by an
``APPLY`` at E and at E + 1 and expects the case's own reports. It failed on
each layout's RTL before the mend and passes after it (section 4).

2 Netlist edits
===============

The new term comes from three ports with 310 ps of input delay, against a
tree that was built for a term launched by two registers. The first trials
(P1) made the edit in the metal layers alone from the spares, with
``flow/pilot_eco.tcl``, and were judged on the flow's own extraction by the
worst slack of a path through the new gates. Each row adds its change to the
rows above it.

================================================== ========= ========= =========
Trial, on the flow's extraction                    F1        D4        F2
================================================== ========= ========= =========
new term in three levels at the old root           -104.3    --        --
tree split: kept registers on the old tree, new    -97.8     --        --
nets for the rest
each gate its own NAND pair, two loads a gate      +0.2      --        --
base position kept on the occasion start, NAND     +11.9     -9.6      -9.2
pairs shared within 3 um
first AND2 or OR of a load rebuilt on the NANDs    +29.9     +2.0      +3.9
ports buffered by spares beside the ports          -4.3      +3.9      +3.2
ports buffered by spares among the loads           +1.3      +1.0      +0.7
================================================== ========= ========= =========

Slacks are in ps. From the sixth row on, gates are taken in order of their
loads' required times, the second-level and rebuilt gates before the NAND
pairs, and an OR whose other inputs have less than 150 ps becomes a NAND of
the term's complement and their NOR. The sign-off's electrical check refused the first edits,
because the ports met the new NANDs with no buffer between. With the last
row, a probe of the sign-off on F1 (slack, electrical, frozen and placement
checks) gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 204 s
           fail setup/func/SS: -0.001078 ns (at least 0), s_axis_tvalid to u_pilot.base_q[121]$_DFFE_PP_/D; 2 of 23298 endpoints miss, by 0.001308 ns in all

A spare group every 20 um leaves two NANDs, one AO21, one OA21 and one
buffer in reach of each cluster of loads, and the nearest buffers to F1's
ports lie 10 to 31 um away from them. P2 took new cells on free sites
instead (``PILOT_CELLS``), with every other cell locked:

================================================== ========= ========= ========= =========
Trial, on the flow's extraction                    F1        D4        F2        G8
================================================== ========= ========= ========= =========
new LVT cells, no port buffers                     --        +20.4     +20.6     -48.8
new RVT cells, no port buffers                     --        -7.7      -8.5      --
new LVT cells, a BUFx12f beside each port          +43.8     +20.9     +21.4     --
new RVT cells, a BUFx12f beside each port          +12.0     --        --        --
================================================== ========= ========= ========= =========

The 1.2 GHz grade has 55 ps less in its cycle and its tree was built for the
grade's period, so G9 (P3) is laid out anew from the patched RTL with the
grade's flow, settings and E1's pins. Its routed layout met setup and hold
by +10.1 ps at SS and +5.7 ps at FF on the sign-off's parasitics, so the
flow's ECO stage kept it unchanged (figures of the build of run S34, whose
sign-off of G9 gave S30's figures).

The LVT cells leak little: an OpenSTA power report at TT with default
activity gives 793.217 uW of leakage for F1 and 793.249 uW for F1 with the
new cells.

3 Layouts
=========

E2, E3 and E4 (``make pilot``) are the last row of P2 on F1, D4 and F2. The
following table gives what each one added.

====== ========== ====== ====== =============================================
Layout Cells      Nets   Router Worst new path, flow's extraction
       added      routed marks
====== ========== ====== ====== =============================================
E2     26         --     0      +43.8 ps setup, +26.7 ps hold
E3     28         --     0      +20.9 ps setup, +39.4 ps hold
E4     28         --     0      +21.4 ps setup, +39.3 ps hold
====== ========== ====== ====== =============================================

Probes of the sign-off's slack, electrical, frozen and placement checks
passed on all four layouts before their whole runs, with the worst setup
and hold slack of each layout: E2 +14.2 and +2.7 ps, E3 +13.0 and +3.6 ps,
E4 +11.1 and +3.3 ps, G9 +13.5 and +5.5 ps.

4 Check before and after the mend
=================================

``occasion_against_set_change`` ran in each chain's ``resets`` run on the
RTL before the mend and after it (``--only design,bench`` on scratch
copies). Each placement was also run alone:

==================================== ====== ====== ====== ======
Change acts at                       E - 1  E      E + 1  E + 2
==================================== ====== ====== ====== ======
before the mend, lite_rst_n / APPLY  fail   fail   fail   pass
after the mend, lite_rst_n / APPLY   fail   pass   pass   pass
==================================== ====== ====== ====== ======

A change at E - 1 acts before the beat is accepted, so the occasion takes
the changed set and the case's own reports are wrong in both designs, as
they must be. The ``resets`` run grew from 50,425 to 62,081 cycles, well
within its time limit.

5 Sign-off
==========

Each layout's whole sign-off ran with ``--record`` on the build of this
work, one at a time, and its own checks and self-tests followed.

=========================================== ========== ========== ========== ==========
Figure                                      G9, S30    E2, S31    E3, S32    E4, S33
=========================================== ========== ========== ========== ==========
Verdict                                     PASS, 29   PASS, 29   PASS, 29   PASS, 29
Setup slack, func, SS                       +13.5 ps   +14.2 ps   +13.0 ps   +11.1 ps
Hold slack, FF                              +5.5 ps    +2.7 ps    +3.6 ps    +3.5 ps
Worst path through the new cells, setup SS  --         +40.3 ps   +36.6 ps   +35.9 ps
Worst path through the new cells, hold FF   --         +30.9 ps   +36.6 ps   +36.7 ps
Block power                                 43.29 mW   40.38 mW   40.24 mW   40.24 mW
Cell area                                   8,772 um2  8,641 um2  8,650 um2  8,650 um2
Cells added, moved, removed, resized        --         26, 0, 0,  28, 0, 0,  28, 0, 0,
                                                       0          0          0
Nets routed again                           --         39         40         41
Coverage, lines and branches                99.79,     99.79,     99.79,     99.79,
                                            98.54%     98.54%     98.54%     98.54%
Mutants caught, all and control             28/30,     28/30,     28/30,     28/30,
                                            19/20      19/20      19/20      19/20
Own checks                                  C11, pass  C12, pass  C13, pass  C14, pass
=========================================== ========== ========== ========== ==========

The draw leaves three survivors on each layout: the two of every earlier
draw and number 29, the reset of ``base_index_q`` and ``advance_step_q``
held off in the block that the mend split from the jump. The Zaniah-SIC
Release 1.8 Pilot Set at the Beat, section 4, gives the reasoning why no
port can show it; the tool's proof did not decide it. ``bench_cycles`` stays 12,927 everywhere.

A first run of G9's sign-off with ``--release --record`` stopped at once,
since the record is written in a run of its own. G9's standard-cell leakage
at TT is 0.0263 mW, its crossing skew -24.8 ps at SS and its hot spot leads
the next window by 2.7%. E3's crossing skew is -28.8 ps and its hot spot
leads by 3.7%, as D4's did.

6 Failed or unchecked
=====================

- The metal-only fix from the spares, the first aim, missed setup at the
  sign-off, so the mend changes the base layers of F1, D4 and F2.
- The clean rebuild and the release bars have not run for these layouts.
- The equivalence tool's proof against the RTL, run by hand on early
  builds of the ECOs, ran out of its budget on F1 with spares and on F2
  with new cells (inconclusive) and passed on D4 with new cells. The final
  layouts rest on the sign-off's equivalence and RTL checks, which passed
  on all four, the RTL check partly by random cycles as before.
- No bench case puts two first beats on adjacent edges, a case whose
  handling rests on the equivalence with the patched RTL.
- The mended layouts keep the ``ID`` of the layouts they mend.
