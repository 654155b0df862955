# ------------------------------------------------------------------
# check_stage_use.tcl
# Stage use of the cancellation pipeline at SS
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# Stage  Registers (instance names, glob)
set stages {
  D      {lanes*.u_lane.u_cancel.sum_q*}
  C1     {lanes*.u_lane.u_corr.sum_q*}
  F1     {lanes*.u_lane.u_cancel.u_filter.f1_i* lanes*.u_lane.u_cancel.u_filter.f1_q*}
  F2     {lanes*.u_lane.u_cancel.u_filter.result_q* lanes*.u_lane.u_cancel.u_filter.pending.first_q*}
  B      {lanes*.u_lane.u_cancel.residual_q*}
}
set limit_share 0.6

source flow/settings.tcl
set_thread_count $threads
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}

proc fail_check {message} {
  puts "FAIL stage-use: $message"
  exit 1
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
if {![file isfile $database]} {
  fail_check "no database '$database'"
}

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [string map {_28_L_ _28_SL_} [lindex $cell_lefs 0]]] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# A routed database is timed from extracted parasitics only, so that
# placement estimates never stand in for a routed figure.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
if {$routed || $spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
set period_ps [get_property [get_clocks clk] period]
set limit_ps  [expr {round($limit_share * $period_ps)}]
puts [format "stage-use: clk period %.3f ps, limit %d ps" $period_ps $limit_ps]
source $platform_dir/setRC.tcl

if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail_check "no parasitics file '$spef'"
  }
  read_spef $spef
  set source "parasitics from $spef"
} elseif {$routed} {
  set extracted [file rootname $database]_stage_use.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set source "parasitics extracted to $extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
puts "stage-use: [file tail $database], $source"

# ------------------------------------------------------------------
# Worst path of each stage
# ------------------------------------------------------------------
# The figure runs from the launching clock pin to the data pin, so
# clock latency drops out.
set failed {}
foreach {stage patterns} $stages {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        break
      }
    }
  }
  if {![llength $pins]} {
    fail_check "no register of stage $stage matches $patterns"
  }

  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -group_path_count 1 -format json
  # A timer warning can land in the captured text ahead of the report
  set raw    [sta::redirect_string_end]
  set report [json::json2dict [string range $raw [string first "\{" $raw] end]]
  set worst ""
  foreach path [dict get $report checks] {
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq "" || ![llength [dict get $worst source_clock_path]]} {
    fail_check "no clocked path ends at stage $stage"
  }

  set launch  [dict get [lindex [dict get $worst source_clock_path] end] arrival]
  set arrival [expr {([dict get $worst data_arrival_time] - $launch) * 1e12}]
  set slack   [expr {[dict get $worst slack] * 1e12}]
  set use     [expr {100.0 * $arrival / $period_ps}]
  puts [format "stage-use: %-3s %5d registers  %6.1f ps  %5.1f%%  slack %6.1f ps  from %s" \
          $stage [llength $pins] $arrival $use $slack [dict get $worst startpoint]]
  puts [format "FIGURE stage_use_%s_ps %.1f" $stage $arrival]
  if {$arrival < $limit_ps} {
    lappend failed $stage
  }
}

if {[llength $failed]} {
  puts "FAIL stage-use: stages $failed arrive before $limit_ps ps"
  exit 1
}
puts "PASS stage-use: every stage arrives at $limit_ps ps or later"
