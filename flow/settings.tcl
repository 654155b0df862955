# ------------------------------------------------------------------
# settings.tcl
# Layout settings of zaniah by stage
# ------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set build_dir        $::env(BUILD_DIR)
set threads          $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $platform_dir/lef/fakeram_256x128.lef]
set lib_dir          $platform_dir/lib/NLDM
set lib_files        {}
foreach vt {LVT RVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
  }
}
lappend lib_files $lib_dir/fakeram_256x128.lib

# Flops stay LVT scan flops, and clock gates come only from the RTL.
set dont_use         {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
                      ICG* *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R}
set func_sdc         constraints/func.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set outline_width    216.432
set outline_height   144.180
set core_margin      2.16
set site             asap7sc7p5t
set row_height       0.270
set core_step_x      0.432

# Channels are snapped down to the macro grid, so 9.072 leaves at
# least 8.64 um in front of every pin edge.
set macro_master     fakeram_256x128
set macros_west      {u_ram_rx.u_macro u_ram_res_a.u_macro}
set macros_east      {u_ram_res_b.u_macro u_ram_est_0.u_macro u_ram_est_1.u_macro u_ram_scratch.u_macro}
set macro_channel    9.072
set macro_halo       0.540
set macro_step_x     0.432
set macro_step_y     0.048

set monitor_size     15.0
set monitor_halo     2.0
set monitor_layers   {M1 M2 M3}

set pins_west        s_axis_*
set pins_east        m_axis_*
set pin_layer_h      M4
set pin_layer_v      M5

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set signal_layers    M2-M7
set clock_layers     M4-M7

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set rail_width       0.018
# M5 and M7 straps at half the first pitch: the first routed grid of the
# frozen RTL dropped 3.03% on VSS midway between two rows of feed points.
set strap_m5         {-width 0.120 -spacing 0.072 -pitch 5.400  -offset 1.500}
set strap_m6         {-width 0.288 -spacing 0.096 -pitch 10.800 -offset 1.504}
set strap_m7         {-width 0.544 -spacing 0.128 -pitch 10.800 -offset 3.000}
set strap_sram_m5    {-width 0.120 -spacing 0.072 -pitch 2.160  -offset 0.700}
set sram_halo        0.5
set cut_pitch_m6_m7  {0.078 0.078}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# The constraints give the last chain's pins to lite_clk.
set scan_swap        {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                      DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                      DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
                      DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                      DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                      DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains      16
set scan_lite_chain  15

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
set place_density    0.62
set place_seed       1

# ------------------------------------------------------------------
# Register cloning
# ------------------------------------------------------------------
# The next scan flop joins each QN net, which makes 24 sinks.
set clone_patterns   {u_config.*chosen* u_config.*cover* u_config.*coef*}
set clone_max_sinks  23
set clone_inverter   INVx4_ASAP7_75t_L

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------
set slew_margin      10
set cap_margin       10
set setup_margin     0
set path_count       50

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------
# The clock uncertainty holds the specified hold margin. The repair
# adds what the estimate lost on the way to the extracted routes of
# layout R6 (12.0 ps at global route, 7.8 ps after detailed routing).
set hold_margin      5
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------
# The lanes' derotation and despread logic is fenced around the
# monitor at global placement, lane 0 on the south half of the
# keep-out and lane 1 on the north half. Boxes are in um from the
# keep-out's centre and stay within 24 um of it, so that every 20 um
# window over a fence touches the keep-out. Soft blockages 4.5 um wide
# along the outer edges keep the rest of each lane off them.
set fence_registers  {u_lane.u_corr.sum_q* u_lane.u_corr.block_q* u_lane.u_corr.residual_q* u_lane.element_q*}
set fence_boxes      {0 {{-18.0 -24.0 24.0 -9.5} {9.5 -9.5 24.0 0.0} {-18.0 -9.5 -9.5 0.0}}
                      1 {{-18.0 9.5 24.0 24.0} {9.5 0.0 24.0 9.5} {-18.0 0.0 -9.5 9.5}}}
set channel_boxes    {{-18.0 -28.5 28.5 -24.0} {24.0 -24.0 28.5 24.0} {-18.0 24.0 28.5 28.5}}

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# A grade other than the 1.125 GHz one sets its own values over these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
