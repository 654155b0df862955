.. ===========================================================================
.. r7_hot_spot_and_hold.rst
.. Despread fences at the monitor and hold repair at its cause
.. ===========================================================================

========================================
R7 Hot Spot and Hold Repair
========================================

1 Hot spot
==========

On R6 the hottest 20 x 20 um window of the workload power map lay at the
south-east, 71.1 um from the monitor keep-out. The window was held by the
correlator of lane 0 (0.94 mW of its 1.19 mW), which the placer had put
where the SRAM traffic pulled it. Within a lane, the derotation and despread
registers of the correlator and their fan-in cones are the densest power.

R7 fences that stage of each lane around the keep-out at global placement
(specification, section 7.1). A first trial with L-shaped fences that
reached 25.5 um from the keep-out centre put the hottest window one 2 um
grid step beyond the keep-out after detailed placement (1.111 mW against
1.110 mW for the best touching window). A window that touches the keep-out
covers part of the empty halo, and its neighbour one step out sheds that
strip and gains cells of the lane pressed against the fence. The fences of
R7 end 3.5 um inside the touching range and soft blockages 4.5 um wide run
along their outer edges. At detailed placement the touching window then led
by 10% (1.046 mW against 0.950 mW), judged with the R6 power of every cell
that kept its name. The floorplan review found the same fault on the trial
layout (finding FP-1 of the design review).

The hot-spot check on R7 with the power table of sign-off run S4 passes:

.. code-block:: text

   hotspot: hottest window (76.0 48.0) to (96.0 68.0) um holds 1.309 mW,
            keep-out (64.6 64.6) to (79.6 79.6) um
   FIGURE hotspot_window_mw 1.309
   FIGURE hotspot_keepout_distance_um 0.0
   FIGURE hotspot_apart_window_mw 1.238
   PASS hotspot: the hottest window touches the monitor keep-out

.. image:: images/r7_power.png
   :width: 600

The picture shows the power map of R7 in mW per 2 x 2 um square, with the
SRAMs, the keep-out, its halo and the hottest window outlined. The map of R6
is ``images/r6_power.png``.

2 Hold repair
=============

R6 carried 9,182 hold buffers. 3,660 chains of them ended at a scan input
and about 840 at SRAM inputs, with four to five buffers each. Three causes
were read from the FF hold paths:

- The chains were stitched by location before the clock tree, so a hop often
  joined a free and a gated branch. One such hop launched at 134 ps and
  captured at 156 ps.
- Each SRAM hung on its own buffer below the leaf of its registers, so it was
  clocked 61 ps after them at FF, against a hold of 50 ps at its inputs.
- The repair kept 10 ps (tree) and 12 ps (route) over the 8 ps of hold
  uncertainty, and could not use the delay cells.

R7 stitches each chain again leaf by leaf once the tree stands (301 to 358
hops join two leaves, against about 9,900 hops in all), hangs each SRAM on
a buffer of its own two levels below the clk port, so it is clocked ahead
of its registers, and repairs with a margin of 5 ps, the loss from global
to detailed routing measured on R6 (12.0 ps to 7.8 ps). The delay cells
were allowed for hold repair, but the repair chose none of them.

The remaining hold buffers are in the following classes, counted at their
last load in the routed database.

=================================== ======= ======================================
Endpoint                            Buffers Cause
=================================== ======= ======================================
``u_pilot.active_store_q`` D        381     copy from the waiting store through one
                                            mux, between two gated trees 25 ps
                                            apart at FF
``u_ingress.beat_data_q`` D         126     input stream with a minimum budget of 0
``u_egress.energy_q``,              100     short paths from gated trees of the
``u_selector.total_q`` D                    lanes' residual energy
``u_config.*`` D                    73      crossings from ``lite_clk``
``u_regs.*`` D                      47      AXI4-Lite inputs with a minimum budget
                                            of 0
scan inputs                         174     hops between two leaves
other                               about
                                    620     chains behind the loads above, and
                                            single short paths
=================================== ======= ======================================

3 Figures
=========

The following table compares R6 (sign-off run S3) with R7 (sign-off run S4,
commit 01069ab).

=============================== ========================= =========================
Figure                          R6                        R7
=============================== ========================= =========================
Hottest window                  1.194 mW at (150, 34) um  1.309 mW at (76, 48) um
Distance to the keep-out        71.1 um                   0 (touching)
Hottest window apart from it    1.194 mW                  1.238 mW
Setup slack, func, SS           +40.3 ps                  +36.3 ps
Hold slack, func / shift, FF    +8.6 / +8.6 ps            +9.5 / +9.5 ps
Global-route overflow           0                         one edge one track over,
                                                          50 um from the keep-out
Router and DRC markers          0 / 0                     0 / 0
Static IR drop, VSS / VDD       1.75% / 1.67%             1.90% / 1.78%
Hold buffers                    9,182                     1,524
Placed cells and SRAMs          63,417                    56,269
Cell area                       9,558 um2                 8,972 um2
Power on the workload, TT       44.95 mW                  44.45 mW
Wire length                     410,958 um                428,020 um
=============================== ========================= =========================

S4 passed every check but the record, whose cell area and wire length moved
by more than 2% from those of S3. The project's clock check failed on R7:
the largest crossing skew at SS was -30.21 ps, 0.21 ps over its 30 ps bound,
on the paths from ``lite_clk`` into ``u_config`` and ``u_pilot.base_q``,
while the paths into ``lite_clk`` stayed within -16.6 to +9.8 ps. That is
mended in the layout after R7.
