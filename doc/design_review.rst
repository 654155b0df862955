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

6 ECO review
============

The plan of the release 1.2 ECO (``eco/README.rst``), its RTL patch and the
first draft of ``flow/functional_eco.tcl`` with its trial layout were reviewed
by trying to break them. The patched RTL was run in lockstep with release 1.1
from the same random pins, with resets, reads and clears in every
``lite_clk`` phase and counts set near 65,535, and directed runs placed a drop
0 to 4 cycles before ``rst_n``. The trial layout was simulated at gate level
in the same way, timed in both modes at SS and FF, compared with R13 and
proven against the patched RTL. Four altered copies of the patched RTL were
run through the patched bench.

The following table gives the findings. The first five were known before this
review and are fixed in the plan.

===== ======== ================================== ======================================= =====================================
ID    Severity Failing case                       Fix                                     Cover
===== ======== ================================== ======================================= =====================================
ER-1  high     A new flop on a gated or foreign   Each new flop on a leaf of its own RTL  the sign-off's equiv, clocks and
               leaf of ``clk`` misses drops or    clock and enable. Status counts are     crossings checks of the ECO
               moves the crossing                 ungated (Specification, section 6.5),   configuration, and check-clocks on
                                                  so both take the drop count's ungated   the ECO database
                                                  leaf, chosen by arrival too, because
                                                  the crossing skew had 1.4 ps left on
                                                  R13
ER-2  medium   The ECO's route moves the crossing Every endpoint timed in both modes at   the sign-off's slack, clocks and
               skew, existing hold and untouched  SS and FF after routing, repair local   crossings checks of the ECO
               nets                               only, crossing skew and hold measured   configuration, and check-clocks on
                                                  again on the ECO database               the ECO database
ER-3  medium   A stitch into the nearest hop      Each new flop joins a different ``clk`` check-scan-shift on the ECO database
               mixes clocks, lengthens the full   chain of 705 flops with an inverter in  and the chain comparison with R13
               load or flips a chain's polarity   the new hop, and the chain table is     (eco-chains)
                                                  published
ER-4  medium   The bench patch lies outside the   Written from the interface change by an ``+test=drop_count``, which fails on
               lock                               author other than the RTL patch's, it   the release 1.1 RTL (``DROP_COUNT``
                                                  lands first, adds checks, removes only  reads 0 after a drop at 65,535)
                                                  the reversed expectations and is shown
                                                  to fail on release 1.1
ER-5  medium   CI ran no mutants on the changed   CI runs lock, design, bench, mutants    eco-model-check and eco-bench in the
               RTL                                and coverage of the ECO configuration   landing check
                                                  on the patched copy
ER-6  medium   A patched RTL that passes the      The bench checks the clk edge at which  ``+test=drop_count`` since the bench
               recent-drop term through one more  ``irq`` rises after each drop (4 clk    patch that followed release 1.2:
               ``lite_clk`` flop passes all eight cycles after the drop's beat in phase   the variant fails it (``irq rose 6
               bench runs. Its ``BUNDLE_DROPPED`` 0, 3 in phase 1, as release 1.1), in    cycles after the drop's beat,
               rises one ``lite_clk`` edge late   both phases, below and at 65,535, and   expected 4``); open for release 1.2
               at 65,535, and below it the bit is W1C clears timed one edge before, at,   itself, whose bench lacks it
               set again one edge after each      and one and two edges after the event
               event, which undoes a clear made
               in that cycle
ER-7  low      A patched RTL whose recent-drop    Drops 0 to 3 ``clk`` cycles before the  ``+test=drop_count`` since the bench
               term is masked by ``lite_rst_n``   edge that samples ``rst_n`` low, in     patch that followed release 1.2:
               alone passes ``+test=drop_count``  both phases, below and at 65,535, each  the variant fails it (``irq 1 4
               and ``+test=resets``, but sets     expecting the result of release 1.1:    cycles after a drop 2 cycles before
               ``BUNDLE_DROPPED`` for a drop in   only a drop 3 cycles before in phase 1  rst_n``); open for release 1.2
               the cycle before ``rst_n`` is      sets the bit                            itself
               sampled low, which release 1.1
               never does
ER-8  low      A drop whose count edge is the     RTL kept, because the cycle behaviour   the drops against ``rst_n`` of ER-7,
               edge that samples ``rst_n`` low,   must stay that of release 1.1. The      which expect release 1.1's result
               or the ``lite_clk`` edge one       specification and the interface state
               ``clk`` cycle before it, sets no   that such a drop sets no bit
               bit in release 1.1 and in the
               patch alike, although the count
               changes outside the reset
               (Specification, section 6.2) and
               the interface now sets the bit for
               every drop
ER-9  medium   Chains 5 and 6 hold 706 flops and  Chain table of the integration notes    eco-chains for the netlist, and the
               still invert, but the integration  taken from the ECO netlist, the rule by E1 table of the integration notes,
               notes list them at 705 and give a  length replaced by the table, and the   section 5, from check-scan-shift of
               chain's polarity by its length (an inverter after each ``drop_recent_q``   run C4
               odd chain inverts)                 flop named
ER-10 medium   The first draft names 15 new nets  Nets named apart from cells (the        the sign-off's netlist reader, which
               after the cells that drive them    ``net_eco_`` prefix of the current      refused the first draft's netlist
               (``eco_drop_any_zero`` and         script)                                 (a cell with the name of a signal),
               others), so its netlist holds an                                           so equiv, rtl, structure and
               instance and a net of one name in                                          crossings stopped on it; the own
               module ``zaniah``, which Verilog                                           checks passed it
               does not allow. The simulator
               warns of each
ER-11 low      The first draft's log holds timer  The warning suppressed only once the    the ECO's make rule
               warning STA-3192 for the new pins  start is timed, and the edited layout
               on the count's nets before         extracted again before it is timed
               extraction, and the ECO's make     (current script)
               rule deletes ``final.odb`` on any
               timer warning, saying that
               constraints or objects were not
               found
ER-12 low      Equivalence of the first draft's   none needed, the ECO's equivalence      the sign-off's equiv check of the ECO
               layout with the patched RTL is     follows eco-synth and reads the ECO     configuration
               inconclusive after 753 s with the  build's own synthesis
               hints of R13's synthesis, and
               proven in about a minute with
               those of the patched copy's
               synthesis
ER-13 low      All 21 flops of the count's leaf   Kept, because hold is met at SS and FF  the sign-off's slack check of the
               are on chain 5, so                 in both modes. The hop is listed with   shift mode and check-scan-shift on
               ``drop_recent_q[1]`` joins chain 6 the chain table                         the ECO database
               between two ``energy_0_q`` flops
               of lane 1 behind
               ``u_energy_0_gate``, 15.0 um away.
               Hold into its SI is 18.6 ps at FF,
               the least of the new paths
ER-14 low      The first draft strips and routes  As ER-2. The worst crossing skew stays  check-clocks on the ECO database and
               again each net it touches, among   at -28.51 ps at SS (R13 -28.61 ps),     the sign-off's frozen check (nets
               them ``clknet_leaf_72_clk`` and    because it starts on another leaf       routed anew)
               the SE nets ``net186`` and
               ``net191`` of 33 sinks each, and
               the router also moved ``_000075_``
               and ``_014218_``. The leaf's 21
               old sinks arrive 1.5 to 2.1 ps
               later at SS, and hold at
               ``report_count_q[15]`` SI falls
               from 4.4 to 3.2 ps at FF
ER-15 low      The ECO's ``eco`` target overrode  ``make eco`` must run this ECO, so the  the clean rebuild of R13 in the
               the timing ECO target of the       release's timing ECO target is renamed  release run of 1.2, byte for byte
               release's layout flow, and make    ``timing-eco`` in the make include.
               only warned of it                  That file is no input of any layout
                                                  stage, and no flow script changes
ER-16 none     ``rst_n`` and ``lite_rst_n`` at    none needed (ER-8 for the cycles just   ``+test=drop_count`` (both resets at
               random points, below and at 65,535 before ``rst_n``)                       65,535 in both phases)
               (903 ``rst_n`` at 65,535), with
               drops in the cycles before, during
               and after. ``rst_n`` clears 65,535
               with no event, ``lite_rst_n``
               leaves the count, and every bit
               matches release 1.1
ER-17 none     Drops back to back in both         none needed                             ``+test=drop_count``
               ``lite_clk`` phases, 910 drops
               from 65,534 and 1.38 million at
               65,535. Drops in the two ``clk``
               cycles after a ``lite_clk`` edge
               set the bit at the next two edges,
               and two drops across an edge at
               the next edge only, as in release
               1.1
ER-18 none     Reads of ``DROP_COUNT`` and        none needed                             ``+test=drop_count`` for the reads,
               ``IRQ_STATUS`` and clears of                                               open for the clears (ER-6)
               ``BUNDLE_DROPPED`` in the
               ``lite_clk`` cycle of a drop
               (146,290 clears). A read returns
               the count from before the edge,
               65,535 at the top, and a clear
               leaves the new event's bit set
ER-19 none     Event edges of the patched RTL     none needed                             open (ER-6)
               against release 1.1 in lockstep
               from the same pins, over 16.8
               million ``clk`` cycles with 4.3
               million drops and random resets,
               reads and clears. ``irq``,
               ``IRQ_STATUS`` and every handshake
               agree on every cycle
ER-20 none     The first draft's layout at gate   none needed                             check-xprop and check-scan-shift on
               level in lockstep with release                                             the ECO database (eco-checks)
               1.1, 1.6 million cycles through
               65,535 and three ``rst_n`` at it.
               Outputs and reads agree, and
               check-xprop and check-scan-shift
               pass on its netlist
ER-21 none     Hold at FF of every new path in    none needed                             the sign-off's slack and crossings
               both modes: ``drop_recent_q`` D                                            checks of the ECO configuration
               73.9 and 34.7 ps, SI 35.3 and 18.6
               ps, SE 237 and 167 ps, the hops
               out 33.0 and 30.4 ps,
               ``irq_status_q[1]`` 54.9 ps and
               ``read_data_q[0]`` 58.5 ps. The
               new crossing paths keep 526 ps of
               setup at SS, and the worst slacks
               are those of R13
ER-22 none     The first draft's layout against   none needed                             the sign-off's frozen check
               R13's DEF: no cell moved or
               removed apart from fillers, 17
               cells added, 30 nets connected
               anew and 32 routed anew
ER-23 none     ``read_data_q[0]`` loads only when none needed                             ``+test=config`` (register defaults)
               its clock gate ``clockgate$_1``
               opens with ``read_execute_q``, so
               the new term at its D pin cannot
               alter a response held for
               ``rready``. ``ID`` reads
               0x5A530101
===== ======== ================================== ======================================= =====================================

7 1.2 GHz grade review
======================

The 1.2 GHz grade lays out the RTL of release 1.2 anew with ``clk`` at 833.333
ps, in the outline and with the pins of layout E1. Its baseline
(``runs/g0_grade_baseline.rst``, G0), the plan in section 6 of that record,
the grade's constraints (``constraints/func_1200.sdc``), its settings
(``flow/settings_1200.tcl``), the pin table (``flow/pins_e1.tsv``) and its
sign-off configuration (``signoff/zaniah_1200.toml``) were reviewed as
committed with the plan (4531794), by working failing cases through them.

The review was made after trial placements of the grade had already been run,
and it draws on them. Four trial netlists were placed: FAx1 barred (run G2, called t1 below), the
speed goal (G3, t2), the speed goal with RVT logic barred (G4, t3, the chosen
setting) and RVT logic barred at the balanced goal (G5, t4). Trial t3 was
also routed to a final layout, with the hold margin of run G6. The project's checks of stage use, fanout, threshold voltage,
utilization, clocks and scan chains were run on a copy of that layout with the
grade's settings. Its port paths, hold at SS, TT and FF and leakage were timed
on the review's own extraction, since no sign-off of the grade has been run.
The SRAM power was worked from the power table of the sign-off of E1.

The following table gives the findings of this review.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix or action                          Cover
===== ========== ==================================== ====================================== ====================================
GR-1  serious    The ECO stage (``flow/eco.tcl``)     The grade's ECO rule names the grade's the grade's ECO stage, whose log
                 reads the parasitics of              own sign-off folder in SIGNOFF_DIR,    must name the grade's sign-off
                 ``build/signoff/zaniah`` unless      and ``flow/eco.tcl`` stops when the    folder
                 SIGNOFF_DIR is set, and no rule of   folder it is given holds no
                 the grade sets it. R13's SS          parasitics, in place of extracting
                 parasitics read on t3 left 52,909    afresh
                 drivers partly and 6,511 wholly
                 without parasitics, with over 3,000
                 timer warnings (STA-1647, STA-1650,
                 STA-1654), so the stage's rule
                 deletes ``eco.odb`` as if
                 constraints were not found. Without
                 that folder the stage extracts
                 afresh, which only its log tells
GR-2  serious    ``flow/eco.tcl`` reads the           The parasitics of both corners are     eco_before_wns.rpt of zaniah_1200
                 constraints before the parasitics,   read before the constraints, as in     against the sign-off's port slack
                 so the port budgets count from a     ``scripts/grade_baseline.tcl`` and the
                 register picked on a tree without    sign-off
                 wires. Section 5 of G0 saw this move
                 ``rst_n`` from +5.73 to -15.32 ps
                 and ``m_axis_tready`` from +13.88 to
                 -7.17 ps on E1. The ECO would then
                 mend port paths that pass sign-off,
                 and it times port hold against
                 another reference than sign-off does
GR-3  serious    The 0.37 mW addition (SG-5) gives    0.38 mW for each SRAM, which is the    macro_power_mw goal
                 22.41 mW against the minimum of 22.4 3.733 mW of the limits less 3.228 mW
                 mW. The six SRAM views drew 18.98 mW of clock pin and 0.129 mW of leakage,
                 in the sign-off of E1, which is      rounded up. Clock pins and leakage
                 20.19 mW at 1.2 GHz. Their clock     alone then give 22.42 mW
                 pins (1.345 pJ an edge) and leakage
                 (0.129 mW each) give 22.36 mW with
                 the addition, and the rest is 0.05
                 mW of data pins and output nets,
                 0.03 mW of it on wires that the new
                 layout draws again
GR-4  minor      ``scripts/check_stage_use.tcl``      round() in place of int(), which keeps check-stage-use, whose log must read
                 truncates 60% of the period with     533 ps for the 1.125 GHz grade         ``limit 500 ps``
                 int(). 0.6 x 833.333 is 499.9998,
                 which Tcl makes 499. On t3 the check
                 printed 500 ps only because the
                 timer holds the period slightly
                 above 833.333 ps. Trial t3 passes at
                 696.7 to 760.3 ps
GR-5  minor      Barring FAx1 (trial t1) fills 55.69% The FAx1 trial is dropped from step 1  check-floorplan, check-utilization
                 of the core at the floorplan, over   of the plan. The chosen setting (t3)   and the cell_area_um2 goal
                 the bound of 55%, with 9,298 um2 of  fills 53.14% at the floorplan and ends
                 cells placed. Trial t3 grew 5.1%     at 8,864.5 um2, 21.2% over its
                 from placement to its final layout,  synthesis
                 which would take t1 to about 9,780
                 um2, over the goal of 9,380 um2
GR-6  minor      Step 4 of the plan keeps SLVT for    If a class needs SLVT,                 check-vt (SLVT share) and the GDS
                 paths that still miss after routing, ``flow/settings_1200.tcl`` adds its    merge, which already streams the
                 but the flow's Liberty and LEF lists Liberty and LEF for every stage, and   SLVT cells for the grade
                 hold LVT and RVT only and the routed the run record derives the guard band
                 swap goes from LVT to RVT, so no     below 32%
                 stage can place an SLVT cell. t3
                 holds none
GR-7  minor      A new synthesis moves the chains.    The grade's integration notes give its check-scan-shift and
                 Trial t3 has 44 register clones      own chain table from check-scan-shift, check-chain-balance
                 against the 48 of E1, so its 10,579  and a parent that loads the table of
                 ``clk`` flops fill 15 chains of 705  E1 takes the grade's instead
                 and 706 and a full load stays 706
                 cycles. Its chains of 706 are 3, 7,
                 11 and 14 (E1 2, 4, 5, 6, 7, 9, 12
                 and 14), so eight chains change
                 length and six change polarity
                 against the chain table of E1
GR-8  minor      check-chain-balance reads            The table gets a rule of its own, and  check-chain-balance
                 ``checks/scan/chains.svh`` with no   both checks depend on it
                 prerequisite, so under ``make -j``
                 it can pass on the table of an
                 earlier layout before
                 check-scan-shift writes the new one
GR-9  minor      The hold margin of                   The trials are recorded in a run       the sign-off's hold slack of
                 ``flow/settings_1200.tcl`` cites run record with their hold loss, and the   zaniah_1200 at SS, TT and FF
                 G4, which has no record in           setting cites it
                 ``runs/``. Trial t3 lost 8.9 ps of
                 hold at FF from global to detailed
                 routing (12.0 to 3.1 ps in the
                 flow's reports), not 7.9 ps. On the
                 review's extraction t3 holds +2.77
                 ps at FF (``scan_in[8]``), +3.59 ps
                 at SS and +2.92 ps at TT
GR-10 minor      Leakage must be recorded at TT and   A rule of the grade runs               power-breakdown of zaniah_1200 at TT
                 SS with the SLVT share, but no rule  power-breakdown at TT and SS with the  and SS
                 of the grade runs power-breakdown,   parasitics and activity of
                 whose parasitics and activity        ``build/signoff/zaniah_1200``
                 default to ``build/signoff/zaniah``.
                 The script refuses another layout's
                 parasitics, so such a run fails and
                 misreports nothing. On t3 the
                 standard cells leak 0.0228 mW at TT
                 and 0.2415 mW at SS on the review's
                 extraction (E1 0.0216 and 0.2108
                 mW), with 27.9% LVT and no SLVT
GR-11 minor      Two paths lead from the grade into   Every configuration names all three    the clean rebuild of R13 and E1,
                 the 1.125 GHz builds.                synthesis settings, and the script     byte for byte
                 ``tools/synth.tcl`` takes            stops on one that is unset. The feed
                 SYNTH_DONT_USE and SYNTH_GOAL from   points are written from R13 only, or
                 the environment, SYNTH_zaniah and    the grade gets a file of its own once
                 SYNTH_zaniah_eco name neither, and   its grid differs
                 make hands its command-line
                 variables to every recipe, so a
                 ``make`` with SYNTH_GOAL=speed on
                 its command line reaches the
                 synthesis of R13 and E1 without
                 moving their stamps. ``make
                 feed-points
                 BUILD=build/zaniah_1200`` rewrites
                 ``signoff/zaniah.power.toml``, which
                 R13 and E1 include
GR-12 minor      The tables of G0 add up (1,180       Each step of the plan is judged        check-stage-use and the routed setup
                 endpoints in each) but describe the  against the trial's own paths, and the report of zaniah_1200
                 netlist of E1, which the grade       classes of G0 serve the choice of
                 replaces. On t3 at detailed routing  synthesis settings only
                 ``u_config.coef_q`` starts 7 of the
                 20 worst ``clk`` paths, all into the
                 filter's F1 registers, where G0 has
                 13 endpoints from ``u_config``. F1
                 and B keep the least stage slack on
                 t3 (10.2 ps)
GR-13 none found The pin table against the frozen     none needed                            the frozen check (ports, pins,
                 check. The final DEF of t3 holds the                                        pin_order, outline) of zaniah_1200
                 pin section of E1 line for line, 409
                 pins in the same order with VDD and
                 VSS and their 20 M7 shapes each, and
                 the same die and rows. Only the
                 names of the nets on the 16
                 ``scan_out`` pins differ
GR-14 none found RVT logic barred in synthesis. The   none needed                            check-vt and the sign-off's equiv
                 clock gate cell ICGx1_ASAP7_75t_R is                                        check
                 freed again after the bar (80 gates
                 on t3, as on E1), the hold cells are
                 LVT, and the routed swap made 10,367
                 swaps to RVT, so t3 is 72.1% RVT (E1
                 75.3%). Leakage rises as GR-10 gives
GR-15 none found Crossing skew with the grade's LVT   none needed                            check-clocks at SS and FF in both
                 tree. On t3 the largest is -25.68 ps                                        modes
                 at SS and -21.33 ps at FF, from
                 ``u_regs.cinit_q`` to the gated
                 ``u_pilot.base_q``, against 30 ps
                 (R13 -28.61 ps at SS)
GR-16 none found ``rst_n`` at +5.73 ps on E1. Only    none needed                            the sign-off's setup slack on the
                 the flow's repair of port paths                                             ``rst_n`` port path (SG-1)
                 holds it, and on t3 it left +34.26
                 ps of setup at SS (to
                 ``u_egress.read_pointer_q[2]``) and
                 +13.04 ps of hold at FF, with
                 ``m_axis_tready`` at +27.13 ps
GR-17 none found The design file or workload at a     none needed                            the sign-off's bench, gatesim and
                 wrong period.                                                               power checks of zaniah_1200 (period
                 ``build/zaniah_1200/design.json``                                           and workload_ns figures)
                 gives 0.833333 and 1.666667 ns and
                 ``constraints/func_1200.sdc``, and
                 its rule counts the five
                 replacements. The testbench takes
                 ``+period_ns`` from the first clock
                 and toggles ``lite_clk`` on every
                 rising edge of ``clk``, and the
                 power workload is a run of that
                 file. Only eco-bench and bench-runs
                 keep 0.888889 ns, for R13 and E1
GR-18 none found Logic power and IR drop at the       none needed                            the logic_power_mw goal and the
                 grade, as estimates. The logic power                                        sign-off's ir check
                 of E1 (19.30 mW) scales to 20.59 mW
                 at 1.2 GHz, before the 3.9% more
                 cell area of t3, against 22.36 mW.
                 The drop of E1 (2.27% at 40.38 mW)
                 scales to about 2.5% at 44 mW,
                 against 3%
===== ========== ==================================== ====================================== ====================================

The following table gives the findings of the request for the grade, each
with the fix that the request text made.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
SG-1  serious    ``rst_n`` at a budget of 444 ps has  The grade gives ``rst_n`` and the scan the grade's setup slack on the
                 -19 ps at 833 ps on the path of E1,  ports 417 ps, half the period, so the  ``rst_n`` port path (+34.3 ps at SS,
                 whose pin and port registers are     block and its parent share it evenly   C5)
                 fixed                                (``constraints/func_1200.sdc``)
SG-2  serious    The pin placer places from the       Pins are placed from a table of E1's   the frozen check of the grade's
                 netlist, so a new synthesis moves    pin shapes (``flow/pins_e1.tsv``,      configuration (S16)
                 the pins and the drop-in frozen      written by ``scripts/pin_shapes.py``
                 check fails                          from E1's final DEF), not by the pin
                                                      placer
SG-3  serious    The power goal (40.4 mW) and the     The grade has goals of its own: logic  the grade's power check and goals
                 leakage goal (0.796 mW) of the 1.125 power at the 1.125 GHz grade's energy  (S16)
                 GHz grade cannot hold at 1.2 GHz     per cycle (22.36 mW), SRAM power at
                                                      its energy per access, and leakage
                                                      recorded, not bound
SG-4  serious    A listed miss gives SIGNOFF OPEN,    Only SIGNOFF PASS releases the grade,  the grade's verdict as the README
                 which ``--release`` refuses          and a target missed after three        states it (S16, S18)
                                                      attempts would keep it out of the
                                                      release with the README saying so
SG-5  minor      A fixed addition of 0.35 mW for each Each SRAM of the grade adds 0.38 mW to macro_power_mw goal (S16: 22.47 mW)
                 SRAM leaves the SRAMs at 22.29 mW    its view (``macro_mw``)
                 against 22.4 mW
SG-6  minor      706 cycles leave room for 7 more     The grade keeps a full load of 706     the chain table and the scan shift
                 ``clk`` flops                        cycles and has a chain table of its    simulation (C5)
                                                      own
SG-7  minor      The new lock makes the earlier       The README states that the earlier     the whole sign-off of the ECO
                 release commits fail the lock check, release commits fail the new lock, and configuration (S15, S17)
                 and the bench of ded8e26 has had no  the ECO configuration had a whole
                 gate-level run                       sign-off with the bench of ded8e26
                                                      first
===== ========== ==================================== ====================================== ====================================

8 Release 1.4 review
====================

Release 1.4 adds spare cells to layout E1 (layout B1) and makes a change of
the register file from them in the metal layers alone (layout F1). The
request was reviewed by working cases through it before it was filed, and the
following table gives its findings, each with the fix that the request text
made.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
SP-1  serious    About 120 spare flops on no chain    The scan-shift check leaves out        scan-shift on B1 (C6) and F1 (C7),
                 make the own scan-shift check fail   exactly the spare flops whose clock    and its self-test with a clocked
                 on B1 and F1 ("chains hold 11,184 of pin is still tied, and fails on any    spare flop off its chain
                 11,304 scan flops")                  other flop with a tied clock; a used
                                                      spare flop left off its chain still
                                                      fails it
SP-2  serious    A used spare flop joined to chain 15 Each used spare flop takes the scan-   F1's scan-shift simulation through
                 by SI and QN alone keeps SE tied     enable net of its next flop in the     chain 15 (C7)
                 low, so shift loads its functional   chain as well as the hop's scan input
                 input; equivalence holds ``scan_en``
                 at 0 and cannot see it
SP-3  serious    The lane fences are exclusive        A spare inside an exclusive region     B1's spare table (S19: no region in
                 regions, so the legalizer moves      joins the region's group before        E1, farthest cell 3.62 um after
                 ungrouped spares out of them, up to  legalization, and the 5 um rule is     legalization)
                 135 um, after the 5 um rule was      measured after legalization
                 applied
SP-4  serious    The drop event and full-count test   The ECO finds every net by register    F1's ECO log and its sign-off equiv
                 on B1 are cells of the release 1.2   names and fan-in and fan-out queries   and rtl (S20)
                 ECO, and a new synthesis names its   on B1
                 gate nets ``_NNNN_``, so a lookup by
                 the patched netlist's names finds
                 nothing or the wrong net
SP-5  serious    A ``nets_rerouted`` goal of "the tie The spare plan states 500 nets before  B1's ``nets_rerouted`` goal (S19:
                 nets plus the nets that the router   the ECO runs, and B1's goal is 500 or  160)
                 names" has no number, so it cannot   fewer
                 fail
SP-6  minor      171 um2 is above 2% of 8,532 um2     The budget is 43 to 170 um2            B1's spare area in its record
                                                                                             (105.63 um2)
SP-7  minor      "B1's power" read as B1's measured   F1's goals are the bounds of B1: 40.4  F1's power goals (S20)
                 figure cannot pass on F1, whose used mW, 20.96 mW of logic, 0.796 mW of
                 spare flops add clock power          leakage and 8,711 um2
===== ========== ==================================== ====================================== ====================================

The plan of F1's ECO (the netlist edits of the fix's README) was checked
before the ECO script was written, apart from the plan's author, by working
concrete cases through it. The queries, the polarity of every net and the
function of every gate were checked against B1's netlist, and the new logic
was proved equal to the patched RTL by a SAT run over the register cones and
compared with it in a gate-level run of 20,000 ``lite_clk`` cycles, in which
seven mutants of the plan's gates failed. No case gave a wrong result. The
following table gives the weaker points that were found, with the fix or
action and the run that covers each.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix or action                          Cover
===== ========== ==================================== ====================================== ====================================
MR-1  minor      Both new flops can pick the same     Each flop is placed into the chain as  F1's scan-shift check and chain
                 least-detour hop, so one reaches no  the one before left it                 comparison (C7: chain 15 holds 603
                 chain and the scan-shift check fails                                        flops)
                 with 11,185 of 11,186 flops
MR-2  minor      Spares picked nearest to the         Each gate takes the spare nearest to   slack through every used spare (C7)
                 centroid of whole nets lie far from  the cell ahead of the register that it
                 the logic: ``~core_in_reset`` spans  serves
                 20 um, which took the setup slack at
                 ``irq_q`` from 190.1 to 91.9 ps in
                 the estimate
MR-3  minor      The plan's route steps leave out the The script runs them as                F1's route log and its routing check
                 full global route and the layer      ``flow/spare_eco.tcl`` does            (S20)
                 settings ahead of the incremental
                 route that the other ECO scripts run
MR-4  minor      The two clock leaves that take the   Accepted: every endpoint is timed in   F1's endpoint comparison and hold at
                 new flops lose their wires and are   both modes at SS and FF after routing, FF in both modes (S20)
                 routed again, which moves the skew   and the flow stops on an endpoint
                 of their sinks, and B1's scan hops   taken below its limit
                 hold by about 3 ps at FF
MR-5  minor      A hop of least detour can join two   The hop is taken among those whose     hold through the new scan inputs in
                 flops on different clock leaves,     next flop shares the new flop's clock  shift at FF (C7)
                 whose hold then rests on the skew    net first
                 between gated and ungated leaves
MR-6  minor      The equivalence and rtl checks must  Spare names are kept, and equiv and    early run of equiv, rtl, frozen and
                 pair ``spare_g66_sdf1`` with         rtl were run on F1 before the whole    structure (passed), and S20
                 ``irq_status_q[2]``, which was not   sign-off
                 run; renaming the spares would break
                 the spare check and the base layers
MR-7  minor      The fix drains the groups nearest    Accepted and recorded; groups 10 um    F1's spare table in its record
                 the register file: two groups keep   away keep their cells
                 no NOR2, inverter, AO21 or OA21
MR-8  minor      The spare check in fix mode does not The check fails on both, with a self-  check-spares and its fix self-test
                 see a used spare with an open input, test of the first                      (C7)
                 or a tie cell left with no load
MR-9  none       The plan calls the reset term "the   The wording was corrected in the fix's none needed
                 sync lite reset"; it is the slave    netlist notes
                 reset, ``~(lite_reset |
                 ~lite_rst_n)``
MR-10 none       A ``rst_n`` pulse of one ``clk``     None: ``rst_n`` must stay low for 8    none needed
                 cycle sets ``BUNDLE_DROPPED`` with   ``clk`` cycles (Zaniah-SIC
                 no drop, in release 1.2 already      Specification, section 6.2), and
                                                      longer pulses were clean
===== ========== ==================================== ====================================== ====================================

9 Compact derivative review
===========================

The compact derivative lays out release 1.4's function in a die 17% smaller
(specification, section 7.7). The request was reviewed by working cases
through it before it was filed, and the following table gives its findings,
each with the fix that the request text made.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
CD-1  serious    A 3:2 core of 191.21 x 127.47 um     The die is given as 196.560 x 131.220  the derivative's floorplan check
                 gives a die of aspect 1.484, outside um, a core of 470 rows                 (aspect 1.498) and its die_area_um2
                 the floorplan check's 1.5 within 1%,                                        goal (25,792.6 um2)
                 and a core rounded up to 473 rows
                 gives 25,816 um2, over the bound
CD-2  serious    A block goal of 40.4 mW leaves 0.02  The goals are logic power (locked),    the derivative's logic power goal
                 mW above F1's logic power for a new  standard-cell leakage at TT and cell   and its leakage check from the power
                 layout, and 0.796 mW leaves 0.023 mW area; block power and total leakage    breakdown
                 of cell leakage against release      are recorded
                 1.1's 0.0266 mW bound
CD-3  serious    The floorplan check fails on every   The check leaves out spare flops with  the derivative's floorplan check and
                 idle spare flop off a chain, and the a tied clock, with a self-test on a    its self-test, and its spare check
                 landing check would stop the         clocked one; the landing check runs
                 derivative before its chains are     through the spare stage; the spare
                 stitched                             check's area bounds follow the
                                                      derivative's own cell area
CD-4  minor      The logic's power density rises by   The feed points are written again from the derivative's IR check and feed-
                 about a third, not a fifth, and six  the derivative's grid                  point table
                 feed points a rail lie outside the
                 new die
CD-5  minor      The spare stage was stated two ways  The spares are placed right after      the derivative's spare record
                                                      detailed placement
CD-6  minor      The derivative's frozen start is     Its make target builds F1 first        the derivative's make target
                 F1's DEF, so it cannot be signed off
                 alone
===== ========== ==================================== ====================================== ====================================

The floorplan was reviewed apart from its plan's author, by working concrete
cases through it with numbers from the layout data. The review ran on the
first layout, D1, once it was placed and routed, and on D2, which the flow
built again from the spare stage while the review ran; it did not precede D1.
Power for the hot-spot cases came from F1's workload activity mapped onto D1
by pin name (63% of the pins) and from F1's instance power mapped by name,
and the IR cases from a copy of the sign-off's analysis. The following table
gives every case tried, with the fix or action and the run that covers it.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix or action                          Cover
===== ========== ==================================== ====================================== ====================================
FR-1  serious    The hot-spot windows step by 2 um    The fences end inside the span of the  the hot-spot check on D3 with the
                 from the die's origin, so the last   touching windows, 40 to 92 um, with    sign-off's power table (S24)
                 windows that touch the keep-out      the bars at -25.5 and +26.0 um from
                 start at y = 40 um. Lane 0's bar     the centre and the soft blockages
                 reached y = 38.11 um, and on D1 and  beyond them (D3)
                 D2 the hottest window, (70, 38) to
                 (90, 58) um, missed the keep-out by
                 0.1 um (D2: 1.557 against 1.499 mW,
                 sign-off power)
FR-2  serious    Lane 1's bar reached y = 93.11 um,   As FR-1                                as FR-1
                 past the last touching window, which
                 ends at 92 um; on D1 a window one
                 step north led that side
FR-3  minor      A window one step east of the keep-  A soft blockage over the west 4 um of  D4's hot-spot margin, with D3's fences (S24)
                 out gains the registers of the       that channel, beside the fences, for
                 channel of u_ram_res_b; in a trial   global placement (D3)
                 with FR-1's fences alone (D3a) it
                 came within 1.3% of the hottest
                 touching window at placement
FR-4  serious    On D1 the tree stage's sweep of      The spares and their tie nets are kept the spare check on D2 and D3 (59
                 unloaded buffers took every idle     from repair, and the sweep leaves      groups, 767 cells)
                 spare buffer and inverter, and       cells that must not be touched (D2)
                 repair gave each tied input a tie
                 cell of its own (1,121 tie cells),
                 so the spare check fails on D1
FR-5  minor      The plan's cell area counted the tie Cell area is quoted from the sign-off  the cell_area_um2 goal (S22, S24)
                 copies and the removed spares
FR-6  none       Outline 25,792.6 um2 against 25,800  --                                     the die_area_um2 goal and the
                 um2; 64.18% at the floorplan against                                        floorplan check
                 66%
FR-7  none       Pin density: 133 west pins in 13.06  --                                     the frozen ports and pin order (S24)
                 um, 132 east pins in 23.33 um, at
                 most 47 south pins in any 5 um (44
                 in F1), F1's pitch and order
FR-8  none       Stream pins to their registers:      --                                     S22
                 median 7.4 um (input) and 7.6 um
                 (output), at most 100.6 and 52.1 um
                 on D2; s_axis setup +305 ps, hold
                 +7.2 ps at FF
FR-9  minor      D2's routed layout missed hold at    Kept: the ECO on the sign-off's        S22, S24 hold slack
                 scan_in[7] by 7.3 ps at SS and 5.7   parasitics is a stage of the flow and
                 ps at FF before its ECO, so the fix  mends it with 4 hold buffers; the tree
                 rests on the ECO stage               stage's port ladder is unchanged
FR-10 none       The residual loop's nets into        --                                     S22
                 u_ram_res_b's write registers run
                 90.8 um at the median and 165.3 um
                 at most; the loop keeps at least 438
                 ps of setup and 5.4 ps of hold
FR-11 none       No cell and no M1 to M3 wire in the  --                                     the floorplan check and the sign-
                 keep-out; M4 uses 95 of 395 tracks                                          off's routing check
                 and M6 58 of 296 over it
FR-12 none       Channel mouths use 26 to 38% of the  --                                     D2 and D3 global and detailed
                 vertical tracks, the channel of                                             routing
                 u_ram_res_a 53% at mid-height; one
                 gcell edge over capacity at global
                 route and no router marker
FR-13 minor      The channel of u_ram_est_0 is 8.768  The specification gives each channel   specification, section 7.7
                 um, not 9.2 um as the plan said      as measured
FR-14 none       The plan projected 3.07% of IR drop  The specification gives the analysis   the sign-off's IR check (S22, S24)
                 from E1; D2 has no strip above its   in place of the projection
                 top feed row, where E1 peaked, and
                 dropped 1.44% on VSS
FR-15 none       Clock arrivals of the flops around   --                                     S22 clock checks
                 the keep-out lie between 272.5 and
                 306.7 ps at SS
FR-16 none       SRAM clock buffers driven 48 to 100  --                                     S22
                 um away arrive within 9.5 ps of each
                 other at SS
FR-17 none       Hold into the SRAM inputs is at      --                                     S22
                 least 129.5 ps at SS and 35.7 ps at
                 FF
FR-18 none       After legalization 5.8% and 7.2% of  --                                     D2, counted in the review
                 the fenced cells lie outside their
                 fence, against about 8% in the 1.125
                 GHz grade
FR-19 minor      The plan quoted the setup slack      The record quotes the flow's figures   the derivative's run record
                 before the routed threshold swap     after the swap and the sign-off's
FR-20 minor      The plan said the fences have no     The specification lists the boxes      specification, section 7.7
                 west arm, but each has a 2.5 um box
                 west of the halo
===== ========== ==================================== ====================================== ====================================

The review could not check the logic power bound, for which D1 had no
workload run of its own (S22 later gave 19.42 mW on D2 against 20.96 mW), nor
the fence change of FR-1 before it was placed.

10 Fix F2 review
================

Fix F2 adds header bit 25, ``OVERLAP``, and ``ID`` 0x5A530103 to layout D4
from its spare cells (specification, section 7.8). The request was reviewed
by working cases through it before it was filed, and the following table
gives its findings, each with the fix that the request text made.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
CF-1  serious    Synthesis keeps constant registers,  The ECO moves that flop's D pin to the F2's ``equiv`` and ``rtl`` (S27),
                 so D4 holds ``header_q[25]`` of the  new sequencer flop and adds nothing in  and the mapping in F2's record
                 egress with its D pin tied low and   the egress
                 its output already in the beat
                 queue; a
                 new flop or term in the egress would
                 leave that flop beside it and fail
                 ``equiv``, which pairs registers by
                 name
CF-2  serious    F2's unlocked patches need their     The landing check runs two branches    the landing check's time before and
                 bench with mutants and coverage in   side by side and leaves the frozen     after, in the README
                 the landing check (10.5 minutes for  releases' benches and F1's synthesis
                 F1's), which would take it to about  to ``make signoff``
                 35 minutes
CF-3  minor      The ``ID`` change sets bit 0 of the  The ID term is drawn from the fine     F2's mapping and the bench's ``ID``
                 read data, which D4, a new           grid over the register file            check
                 synthesis, serves from no gate of
                 the release 1.2 ECO
CF-4  minor      The README has about 410 lines, not  The README keeps the status, one table the README
                 330                                  of targets and the use; the history    and the Zaniah-SIC Release Record
                                                      and the notes of every release moved
                                                      to the release record
CF-5  minor      The route steps left out the routing The script sets the layers and runs a  F2's route log and the sign-off's
                 layers and the full global route     full global route before the           routing check (S27)
                 that F1's script runs before the     incremental one
                 incremental one
===== ========== ==================================== ====================================== ====================================

The plan of the netlist edits was reviewed apart from its author by working
concrete cases through it on D4's netlist and on a first trial of the plan,
evaluated from the cells' Liberty functions, with the project's checks and
gate-level bench runs repeated on the trial. The review ran after the first
draft of the ECO script had placed that trial, not before the script was
written. The following table gives every case tried, with the fix or action
and the run that covers it.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix or action                          Cover
===== ========== ==================================== ====================================== ====================================
FP-1  serious    The first bench patch failed on the  The bench and model patches were       the bench, mutants and coverage of
                 RTL itself: its own guard (an        revised until every run passes on the  F2's patched copy in the landing
                 occasion start within four cycles of RTL with no error, so the overlap      check and in the clean rebuild
                 an applied ``CARRIER_PRBS`` change)  run reaches its last step              (S28)
                 stopped the overlap run at its
                 eighth error, so its last reset
                 steps were never checked
FP-2  minor      The ECO compares endpoints in the    Both modes are timed at SS and FF on   the sign-off's slack check (S27),
                 functional mode only. The new clock  the sign-off's parasitics, and F2's    ``make compact-metal-paths`` and
                 sink moves every ``clk`` port budget views are built anew                   ``make compact-metal-views``
                 by 2.7 ps: hold of ``scan_in[7]``
                 into ``cancel_largest_q[1]/SI``
                 falls from 9.0 to 6.0 ps and of
                 ``scan_en`` into
                 ``delay_data_q[399]/SE`` from 3.6 to
                 2.9 ps, both still met (sign-off:
                 +3.27 ps at SS, S27)
FP-3  minor      The project's own equivalence job on The sign-off's ``equiv`` and ``rtl``   F2's ``equiv`` and ``rtl`` (S27)
                 the routed netlist leaves the used   judge F2; the project's job runs on
                 spare flop unpaired and ends         synthesis and placement only
                 undecided after 754 s
FP-4  holds      The final-bundle net against the     --                                     the ECO script's own evaluation
                 rule over all 32,768 states of the                                          and F2's ``equiv``
                 carrier and index registers (reset,
                 carriers 0 to 7, index 63 with
                 carriers 505 to 511, the occasion
                 start cycle)
FP-5  holds      The load select against              --                                     as FP-4
                 ``bundle_begin_q`` in both states;
                 FO shares the ungated clock leaf of
                 ``first_of_occasion_q``
FP-6  holds      Polarity of the QN-only flops and of --                                     gate-level overlap and cases runs;
                 the beat queue's bit 25; a mutant                                           F2's gate simulation (S27)
                 with ``header_q[25]/D`` on FO's QN
                 fails at the first header
FP-7  holds      ``header_q[25]`` latches only at the --                                     F2's ``equiv``
                 report's accept, behind the same
                 clock gate as the other header bits
FP-8  holds      The ID term over all 64 read         --                                     the config, review and resets runs
                 addresses, unmapped words, and a                                            at gate level
                 read taken with a write
FP-9  holds      FO joins chain 7 between             --                                     the scan-shift check, chain balance
                 ``bundle_index_q[4]`` and                                                   and the chains against D4 (C9)
                 ``load_history_q[6]``, which grows
                 from 705 to 706 flops and still
                 inverts; no chain mixes clocks
FP-10 holds      Hold on the new short paths: FO/SI   --                                     ``make compact-metal-paths`` (C9)
                 +28.8 ps, FO's own loop +82.9 ps,
                 the hop +61.0 ps at FF
FP-11 holds      Frozen figures: components and pins  --                                     F2's ``frozen`` (S27)
                 byte for byte, 18 nets changed
                 against 300
FP-12 holds      The header bit's old tie cell left   --                                     F2's ``structure`` and ``frozen``
                 on its net without a load                                                   (S27)
FP-13 holds      Spare and floorplan checks on the    --                                     ``make compact-metal-checks`` (C9)
                 trial
FP-14 holds      ``overlap_q`` has no reset; outputs  --                                     the four-state check (C9)
                 stay known after reset
FP-15 holds      The rerouted clock leaf: sinks 2.7   --                                     the clock and crossing-skew check
                 ps later at SS, skew and crossing                                           (C9)
                 skew equal to D4's
FP-16 holds      Every rerouted net that toggles in   --                                     the hot-spot check (C9)
                 the functional mode lies below the
                 windows that touch the keep-out
FP-17 holds      Slew, capacitance, fanout, antennas, --                                     the sign-off's electrical and
                 fanout, Vt mix, utilization and                                             antenna checks (S27), C9
                 stage use on the trial
FP-18 holds      The patched copy's model and cases   --                                     ``make compact-metal-model-check``
===== ========== ==================================== ====================================== ====================================

11 Testbench closure review
===========================

Release 1.7 closes gaps of the testbench that further mutant draws found,
with the RTL, its patches and every layout unchanged. The request was
reviewed by working cases through it before it was filed, and the
following table gives its findings, each with the fix that the request
text made.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
CB-1  serious    A new check that fails on the RTL    A check that fails on the RTL stays    the sign-off of every configuration
                 stays in every configuration's bench in, is listed in ``tb/pending`` with   and the README's status
                 through the patches, and with no     its figure, and release 1.7 is then
                 mutant on every run must pass, so    stated with the open run as not
                 the bench, gate-level and mutant     signed off while release 1.6 stays
                 checks fail and no configuration     the signed-off release; the other
                 could reach SIGNOFF PASS             draws are then measured without it
CB-2  serious    The workload run shares the case     The workload run drives the ports      ``bench_cycles`` and ``power_mw`` of
                 driver and the register reads at the cycle for cycle as in release 1.6;     every configuration against the run
                 end of each case with the other      new checks reached by it are passive   table
                 runs, and the power figure counts    port monitors, and both figures are
                 the whole run, so a read added there compared exactly
                 moves ``bench_cycles`` and
                 ``power_mw`` (R13 lies 0.02 mW
                 inside its goal)
CB-3  serious    F2's cases patch rewrites the whole  The model, cases and bench patches     each copy's patch step and case
                 case table of the cases, so one new  are re-based together, and the case    check, in the landing check and in
                 case stops F2's copy, synthesis,     generator's check runs in every copy   ``make signoff``
                 landing part and sign-off
CB-4  serious    Two new main runs and one more in    The whole chain of benches gains at    the design check of every
                 F1's patch give F2 thirteen runs,    most two runs                          configuration
                 over the limit of twelve
CB-5  minor      A change of the main bench reaches   The landing check runs E1's and F1's   the landing check
                 E1, B1, G8, F1 and D4 through the    bench runs while the bench is out of
                 patched copies, so a landing check   the lock
                 that ran their benches only on a
                 patch change would first see a wrong
                 expectation in the clean rebuild
===== ========== ==================================== ====================================== ====================================

12 Pilot set review
===================

Release 1.8 makes the pilot generator take its set at the edge that
accepts an occasion's first beat, on every layout in use. The following
table gives the cases worked through the RTL and the layouts for the
change, each with the fix that it led to.

===== ========== ==================================== ====================================== ====================================
ID    Severity   Failing case                         Fix                                    Cover
===== ========== ==================================== ====================================== ====================================
PS-1  serious    Loading the base position at the     ``base_index_q`` and                   the equivalence of each layout with
                 accepting edge puts the base index's ``advance_step_q`` stay with the       the patched RTL, the bench's cases
                 seven-level next-state logic behind  occasion start; the jump of at least
                 the 310 ps port budget               1,600 bits that the load starts holds
                                                      off any advance until then
PS-2  serious    A first beat accepted at E and       The set is loaded again at E + 1, as   the equivalence of each layout with
                 another at E + 1 start two           the second occasion start did, and the the patched RTL; no bench case puts
                 occasions; the first is dropped      jump restarts                          two first beats on adjacent edges
PS-3  serious    F2's ``OVERLAP`` reads               None needed: the sequencer latches it  the bench's overlap run on E4's copy
                 ``carrier_prbs_q``, now loaded two   at the load pass start, and no beat is
                 edges before the bundle index        accepted between a bundle's last beat
                                                      and the end of its load pass
PS-4  serious    The ECO's new gates met the ports    A buffer beside each port drives the   the sign-off's electrical check
                 with no buffer between, which the    new logic
                 sign-off refuses
PS-5  serious    Spares near the pilot generator are  E2, E3 and E4 take new LVT cells on    the sign-off's slack check
                 too few and too weak for the port    free sites; the metal-only mode stays
                 budget (metal-only trial on F1 short in the script
                 by 1.1 ps at the sign-off)
PS-6  minor      The mended layouts keep the ``ID``   Stated in the interface (section 5.3)  none; listed as open
                 of the layouts they mend, so a host
                 cannot tell them apart
===== ========== ==================================== ====================================== ====================================
