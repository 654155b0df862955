# ------------------------------------------------------------------
# unit_map.tcl
# Design unit and box of every placed instance
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc environment {name default} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne "" ? [string trim $::env($name)] : $default}
}

set database [environment DB $build_dir/final.odb]
set output   [environment UNIT_MAP $build_dir/pictures/units.tsv]

# First match wins, so each lane's correlator comes before the lane.
set unit_patterns {
  {lanes\[*\].u_lane.u_corr.*} correlator
  {lanes\[*\].u_lane.*}        cancellation
  u_selector.*                 sequencing
  u_sequencer.*                sequencing
  u_ingress.*                  ingress
  u_pilot.*                    ingress
  u_egress.*                   egress
  u_regs.*                     registers
  u_config.*                   registers
  u_ram_*                      sram
}

# Scan pins would carry a unit along the chains and the scan enable tree.
set scan_pins {SE SI}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------
if {![file isfile $database]} {
  error "unit_map: no database '$database'"
}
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
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc named_unit {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Named instances and clock tree
# ------------------------------------------------------------------
# Registers, clock gates and macros keep their hierarchical names and
# seed the search. A combinational cell that drives a clock net is a
# clock tree cell, whatever its name.
array set unit {}
set seeds    {}
set assigned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain_name $inst]
  if {[$master isBlock] || [$master isSequential]} {
    set unit($inst) [named_unit $name]
    if {$unit($inst) eq ""} {
      set unit($inst) other
    }
    lappend seeds $inst
    lappend assigned $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set unit($inst) clock
      lappend assigned $inst
      break
    }
  }
}

# ------------------------------------------------------------------
# Fan-in cones
# ------------------------------------------------------------------
# Breadth first from all seeds at once, so a cell shared by two cones
# takes the unit of the register that is fewer stages away.
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $::scan_pins [[$iterm getMTerm] getName]] >= 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  return $loads
}

set queue  $seeds
set fan_in 0
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach driver [input_drivers $inst] {
      if {[info exists unit($driver)]} continue
      set unit($driver) $unit($inst)
      incr fan_in
      lappend next $driver
      lappend assigned $driver
    }
  }
  set queue $next
}

# A cell that feeds no register or macro, such as an output port
# buffer, takes the unit of the cell that drives it.
set queue   $assigned
set fan_out 0
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    if {$unit($inst) eq "clock"} continue
    foreach load [output_loads $inst] {
      if {[info exists unit($load)]} continue
      set unit($load) $unit($inst)
      incr fan_out
      lappend next $load
    }
  }
  set queue $next
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
# Hold buffers, taps and fill are drawn as other cells, and each
# macro keeps its own row for its outline.
proc micron {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_fields {box {shrink 0}} {
  list [micron [expr {[$box xMin] + $shrink}]] [micron [expr {[$box yMin] + $shrink}]] \
       [micron [expr {[$box xMax] - $shrink}]] [micron [expr {[$box yMax] - $shrink}]]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join {instance unit x1 y1 x2 y2} \t]
puts $channel [join [concat zaniah die [box_fields [$block getDieArea]]] \t]

set margin [expr {round($monitor_halo * $dbu)}]
# Soft blockages are the placement channels, not the keep-out.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  puts $channel [join [concat blockage halo [box_fields $box]] \t]
  puts $channel [join [concat blockage keepout [box_fields $box $margin]] \t]
}

array set count {}
array set area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain_name $inst]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match hold* $name] || ![info exists unit($inst)]} {
    set kind other
  } else {
    set kind $unit($inst)
  }
  set box [$inst getBBox]
  puts $channel [join [concat [list $name $kind] [box_fields $box]] \t]
  incr count($kind)
  set area($kind) [expr {([info exists area($kind)] ? $area($kind) : 0.0) + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
close $channel

puts "unit_map: $fan_in cells by fan-in, $fan_out by fan-out, written to $output"
foreach kind [lsort [array names count]] {
  puts [format "unit_map: %-13s %7d instances %9.1f um2" $kind $count($kind) $area($kind)]
}
