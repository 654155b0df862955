# ------------------------------------------------------------------
# spares.tcl
# Spare cell groups after detailed placement
# ------------------------------------------------------------------

source flow/common.tcl
open_stage 7_placed
set reports $build_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------
# Each row keeps the runs of sites that no cell, SRAM with its halo or
# hard blockage covers, in sites from the row's origin.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo       [expr {round($macro_halo * $dbu)}]

set covers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend covers [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                       [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockages
}
puts "spare: $blockages hard blockages kept free"

# Covers by row band, a band being one row height above the core's
# lower edge
set core_y0    [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bands      [dict create]
foreach cover $covers {
  lassign $cover x1 y1 x2 y2
  set first [expr {max(0, ($y1 - $core_y0) / $row_height)}]
  set last  [expr {($y2 - $core_y0 - 1) / $row_height}]
  for {set band $first} {$band <= $last} {incr band} {
    dict lappend bands $band [list $x1 $x2]
  }
}

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  set count [$row getSiteCount]
  set x1    [expr {$x0 + $count * $site_width}]
  set band  [expr {($y0 - $core_y0) / $row_height}]
  set taken {}
  if {[dict exists $bands $band]} {
    foreach span [dict get $bands $band] {
      lassign $span cx1 cx2
      if {$cx2 <= $x0 || $cx1 >= $x1} continue
      lappend taken [list [expr {max(0, ($cx1 - $x0) / $site_width)}] \
                          [expr {min($count, ($cx2 - $x0 + $site_width - 1) / $site_width)}]]
    }
  }
  set runs {}
  set start 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $start} { lappend runs [list $start $a] }
    set start [expr {max($start, $b)}]
  }
  if {$start < $count} { lappend runs [list $start $count] }
  lappend rows [list $x0 $y0 [$row getOrient] $runs]
}
puts "spare: [llength $rows] rows"

# ------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set fine  [expr {round($spare_fine_pitch * $dbu)}]
set reach [expr {$spare_reach * $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set macros [lsort -integer -index 0 $macros]

# Box of the register file's cells, grown by half the fine pitch
set fine_box {}
foreach inst [$block getInsts] {
  if {![string match $spare_fine_cells [$inst getName]]} continue
  set box [$inst getBBox]
  if {$fine_box eq ""} {
    set fine_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $fine_box x1 y1 x2 y2
    set fine_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                       [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$fine_box eq ""} { error "spare: no cell matches $spare_fine_cells" }
lassign $fine_box fx1 fy1 fx2 fy2
puts [format "spare: register file %.2f %.2f %.2f %.2f um" \
        [expr {$fx1 / double($dbu)}] [expr {$fy1 / double($dbu)}] [expr {$fx2 / double($dbu)}] [expr {$fy2 / double($dbu)}]]

proc inside {x y box {grow 0}} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 - $grow && $x <= $x2 + $grow && $y >= $y1 - $grow && $y <= $y2 + $grow}
}

# The coarse grid, kept off the register file and off the SRAMs' sides
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[inside $x $y $fine_box [expr {$fine / 2}]]} continue
    set beside 0
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if {$y >= $y1 && $y <= $y2 && $x >= $x1 - $reach && $x <= $x2 + $reach} { set beside 1 }
    }
    if {$beside} continue
    lappend points [list coarse $x $y]
  }
}

# Channels between neighbouring SRAMs, at the coarse grid's heights
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lassign $left  lx1 ly1 lx2 ly2
  lassign $right rx1 ry1 rx2 ry2
  if {$rx1 - $lx2 >= $pitch || $rx1 <= $lx2} continue
  set x [expr {($lx2 + $rx1) / 2}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {$y >= max($ly1, $ry1) && $y <= min($ly2, $ry2)} {
      lappend points [list channel $x $y]
    }
  }
}

# The fine grid over the register file
for {set y [expr {$fy1 + $fine / 2}]} {$y <= $fy2} {incr y $fine} {
  for {set x [expr {$fx1 + $fine / 2}]} {$x <= $fx2} {incr x $fine} {
    lappend points [list fine $x $y]
  }
}
puts "spare: [llength $points] grid points"

# ------------------------------------------------------------------
# Sites of each group
# ------------------------------------------------------------------
# Each cell takes the free run position whose centre lies nearest to
# the group's point, the flops first. A group that cannot place every
# cell within the reach is dropped before it is built.
set kinds {}
foreach {master type count} [concat $spare_cells $spare_tie] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "spare: no master $master" }
  for {set n 0} {$n < $count} {incr n} {
    lappend kinds [list $cell $type$n [expr {[$cell getWidth] / $site_width}]]
  }
}
set kinds [lsort -integer -decreasing -index 2 $kinds]

proc best_slot {px py width} {
  global rows site_width row_height reach
  set best {}
  set index 0
  foreach row $rows {
    lassign $row x0 y0 orient runs
    set dy [expr {abs($y0 + $row_height / 2 - $py)}]
    if {$dy <= $reach} {
      foreach run $runs {
        lassign $run a b
        if {$b - $a < $width} continue
        set s [expr {round(($px - $x0) / double($site_width) - $width / 2.0)}]
        set s [expr {min(max($s, $a), $b - $width)}]
        set dx [expr {$x0 + ($s + $width / 2.0) * $site_width - $px}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $index $s $distance]
        }
      }
    }
    incr index
  }
  return $best
}

proc reserve {index s width} {
  global rows
  set row [lindex $rows $index]
  set runs {}
  foreach run [lindex $row 3] {
    lassign $run a b
    if {$s >= $a && $s + $width <= $b} {
      if {$s > $a} { lappend runs [list $a $s] }
      if {$s + $width < $b} { lappend runs [list [expr {$s + $width}] $b] }
    } else {
      lappend runs $run
    }
  }
  lset rows $index 3 $runs
}

set groups  {}
set dropped {}
set number  0
foreach point $points {
  lassign $point kind px py
  set name [format g%02d $number]
  incr number
  set saved $rows
  set slots {}
  foreach spec $kinds {
    lassign $spec cell label width
    set slot [best_slot $px $py $width]
    if {$slot eq "" || [lindex $slot 2] > $reach} {
      set slots {}
      break
    }
    lassign $slot index s
    reserve $index $s $width
    lappend slots [list $cell $label $index $s]
  }
  if {![llength $slots]} {
    set rows $saved
    lappend dropped [list $name $kind $px $py "no free site within reach"]
    continue
  }
  set insts {}
  foreach slot $slots {
    lassign $slot cell label index s
    lassign [lindex $rows $index] x0 y0 orient
    set inst [odb::dbInst_create $block $cell spare_${name}_$label]
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $s * $site_width}] $y0
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  lappend groups [list $name $kind $px $py $insts]
}
puts "spare: [llength $groups] groups built, [llength $dropped] points dropped before legalization"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
# Every placed cell is locked, so only spares can move.
set spares [dict create]
foreach group $groups {
  foreach inst [lindex $group 4] { dict set spares [$inst getName] 1 }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $spares [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# Distance of each cell's centre from its point, after legalization
set kept {}
foreach group $groups {
  lassign $group name kind px py insts
  set far 0
  foreach inst $insts {
    set box [$inst getBBox]
    set far [expr {max($far, hypot([$box xCenter] - $px, [$box yCenter] - $py))}]
  }
  if {$far > $reach} {
    foreach inst $insts { odb::dbInst_destroy $inst }
    lappend dropped [list $name $kind $px $py [format "%.2f um after legalization" [expr {$far / $dbu}]]]
  } else {
    lappend kept [list $name $kind $px $py $insts $far]
  }
}
set groups $kept
check_placement -verbose
puts "spare: [llength $groups] groups placed, [llength $dropped] points dropped"

# ------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------
# Every input of the group, clock and scan pins included, is held low
# by the group's tie cell. No output is connected.
set tie_nets {}
foreach group $groups {
  lassign $group name kind px py insts
  set net [odb::dbNet_create $block spare_${name}_tie]
  $net setSigType SIGNAL
  lappend tie_nets $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match *_tie0 [$inst getName]]} {
        if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
set channel [open $reports/spare_groups.tsv w]
puts $channel "group\tgrid\tx_um\ty_um\tresult"
foreach group $groups {
  lassign $group name kind px py insts far
  puts $channel [format "%s\t%s\t%.2f\t%.2f\tplaced, farthest cell %.2f um" $name $kind \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$far / $dbu}]]
}
foreach point $dropped {
  lassign $point name kind px py reason
  puts $channel [format "%s\t%s\t%.2f\t%.2f\tdropped, %s" $name $kind \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $reason]
}
close $channel

set area  0.0
set count 0
set channel [open $reports/spare_cells.tsv w]
foreach group $groups {
  foreach inst [lindex $group 4] {
    set box  [$inst getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    incr count
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
close $channel
puts [format "spare: %d cells, %.2f um2" $count $area]

# ------------------------------------------------------------------
# Fixed spares
# ------------------------------------------------------------------
# The clock tree and the repairs place their cells around the spares.
# Repair would otherwise take out the idle buffers and inverters and
# give each tied input a tie cell of its own.
foreach group $groups {
  foreach inst [lindex $group 4] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

save_stage 7_spares
write_def $build_dir/spared.def
