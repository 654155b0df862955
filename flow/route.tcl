# ------------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and fill
# ------------------------------------------------------------------

source flow/common.tcl
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
# As in the tree stage: SS for setup, FF for hold, one SRAM view.
define_corners slow fast
suppress_message STA 1140
suppress_message STA 1122
suppress_message STA 1062
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints

proc report_corners {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set channel [open $::reports/${stage}_wns.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# M2 and M3 carry most pin access, so they keep more room in hand.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15

global_route -guide_file $build_dir/route.guide \
  -congestion_report_file $reports/9_groute_congestion.rpt

# The port budgets take their reference register again from the
# tree with global-route wires.
estimate_parasitics -global_routing
read_sdc $func_sdc
report_corners 9_groute_before

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------
set route_setup_margin 5

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_groute_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_corners 9_groute
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_groute_hold.rpt
report_design_area

save_stage 9_groute

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
set route_seed 1

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -or_seed              $route_seed \
  -output_drc           $reports/10_droute_drc.rpt \
  -verbose              1

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

# ------------------------------------------------------------------
# Router check
# ------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/10_droute_drc.rpt
set channel [open $reports/10_droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router violations"

# Extraction drops the router's patches, so the layout is saved first.
save_stage 10_droute

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners 10_droute
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_droute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/10_droute_limits.rpt
report_design_area
