# ------------------------------------------------------------------
# synth.tcl
# Synthesis of zaniah at the slow corner
# ------------------------------------------------------------------
set out_dir      [lindex $argv 0]
set threads      [lindex $argv 1]
set sources      [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sdc          $::env(SYNTH_SDC)
set vts          $::env(SYNTH_VT)
set extra_dont   [expr {[info exists ::env(SYNTH_DONT_USE)] ? $::env(SYNTH_DONT_USE) : ""}]
set goal         [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "balanced"}]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# The first threshold voltage gives the units and the flops. The
# 1.125 GHz grade maps to LVT and RVT and keeps SLVT out.
if {[lindex $vts 0] ne "LVT"} { error "synth: the flops must come from LVT, not '$vts'" }
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {"SLVT" in $vts} { read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram_256x128.lef

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
# Every flop must have a scan twin (DFFHQN to SDFH), so the flops
# with a Q output, an asynchronous set or clear, and latches are
# barred. Flops stay LVT. Scan flops come later, and clock gates
# come by instance or by the gating below.
set_dont_use {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_*  DFFLQx4_*  DFFLQN*  DFFASRHQN*  DHL*  DLL*
  DFFHQN*_ASAP7_75t_R
  SDF*  ICG*
}
if {"SLVT" in $vts} { set_dont_use {DFFHQN*_ASAP7_75t_SL} }
if {$extra_dont ne ""} { set_dont_use $extra_dont }

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
set_thread_count $threads

# Registers keep their names and polarity, so that equivalence and
# the sign-off register check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Registers with an enable that hold their value on most cycles of the
# workload get inferred clock gates, at least 8 bits and at most 32
# behind each. The groups are those of the gating candidates report
# (scripts/gating_candidates.py), less the four status counts that
# lite_clk reads: behind gates of their own they were clocked up to
# 30 ps after the lite_clk registers that capture them. The flow ties
# each new gate's test enable to scan_en.
set gated_registers {
  u_pilot.base_q                u_pilot.generator_q           u_pilot.jump_remaining_q
  u_pilot.carrier_prbs_q        u_egress.queue_q              u_egress.energy_q
  u_egress.tdata_q              u_egress.header_q             u_egress.order_q
  u_egress.issue_beat_q         u_ram_rx.read_data_q          u_ram_res_a.read_data_q
  u_ram_res_b.read_data_q       u_ram_est_0.read_data_q       u_ram_est_1.read_data_q
  u_ram_scratch.read_data_q     u_regs.read_data_q            u_selector.detection_order_q
  u_sequencer.cancel_largest_q  u_sequencer.cancel_timer_q    u_sequencer.decision_largest_q
  u_sequencer.decision_timer_q  u_sequencer.pending_q         u_sequencer.write_count_q
}
set gate_cell ICGx1_ASAP7_75t_R
unset_dont_use $gate_cell
set_clock_gating -cells $gate_cell -min_bits 8 -max_bits 32 $gated_registers

read_rtl -top zaniah {*}$sources
link_design zaniah
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
synthesize -effort high -goal $goal -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/zaniah.v
write_register_record $out_dir/registers.tsv
