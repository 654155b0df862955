.. ===========================================================================
.. interface.rst
.. Zaniah-SIC ports, registers and report format
.. ===========================================================================

========================================
Zaniah-SIC Interface
========================================

1 Overview
==========

Zaniah-SIC takes DMRS elements from the resource-element demapper on a 128-bit
AXI4-Stream, sends one report per bundle to the demodulator on a second
128-bit AXI4-Stream, and is configured over AXI4-Lite. Every port is driven
by, or captured in, a register next to its pin.

2 Ports
=======

The block has the following ports.

================== ====== ===== ========== ===========================================
Port               Dir    Width Clock      Function
================== ====== ===== ========== ===========================================
``clk``            in     1                core clock, 1.125 GHz
``rst_n``          in     1     ``clk``    core reset, synchronous, active low
``lite_clk``       in     1                AXI4-Lite clock, ``clk`` divided by 2
``lite_rst_n``     in     1     lite_clk   AXI4-Lite reset, synchronous, active low
``s_axis_tdata``   in     128   ``clk``    one element on antennas 0 to 3
``s_axis_tvalid``  in     1     ``clk``
``s_axis_tready``  out    1     ``clk``
``s_axis_tlast``   in     1     ``clk``    beat 191 of a bundle
``s_axis_tuser``   in     2     ``clk``    bit 0 first beat of a bundle, bit 1 first
                                           bundle of an occasion
``m_axis_tdata``   out    128   ``clk``    report beat
``m_axis_tvalid``  out    1     ``clk``
``m_axis_tready``  in     1     ``clk``
``m_axis_tlast``   out    1     ``clk``    last beat of a report
``m_axis_tuser``   out    1     ``clk``    header beat
``s_axil_awaddr``  in     8     lite_clk
``s_axil_awprot``  in     3     lite_clk   ignored
``s_axil_awvalid`` in     1     lite_clk
``s_axil_awready`` out    1     lite_clk
``s_axil_wdata``   in     32    lite_clk
``s_axil_wstrb``   in     4     lite_clk   byte enables
``s_axil_wvalid``  in     1     lite_clk
``s_axil_wready``  out    1     lite_clk
``s_axil_bresp``   out    2     lite_clk
``s_axil_bvalid``  out    1     lite_clk
``s_axil_bready``  in     1     lite_clk
``s_axil_araddr``  in     8     lite_clk
``s_axil_arprot``  in     3     lite_clk   ignored
``s_axil_arvalid`` in     1     lite_clk
``s_axil_arready`` out    1     lite_clk
``s_axil_rdata``   out    32    lite_clk
``s_axil_rresp``   out    2     lite_clk
``s_axil_rvalid``  out    1     lite_clk
``s_axil_rready``  in     1     lite_clk
``irq``            out    1     lite_clk   level, high while an enabled status bit is set
``scan_en``        in     1     both       scan shift enable, 0 in functional use
``scan_in``        in     16    both       chain inputs
``scan_out``       out    16    both       chain outputs
================== ====== ===== ========== ===========================================

3 Input stream
==============

3.1 Beats
---------

Each beat carries one element on the four antennas. Antenna ``a`` is in bits
``[32a+31:32a]``, I in ``[32a+15:32a]`` and Q in ``[32a+31:32a+16]``, both
signed. A bundle is 192 beats in the order given in the Zaniah-SIC
Specification, section 3.1. Its first beat has ``s_axis_tuser[0]`` set, and
the first beat of an occasion's first bundle has both bits set.
``s_axis_tuser[1]`` is ignored on a beat without bit 0. Beat 191 has
``s_axis_tlast`` set.

3.2 Flow control
----------------

``u_ram_rx`` holds one bundle. Once the last beat of a bundle is accepted,
``s_axis_tready`` stays low until that bundle's load pass has ended, so no
beat is accepted during a load pass or while a complete bundle waits. The
demapper waits with its next beat. ``s_axis_tready`` is also low in the cycle
after any other accepted beat with ``tlast``, and after ``rst_n`` it rises at
the second ``clk`` edge that samples ``rst_n`` high. Otherwise
``s_axis_tready`` is high.

3.3 Framing
-----------

The ingress counts the beats of a bundle from its first beat. The following
table gives its response to each beat.

============================================= =================================
Beat                                          Response
============================================= =================================
``tuser[0]`` = 1 outside a bundle             starts a bundle
``tuser[0]`` = 0 outside a bundle             discarded
``tuser[0]`` = 0, beat 0 to 190, no ``tlast`` stored
beat 191 with ``tlast``                       stored, bundle complete
``tlast`` before beat 191                     framing error, bundle dropped
beat 191 without ``tlast``                    framing error, bundle dropped,
                                              later beats discarded until a
                                              start
``tuser[0]`` = 1 inside a bundle, beat 191    framing error, the open bundle
included                                      is dropped, this beat starts a
                                              new bundle
============================================= =================================

A first beat that also carries ``tlast`` starts a bundle and ends it early,
so the bundle is dropped. Every accepted beat with ``tuser[0]`` set counts as a bundle start for the
pilot position, whether its bundle is kept or dropped. A dropped bundle
produces no report and increments ``DROP_COUNT``. After ``rst_n`` every beat
is discarded until one carries ``tuser`` = 3, which starts a bundle.

4 Output stream
===============

4.1 Report
----------

Each processed bundle gives one report of ``2 + 24 D`` beats, where ``D`` is
the number of detected ports. ``m_axis_tuser`` marks beat 0 and
``m_axis_tlast`` the final beat. The following table gives the beats.

============ ================================================================
Beat         Content
============ ================================================================
0            header (section 4.2)
1            residual energy ``R_a`` of antenna ``a`` in ``[32a+31:32a]``,
             unsigned
2 + 24 s + n estimate ``h(n)`` of the port in detection slot ``s``, antenna
             ``a`` in ``[32a+31:32a]``, I in the low half, signed
============ ================================================================

4.2 Header
----------

The header beat has the following fields. Unlisted bits are 0.

========= ================================================================
Bits      Field
========= ================================================================
[7:0]     ``D``, number of detected ports, 0 to 6
[15:8]    detected-port mask, bit ``p`` for port 1000 + ``p``
[23:16]   bundle index within the occasion, 0 to 63
[24]      first bundle of an occasion
[25]      ``OVERLAP``: 1 when the bundle's PRB offset was moved back by the
          final-bundle rule, else 0 (layout F2; earlier layouts read 0)
[55:32]   detection order, slot ``s`` in ``[32+4s+3:32+4s]`` holding the port
          number ``p``, slots from ``D`` on 0
========= ================================================================

The bundle index comes from the same count of bundle starts that positions
the pilots, so a dropped bundle leaves a gap in the indices.

``OVERLAP`` is 1 exactly when ``CARRIER_PRBS`` >= 8 and
``8 j < CARRIER_PRBS < 8 j + 8``, with ``j`` the header's bundle index and
``CARRIER_PRBS`` the value that the pilot generator took for the bundle's
occasion (Zaniah-SIC Specification, section 3.4). Such a bundle is the
carrier's last eight PRBs and overlaps the bundle before it by
``8 j + 8 - CARRIER_PRBS`` PRBs, which a demodulator that combines the
estimates of adjacent bundles needs. The following table gives the cases.

================================== =============================================
Case                               ``OVERLAP``
================================== =============================================
``CARRIER_PRBS`` = 273             1 on bundle 34, 0 on bundles 0 to 33 and on
                                   any bundle from 35 on
``CARRIER_PRBS`` a multiple of 8   0 on every bundle
``CARRIER_PRBS`` = 0 or 1 to 7     0 on every bundle (0 disables the rule, and
                                   below 8 there is no bundle before the final)
A bundle dropped before the final  the index counts the dropped bundle, so the
one                                flag stays on the report of index ``j``
A new occasion with another        each report follows the ``CARRIER_PRBS`` of
``CARRIER_PRBS`` while the         its own occasion, also while the previous
previous occasion's final bundle   occasion's final bundle is waiting or being
is waiting or being reported       reported
``CARRIER_PRBS`` = 505 to 511      1 on every bundle from index 63 on, since
                                   the index saturates at 63
``rst_n`` or ``lite_rst_n``        ``rst_n`` clears the value that the pilot
between occasions                  generator holds; an occasion after
                                   ``lite_rst_n`` takes the applied set's
                                   default of 0 unless it is written and
                                   applied again
================================== =============================================

4.3 Flow control
----------------

``m_axis_tvalid`` is held until each beat is accepted. A new report starts
only after the previous report's last beat has been accepted. While
``m_axis_tready`` is low the block goes on loading and deciding the next
bundle, and waits before its first cancellation or its refinement
(Zaniah-SIC Specification, section 4.1). Reports keep bundle order. Only
``rst_n`` cuts a report short.

5 Registers
===========

5.1 Access
----------

The AXI4-Lite slave decodes ``awaddr[7:2]`` and ``araddr[7:2]``. A write is
accepted when both its address and data are valid, and ``wstrb`` selects the
bytes written. Both responses are OKAY for a mapped address and SLVERR for an
unmapped one, which reads 0 and ignores writes. A write to a read-only
register is ignored with OKAY.

The slave accepts one write and one read at a time, each completing with its
response. A write takes effect at the ``lite_clk`` edge after its handshake.
A read returns the value that its register holds just before the
``lite_clk`` edge after its handshake, so when a write and a read are
accepted in the same ``lite_clk`` cycle, the read returns the value from
before the write.

5.2 Staged and applied sets
---------------------------

The configuration registers marked *staged* below form the staged set that
the host reads and writes. Writing 1 to ``CONTROL.APPLY`` copies the whole
staged set into the applied set at the ``lite_clk`` edge at which the write
takes effect (section 5.1). The core copies ``THRESHOLD``, ``PORT_MASK``,
``MAX_CANCEL`` and the coefficients from the applied set at the start of each
load pass. The pilot generator copies ``FIRST_CRB``, ``CARRIER_PRBS`` and the
``CINIT`` values as they stand just before the ``clk`` edge that accepts an
occasion's first beat (``tuser`` = 3). A partly written set is therefore
never used, and a write never changes a bundle in flight.

An ``APPLY`` reaches the pilot values of an occasion when its handshake and
the next ``lite_clk`` edge both come before the ``clk`` edge that accepts the
occasion's first beat. One with its handshake at the last ``lite_clk`` edge
before that ``clk`` edge reaches only those of later occasions.
``lite_rst_n`` sets both sets to their defaults at the first ``lite_clk``
edge that samples it low. When that edge comes before the ``clk`` edge that
accepts an occasion's first beat, the occasion takes the default pilot values
unless a later ``APPLY`` reaches them, and a ``lite_rst_n`` first sampled low
at that ``clk`` edge or later leaves them unchanged. An ``APPLY`` or
``lite_rst_n`` between a bundle's last beat and the rise of
``s_axis_tready`` that ends its load pass may or may not reach the values
that the core copies for that bundle.

An ``APPLY`` write that is in progress when ``lite_rst_n`` falls gets no
response, and both sets hold their defaults after the reset whether or not
it was executed. ``rst_n`` leaves both sets unchanged, so an ``APPLY``
written before, during or just after ``rst_n`` is used from the first
occasion that starts after it.

5.3 Map
-------

The register map is as follows.

====== ==================== ====== ============ ========================================
Offset Name                 Access Reset        Bits
====== ==================== ====== ============ ========================================
0x00   ``ID``               RO     0x5A530103   block identifier and version
0x04   ``CONTROL``          WO     0            [0] ``APPLY``, reads 0
0x08   ``STATUS``           RO     --           [0] core in reset, [1] bundle in flight,
                                                from the start of its load pass until
                                                its report is handed to the egress,
                                                [2] report in progress, from then to its
                                                last beat
0x0C   ``IRQ_STATUS``       W1C    0            [0] ``REPORT_DONE``, [1] ``BUNDLE_DROPPED``,
                                                [2] ``DROP_COUNT_FULL``
0x10   ``IRQ_ENABLE``       RW     0            [2:0], one enable for each bit of
                                                ``IRQ_STATUS``
0x14   ``THRESHOLD``        staged 0x00100000   [31:0], unsigned
0x18   ``PORT_MASK``        staged 0x00         [7:0], 1 masks port 1000 + ``p``
0x1C   ``MAX_CANCEL``       staged 6            [2:0], 7 acts as 6
0x20   ``COEF_0_1``         staged see below    [9:0] ``C0``, [25:16] ``C1``, signed
0x24   ``COEF_2_3``         staged see below    [9:0] ``C2``, [25:16] ``C3``, signed
0x28   ``COEF_4``           staged see below    [9:0] ``C4``, signed
0x2C   ``FIRST_CRB``        staged 0            [8:0]
0x30   ``CARRIER_PRBS``     staged 0            [8:0], 0 disables the final-bundle rule
0x34   ``CINIT_G0_L0``      staged 0            [30:0]
0x38   ``CINIT_G0_L1``      staged 0            [30:0]
0x3C   ``CINIT_G1_L0``      staged 0            [30:0]
0x40   ``CINIT_G1_L1``      staged 0            [30:0]
0x44   ``CANCEL_LATENCY``   RO     0            [7:0], largest of the last bundle, 0
                                                without a cancellation pass
0x48   ``DECISION_LATENCY`` RO     0            [7:0], largest of the last bundle
0x4C   ``REPORT_COUNT``     RO     0            [15:0], reports ended since ``rst_n``
0x50   ``DROP_COUNT``       RO     0            [15:0], bundles dropped since ``rst_n``,
                                                stops at 65535
====== ==================== ====== ============ ========================================

The default coefficients are ``C0`` to ``C4`` = 102, 102, 104, 102, 102,
which sum to 512 (a gain of 1.0). Unused bits read 0. ``REPORT_COUNT``,
``DROP_COUNT`` and the latency registers are reset by ``rst_n`` and count in
the ``clk`` domain. ``REPORT_COUNT`` counts a report at the ``clk`` edge
after its last beat is accepted, and ``DROP_COUNT`` a drop at the second
``clk`` edge after the beat that causes it is accepted (the third for the
second drop of a first beat with ``tlast`` inside an open bundle).
``REPORT_COUNT`` wraps from 65535 to 0. ``DROP_COUNT`` stops at 65535, so
that many drops between two reads never read as none, and only ``rst_n``
clears it.

``ID`` tells the register files apart, as the following table shows.
Releases 1.0 and 1.1 differ only in their layout, and so do releases 1.2
and 1.3. Release 1.4 has two layouts. Layout B1 has the register file of
release 1.2, in which ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` read 0 and
ignore writes, and layout F1 adds ``DROP_COUNT_FULL``. Layout D4 of release
1.5 has F1's register file, and layout F2 of release 1.6 adds header bit 25
(section 4.2) to it; its register file is otherwise D4's. Release 1.8 takes
the pilot values at the first beat (section 5.2) in every layout in use and
keeps each one's register file and ``ID``, so its layouts cannot be told
from the ones they mend by ``ID``. In the earlier releases the pilot
generator takes them two ``clk`` edges after that beat.

======= ============ ==========================================================
Release ``ID``       Register file
======= ============ ==========================================================
1.0     0x5A530100   ``DROP_COUNT`` wraps, ``BUNDLE_DROPPED`` on a count change
1.1     0x5A530100   as release 1.0
1.2     0x5A530101   ``DROP_COUNT`` stops at 65535, ``BUNDLE_DROPPED`` on
                     every drop
1.3     0x5A530101   as release 1.2 (the 1.2 GHz grade)
1.4 B1  0x5A530101   as release 1.2
1.4 F1  0x5A530102   as release 1.2, with ``DROP_COUNT_FULL``
1.5 D4  0x5A530102   as release 1.4 F1 (the compact derivative)
1.6 F2  0x5A530103   as release 1.4 F1; the header carries ``OVERLAP``
1.8 E2  0x5A530102   as release 1.4 F1
1.8 E3  0x5A530102   as release 1.5 D4
1.8 E4  0x5A530103   as release 1.6 F2
1.8 G9  0x5A530101   as release 1.3
======= ============ ==========================================================

5.4 Interrupts
--------------

``REPORT_DONE`` is set when ``REPORT_COUNT`` changes, as seen in the
``lite_clk`` domain. ``BUNDLE_DROPPED`` is set for every dropped bundle, at
the ``lite_clk`` edge that first sees ``DROP_COUNT`` move, or would see it
move once the count has stopped at 65535. ``DROP_COUNT_FULL`` is set at each
``lite_clk`` edge that sets ``BUNDLE_DROPPED`` while ``DROP_COUNT``, as seen
by that edge, is 65535. The drop that brings the count to 65535 sets it, and
so does every later drop until ``rst_n`` clears the count. The host can
therefore enable ``DROP_COUNT_FULL`` alone and read ``DROP_COUNT`` only once
the count has stopped. Several events within one ``lite_clk`` period set a
bit once, and the counters give the number up to their limits. ``irq`` is
high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. A clear (a write of 1 to
a bit of ``IRQ_STATUS``) acts, and a new ``IRQ_ENABLE`` reaches ``irq``, at
the ``lite_clk`` edge at which the write takes effect (section 5.1).

Neither reset sets a status bit. ``lite_rst_n`` clears ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``irq``, and ``rst_n`` leaves all three unchanged. The
``lite_clk`` domain is in reset from the first ``lite_clk`` edge that samples
``lite_rst_n`` low to the first edge that samples it high again, both
included. It sees the core in reset at every ``lite_clk`` edge that comes
one ``clk`` cycle after a ``clk`` edge that sampled ``rst_n`` low. A drop is
seen at the first ``lite_clk`` edge after the ``clk`` edge that counts it, or
would count it once the count has stopped.

The following table gives the result of every case in which a drop, a clear
and either reset meet. It holds for ``BUNDLE_DROPPED`` and
``DROP_COUNT_FULL`` alike, and for ``REPORT_DONE`` with a report in place of
a drop.

======================================== ======================================
Case                                     Result
======================================== ======================================
Drop seen at the edge of a clear         The bit stays set.
Drop seen, ``lite_clk`` domain in reset  No bit is set.
Drop seen, core in reset                 No bit is set. This includes a drop
                                         counted at the ``clk`` edge at which
                                         the core enters reset, or at a
                                         ``lite_clk`` edge one ``clk`` cycle
                                         before it.
Clear when ``lite_rst_n`` falls          The write gets no response, and the
                                         reset clears every bit.
Clear while the core is in reset         The bit is cleared, also at an edge
                                         whose drop the core's reset hides.
``lite_rst_n`` at a count of 65535       Bits and enables are cleared and the
                                         count stays at 65535, so the next drop
                                         seen sets ``BUNDLE_DROPPED`` and
                                         ``DROP_COUNT_FULL`` again.
``rst_n`` at a count of 65535            Bits and enables are kept and the
                                         count returns to 0, so
                                         ``DROP_COUNT_FULL`` is set again only
                                         by the 65535th drop after the reset.
======================================== ======================================

Releases 1.1 to 1.4 handle ``REPORT_DONE`` and ``BUNDLE_DROPPED`` alike in
these cases.

6 Integration
=============

The host configures the staged set, writes ``APPLY``, and then lets the
demapper send the occasion's first bundle. For a new occasion it writes the
new pilot values and ``APPLY``, and takes the response of ``APPLY`` before
that occasion's first beat is sent (section 5.2). The demodulator assigns
each report to its bundle by the header's bundle index and occasion flag,
not by counting reports. It discards a report that ends without ``tlast``
before the next header.
