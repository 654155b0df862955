.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ===========================================================================

========================================
Zaniah-SIC Design Review
========================================

1 Scope
=======

The plan of Zaniah-SIC was reviewed before design work against its
requirements, in passes on normal operation, on limits, errors and mode
changes, and on the budgets. A second review of the plan added five cases.
Each finding below gives the failing case, its severity, the change to the
plan and the test or run of this project that covers it. A run named
``+test=...`` is a run of the top-level testbench, described in the
testbench's README.

2 First review
==============

The first review found twelve faults, which the following table lists.

===== ======== ================================== ======================================= =====================================
ID    Severity Failing case                       Fix                                     Cover
===== ======== ================================== ======================================= =====================================
DR-1  high     Bundles back to back: the load     ``s_axis_tready`` low from a bundle's   ``+test=workload`` (back to back,
               pass reads ``u_ram_rx`` while the  last beat until its load pass ends      bit-exact) and the bench's check
               ingress overwrites it, 48 elements (Interface, section 3.2)                that no beat is taken while tready
               lost                                                                       is low
DR-2  high     Ports 1000 and 1001 differ only in Despread the full 2 x 2 block with both cases ``cover_wf`` and ``cover_wt``
               w_f, and a symbol-only despread    cover codes before filtering            of ``+test=cases``, and the model's
               leaves the partner in the estimate (Specification, section 4.3)            self-test
DR-3  high     ``rst_n`` or a dropped bundle in   Wait for ``tuser`` = 3 after reset,     cases ``framing`` and
               mid-occasion shifts every later    advance the pilots for every bundle     ``after_reset``, ``+test=resets``
               bundle's pilots                    start, kept or dropped
DR-4  high     Closed clock gates block           Every gate open while its domain is     ``+test=resets``, the four-state
               synchronous resets, X after reset  in reset                                reset check (check-xprop) and
                                                                                          gate-level runs from random starts
DR-5  medium   A reset of one domain fires a      Counters cross as levels, and the       ``+test=resets`` (each reset alone,
               crossing toggle                    receiver follows them while either      in each clock phase)
                                                  domain is in reset
DR-6  medium   Clones end at 25 sinks after scan  Clone to 23 functional sinks and        the fanout check (check-fanout) on
               stitching (QN-only scan cells)     measure after stitching                 the routed database
DR-7  medium   Occasion values taken before the   Pilot values copied at the beat with    case ``occasions_rel15_rel16``
               occasion starts, one sequence for  ``tuser`` = 3, one ``CINIT`` per group
               both groups                        and symbol
DR-8  medium   Next bundle's first decision       The egress latches its fields with the  case ``report_stall``
               rewrites the detection list of a   header                                  (``+test=review``)
               stalled report
DR-9  medium   Die below 54%, west channels of    Die derived from 54% at 3:2, two SRAMs  the floorplan check in CI and the
               3 um                               west and four east, 8 um channels       global-route congestion report
DR-10 medium   Throughput goal missed at two      Goal kept at 3,200 for four lanes; a    ``FIGURE bundle_cycles`` of
               lanes                              miss at two lanes is listed             ``+test=workload``
DR-11 medium   Cell ceiling of 100,000 allows     Not changed: synthesis settings move    first synthesis counts in the run
               three times the planned size       the count by half; the die-area goal    table
                                                  holds the size from RTL freeze
DR-12 medium   SRAM power counted twice in IR     ``power.macro_mw`` adds only what the   the power check's instance table
                                                  Liberty leaves short of 3.5 mW          of the sign-off run
===== ======== ================================== ======================================= =====================================

3 Second review
===============

The second review worked five cases through the plan. Each held for the plan
and was fixed in the specification before the RTL was written.

===== ======== ================================== ======================================= =====================================
ID    Severity Failing case                       Fix                                     Cover
===== ======== ================================== ======================================= =====================================
R2-1  high     A bundle without detections goes   Refinement and cancellation wait for    case ``report_stall``
               to refinement while the previous   the previous report's end, and a report (``+test=review``)
               report is stalled, and overwrites  starts only after the previous one
               its energies                       (Specification, section 4.1)
R2-2  high     After a dropped bundle the         Bundle index and first-of-occasion      case ``framing``
               demodulator assigns later reports  flag in the header, from the pilots'
               to the wrong PRBs                  count of bundle starts
R2-3  medium   The 35th bundle of a 273-PRB       ``CARRIER_PRBS`` register: the final    case ``carrier_last_bundle``
               carrier has no valid format        bundle is the carrier's last eight PRBs
R2-4  medium   A load pass copies a half-written  Staged and applied sets with            case ``config_phases`` and
               configuration                      ``APPLY`` (Interface, section 5.2)      ``+test=config``
R2-5  medium   At two lanes the cancellation      Despreading and subtraction four        ``FIGURE cancel_latency_cycles`` of
               latency reaches 31 cycles          antennas wide at both sizes, only the   every bench run at two lanes (20)
                                                  filter shared (Specification,
                                                  section 5.3)
===== ======== ================================== ======================================= =====================================

4 Floorplan review
==================

The floorplan that fences the despread logic at the monitor was reviewed
once before it was built into a layout for sign-off. The review worked the
residual loop, the congestion around the keep-out, the IR drop at the cut
rails, the hold at the SRAM inputs and the floorplan rules through a trial
layout with L-shaped fences and no channels, and found the four faults that
the following table lists. The loop, congestion, IR-drop and SRAM-hold cases
held on that layout (worst loop path +57.4 ps at SS, one global-route edge
one track over 50 um from the keep-out, VSS drop 1.63%, SRAM input hold
+16.1 ps at FF).

===== ======== ================================== ======================================= =====================================
ID    Severity Failing case                       Fix                                     Cover
===== ======== ================================== ======================================= =====================================
FP-1  high     The window one grid step beyond    Fences end 3.5 um inside the touching   the hot-spot check on R7 with its
               the keep-out sheds the dead halo   range, with soft blockages 4.5 um wide  sign-off power table: touching
               strip and gains cells pressed      along their outer edges                 window 1.309 mW against 1.238 mW
               against the fence, so it is        (Specification, section 7.1)            for the hottest window apart, which
               hottest (trial: 1.349 mW, 0.6 um                                           the check now prints
               from the keep-out)
FP-2  medium   The fenced stage was stated at     Figures taken again from the R6 power   the specification's figures
               1.8 mW per 400 um2 of cells, the   table: 1.31 to 1.37 mW per 400 um2
               power table gives 1.31 to 1.37     (Specification, section 7.1)
FP-3  low      Legalization was said to keep the  Text corrected: about 350 of 4,250      reading of the placed database
               fenced cells in place, 350 of each cells of each lane leave their fence,
               lane leave their fence             half by less than 2 um
FP-4  low      The capture and write registers of Not changed: they follow the            sign-off setup slack of the SRAM
               ``u_ram_scratch`` lie up to 105 um scratch port's users at the keep-out,   paths (+465 ps at SS on R7 for
               from its pin edge, not at the      and its paths keep over 400 ps of       ``u_ram_scratch``), stated as an
               macro                              slack at SS; the figures rest on the    estimate of the typical-only model
                                                  SRAM's typical-only model
===== ======== ================================== ======================================= =====================================

5 Constraints review
====================

The constraints of release 1.0 were reviewed once more before the power
recovery, and one fault was found, which the following table lists.

===== ======== ================================== ======================================= =====================================
ID    Severity Failing case                       Fix                                     Cover
===== ======== ================================== ======================================= =====================================
CR-1  medium   ``scan_en`` reaches every SE pin   The shift mode times ``scan_en`` as a   the sign-off's slack and electrical
               and test enable, but both modes    core input (0 to 2 ns), and the tree    checks of the shift mode at SS and
               hold it by case analysis, so its   stage adds delay buffers at its port    FF (run S8); on R8 the SE pins that
               change between shift and capture   until it holds hold at SS and FF        are clocked latest missed hold by
               and its tree's slew are not timed  (Specification, section 6.3)            42.4 ps at SS and 27.6 ps at FF
===== ======== ================================== ======================================= =====================================
