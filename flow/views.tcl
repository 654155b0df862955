# ------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ------------------------------------------------------------------

source flow/common.tcl
set views $build_dir/views
set work  $views/work
file mkdir $work

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062

set ::clock_tree_built 1
set spef $views/zaniah.spef

proc environment {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# ------------------------------------------------------------------
# Timing model, one corner a session
# ------------------------------------------------------------------
# A session with several corners gives the fast view the slow
# clock-to-output, so each corner is written by a session of its own.
# The constraints come without their driving cell, because the model
# would count it into every arc and the parent drives the pins itself.
set corner [environment VIEW_CORNER]
if {$corner ne ""} {
  foreach file $lib_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
  }
  read_db $build_dir/final.odb
  source $platform_dir/setRC.tcl
  read_spef $spef
  read_sdc $work/func_no_driver.sdc
  write_timing_model -library_name zaniah_$corner -cell_name zaniah $views/zaniah_$corner.lib
  exit
}

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------
# The parasitics are read ahead of the constraints, as sign-off does,
# so that the port budgets take their reference register from the
# routed clock tree.
set mode [environment VIEW_MODE]
if {$mode ne ""} {
  read_libraries
  read_db $build_dir/final.odb
  source $platform_dir/setRC.tcl
  read_spef $spef
  read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
  write_sdc -map_hpins $views/zaniah_$mode.sdc
  exit
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
read_libraries
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The parent places its monitor in the keep-out, so M1 to M3 are
# opened over the 15 x 15 um keep-out itself. The 2 um halo stays
# covered, because the row-end taps stand 4 nm from its outer edge and
# a parent shape there would break their spacing.
set half   [expr {$monitor_size / 2.0}]
set window [list [expr {$die_width / 3.0 - $half}] [expr {$die_height / 2.0 - $half}] \
                 [expr {$die_width / 3.0 + $half}] [expr {$die_height / 2.0 + $half}]]

proc cut_window {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  if {$x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
    return [list $rect]
  }
  set pieces {}
  set mid_x1 [expr {max($x1, $wx1)}]
  set mid_x2 [expr {min($x2, $wx2)}]
  foreach piece [list [list $x1 $y1 $wx1 $y2] [list $wx2 $y1 $x2 $y2] \
                      [list $mid_x1 $y1 $mid_x2 $wy1] [list $mid_x1 $wy2 $mid_x2 $y2]] {
    lassign $piece px1 py1 px2 py2
    if {$px2 - $px1 > 1e-9 && $py2 - $py1 > 1e-9} {
      lappend pieces $piece
    }
  }
  return $pieces
}

write_abstract_lef -bloat_occupied_layers $work/zaniah_bloated.lef

set channel [open $work/zaniah_bloated.lef]
set lines   [split [read $channel] \n]
close $channel

set section ""
set layer   ""
set opened  {}
set output  {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS   { set section OBS }
    LAYER { set layer [lindex $words 1] }
    END   { set section ""; set layer "" }
  }
  if {$section eq "OBS" && $layer in $monitor_layers && [lindex $words 0] eq "RECT"} {
    if {[llength $words] != 6 || [lindex $words end] ne ";"} {
      error "views: obstruction line not understood: $line"
    }
    foreach piece [cut_window [lrange $words 1 4] $window] {
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
    dict incr opened $layer
    continue
  }
  lappend output $line
}
foreach layer $monitor_layers {
  if {![dict exists $opened $layer] || [dict get $opened $layer] != 1} {
    error "views: the abstract has no single obstruction on $layer to open"
  }
}

set channel [open $views/zaniah.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts [format "views: abstract opened on %s over %.3f %.3f %.3f %.3f um" \
        [join $monitor_layers {, }] {*}$window]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
