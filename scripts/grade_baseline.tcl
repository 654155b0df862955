# ------------------------------------------------------------------
# grade_baseline.tcl
# Failing endpoints of a layout and their worst paths
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

proc fail_check {message} {
  puts "FAIL grade-baseline: $message"
  exit 1
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

proc short_master {instance} {
  string map {_ASAP7_75t_ _} [get_property $instance ref_name]
}

proc clock_gates {pins} {
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} { incr count }
  }
  return $count
}

proc load_count {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

set mode   [environment MODE]
set corner [environment CORNER]
if {$mode ni {func shift}} { fail_check "mode '$mode' is neither func nor shift" }
if {$corner ni {SS FF}} { fail_check "corner '$corner' is neither SS nor FF" }

set sdc      [environment SDC]
set database [environment DB]
set spef     [environment SPEF]
set out      [environment OUT]
foreach file [list $sdc $database $spef] {
  if {![file isfile $file]} { fail_check "no file '$file'" }
}
if {$out eq "" || ![file isdirectory [file dirname $out]]} { fail_check "no folder for OUT '$out'" }

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO_% INVBUF_% OA_% SIMPLE_%} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]_nldm_$date.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick as they are read. The parasitics
# are read first, as the sign-off reads them, or the pick is made on a
# tree without wires.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
set kind  [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

set worst [worst_slack -$kind]
set total [total_negative_slack -$kind]
set ends  [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set failing {}
foreach end $ends {
  if {[get_property $end slack] < 0} { lappend failing $end }
}
set violations [sta::endpoint_violation_count $kind]
if {[llength $failing] != $violations} {
  fail_check "[llength $failing] failing paths found, the timer counts $violations endpoints"
}
puts [format "FIGURE summary %-5s %s %-5s WNS %9.2f ps  TNS %11.2f ps  failing %d" \
        $mode $corner $check $worst $total [llength $failing]]

# ------------------------------------------------------------------
# Worst path to each failing endpoint
# ------------------------------------------------------------------
# Point arrivals leave out the launch edge, which the path end adds, so
# the edge is the difference of the two. A path from a port has no
# clock pin of its own, so its input column takes the port's arrival,
# which holds the clock's mean arrival, the budget and the driving cell.
set channel [open $out w]
puts $channel "# Written by scripts/grade_baseline.tcl: MODE $mode CORNER $corner CHECK $check SDC $sdc DB $database SPEF $spef"
puts $channel [join {endpoint startpoint slack_ps role path_group launch_clock capture_clock
                     arrival_ps required_ps launch_edge_ps launch_latency_ps input_ps clock_to_output_ps cell_ps wire_ps
                     capture_edge_ps capture_latency_ps crpr_ps uncertainty_ps margin_ps
                     launch_gates capture_gates stages start_fanout max_fanout start_master end_master masters} \t]
set tns_sum 0.0
foreach end $failing {
  set path   [$end path]
  set points [get_property $end points]
  set first  [get_property [lindex $points 0] pin]
  set last   [get_property [lindex $points end] pin]
  set arrival [get_property $end arrival]
  set edge   [expr {$arrival - [get_property [lindex $points end] arrival]}]

  set pins [$path pins]
  if {[get_property $first is_port]} {
    set latency 0.0
    set input   [get_property [lindex $points 0] arrival]
    set start_master port
  } else {
    set clock_pin [lindex $pins [llength $points]]
    if {$clock_pin eq "" || ![get_property $clock_pin is_clock]
        || [get_property $clock_pin instance] ne [get_property $first instance]} {
      fail_check "no launch clock pin before [get_full_name $first]"
    }
    set latency [get_property $clock_pin arrival_${kind}_rise]
    set input   0.0
    set start_master [short_master [get_property $first instance]]
  }

  set cell 0.0
  set wire 0.0
  set clock_to_output 0.0
  set stages 0
  set masters {}
  set max_fanout 0
  set previous [expr {$latency + $input}]
  set index 0
  foreach point $points {
    set pin    [get_property $point pin]
    set time   [get_property $point arrival]
    set step   [expr {$time - $previous}]
    set port   [get_property $pin is_port]
    set driver [expr {[get_property $pin direction] eq ($port ? "input" : "output")}]
    if {$driver} {
      set fanout [load_count $pin]
      set max_fanout [expr {max($max_fanout, $fanout)}]
    }
    if {$index == 0} {
      if {!$driver} { fail_check "the path to [get_full_name $last] starts at a load pin" }
      set start_fanout $fanout
      if {!$port} {
        set clock_to_output $step
        set cell [expr {$cell + $step}]
      }
    } elseif {$driver} {
      set cell [expr {$cell + $step}]
      incr stages
      lappend masters [short_master [get_property $pin instance]]
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $time
    incr index
  }

  set launch_gates  [clock_gates [lrange $pins [llength $points] end]]
  set capture_gates [clock_gates [[$end target_clk_path] pins]]
  set end_master [expr {[get_property $last is_port] ? "port" : [short_master [get_property $last instance]]}]
  set required [get_property $end required]
  set capture_edge    [picoseconds [$end target_clk_time]]
  set capture_latency [picoseconds [$end target_clk_delay]]
  set crpr   [picoseconds [$end check_crpr]]
  set margin [picoseconds [$end margin]]
  # The path end does not give the clock uncertainty, so it is read
  # back from the required time, with the sign of each check.
  if {$kind eq "max"} {
    set uncertainty [expr {$capture_edge + $capture_latency + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $capture_edge - $capture_latency + $crpr - $margin}]
  }
  set slack [get_property $end slack]
  set tns_sum [expr {$tns_sum + $slack}]

  set row [list [get_full_name $last] [get_full_name $first] [format %.2f $slack] [$end check_role] \
             [$end path_group_name] [get_name [get_property $end startpoint_clock]] \
             [get_name [get_property $end endpoint_clock]]]
  foreach value [list $arrival $required $edge $latency $input $clock_to_output $cell $wire \
                      $capture_edge $capture_latency $crpr $uncertainty $margin] {
    lappend row [format %.2f $value]
  }
  lappend row $launch_gates $capture_gates $stages $start_fanout $max_fanout $start_master $end_master [join $masters ,]
  puts $channel [join $row \t]
}
close $channel

if {[llength $failing] && abs($tns_sum - $total) > 0.05 * [llength $failing]} {
  fail_check [format "failing slacks add up to %.2f ps, the timer's TNS is %.2f ps" $tns_sum $total]
}

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------
set groups {s_axis_* m_axis_* s_axil_* rst_n lite_rst_n irq scan_in* scan_out* scan_en}
foreach group $groups {
  foreach direction {input output} side {-from -to} {
    set ports [get_ports -quiet -filter "direction == $direction" $group]
    if {![llength $ports]} continue
    set paths [find_timing_paths $side $ports -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
      puts [format "FIGURE port %-5s %s %-5s %-13s %-6s unconstrained" $mode $corner $check $group $direction]
      continue
    }
    set path [lindex $paths 0]
    puts [format "FIGURE port %-5s %s %-5s %-13s %-6s %9.2f ps  %s to %s" $mode $corner $check $group $direction \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
  }
}

puts "PASS grade-baseline: [llength $failing] failing endpoints, $mode mode, $corner"
