# ------------------------------------------------------------------
# floorplan.tcl
# Die, macros, monitor keep-out, pins and taps
# ------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth/zaniah.v
link_design zaniah
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-9)) * $step}
}

# ------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
# The outline was sized when the RTL was frozen, at 54% of the core
# for cells and macros at 3:2, and stays fixed since, so later RTL and
# synthesis changes leave the macros, fences and feed points in place.
set die_width   $outline_width
set die_height  $outline_height
set core_width  [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
        $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Every pin of the SRAM lies on its west edge in R0. The west pair is
# mirrored so that its pins face east, the east group keeps R0 and
# faces west. Each pin edge gets an escape channel before the next
# macro, and the tops sit flush with the core so no short rows remain.
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set sram        [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_y     [snap_down [expr {$core_top - [$sram getHeight] / double($dbu)}] $macro_step_y]

set x $core_left
foreach name $macros_west {
  place_macro -macro_name $name -location [list [snap $x $macro_step_x] $macro_y] -orientation MY -exact
  set x [expr {$x + $macro_width + $macro_channel}]
}

set x [expr {$core_right - $macro_width}]
foreach name [lreverse $macros_east] {
  place_macro -macro_name $name -location [list [snap_down $x $macro_step_x] $macro_y] -orientation R0 -exact
  set x [expr {$x - $macro_width - $macro_channel}]
}

# A macro outside the core, over another one or off the M4 track grid
# of its pins stops the flow.
set core_box [$block getCoreArea]
set placed   {}
foreach name [concat $macros_west $macros_east] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  if {[$box yMin] % round($macro_step_y * $dbu) != 0} {
    error "floorplan: macro $name is off the M4 track grid"
  }
  foreach other $placed {
    set second [[$block findInst $other] getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "floorplan: macros $name and $other overlap"
    }
  }
  lappend placed $name
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Monitor keep-out
# ------------------------------------------------------------------
# The monitor sits at a third of the width and half the height. Cells
# keep the halo too, and M1 to M3 carry nothing over the whole area.
set monitor_x [expr {$die_width / 3.0}]
set monitor_y [expr {$die_height / 2.0}]
set half      [expr {$monitor_size / 2.0 + $monitor_halo}]
set box       [lmap value [list [expr {$monitor_x - $half}] [expr {$monitor_y - $half}] \
                                [expr {$monitor_x + $half}] [expr {$monitor_y + $half}]] \
                 {expr {round($value * $dbu)}}]
lassign $box keep_x1 keep_y1 keep_x2 keep_y2

odb::dbBlockage_create $block {*}$box
foreach layer $monitor_layers {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$box
}

# Rows are cut around the keep-out, so no rail and no tap is drawn in it.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keep_y1 || [$row_box yMin] >= $keep_y2} continue
  if {[$row_box xMax] <= $keep_x1 || [$row_box xMin] >= $keep_x2} continue
  set name        [$row getName]
  set row_site    [$row getSite]
  set orient      [$row getOrient]
  set spacing     [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set left_sites  [expr {($keep_x1 - $row_x) / $spacing}]
  set right_x     [expr {$row_x + int(ceil(double($keep_x2 - $row_x) / $spacing)) * $spacing}]
  set right_sites [expr {([$row_box xMax] - $right_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
  }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# A grade that takes the slot of another copies that layout's pins
# from its table, since the pin placer would place them anew from the
# netlist.
if {[info exists pin_table]} {
  set tech     [ord::get_db_tech]
  set channel  [open $pin_table]
  set placed   0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name direction layer x1 y1 x2 y2
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "floorplan: pin table names no port '$name'" }
    if {[$port getIoType] ne $direction} { error "floorplan: port $name is [$port getIoType], the table says $direction" }
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $channel
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]]} { error "floorplan: port [$port getName] is not in $pin_table" }
  }
  puts "floorplan: $placed pins from $pin_table"
} else {
  # Streams keep below the SRAM columns, so their wires do not wind
  # round a macro.
  set stream_top [expr {$macro_y - 2.0}]
  set west       {}
  set east       {}
  set south      {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match $pins_west $name]} {
      lappend west $name
    } elseif {[string match $pins_east $name]} {
      lappend east $name
    } else {
      lappend south $name
    }
  }

  set_io_pin_constraint -pin_names $west  -region left:0-$stream_top
  set_io_pin_constraint -pin_names $east  -region right:0-$stream_top
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# M1 holds the cell pins and rails, so signals start on M2.
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
