# ------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

source flow/common.tcl
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------
# Sign-off's own parasitics are read where a run left them, so the
# repair starts from the slack that sign-off saw.
define_corners slow fast
suppress_message STA 1140
suppress_message STA 1122
suppress_message STA 1062
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
# The start and the result are final and eco unless a grade's flow
# names them.
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "final"}]
set eco_name  [expr {[info exists ::env(ECO_NAME)]  ? $::env(ECO_NAME)  : "eco"}]
set netlist_removed [list FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R $tap_master]
read_db $build_dir/$eco_start.odb
set ::clock_tree_built 1

# A round may time another mode with that mode's own constraints.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$eco_mode ne "func"} {
  set func_sdc constraints/$eco_mode.sdc
}

# The parasitics go ahead of the constraints, as in sign-off, so that
# the port budgets take their reference register from the routed tree.
# A folder that the flow names must hold them. A round after another
# one extracts its own.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/zaniah"}]
set spef_slow   $signoff_dir/parasitics/SS.spef
set spef_fast   $signoff_dir/parasitics/FF.spef
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "eco: extracted afresh"
} elseif {[file exists $spef_slow] && [file exists $spef_fast]} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  puts "eco: parasitics of $signoff_dir"
} elseif {[info exists ::env(SIGNOFF_DIR)]} {
  error "eco: no parasitics in $signoff_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "eco: no parasitics in $signoff_dir, extracted afresh"
}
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

report_corners eco_before

# ------------------------------------------------------------------
# Nothing to mend
# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------
# The functional constraints hold scan_en at 0, which leaves its paths
# to the SE pins and the scan paths to SI untimed for hold. Shift times
# them from the port at a minimum budget of 0, so the hold check and
# repair below also run with scan_en free, as in shift.
proc scan_enable_timed {timed} {
  if {$::eco_mode ne "func"} {
    return
  }
  if {$timed} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -min {*}[at_mean_arrival clk] [get_ports scan_en]
    set_input_delay [expr {[get_property [get_clocks clk] period] / 2}] -max {*}[at_mean_arrival clk] [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc worst_hold {} {
  scan_enable_timed 1
  set worst [tcl::mathfunc::min [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  scan_enable_timed 0
  return $worst
}

# ------------------------------------------------------------------
# A layout that meets both checks by the margins passes through
# unchanged, and its result report gives the slack read above, on the
# parasitics that the round started from. The margins are 0 unless a
# round asks for more.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]
set setup [worst_slack -max -corner slow]
set hold  [worst_hold]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps with scan_en timed" $setup $hold]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
  puts "eco: setup and hold are met, the layout is kept as it is"
  save_stage $eco_name
  write_verilog -remove_cells $netlist_removed $build_dir/$eco_name.v
  report_corners eco
  exit
}

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/eco_hold_before.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Only new and resized cells may move: the rest is locked around the
# legalisation and freed again after it.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin
scan_enable_timed 1
report_checks -path_delay min -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/eco_scan_hold_before.rpt
repair_hold [expr {$eco_hold_margin + 2}]
scan_enable_timed 0

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken away, so the
# router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 \
  -output_drc $reports/eco_drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/eco_drc.rpt
set channel [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers router violations"

save_stage $eco_name
write_verilog -remove_cells $netlist_removed $build_dir/$eco_name.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners eco
