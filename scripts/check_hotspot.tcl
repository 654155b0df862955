# ------------------------------------------------------------------
# check_hotspot.tcl
# Hottest window of the power map against the monitor
# ------------------------------------------------------------------

set window_um 20.0
set step_um   2.0

source flow/settings.tcl
set_thread_count $threads

proc fail_check {message} {
  puts "FAIL hotspot: $message"
  exit 1
}

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The sign-off power table is taken when there is one. Otherwise the
# power is computed at the typical corner from an activity file.
set def      [environment DEF]
set table    [environment POWER_TABLE]
set activity [environment ACTIVITY]
if {![file isfile $def]} {
  fail_check "no DEF '$def'"
}
set use_table [expr {$table ne "" && [file isfile $table]}]
if {!$use_table && $activity eq ""} {
  fail_check "no power table (POWER_TABLE) and no activity file (ACTIVITY) to compute one"
}
if {!$use_table && ![file isfile $activity]} {
  fail_check "no activity file '$activity'"
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
if {!$use_table} {
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO_%_TT_nldm_211120 INVBUF_%_TT_nldm_220122 OA_%_TT_nldm_211120 SIMPLE_%_TT_nldm_211120} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [string map {_28_L_ _28_SL_} [lindex $cell_lefs 0]]] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------
set power [dict create]
if {$use_table} {
  set channel [open $table]
  set header  [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail_check "unexpected header in $table: $header"
  }
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail_check "$table line $number not understood: $line"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  set source $table
} else {
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set scope [environment ACTIVITY_SCOPE]
  if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    dict set power [string map {\\ {}} [get_full_name $inst]] [lindex $values 3]
  }
  set source "$activity at the typical corner"
}

# ------------------------------------------------------------------
# Power map
# ------------------------------------------------------------------
# Each instance spreads its power over the grid squares under it, in
# proportion to the area it covers, so a macro does not land in one.
set die     [$block getDieArea]
set x0      [expr {[$die xMin] / double($dbu)}]
set y0      [expr {[$die yMin] / double($dbu)}]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set columns [expr {int(ceil($width / $step_um))}]
set rows    [expr {int(ceil($height / $step_um))}]
set grid    [lrepeat [expr {$columns * $rows}] 0.0]

set found 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} continue
  set watts [dict get $power $name]
  dict unset power $name
  incr found
  set total [expr {$total + $watts}]
  set box [$inst getBBox]
  set ax [expr {[$box xMin] / double($dbu) - $x0}]
  set bx [expr {[$box xMax] / double($dbu) - $x0}]
  set ay [expr {[$box yMin] / double($dbu) - $y0}]
  set by [expr {[$box yMax] / double($dbu) - $y0}]
  set area [expr {max(($bx - $ax) * ($by - $ay), 1e-9)}]
  for {set column [expr {int($ax / $step_um)}]} {$column <= min($columns - 1, int($bx / $step_um))} {incr column} {
    set overlap_x [expr {min($bx, ($column + 1) * $step_um) - max($ax, $column * $step_um)}]
    if {$overlap_x <= 0} continue
    for {set row [expr {int($ay / $step_um)}]} {$row <= min($rows - 1, int($by / $step_um))} {incr row} {
      set overlap_y [expr {min($by, ($row + 1) * $step_um) - max($ay, $row * $step_um)}]
      if {$overlap_y <= 0} continue
      set index [expr {$row * $columns + $column}]
      lset grid $index [expr {[lindex $grid $index] + $watts * $overlap_x * $overlap_y / $area}]
    }
  }
}
if {[dict size $power]} {
  fail_check "[dict size $power] instances of the power data are not in the layout, first [lindex [dict keys $power] 0]"
}
if {$found == 0 || $total <= 0} {
  fail_check "no instance power found in $source"
}

# ------------------------------------------------------------------
# Hottest window
# ------------------------------------------------------------------
# The keep-out is placed by the floorplan at a third of the width and
# half the height of the die.
set centre_x [expr {$x0 + $width / 3.0}]
set centre_y [expr {$y0 + $height / 2.0}]
set half     [expr {$monitor_size / 2.0}]
set keep     [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
lassign $keep keep_x1 keep_y1 keep_x2 keep_y2

proc keepout_distance {x y} {
  set gap_x [expr {max(0.0, max($::keep_x1 - ($x + $::window_um), $x - $::keep_x2))}]
  set gap_y [expr {max(0.0, max($::keep_y1 - ($y + $::window_um), $y - $::keep_y2))}]
  expr {hypot($gap_x, $gap_y)}
}

set span [expr {int(round($window_um / $step_um))}]
set best -1.0
set best_apart -1.0
for {set row 0} {$row + $span <= $rows} {incr row} {
  for {set column 0} {$column + $span <= $columns} {incr column} {
    set sum 0.0
    for {set r $row} {$r < $row + $span} {incr r} {
      set start [expr {$r * $columns + $column}]
      set sum [expr {$sum + [tcl::mathop::+ {*}[lrange $grid $start [expr {$start + $span - 1}]]]}]
    }
    set x [expr {$x0 + $column * $step_um}]
    set y [expr {$y0 + $row * $step_um}]
    if {$sum > $best} {
      set best   $sum
      set best_x $x
      set best_y $y
    }
    if {$sum > $best_apart && [keepout_distance $x $y] > 0} {
      set best_apart $sum
    }
  }
}
set distance [keepout_distance $best_x $best_y]

puts [format "hotspot: %s, %d instances, %.3f mW from %s" [file tail $def] $found [expr {$total * 1e3}] $source]
puts [format "hotspot: hottest window (%.1f %.1f) to (%.1f %.1f) um holds %.3f mW, keep-out (%.1f %.1f) to (%.1f %.1f) um" \
        $best_x $best_y [expr {$best_x + $window_um}] [expr {$best_y + $window_um}] [expr {$best * 1e3}] {*}$keep]
puts [format "FIGURE hotspot_window_mw %.3f" [expr {$best * 1e3}]]
puts [format "FIGURE hotspot_keepout_distance_um %.1f" $distance]
puts [format "FIGURE hotspot_apart_window_mw %.3f" [expr {$best_apart * 1e3}]]
if {$distance > 0} {
  puts [format "FAIL hotspot: the hottest window lies %.1f um from the monitor keep-out" $distance]
  exit 1
}
puts "PASS hotspot: the hottest window touches the monitor keep-out"
