.. ===========================================================================
.. specification.rst
.. Zaniah-SIC block specification
.. ===========================================================================

========================================
Zaniah-SIC Specification
========================================

1 Design
========

Zaniah-SIC detects the co-scheduled DMRS ports in one bundle of received
pilots of a 5G handset modem and cancels them one at a time. A bundle is
8 PRBs of double-symbol type-1 DMRS, 96 subcarriers by 2 symbols, received
on four antennas. For each bundle the block reports the detected ports, a
smoothed channel estimate of each on every antenna, and the residual energy
per antenna.

The block is one flat ASAP7 macro, ``zaniah``, with a core clock ``clk`` of
1.125 GHz, a synchronous AXI4-Lite clock ``lite_clk`` of 562.5 MHz, six
256 x 128 single-port SRAMs and two antenna lanes (``LANES`` = 2), each of
which serves two of the four antennas (section 5.3). Ports, the register map
and the report format are given in the Zaniah-SIC Interface, section 2 to 5.
The Python reference model defines every result bit-exactly.

2 Signal conventions
====================

A complex sample has a signed 16-bit I and a signed 16-bit Q. Every narrowing
rounds half up and then saturates. For a signed value ``x`` and a shift ``s``
greater than zero the two operators are:

.. code-block:: text

   rnd(x, s) = floor((x + 2^(s-1)) / 2^s)
   sat(x, w) = min(max(x, -2^(w-1)), 2^(w-1) - 1)

Additions are carried at full width. No intermediate result wraps.

3 Bundle organisation
=====================

3.1 Elements
------------

The beats of a bundle arrive in subcarrier order ``k`` = 0 to 95 for symbol
``l`` = 0, then for ``l`` = 1. Beat ``b`` carries ``l = b div 96`` and
``k = b mod 96``. The element belongs to CDM group ``g = k mod 2`` and has the
index ``i = (k - g) / 2`` from 0 to 47 within the group, with
``k' = i mod 2`` and block ``n = i div 2`` from 0 to 23. The four elements of
one ``(g, n)`` form a despreading block.

Every SRAM word that holds elements holds one element on all four antennas.
Antenna ``a`` sits in bits ``[32a+31:32a]`` with I in the low half. An element
is stored at the address:

.. code-block:: text

   address = 96 g + 4 n + 2 l + k'

Group 0 therefore occupies addresses 0 to 95 and group 1 addresses 96 to 191,
and each block is four consecutive words.

3.2 Ports
---------

Port ``p`` from 0 to 7 stands for antenna port 1000 + ``p``. Its group, its
index ``q`` within the group and its cover codes follow TS 38.211
section 7.4.1.1.2, table 7.4.1.1.2-1:

.. code-block:: text

   g(p)        = (p >> 1) & 1
   q(p)        = (p & 1) | ((p >> 2) << 1)
   w_f(k')     = (-1)^(k' * (p & 1))
   w_t(l)      = (-1)^(l * (p >> 2))

The following table lists the resulting assignment.

===== ====== ====== ============ ============
Port  Group  q      w_f(0..1)    w_t(0..1)
===== ====== ====== ============ ============
1000  0      0      +1 +1        +1 +1
1001  0      1      +1 -1        +1 +1
1002  1      0      +1 +1        +1 +1
1003  1      1      +1 -1        +1 +1
1004  0      2      +1 +1        +1 -1
1005  0      3      +1 -1        +1 -1
1006  1      2      +1 +1        +1 -1
1007  1      3      +1 -1        +1 -1
===== ====== ====== ============ ============

3.3 Pilots
----------

Each group and symbol has its own pseudo-random sequence ``c_{g,l}`` of
TS 38.211 section 5.2.1, with ``N_C`` = 1600 and the initial value
``CINIT_G<g>_L<l>``. The first sequence ``x1`` starts with ``x1(0)`` = 1 and
``x1(1..30)`` = 0, and the second ``x2`` starts with the 31 bits of the
register, bit ``j`` giving ``x2(j)``.

The pilot of an element is the unnormalised QPSK point ``a + jb`` with

.. code-block:: text

   m = 6 (FIRST_CRB + P) + i
   a = 1 - 2 c_{g,l}(2m)
   b = 1 - 2 c_{g,l}(2m + 1)

where ``P`` is the bundle's PRB offset within the carrier (section 3.4). The
scale factor of 1/sqrt(2) is left out, so a channel ``h`` seen through the
pilot gives ``y = h (a + jb)``, and every estimate is in the units of the
input samples.

3.4 Bundle position
-------------------

The bundles of one DMRS occasion follow each other in frequency. The pilot
generator counts the bundle starts that the ingress sees, kept or dropped,
from the occasion's first bundle (bundle index 0, flagged by both
``s_axis_tuser`` bits). Bundle index ``j`` has the PRB offset

.. code-block:: text

   P = CARRIER_PRBS - 8   when CARRIER_PRBS >= 8 and 8 j < CARRIER_PRBS < 8 j + 8
   P = 8 j                otherwise

so the final bundle of a carrier whose size is not a multiple of eight is the
carrier's last eight PRBs and overlaps the bundle before it. A 273-PRB carrier
has 35 bundles, the last at ``P`` = 265. ``CARRIER_PRBS`` = 0 disables the
adjustment. The bundle index saturates at 63.

``FIRST_CRB``, ``CARRIER_PRBS`` and the four ``CINIT`` values are taken from
the applied register set when the ingress accepts a beat with both
``s_axis_tuser`` bits set, so the host writes and applies an occasion's values
before its first beat arrives.

4 Processing
============

4.1 Sequence
------------

A bundle passes through the following steps. The ingress of the next bundle
fills ``u_ram_rx`` while steps 3 to 6 run.

1. Wait until ``u_ram_rx`` holds a complete bundle and its pilots are ready.
2. Load pass. The applied control registers are copied into the bundle's
   shadow set. ``u_ram_rx`` is copied into ``u_ram_res_a`` in address order,
   one element per cycle, while the correlator bank measures all eight ports.
   Both group pointers are set to ``u_ram_res_a`` and the detection list is
   cleared. At the end ``u_ram_rx`` is released to the ingress.
3. Decision (section 4.5).
4. Cancellation pass of the chosen port (section 4.6), then step 3 again.
5. Refinement (section 4.7).
6. Report. The report is handed to the egress, which latches its header
   fields and residual energies. The next bundle can then start at step 1.

The estimate banks and the residual energies of a bundle are read by the
egress while its report is sent. Steps 4 and 5 of the next bundle therefore
start only after the previous report's last beat has been accepted, and a
report is handed to the egress only after the previous one has ended. With
``m_axis_tready`` held high the report ends during the next load pass and
costs nothing.

4.2 Derotation
--------------

An element ``y`` of antenna ``a`` with pilot ``a_p + j b_p`` is derotated by
the conjugate pilot, without scaling:

.. code-block:: text

   zI = a_p yI + b_p yQ        (18 bits)
   zQ = a_p yQ - b_p yI        (18 bits)

4.3 Despreading
---------------

For block ``n`` of group ``g`` and port index ``q``, with ``f = q & 1`` and
``t = q >> 1``:

.. code-block:: text

   S_q(n) = sum over k', l of (-1)^(k' f) (-1)^(l t) z(n, k', l)     (20 bits)
   d_q(n) = sat(rnd(S_q(n), 3), 16)

A single port with a flat channel ``h`` gives ``d_q(n)`` = ``h`` for its own
``q`` and 0 for the other three.

4.4 Energy
----------

The correlator bank measures each port's energy from the despread values of
every block and antenna:

.. code-block:: text

   e = sat(rnd(d, 4), 12)                    for I and Q
   E_p = sum over a, n of (eI^2 + eQ^2)      (unsigned, at most 30 bits)

The load pass measures all eight ports. A cancellation pass of group ``g``
measures the four ports of group ``g`` again from the residual that it writes
and replaces their energies. The other group's energies are kept.

4.5 Decision
------------

The selector takes the port with the largest ``E_p`` among those that are
neither masked in ``PORT_MASK`` nor detected, the lowest port number winning a
tie. The port is detected when

.. code-block:: text

   E_p > THRESHOLD   and   detected count < min(MAX_CANCEL, 6)

and it is appended to the detection list. Otherwise, and when no port is
eligible, refinement starts. A bundle therefore has at most six cancellation
passes.

4.6 Cancellation pass
---------------------

The pass for port ``p`` of group ``g`` reads the 96 elements of group ``g``
from the group's current residual buffer in address order and writes each
cancelled element to the same address of the other buffer. The group's pointer
then moves to that buffer. The other group is neither read nor written.

Per antenna the pass derotates every element (section 4.2) and despreads each
block with the port's cover codes into ``d(n)`` (section 4.3). A 5-tap real
filter smooths ``d`` across frequency, with the band edges mirrored:

.. code-block:: text

   d(-2) = d(2)    d(-1) = d(1)    d(24) = d(22)    d(25) = d(21)
   h(n)  = sat(rnd(C0 d(n-2) + C1 d(n-1) + C2 d(n) + C3 d(n+1) + C4 d(n+2), 9), 16)

for I and Q separately, where ``C0`` to ``C4`` are the 10-bit signed
coefficients of the shadow set. Each product has 26 bits and the sum 28.
``h(n)`` is written to the estimate bank of group ``g`` at address
``24 q + n``. Each element of block ``n`` is then rebuilt and subtracted:

.. code-block:: text

   w   = w_f(k') w_t(l)
   xI  = w (a_p hI - b_p hQ)                         (18 bits)
   xQ  = w (b_p hI + a_p hQ)                         (18 bits)
   rI  = sat(yI - xI, 16)
   rQ  = sat(yQ - xQ, 16)

The correlator bank measures ``r`` as it is written (section 4.4).

4.7 Refinement
--------------

Refinement runs for group 0 and then for group 1, whether or not the group
has a detected port. For each group, one pass over the group's final residual
despreads all four ports (section 4.3) and writes ``d_q(n)`` to
``u_ram_scratch`` at address ``24 q + n``. The same pass adds up the residual
energy of each antenna over both groups:

.. code-block:: text

   u   = sat(rnd(r, 4), 12)                   for I and Q
   R_a = sum over all 192 elements of (uI^2 + uQ^2)     (unsigned, at most 32 bits)

Then, for each detected port of the group, the filter of section 4.6 runs over
the port's 24 scratch values and its output ``hr(n)`` is added to the stored
estimate:

.. code-block:: text

   est(n) = sat(est(n) + hr(n), 16)           for I and Q of every antenna

4.8 Schedule
------------

The following table gives the worst-case cycles of one bundle with six
detections and ``m_axis_tready`` held high. Both lane counts of section 5.3
keep the element rate, so the table holds for the built ``LANES`` = 2.

============================================== ===========
Step                                           Cycles
============================================== ===========
Load pass and first decision                   about 210
Six cancellation passes of 96 elements,        about 760
pipeline and decision
Refinement, two group passes and six port      about 560
passes
Total, against the limit of 3,200              about 1,530
============================================== ===========

The report of 2 + 24 D beats overlaps the next load pass, and a bundle's 192
beats arrive while the previous bundle is processed, so the spacing of
reports in steady state equals the bundle's processing time.

5 Pipeline and latency
======================

5.1 Fixed latencies
-------------------

Two latencies are fixed, and the block measures both in every pass.

===================== =========================================== ========
Latency               From, to                                    Limit
===================== =========================================== ========
Cancellation          cycle in which an element's read is         30
                      presented to its residual buffer wrapper,
                      to the cycle in which its cancelled value
                      is presented to the other buffer's wrapper
Decision              cycle in which the last element of a pass   10
                      enters the correlator bank, to the cycle
                      in which the decision is valid
===================== =========================================== ========

``CANCEL_LATENCY`` and ``DECISION_LATENCY`` hold the largest value seen in the
last completed bundle. The load pass counts as a pass for the decision
latency.

5.2 Stage plan
--------------

The period is 888.9 ps. After 25 ps of uncertainty, 5% OCV and register
overhead about 760 ps remains for logic at the slow corner. Every arithmetic
register stage of the cancellation pipeline must use at least 533 ps (60% of
the period) on its worst routed path, so stages are balanced rather than
added. The planned stages are:

===== ============================================== =================
Stage Logic                                          Cycle of element
===== ============================================== =================
R0    read address and request at the wrapper        0
R1    SRAM access (218 ps clock to output)           1
R2    read capture next to the SRAM                  2
T     transport to the lane                          3
D     derotation and block despreading               4
W     delay line until d(n+2) is complete            5 to about 14
F1    five products per component, carry-save tree   about 15
F2    final carry-propagate adder, round, saturate   about 16
B     rebuild, subtraction and saturation            about 17
W0    write data at the wrapper                      about 18
===== ============================================== =================

The first element of block ``n`` waits 11 elements for the last element of
block ``n + 2``, so the cancellation latency is about 19 cycles against the
limit of 30. The decision path after the last element is despread end,
square, accumulate, lane sum, compare and threshold, at most 10 cycles.

5.3 Lanes
---------

``LANES`` sets the number of antenna lanes and filters. At 4, each lane
handles one antenna. At 2, derotation, despreading, rebuild and subtraction
stay four antennas wide at one element per cycle, and each lane's filter
serves two antennas in turn. A filter is needed once per block per antenna, so
the shared filter keeps the element rate and adds one cycle to the
cancellation latency. The value is set from the first synthesis (section 8).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` and ``lite_clk`` come from one source with rising edges aligned at the
pins, and are timed together. A path between them has one ``clk`` period. An
event that crosses between the domains is carried by a level or a counter that
holds each value for at least one ``lite_clk`` period. A dropped bundle also
crosses as a pulse that two ``clk`` flip-flops (``drop_recent_q``) hold for
two ``clk`` cycles, so exactly one ``lite_clk`` edge samples it, also once the
drop count has stopped at 65535 (release 1.2). There are no asynchronous
inputs and no synchronisers.

6.2 Resets
----------

All resets are synchronous and active low. The following table gives each
reset's domain, minimum length and effect.

============== ============== ================== ======================================
Reset          Clock          Minimum length     Effect
============== ============== ================== ======================================
``rst_n``      ``clk``        8 ``clk`` cycles   core, both streams, pilot generator,
                                                 counters and latency registers
``lite_rst_n`` ``lite_clk``   4 ``lite_clk``     AXI4-Lite slave and register file
                              cycles             (staged and applied sets to defaults)
============== ============== ================== ======================================

While ``rst_n`` is low ``s_axis_tready`` and ``m_axis_tvalid`` are low. A
bundle in flight is lost and a report in progress ends without ``tlast``.
After ``rst_n`` the ingress discards beats until one carries both
``s_axis_tuser`` bits, because the pilot position within the occasion is lost.
The SRAM contents are not cleared.

While ``lite_rst_n`` is low the AXI4-Lite slave accepts no request and drives
no response. A request in progress is dropped. The core finishes its bundle
with its shadow set, and the next load pass copies the defaults.

Each domain passes its reset state to the other as a level. While either
domain is in reset, the ``lite_clk`` registers that receive the report and
drop counters follow them, so a reset of one domain neither invents nor loses
an interrupt event for a count that changes outside the reset. A drop counted
at the ``clk`` edge at which the core enters reset, or at a ``lite_clk`` edge
one ``clk`` cycle before it, is seen only once the core is in reset and sets
no bit. The
``drop_recent_q`` flip-flops have no reset. ``bundle_dropped`` is low while
``rst_n`` is low, so they are clear within four cycles of it, and the drop
event is masked while either domain is in reset.

Every clock gate of the RTL is open while its domain is in reset, so
synchronous resets reach gated registers. The gates that synthesis infers
(section 6.5) open on the enables of their registers, which include the reset
of a register that has one. The minimum lengths cover the gates' latch cycle
and the deepest pipeline that a reset must clear.

6.3 Modes
---------

The block has two timing modes.

====== ================================ ==================================
Mode   Clocks                           ``scan_en``
====== ================================ ==================================
func   ``clk`` 888.889 ps, ``lite_clk`` 0 by case analysis
       1777.778 ps
shift  both 5 ns                        an input with the shift budget of
                                        the core ports (0 to 2 ns)
====== ================================ ==================================

In the shift mode ``scan_en`` is timed from its port to every SE pin and
every clock gate's test enable, so that its change between shift and capture
and its buffer tree are checked at both corners. The tree has to reach the
latest SE pin after its clock, so it starts with delay buffers at the port
(two on R13), added after the clock tree until every ``scan_en`` path holds
the hold margin at SS and FF.

6.4 Scan
--------

Every flip-flop is a scan flip-flop on one of 16 chains from ``scan_in[i]``
to ``scan_out[i]``. Each chain holds flip-flops of one clock only, and the
``lite_clk`` flip-flops form their own chain. Flip-flops are swapped to scan
cells after the floorplan and stitched by location after global placement.
Once the clock tree stands, each chain is stitched again leaf by leaf of the
tree, so that a hop joins two flip-flops on one leaf wherever it can. The
chains keep their lengths and their pins.
The cloned chosen-port, cover-code and coefficient registers are on chains
like every other flip-flop. Every clock gate, of the RTL or inferred, takes
``scan_en`` as its test enable. The scan cells have only an inverting output, so a chain inverts
between flip-flops. Release 1.2 adds the two ``drop_recent_q`` flip-flops
by ECO, each to a different chain of 705 ``clk`` flip-flops with an inverter
after it, so those chains hold 706 and still invert, and a full load stays
706 cycles.

6.5 Clock gating
----------------

The RTL gates the lanes, the pilot stores and the register bank through its
gate wrapper. Synthesis gates further register groups that have an enable,
at least 8 bits, and change on under 15% of the workload's cycles, with at
most 32 bits behind a gate. The groups are listed by
``scripts/gating_candidates.py`` from the activity of the sign-off's workload
run. The status counts that ``lite_clk`` reads (cancellation and decision
latency, report and drop counts, and ``drop_recent_q``) stay ungated, so
that their clock arrives with the other ``clk`` registers at the crossing.

7 Physical design
=================

7.1 Floorplan
-------------

The die is 216.432 x 144.180 um, a rectangle of 3:2 aspect sized at RTL
freeze for 54% utilization of cells and macros at the floorplan (section 9).
It stays fixed since, so that the macros, fences and feed points keep their
places. A later netlist may fill less of the core, and must not fill more
than 55%. Input stream pins are on the west edge, output stream pins
on the east edge, and control, clock, reset and scan pins on the south edge.

The modem's thermal and process monitor needs a keep-out of 15 x 15 um
centred one third of the way in from the west edge at mid-height. With its
2 um halo it is a 19 x 19 um hard placement blockage with M1 to M3 routing
blockages over the same area, and the M1 and M2 rails are cut there. M4 and
above cross it.

An 84 um tall SRAM always spans the keep-out's height, so no SRAM can stand
above or below it. The SRAMs stand in two groups with their tops flush with
the core, from y = 57.984 to 141.984 um, as the following table gives.

================= ================== ============ ===============================
SRAM              x (um)             Pin edge     Traffic
================= ================== ============ ===============================
``u_ram_rx``      2.160 to 18.880    east         ingress writes, load pass reads
``u_ram_res_a``   28.080 to 44.800   east         load pass writes, passes read
                                                  and write
``u_ram_res_b``   120.096 to 136.816 west         passes read and write
``u_ram_est_0``   145.584 to 162.304 west         passes and refinement, egress
``u_ram_est_1``   171.504 to 188.224 west         passes and refinement, egress
``u_ram_scratch`` 197.424 to 214.144 west         refinement
================= ================== ============ ===============================

Each pin edge has an escape channel of at least 8.64 um for its wrapper
registers and hold buffers. Between the west group and the east group lies a
street of 75 um with the keep-out at its west side. A cancellation pass reads
one residual buffer and writes the other, so its residual loop runs from one
group through the lanes to the other, with capture registers at each macro
and wires on M4 and above.

The monitor must sit at the hot spot. The lanes dissipate most, and within a
lane the derotation and despread stage of the correlator (registers
``sum_q``, ``block_q`` and ``residual_q`` of ``u_corr`` and the lane's
``element_q``, with their fan-in cones) holds 2.1 to 2.2 mW in 638 um2 of
cells in the workload power of layout R6, 1.31 to 1.37 mW per 400 um2 of
cells. The rest of the lane comes to 0.5 to 1.2 mW per 400 um2 of cells,
and a 20 x 20 um window over an SRAM and its channel holds about 0.9 mW. At
global placement this stage of each lane is held in a
U-shaped fence around the keep-out, lane 0 on its south half and lane 1 on
its north half. The fences are found from the register names and their
fan-in cones, and are given from the keep-out centre.

====== ===================================== ==============================
Lane   Boxes from the centre (um)            Area, cells
====== ===================================== ==============================
0      x -18.0 to 24.0, y -24.0 to -9.5      828 um2, 638 um2 of cells (77%)
       x 9.5 to 24.0, y -9.5 to 0
       x -18.0 to -9.5, y -9.5 to 0
1      x -18.0 to 24.0, y 9.5 to 24.0        828 um2, 638 um2 of cells (77%)
       x 9.5 to 24.0, y 0 to 9.5
       x -18.0 to -9.5, y 0 to 9.5
====== ===================================== ==============================

A 20 x 20 um window touches the 15 x 15 um keep-out when it lies within
27.5 um of its centre, so every window inside a fence touches it. A window
that touches the keep-out also covers part of the 2 um halo, where no cell
stands. Its neighbour one step further out sheds that dead strip and
gains a strip beyond the fence, so the fences end 3.5 um inside that range
and soft blockages 4.5 um wide run along their outer edges (x 24.0 to 28.5
and y -28.5 to -24.0 and 24.0 to 28.5). Without them the rest of the lanes
pressed against the fences, and at placement the hottest window lay one
step beyond the keep-out. The west ends stop at x = 54.1 um, just east of the
channel of ``u_ram_res_a``, and the east arms end at x = 96.1 um, 24 um short
of the pin edge of ``u_ram_res_b``. The fences serve global placement only.
Legalization and repair move about 350 of the 4,250 fenced cells of each
lane out of their fence, half of them by less than 2 um, and the clock tree
and the repair buffers are placed among them. The rest of the lanes lie next to their fences, the ingress at
the south-west, the egress at the south-east, and the sequencer, selector,
configuration and control registers at the south centre next to their pins.

7.2 Power grid
--------------

The grid uses M1 and M2 rails and straps up to M7. M8 and M9 carry the modem's
grid and no signal of the block. Static IR drop is analysed with feed points
where the modem's grid connects, and must stay within 3% of the supply on each
rail. For the analysis each SRAM counts 3.5 mW in all.

7.3 Cells
---------

Synthesis maps to LVT and RVT cells, with LVT flip-flops. SLVT cells are used
only on paths that miss at the slow corner, at most 32% of cells. Leakage is
recovered in two steps, each swapping LVT cells and flip-flops to RVT cells
of the same footprint from the largest setup slack down, while every path
through a swapped cell keeps a guard band at SS:

- after setup repair on the clock tree, before hold repair, so that the
  slower cells take part of the hold work. The guard band is 40 ps, because
  on R12 the worst path lost 33 ps from the placement estimate to global
  routes.
- on the routed layout, with extracted wires. No wire moves, since the swap
  keeps footprint and pins. The guard band is 10 ps: on R8 the flow's
  extraction read at most 5.1 ps more slack than the sign-off's at any
  endpoint within 200 ps of failing.

The clock network, the clock gates and the port buffers keep their cells.
The kit's highest threshold flavour was weighed for paths with large slack
and is not used, for the reasons in the run record of the power recovery.

The clock tree is built with LVT buffers from BUFx4 to BUFx12f, sized by
their loads against a slew of 60 ps, and BUFx6f to BUFx16f at the roots.

The chosen-port, cover-code and coefficient registers drive both lanes,
and their loads lie on both sides of the keep-out. They are cloned from
placed timing until none drives more than 23 functional sinks, before scan
stitching, so that with the next scan input on the same net none drives more
than 24.

7.4 The 1.2 GHz grade
---------------------

The 1.2 GHz grade is the RTL of release 1.2 (``ID`` 0x5A530101) laid out
anew with ``clk`` at 1.2 GHz. It keeps the outline of 216.432 x 144.180 um
and the ports, pin shapes and pin order of layout E1, the 1.125 GHz grade, so
that it drops into the same place in the modem. Function, registers, ``ID``,
outline and pins are those of release 1.2. The grade differs in its clocks,
its port budgets, its timing models, its power bounds and the layout inside.
Everything else is as for the 1.125 GHz grade. The functional constraints
are ``constraints/func_1200.sdc``, the shift mode keeps
``constraints/shift.sdc``, and the sign-off limits are those of
``signoff/zaniah_1200.limits.toml``.

The following table gives the clocks of both grades.

==================== ========================= =========================
Clock                1.125 GHz grade           1.2 GHz grade
==================== ========================= =========================
``clk``, func        888.889 ps (1.125 GHz)    833.333 ps (1.2 GHz)
``lite_clk``, func   1,777.78 ps (562.5 MHz)   1,666.67 ps (600 MHz)
both clocks, shift   5 ns                      5 ns
==================== ========================= =========================

``lite_clk`` is still divided by two outside the block from the source of
``clk``, with rising edges aligned at the pins (section 6.1), so a crossing
is timed over one ``clk`` period of 833.333 ps. The clock uncertainty stays
at 25 ps for setup and 8 ps for hold, and the derates at 5%.

The following table gives the port budgets of the functional mode, as delays
outside the block in ps, and what each leaves of its clock's period inside
the block. Every minimum is 0, and the shift mode keeps 2,000 ps at 5 ns on
every port.

====================================== ============ ========= ========= =============== ===============
Ports                                  Clock        Budget,   Budget,   Left inside,    Left inside,
                                                    1.125 GHz 1.2 GHz   1.125 GHz       1.2 GHz
====================================== ============ ========= ========= =============== ===============
``s_axis_*``                           ``clk``      310       310       578.9 (65.1%)   523.3 (62.8%)
``m_axis_*``                           ``clk``      445       445       443.9 (49.9%)   388.3 (46.6%)
``s_axil_*``, ``lite_rst_n``, ``irq``  ``lite_clk`` 890       890       887.8 (49.9%)   776.7 (46.6%)
``rst_n``                              ``clk``      444       417       444.9 (50.1%)   416.3 (50.0%)
``scan_in``, ``scan_out`` 0 to 14      ``clk``      444       417       444.9 (50.1%)   416.3 (50.0%)
``scan_in``, ``scan_out`` 15           ``lite_clk`` 444       417       1,333.8 (75.0%) 1,249.7 (75.0%)
====================================== ============ ========= ========= =============== ===============

The stream and AXI4-Lite budgets keep their values in ps, because the delays
of the neighbouring blocks and of the wires across the modem do not scale
with this block's clock. The block therefore gives up the whole 55.56 ps by
which the core period shrinks on every stream path, and 111.11 ps on every
AXI4-Lite path. The clock uncertainty of 25 ps comes off what is left, so a
register path from ``m_axis_tready`` has 363.3 ps at most and one from the
input stream 498.3 ps.

``rst_n`` and the scan ports take half the core period, rounded to a whole
ps, as the 1.125 GHz grade's 444 ps (444.44 ps) were derived. This gives
417 ps (416.67 ps), so the block and its parent share the period evenly. The
budget must follow the period, because at 444 ps ``rst_n`` would miss by
19 ps at 833.333 ps on the path of E1.

The SRAM power of the IR analysis and the logic power are bounded at the
same energy per access and per cycle as for the 1.125 GHz grade, scaled by
1.2 / 1.125 = 1.0667. The following table gives the bounds.

=============================== ============= ============= ========================================
Figure                          1.125 GHz     1.2 GHz       Derivation
=============================== ============= ============= ========================================
SRAM power in the IR analysis   >= 21.0 mW    >= 22.4 mW    3.5 mW per SRAM becomes 3.733 mW, for
                                                            six SRAMs
Logic power, workload at TT     <= 20.96 mW   <= 22.36 mW   20.96 mW x 1.0667
Cell area                       <= 8,540 um2  <= 9,380 um2  cell area of R13 (8,530 um2) plus 10%
Block power, workload at TT     <= 40.4 mW    not bound     recorded only
Leakage at TT                   <= 0.796 mW   not bound     recorded only
=============================== ============= ============= ========================================

The SRAM view gives 3.228 mW of clock-pin power at 1.2 GHz (1.345 pJ on each
edge) and 0.129 mW of leakage, so 0.376 mW is missing from each instance. The
sign-off configuration adds 0.38 mW to every SRAM, and with clock pins and
leakage alone the six SRAMs then count 22.42 mW. Their data pins come on top.
The IR drop stays bounded at 3% of the supply.

The layout inside is built at the grade's constraints, as the following table
gives. Floorplan, macros, keep-out, fences, power grid and clock tree cells
are those of sections 7.1 to 7.3.

=============================== ============================ ============================
Step                            1.125 GHz grade              1.2 GHz grade
=============================== ============================ ============================
Synthesis                       LVT and RVT logic, balanced  LVT logic with RVT logic
                                                             barred, for speed
Threshold swap after the tree   LVT to RVT, 40 ps guard band the same
Threshold swap when routed      LVT to RVT, 10 ps guard band the same
SLVT cells                      none used                    none used
Hold repair margin              5 ps                         12 ps
Timing ECO                      none, the routed layout is   on the sign-off's parasitics
                                final                        of the routed layout, with
                                                             ``scan_en`` timed as in shift
Stage use, 60% of the period    533 ps                       500 ps
=============================== ============================ ============================

Apart from the clock gates, every RVT cell of the grade comes from the two
swaps, which give back leakage only where the setup slack at SS allows it.
The hold margin of 12 ps covers the 7.9 to 8.9 ps of hold slack that the LVT
short paths lost at FF from global to detailed routing in the trial of the
chosen synthesis setting. The scan chains keep their pins and their lengths
of 705 or 706 ``clk`` flip-flops, but the new synthesis moves flip-flops
between them, so the grade has a chain table of its own (Zaniah-SIC
Integration Notes, section 9.5).

7.5 Spare cells
---------------

Layout B1 is layout E1 of release 1.2 with groups of spare cells placed into
its free sites, so that a later fix of a few gates and a flop or two can be
made in the metal layers alone. The spares are chosen for fixes in general,
most of which land in control and status logic, and not for any one change.
Every spare is RVT, to keep its leakage low. The following table gives the
cells of one group.

========================= ===== ============================================
Cell                      Count Use in a fix
========================= ===== ============================================
``SDFHx1_ASAP7_75t_R``    2     a new register, the scan flop that synthesis
                                maps to, so it can join a chain
``INVx1_ASAP7_75t_R``     2     polarity, or a pair as a hold delay
``NAND2xp5_ASAP7_75t_R``  2     any two-input function with the inverters
``NOR2xp33_ASAP7_75t_R``  2     any two-input function with the inverters
``AO21x1_ASAP7_75t_R``    1     a set term or a mux leg
``OA21x2_ASAP7_75t_R``    1     a clear or hold term
``XOR2xp5_ASAP7_75t_R``   1     a compare or a parity bit
``BUFx4f_ASAP7_75t_R``    1     a long wire or a setup repair
``TIELOx1_ASAP7_75t_R``   1     holds every input of the group low
========================= ===== ============================================

Every input of a spare, the clock, scan enable and scan input of the flops
included, is tied low by its group's tie cell, and no output is connected.
A spare flop is on no scan chain and no clock tree until a fix uses it. The
scan-shift check leaves out spare flops whose clock pin is still tied, so
that a used spare flop must join a chain of its own clock. Spare cells are
named ``spare_<group>_<type><n>`` (``spare_g21_nand1``, for example).

The groups lie on three grids of points:

- a grid at a 20 um pitch over the core, starting 10 um inside its corner,
  so that no site lies more than 14.2 um from a point of a full grid. A point
  on an SRAM, or within 5 um of the side of one, is left out.
- a point at each 20 um height of the grid on the centre line of every
  channel between two SRAMs that is narrower than 20 um, since those
  channels hold the SRAMs' pin buffers and lie far from the open core.
- a grid at a 10 um pitch over the box of the register file's cells, found
  by the instance names ``u_regs.*``, which replaces the coarse points within
  5 um of that box.

Each cell of a group takes the free sites nearest to its point, the flops
first. Sites under the monitor keep-out and its halo and within the SRAMs'
0.54 um halos are never used. Sites inside a unit's placement region are
used, and a spare inside an exclusive region joins that region's group
before legalization, or the legalizer would move it out. A group whose
cells lie more than 5 um from its point after legalization is dropped. The
flow script finds rows, free sites, regions and the register file's cells
by query (``flow/spare_eco.tcl``, with the plan in
``flow/settings_spare.tcl``).

The spare area must lie between 0.5% and 2% of E1's cell area of 8,532 um2,
that is 43 to 170 um2. A group takes 1.53 um2, so the plan allows at most
111 groups. The ECO may change the wires of 500 nets at most: one tie net a
group, fewer than 100, and the rest for nets that the router moves next to
the new cells. The sign-off's frozen check of B1 keeps ports, pins, pin
order, outline, placement, clock tree and logic of E1, with the spares
excepted, and requires that no cell of E1 moves or is removed.

The spares are the one class of cells in B1 that serves no function of the
release. Their count, area and leakage are given in the run record of B1.

7.6 Fix F1
----------

Layout F1 is layout B1 with one change of the register file made from its
spare cells in the metal layers alone. ``IRQ_STATUS[2]``
(``DROP_COUNT_FULL``) is set at each ``lite_clk`` edge that sets
``BUNDLE_DROPPED`` while ``DROP_COUNT``, as seen by that edge, is 65,535,
``IRQ_ENABLE[2]`` enables it into ``irq``, and ``ID`` reads 0x5A530102
(Zaniah-SIC Interface, sections 5.3 and 5.4). The new event is the drop
event of release 1.2 ANDed with the full count, so it carries the same masks
of either reset. The new status flop is clocked with ``irq_status_q[1]`` on
``lite_clk`` and the new enable with ``irq_enable_q[1]`` behind the bank
clock gate, and both join the ``lite_clk`` scan chain, which grows from 601
to 603 flops. Every cell of B1, fill included, keeps its master and place.

7.7 The compact derivative
--------------------------

The compact derivative is release 1.4's function (layout F1, ``ID``
0x5A530102) laid out anew in a smaller slot of the modem, at the same clocks
and with the same ports, pin sides and pin order. Its layouts are D1, D2 and
on. The RTL, model, cases and bench are F1's patched copy, and the netlist is
that copy synthesized with the release's script and settings. The sign-off
limits are those of ``signoff/zaniah_compact.limits.toml``. Everything that
this section does not name is as for the 1.125 GHz grade.

The die is 196.560 x 131.220 um (25,792.6 um2, aspect 1.498), on the 0.432 um
and row grids. Inside the 2.16 um margin the core is 192.240 x 126.900 um, 470
rows. The patched netlist has 7,230.8 um2 of cells and 8,426.9 um2 of SRAMs,
which fill 64.2% of the core at the floorplan, against a bound of 66%.

The monitor keep-out keeps its rule of section 7.1 and lies at (65.52, 65.61)
um. With its halo it covers x 56.02 to 75.02 um and y 56.11 to 75.11 um. An
84 um SRAM in a 126.9 um core spans y 45 to 86 um wherever it stands, so no
SRAM can stand above or below the keep-out, and all six stand in the band
beside it. West of the keep-out there is room for two SRAMs with their
channels (53.9 um), and east of it for four. The SRAMs keep the groups, pin
edges and top alignment of section 7.1, from y = 45.024 to 129.024 um, as the
following table gives.

================= ================== ============ ============================
SRAM              x (um)             Pin edge     Escape channel (um)
================= ================== ============ ============================
``u_ram_rx``      2.160 to 18.880    east         9.200
``u_ram_res_a``   28.080 to 44.800   east         8.720 to the fence, 11.220 to
                                                  the keep-out's halo
``u_ram_res_b``   100.224 to 116.944 west         8.704 from the fence
``u_ram_est_0``   125.712 to 142.432 west         8.768
``u_ram_est_1``   151.632 to 168.352 west         9.200
``u_ram_scratch`` 177.552 to 194.272 west         9.200
================= ================== ============ ============================

Every channel holds at least the 8.64 um of section 7.1. The residual loop
runs from the channel of ``u_ram_res_a`` across the keep-out's band to that of
``u_ram_res_b``, 55 um between the pin edges, on M4 and above. The ingress
lies south of ``u_ram_rx`` next to the input stream pins, and the egress south
and east of the east group next to the output stream pins.

The escape channel of ``u_ram_res_a`` ends at the keep-out's halo, so the
lane fences of section 7.1 cannot close around the keep-out. Each fence is a
C open to the west: a bar beyond the halo and an arm east of it. The hot-spot
check steps its 20 x 20 um windows by 2 um from the die's origin, so the
windows that touch the 15 x 15 um keep-out start at x and y from 40 to 72 um
and together span 40 to 92 um on both axes. The fences end inside that span,
and soft blockages lie beyond the bars and over the west 4 um of the channel
of ``u_ram_res_b``, so that a window one step out gains little. The fences
hold the same registers and cones as in section 7.1, and the following table
gives their boxes from the keep-out centre.

====== ===================================== ==============================
Lane   Boxes from the centre (um)            Area, cells
====== ===================================== ==============================
0      x -12.0 to 26.0, y -25.5 to -9.5      788.5 um2, 623.2 um2 of cells
       x 9.5 to 26.0, y -9.5 to 0            (79%)
       x -12.0 to -9.5, y -9.5 to 0
1      x -12.0 to 26.0, y 9.5 to 26.0        807.5 um2, 629.3 um2 of cells
       x 9.5 to 26.0, y 0 to 9.5             (78%)
       x -12.0 to -9.5, y 0 to 9.5
====== ===================================== ==============================

The soft blockages are x -12.0 to 26.0 um at y -30.0 to -25.5 and 26.0 to
30.5, and x 26.0 to 30.0 um from y -25.5 to 26.0. Without the last one, a
window one step east of the keep-out over the channel's registers came within
1.3% of the hottest touching window at placement.

A channel of 8.7 to 9.2 um carries 240 to 255 M3, 180 to 190 M5 and 135 to
143 M7 tracks across its width, less the straps, and about 265 signals of its
SRAM. On layout D2 the nets at the channel mouths used 26 to 38% of those
tracks, and 53% at mid-height of the channel of ``u_ram_res_a``, with 95 of
395 M4 tracks and 58 of 296 M6 tracks over the keep-out. The SRAMs block M1
to M4 only, so M5 to M7 also cross them.

The power grid is that of section 7.2. The logic covers about 14,900 um2 of
the core outside the SRAMs, their halos and the keep-out, against 20,200 um2
in the 1.125 GHz grade, so its power density is about a third higher. The
modem's M8 straps keep their 50 um pitch from y = 25 um, which gives feed
rows at 25, 75 and 125 um and 54 feed points a rail on the M7 straps
(``signoff/zaniah_compact.power.toml``). No point of the smaller core lies
more than 25 um from a feed row, against 17 um above the top row of the
1.125 GHz grade, where E1's drop peaked. Layout D2 dropped 1.44% on VSS, so
the grid's strap pitch stands.

An output port whose net also feeds a cell gets a buffer of its own, so that
its timing model carries its own load only. ``s_axil_wready`` is a buffer on
the net of ``s_axil_awready``, and without it the model of that port
differed from the block by 12.7 ps on layout D3.

The spare plan of section 7.5 applies as it is, with the groups placed by the
flow right after detailed placement as fixed cells, before the clock tree
(``flow/spares.tcl``). Later repairs may neither remove an idle spare nor
split its tie net. The spare area must lie between 0.5% and 2% of the
derivative's own cell area, which the spare check takes from the netlist.

8 Size
======

The planned size is about 50,000 cells plus 8,427 um2 of macros. The first
synthesis sets ``LANES`` and the outline, and its figures are recorded in the
run table.

9 RTL freeze
============

The RTL is frozen at commit 31cecf2. The following table gives the figures of
the frozen RTL at ``LANES`` = 2.

============================== ===========================================
Figure                         Value
============================== ===========================================
Cells after synthesis          51,224
Cell area after synthesis      7,416 um2, plus 8,427 um2 of SRAMs
Core at 54% and 3:2            212.112 x 139.860 um
Die with its core margin       216.432 x 144.180 um, 31,205 um2
============================== ===========================================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the landing check holds coverage of lines and branches at
90% or more.

7.8 Fix F2
----------

Layout F2 is layout D4 with one change of the report header made from its
spare cells in the metal layers alone. Header bit 25, ``OVERLAP``, is 1 on a
bundle whose PRB offset the final-bundle rule of section 3.4 moved back, and
``ID`` reads 0x5A530103 (Zaniah-SIC Interface, sections 4.2 and 5.3). The
flag is the pilot generator's final-bundle term, which already positions that
bundle's pilots. The sequencer captures it beside the first-of-occasion flag
at the same bundle start, so a report's index and flag come from one pilot
generator state, and the egress latches it into the header register that D4
already holds for bit 25, whose D pin was tied low. The new flop is clocked
with the first-of-occasion flag on ``clk``, has no reset like that flag, and
joins a ``clk`` chain of 705 flops, which then holds 706, the full load of
section 6.4. The identifier's bit 0 is the old read bit ORed with the ID
address. Every cell of D4, fill included, keeps its master and place, and F2
keeps D4's outline, ports, pins and pin order. F1 and the 1.2 GHz grade do
not get the change.
