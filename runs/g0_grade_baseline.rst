.. ===========================================================================
.. g0_grade_baseline.rst
.. Layout E1 timed against the 1.2 GHz grade
.. ===========================================================================

========================================
G0 1.2 GHz Grade Baseline
========================================

1 Timed layout
==============

The 1.2 GHz grade runs ``clk`` at 833.333 ps and ``lite_clk`` at 1666.67 ps
with the RTL, outline and pins of release 1.2. Its functional constraints are
``constraints/func_1200.sdc``, and the shift mode keeps
``constraints/shift.sdc``. This run timed the released layout E1
(``build/zaniah_eco/final.odb``) against them as it stands, with the
sign-off's extracted parasitics of run S11
(``build/signoff/zaniah_eco/parasitics``), so its figures are the gap that
the grade has to close. Each mode and corner was timed in a session of its
own that reads that corner's LVT, RVT and SLVT Liberty and the SRAM's, with
setup at SS and hold at FF. The same sessions timed E1 against
``constraints/func.sdc`` as a reference.

How it was made. ``make grade-baseline`` runs the six sessions and writes
the tables of sections 2 and 3 into this record, and
``make grade-baseline-selftest`` shows that a row which fits no class is
refused. A log with a timer warning other than STA-1062 stops the target.
STA-1062 says that ``lite_clk`` is generated on a pin of its own with no path
from ``clk``, which every session of both modes reports.

``scripts/grade_baseline.tcl`` writes one row for every endpoint below its
limit, with the worst path to it as the timer reports it, and prints the
figures of each run. ``scripts/grade_baseline.py`` checks that every row adds
up, sorts the endpoints into classes and writes the tables of sections 2 and
3 into this record.

2 Slack by mode and corner
==========================

The following table gives the worst and total negative slack and the number
of failing endpoints of each run.

.. begin generated summary
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

=========== ===== ====== ===== ======== ========= =================
Constraints Mode  Corner Check WNS, ps  TNS, ps   Failing endpoints
=========== ===== ====== ===== ======== ========= =================
func_1200   func  SS     setup -41.44   -22586.68 1,180
func_1200   func  FF     hold  +2.92    0.00      0
shift       shift SS     setup +1435.41 0.00      0
shift       shift FF     hold  +2.92    0.00      0
func        func  SS     setup +14.12   0.00      0
func        func  FF     hold  +2.92    0.00      0
=========== ===== ====== ===== ======== ========= =================

.. end generated summary

The reference runs agree within 0.4 ps with the sign-off of E1 (S11), which
read +14.28 ps of setup slack at SS, +2.92 ps of hold slack at FF and
+1435.06 ps of setup slack in shift at SS. Only setup in the functional mode fails at
the grade. Hold does not move, because the grade keeps every minimum budget
and the clock edges of both clocks stay aligned, and the shift mode is the
same as before.

The following table gives the worst path of each port group in the
functional mode, for both sets of constraints. ``m_axis_tready`` is the only
input of the output stream, so its row is the ``m_axis_*`` input.

.. begin generated ports
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

========== ====== ====== ============= ============= ==========================================================
Ports      Side   Corner func_1200, ps func, ps      Worst path, func_1200
========== ====== ====== ============= ============= ==========================================================
s_axis_*   input  SS     +270.71       +326.26       from s_axis_tlast
                                                     to u_ingress.tready_q$_SDFF_PP0_/D
s_axis_*   output SS     +226.84       +282.40       from u_ingress.tready_q$_SDFF_PP0_/QN
                                                     to s_axis_tready
m_axis_*   input  SS     +13.88        +69.43        from m_axis_tready
                                                     to u_egress.credits_q[1]$_SDFF_PP0_/D
m_axis_*   output SS     +160.99       +216.54       from u_egress.tdata_q[6]$_DFFE_PP_/QN
                                                     to m_axis_tdata[6]
s_axil_*   input  SS     +575.09       +686.20       from s_axil_bready
                                                     to u_regs.write_response_q$_SDFF_PP0_/D
s_axil_*   output SS     +502.26       +613.37       from u_regs.write_ready_q$_SDFF_PP0_/QN
                                                     to s_axil_wready
rst_n      input  SS     +5.73         +34.29        from rst_n
                                                     to u_ingress.subcarrier_q[1]$_SDFFE_PP0P_/D
lite_rst_n input  SS     +131.93       +243.05       from lite_rst_n
                                                     to u_regs.staged_cinit_q[3][1]$_SDFFE_PP0P_/D
irq        output SS     +573.56       +684.67       from u_regs.irq_q$_SDFF_PP0_/QN
                                                     to irq
scan_in*   input  SS     +167.87       +196.43       from scan_in[1]
                                                     to u_pilot.active_store_q[235]$_DFFE_PP_/SI
scan_out*  output SS     +119.85       +148.41       from lanes[1].u_lane.u_cancel.delay_data_q[965]$_DFF_P_/QN
                                                     to scan_out[12]
scan_en    input  SS     unconstrained unconstrained
s_axis_*   input  FF     +4.93         +4.93         from s_axis_tdata[85]
                                                     to u_ingress.beat_data_q[85]$_DFF_P_/D
s_axis_*   output FF     +63.28        +63.28        from u_ingress.tready_q$_SDFF_PP0_/QN
                                                     to s_axis_tready
m_axis_*   input  FF     +8.45         +8.45         from m_axis_tready
                                                     to u_egress.tvalid_q$_SDFFE_PP0P_/D
m_axis_*   output FF     +31.25        +31.25        from u_egress.tdata_q[89]$_DFFE_PP_/QN
                                                     to m_axis_tdata[89]
s_axil_*   input  FF     +6.63         +6.63         from s_axil_wdata[23]
                                                     to u_regs.write_data_q[23]$_DFF_P_/D
s_axil_*   output FF     +31.52        +31.52        from u_regs.read_data_q[14]$_DFFE_PP_/QN
                                                     to s_axil_rdata[14]
rst_n      input  FF     +10.08        +10.08        from rst_n
                                                     to core_reset$_DFF_P_/D
lite_rst_n input  FF     +11.40        +11.40        from lite_rst_n
                                                     to lite_reset$_DFF_P_/D
irq        output FF     +39.80        +39.80        from u_regs.irq_q$_SDFF_PP0_/QN
                                                     to irq
scan_in*   input  FF     +2.92         +2.92         from scan_in[6]
                                                     to u_config.threshold_q[20]$_DFF_P_/SI
scan_out*  output FF     +27.97        +27.97        from u_selector.total_q[122]$_DFF_P_/QN
                                                     to scan_out[6]
scan_en    input  FF     unconstrained unconstrained
========== ====== ====== ============= ============= ==========================================================

.. end generated ports

3 Classes
=========

Every failing endpoint is given exactly one class, a unit and a path type.
The unit comes from the hierarchy of the endpoint's register, with the lane
index taken off, or from the start's register for a path to an output port.
The path types are tried in the following order, and the first that matches
is taken.

============= ================================================================
Path type     Rule
============= ================================================================
scan          any endpoint in the shift mode
port          starts or ends at a port, named by its group (``s_axis_*``,
              ``m_axis_*``, ``s_axil_*``, ``rst_n``, ``lite_rst_n``, ``irq``,
              scan)
crossing      launch and capture clocks differ
SRAM path     starts or ends at a pin of a ``fakeram_256x128``
clone fan-out starts at a register clone (``*_clone<n>``), or at a register
              whose net has more than 24 loads
adder chain   holds a full adder, half adder or majority cell, or a run of six
              or more AO, OA, AOI, OAI, XOR, XNOR or MAJ cells with only
              inverters or buffers between them
other logic   a flip-flop to the D pin of a flip-flop, or to the enable of a
              clock gate, with none of the above
============= ================================================================

An endpoint that matches none of these, such as a path from a clock gate's
output or into a scan input in the functional mode, or whose register lies
in no known unit, stops the script with an error. The limit of 24 loads is
the flow's clone limit of 23 functional sinks and the scan input beside them.
A run of six AND-OR cells is the carry of a ripple adder or a comparator. The
three failing paths of control logic have runs of four at most.

The following table gives each class with its worst path. Cell and wire
delay are those of the worst path, the cell delay including the launching
register's clock to output. Skew is the launch clock's latency less the
capture clock's, so a positive skew takes time from setup. Stages counts
every cell after the launching register, inverters and buffers included,
for the worst path and, in brackets, over the class.

.. begin generated classes
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

Every failing endpoint is of the run func_1200 SS.

======================================= ========= ========= ===================================================================== ======== ======== ======== ==========
Class                                   Endpoints Worst, ps Worst path                                                            Cell, ps Wire, ps Skew, ps Stages
======================================= ========= ========= ===================================================================== ======== ======== ======== ==========
u_lane.u_corr, adder chain              501       -40.58    from lanes[0].u_lane.u_cancel.residual_q[3]$_DFF_P_/QN                770.7    12.2     +39.6    17 (9-21)
                                                            to lanes[0].u_lane.u_corr.block_q[75]$_DFF_P_/D
u_lane.u_cancel.u_filter, adder chain   478       -37.71    from lanes[0].u_lane.element_q[25]$_DFF_P_/QN                         770.1    10.8     +39.9    15 (11-20)
                                                            to lanes[0].u_lane.u_cancel.u_filter.channel[0].tap_0_q[21]$_DFF_P_/D
u_lane.u_cancel, adder chain            128       -41.44    from u_ram_est_1.read_data_q[116]$_DFFE_PP_/QN                        755.0    12.4     +66.0    15 (15-19)
                                                            to lanes[1].u_lane.u_cancel.residual_q[63]$_DFF_P_/D
u_selector, adder chain                 65        -38.71    from lanes[1].u_lane.u_corr.energy_1_q[1]$_DFF_P_/QN                  795.2    3.0      +38.8    17 (16-20)
                                                            to u_selector.total_q[83]$_DFF_P_/D
u_lane.u_cancel.u_filter, clone fan-out 5         -27.53    from u_config.coef_q[11]$_DFF_P__clone2/QN                            791.3    10.1     +17.5    15 (14-16)
                                                            to lanes[0].u_lane.u_cancel.u_filter.f1_i[33]$_DFF_P_/D
u_pilot, other logic                    2         -32.06    from u_sequencer.address_2_q[3]$_DFF_P_/QN                            752.2    27.9     +42.8    12 (12-12)
                                                            to u_pilot.pilot_bits_q[1]$_DFF_P_/D
u_config, other logic                   1         -6.44     from u_sequencer.pending_q[0]$_DFFE_PP_/QN                            747.1    27.7     +43.4    11 (11-11)
                                                            to u_config.chosen_port_q[0]$_DFFE_PP_/D
======================================= ========= ========= ===================================================================== ======== ======== ======== ==========

.. end generated classes

The following table gives the means of each class in ps, with the share of
RVT cells among the cells on the paths, the adder, half adder and majority
cells per path, and the share of paths whose launch clock passes a clock
gate.

.. begin generated means
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

======================================= ===== ===== ===== ==== ====== ======= ===== ==== ====== ====== ==== =====
Class                                   Slack Clk-Q Cell  Wire Launch Capture Skew  CRPR Stages Adders RVT  Gated
======================================= ===== ===== ===== ==== ====== ======= ===== ==== ====== ====== ==== =====
u_lane.u_corr, adder chain              -17.5 94.2  766.5 7.2  272.1  236.9   +35.3 9.3  15.9   4.4    37%  94%
u_lane.u_cancel.u_filter, adder chain   -18.1 97.4  766.7 7.6  282.2  246.3   +35.9 7.7  14.9   4.6    36%  81%
u_lane.u_cancel, adder chain            -28.7 101.6 760.3 9.0  286.6  232.4   +54.2 7.4  17.4   3.4    31%  88%
u_selector, adder chain                 -20.7 113.2 782.4 4.0  267.4  228.2   +39.2 21.0 18.2   5.1    15%  100%
u_lane.u_cancel.u_filter, clone fan-out -21.6 130.8 783.8 9.9  271.4  254.0   +17.4 7.4  15.4   8.4    36%  100%
u_pilot, other logic                    -26.1 108.4 745.1 28.7 271.7  227.9   +43.8 7.4  12.0   0.0    100% 0%
u_config, other logic                   -6.4  87.8  747.1 27.7 301.2  257.8   +43.4 19.1 11.0   0.0    100% 100%
======================================= ===== ===== ===== ==== ====== ======= ===== ==== ====== ====== ==== =====

.. end generated means

The following table gives the number of endpoints of each class by slack,
in ps.

.. begin generated spread
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

======================================= ======== ========== ========== ========== =========
Class                                   0 to -10 -10 to -20 -20 to -30 -30 to -40 below -40
======================================= ======== ========== ========== ========== =========
u_lane.u_corr, adder chain              141      161        129        68         2
u_lane.u_cancel.u_filter, adder chain   113      151        159        55         0
u_lane.u_cancel, adder chain            4        15         35         71         3
u_selector, adder chain                 19       12         13         21         0
u_lane.u_cancel.u_filter, clone fan-out 0        2          3          0          0
u_pilot, other logic                    0        0          1          1          0
u_config, other logic                   1        0          0          0          0
All classes                             278      341        340        216        5
======================================= ======== ========== ========== ========== =========

.. end generated spread

The following table gives the failing endpoints by the unit of their start
and end.

.. begin generated units
.. Generated: scripts/grade_baseline.py wrote this table from the rows of
   scripts/grade_baseline.tcl, by: python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst build/grade_baseline/func_1200_SS.tsv build/grade_baseline/func_1200_FF.tsv build/grade_baseline/shift_SS.tsv build/grade_baseline/shift_FF.tsv build/grade_baseline/func_SS.tsv build/grade_baseline/func_FF.tsv

======================== ======================== ========= =========
Start unit               End unit                 Endpoints Worst, ps
======================== ======================== ========= =========
u_lane.u_cancel          u_lane.u_corr            278       -40.58
u_lane.u_cancel.u_filter u_lane.u_cancel.u_filter 258       -36.63
u_lane.u_corr            u_lane.u_corr            223       -40.56
u_lane                   u_lane.u_cancel.u_filter 155       -37.71
u_lane.u_cancel          u_lane.u_cancel.u_filter 57        -33.73
u_lane.u_cancel.u_filter u_lane.u_cancel          50        -40.78
u_selector               u_selector               38        -37.22
u_lane.u_cancel          u_lane.u_cancel          31        -36.18
u_ram_est_1              u_lane.u_cancel          30        -41.44
u_lane.u_corr            u_selector               27        -38.71
u_lane                   u_lane.u_cancel          16        -34.51
u_config                 u_lane.u_cancel.u_filter 13        -34.83
u_sequencer              u_pilot                  2         -32.06
u_ram_est_0              u_lane.u_cancel          1         -16.67
u_sequencer              u_config                 1         -6.44
======================== ======================== ========= =========

.. end generated units

4 Causes
========

Every failing endpoint is a ``clk`` register path inside the core, so each
one loses exactly the 55.56 ps by which the period shrinks, and each had
between +14.12 and +55.56 ps at 1.125 GHz. No path from or to a port, no
crossing and no SRAM pin fails. The routed threshold swap spent the setup
slack of E1 down to its 10 ps guard band (specification, section 7.3), which
is why so many paths lie within 55.56 ps of the limit. On the means of every
class, cells take 745 to 784 ps and wires 4 to 29 ps, so more than 96% of
the data path delay is in the cells and the routes are not what fails. The
paths fail on the depth of the arithmetic at the grade's period and on clock
skew. On the means of every class the launch clock arrives 17 to 54 ps after
the capture clock, and the common clock path gives 7 to 21 ps of it back.
The cells on the failing paths are 15 to 37% RVT in the lanes and the
selector, and none is SLVT, where the specification allows SLVT for up to 32%
of the cells.

The correlator (``u_lane.u_corr``, 501 endpoints) holds the largest class.
278 of its paths run from the cancellation's residual registers
(``residual_q``, ``residual_pilot_q``) through the derotation and despread
of the four ports (C1 in the RTL) into ``block_q`` and ``sum_q``. 223 stay
inside the correlator, most of them through the squares (C2) into
``squares_q`` and ``residual_squares_q``, or from the squares into the
energies and the antenna totals. They take 15.9 stages and 4.4 adder cells
on the mean, with 7.2 ps of wire and a skew of +35.3 ps. Both lanes fail
alike (254 and 247 endpoints), and 431 of the 501 lie within 30 ps.

The filter (``u_lane.u_cancel.u_filter``, 478 endpoints, and the 5 of clone
fan-out) fails at its input and in both of its stages. 155 paths run from the
lane's ``element_q`` through the cancellation lane's derotation and despread
(stage D) into the tap registers ``tap_0_q`` and ``tap_4_q``. The taps reach
``f1_i`` and ``f1_q`` through the products and carry-save sum (F1), and
``f1_i`` and ``f1_q`` reach ``result_q`` and ``pending.first_q`` through the
last compressor, the carry-propagate adder and the saturation (F2). Its
composition is that of the correlator, and none of its endpoints lies below
-40 ps.

The cancellation (``u_lane.u_cancel``, 128 endpoints) holds the worst path of
the block, -41.44 ps, and 74 of its endpoints lie below -30 ps. Its paths
end in ``residual_q`` after the rebuild and subtraction (stage B). They start
at the filter's ``result_q`` (50), the element delay line (31), the read
capture registers of the estimate SRAM ``u_ram_est_1`` (30, and one of
``u_ram_est_0``) and ``bank_select_q`` (16). This class has the largest skew,
+54.2 ps on the mean. On the worst path ``u_ram_est_1.read_data_q[116]``,
behind an inferred clock gate, is clocked 296.95 ps after the edge and
``residual_q[63]`` 230.93 ps after it. 66.0 ps of the period go to skew, of
which the common clock path gives 7.43 ps back.

The selector (``u_selector``, 65 endpoints) sums the lanes' energies into
``total_q`` (S1, 27 endpoints) and compares the totals into
``detection_order_q``, ``detected_mask_q``, ``detected_count_q`` and the
decision (S2, 38 endpoints). The compare paths hold no adder cell and are
adder chains by their runs of OA331 and OA332 cells. The selector's paths
take the most stages, 18.2 on the mean, and their cells are 85% LVT
already, so a swap back from RVT gains least here.

The clone fan-out class is the five paths from
``u_config.coef_q[11]$_DFF_P__clone2``, which drives 21 loads, into the
products of lane 0. Its clock to output is 130.8 ps against 94 to 102 ps in
the lane classes, while its skew is the smallest, +17.4 ps. The five paths
also hold 8.4 adder cells each.

The three paths of other logic run from ``u_sequencer`` into
``u_pilot.pilot_bits_q`` and ``u_config.chosen_port_q``. Every cell on them
is RVT, since the swap found slack to spare there at 1.125 GHz, and they
carry the most wire, 28 ps.

The three ports of the grade's request pass at both corners. The following
table gives their setup slack at SS and hold slack at FF, from the table of
section 2.

================= ========== ========== ========== =========================================
Port              Setup,     Setup,     Hold,      Input budget at the grade
                  1.125 GHz  1.2 GHz    1.2 GHz
================= ========== ========== ========== =========================================
``m_axis_tready`` +69.43 ps  +13.88 ps  +8.45 ps   445 ps as before, so all 55.56 ps are lost
``rst_n``         +34.29 ps  +5.73 ps   +10.08 ps  417 ps from 444 ps, so 28.56 ps are lost
``lite_rst_n``    +243.05 ps +131.93 ps +11.40 ps  890 ps as before, on a ``lite_clk`` period
                                                   111.11 ps shorter
================= ========== ========== ========== =========================================

``rst_n`` keeps the least setup slack of any port, 5.73 ps, on its path into
``u_ingress.subcarrier_q[1]``.

5 Failed or unchecked
=====================

- A first version of the script read the constraints before the parasitics,
  as ``scripts/eco_paths.tcl`` does. The register nearest the mean clock
  arrival was then picked on a tree without wires, and the port paths were
  timed against another reference. ``rst_n`` read -15.32 ps and
  ``m_axis_tready`` -7.17 ps, and 1,185 endpoints failed. The script now reads
  the parasitics first, as the sign-off does.
- The reference setup slack at SS is 0.16 ps below that of S11 (+14.12
  against +14.28 ps). The sign-off reads its own copy of the layout and
  sequential Liberty without the ``when`` conditions of the clock gates.
  Reading that Liberty gave +14.12 ps again, and the rest of the difference
  was not traced.
- Hold at SS and TT and setup at TT, which the sign-off also reports, were
  not timed.
- Each endpoint is described by its worst path alone. The adder rule counts
  one adder cell anywhere on the path, so a path through one carry-save cell
  into control logic would count as an adder chain. Every path that it took
  as one ends in a register of the lanes or the selector.
- The SRAM paths rest on the SRAM's typical-only model with its 10% derate,
  as for E1.
- No repair was tried, and the gain of an LVT or SLVT swap on these paths
  was not measured.

6 Plan
======

Each class is closed at its cause, the cheapest step first, and every step
is judged at placement or global route against the tables above.

1. Synthesis at the grade's clock with ``constraints/func_1200.sdc``. The
   failing paths are cell-bound arithmetic with RVT cells on them, so the
   first trials map the logic to LVT alone and let synthesis build for speed.
   A faster adder structure is tried by barring the weak full adder
   ``FAx1``, with its area measured against the floorplan check's 55% bound
   and the cell-area target of 9,380 um2.
2. Sizing and buffering stay with the flow's repair after placement, after
   the tree and at global route, as for the 1.125 GHz grade.
3. Hold is repaired at its causes. The classes of the 1.125 GHz grade (scan
   ports, scan hops and short paths between skewed leaves) are expected again,
   and LVT makes the short paths shorter, so the repair margin follows the
   loss measured from global to detailed routing.
4. The routed threshold swap from LVT to RVT keeps its 10 ps guard band, so
   the grade keeps the 1.125 GHz grade's power recovery where slack allows.
   SLVT is used only on paths that still miss after routing, and its share is
   held below the 32% cap by a guard band that the run record derives.
5. Floorplan, macros, keep-out, fences and power grid stay as in release 1.2.
   Every signal pin is placed from ``flow/pins_e1.tsv`` at E1's position,
   layer and shape.
6. Useful skew is not used unless a class remains that only skew can close,
   and then only with the crossing skew and the port registers measured.
7. The last violations are mended by the ECO stage on the routed database
   (``flow/eco.tcl``), with the sign-off's parasitics.
