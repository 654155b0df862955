# ------------------------------------------------------------------
# regions.tcl
# Fences for the lanes' despread logic at the monitor
# ------------------------------------------------------------------
# Sourced by place.tcl ahead of global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Fan-in cones of the named registers
# ------------------------------------------------------------------
# Synthesis keeps only register names, so a gate joins the group of
# the first register that it feeds, searched back to the previous
# register or macro.
proc fanin_cone {seeds} {
  set cone  [dict create]
  foreach inst $seeds {
    dict set cone [$inst getName] $inst
  }
  set front $seeds
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name   [$source getName]
          if {[dict exists $cone $name] || [dict exists $::registered $name]} continue
          if {[[$source getMaster] isBlock]} continue
          dict set cone $name $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  dict values $cone
}

set registered [dict create]
foreach inst [$block getInsts] {
  if {[string first . [$inst getName]] >= 0} {
    dict set registered [$inst getName] 1
  }
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------
# Boxes are given in um from the centre of the monitor keep-out.
set centre_x [expr {[[$block getDieArea] dx] / 3.0 / $dbu}]
set centre_y [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]

foreach {lane boxes} $fence_boxes {
  set seeds {}
  foreach pattern $fence_registers {
    foreach inst [$block getInsts] {
      if {[string match "lanes\\\[$lane\\\].$pattern" [string map {\\ {}} [$inst getName]]]} {
        lappend seeds $inst
      }
    }
  }
  if {![llength $seeds]} {
    error "regions: no register of lane $lane matches the fence patterns"
  }
  set members [fanin_cone $seeds]

  set region [odb::dbRegion_create $block lane_${lane}_despread]
  $region setRegionType EXCLUSIVE
  set fence_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region {*}[lmap value [list [expr {$centre_x + $x1}] [expr {$centre_y + $y1}] \
                                                   [expr {$centre_x + $x2}] [expr {$centre_y + $y2}]] \
                                  {expr {round($value * $dbu)}}]
    set fence_area [expr {$fence_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region lane_${lane}_despread]
  set cell_area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "regions: lane %d, %d registers, %d cells, %.1f um2 in %.1f um2 (%.0f%%)" \
          $lane [llength $seeds] [llength $members] $cell_area $fence_area [expr {100.0 * $cell_area / $fence_area}]]
}

# ------------------------------------------------------------------
# Channels around the fences
# ------------------------------------------------------------------
# Soft blockages keep the rest of each lane off the outer edges of the
# fences, so the despread logic stays the densest power next to the
# keep-out rather than one window step beyond it. Buffers may still
# be placed there.
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list [expr {$centre_x + $x1}] [expr {$centre_y + $y1}] \
                                                                  [expr {$centre_x + $x2}] [expr {$centre_y + $y2}]] \
                                                   {expr {round($value * $dbu)}}]]
  $blockage setSoft
}
