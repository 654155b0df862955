# ------------------------------------------------------------------
# power_breakdown.tcl
# Leakage, clock tree power, gating and hold buffers
# ------------------------------------------------------------------

set clock_ports  {clk lite_clk}
set flavours     {LVT RVT SLVT SRAM}
set top_classes  25

set physical_cells {^(TAPCELL|FILLER|DECAP)}
set registers      {^(SDF|DFF)}
set clock_cells    {^(BUF|INV|HB|CKINV)}

source flow/settings.tcl
set_thread_count $threads

set report_channel ""

proc fail_breakdown {message} {
  puts "FAIL power-breakdown: $message"
  if {$::report_channel ne ""} {
    puts $::report_channel "FAIL power-breakdown: $message"
    close $::report_channel
  }
  exit 1
}

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

proc report {line} {
  set line [string trimright $line]
  puts $line
  puts $::report_channel $line
}

proc figure {name value} {
  report "FIGURE $name $value"
}

proc milliwatts {watts} {
  expr {$watts * 1e3}
}

proc flavour_of {master} {
  switch -regexp -- $master {
    {_ASAP7_75t_SL$}   { return SLVT }
    {_ASAP7_75t_L$}    { return LVT }
    {_ASAP7_75t_R$}    { return RVT }
    {_ASAP7_75t_SRAM$} { return SRAM }
  }
  fail_breakdown "cell $master has no known threshold flavour"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail_breakdown "[$inst getName] has no input pin"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail_breakdown "[$inst getName] has no output pin"
}

if {[catch {

# ------------------------------------------------------------------
# Corner, database and libraries
# ------------------------------------------------------------------
set corner [environment CORNER]
if {$corner ni {TT SS FF}} {
  fail_breakdown "corner '$corner' is not TT, SS or FF"
}
set tag [string tolower $corner]

set database [environment DB]
if {![file isfile $database]} {
  fail_breakdown "no database '$database'"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The libraries are read after the database. Read before it, every
# SLVT and SRAM cell, which have no LEF here, is listed as lacking a
# master. The kit's libraries also warn at every timing group on an
# output pin.
suppress_message STA 1212
foreach flavour $flavours {
  set files [list $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  foreach file $files {
    if {![file isfile $file]} {
      fail_breakdown "no Liberty file $file"
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
set spef [environment SPEF]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail_breakdown "no parasitics file '$spef'"
  }
  read_spef $spef
}

# Parasitics of another layout only warn net by net. Drivers with part
# of their net missing, or many without any, stop the run. The routed
# layout leaves about 180 drivers bare, on unused outputs and inputs.
set bare_drivers 0
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set lines [split [sta::redirect_string_end] \n]
  set partial ""
  foreach line $lines {
    switch -regexp -matchvar fields -- [string trim $line] {
      {^$} {}
      {^Found (\d+) unannotated drivers\.$}           { set bare_drivers [lindex $fields 1] }
      {^Found (\d+) partially unannotated drivers\.$} { set partial [lindex $fields 1] }
      default { fail_breakdown "parasitic annotation line not understood: $line" }
    }
  }
  if {$partial eq ""} {
    fail_breakdown "no count of partly annotated drivers for $spef"
  }
  # Idle spare cells drive nothing, so their outputs are bare too.
  set idle_outputs 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr idle_outputs
      }
    }
  }
  set bare_drivers [expr {$bare_drivers - $idle_outputs}]
  if {$partial > 0 || $bare_drivers > 0.01 * [llength [$block getNets]]} {
    fail_breakdown "$spef leaves $partial drivers partly and $bare_drivers wholly without parasitics, so it belongs to another layout"
  }
}

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062
set sdc [environment SDC]
if {$sdc eq ""} {
  set sdc $func_sdc
}
if {![file isfile $sdc]} {
  fail_breakdown "no constraints file '$sdc'"
}
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------
# The sign-off's activity file keeps its values in the namespace ::so
# and calls the timer's per-pin setters, which not every build of the
# timer has, so both are defined here on set_power_activity. The file
# gives transitions per second.
set activity [environment ACTIVITY]
set annotated 0
if {$activity ne ""} {
  if {![file isfile $activity]} {
    fail_breakdown "no activity file '$activity'"
  }
  proc ::sta::set_power_pin_activity {pin density duty} {
    incr ::annotated
    set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    incr ::annotated
    set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
  }
  namespace eval ::so {}
  source $activity
  if {$annotated == 0} {
    fail_breakdown "$activity set the activity of no pin"
  }
  set unmatched [expr {[array size ::so::activity] - $annotated}]
  if {$unmatched} {
    fail_breakdown "$unmatched values of $activity name no pin or port of the database, so it belongs to another layout"
  }
}

# ------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------
set report_file [environment REPORT]
if {$report_file eq ""} {
  set report_file $build_dir/checks/power_breakdown_$corner.rpt
}
file mkdir [file dirname $report_file]
set report_channel [open $report_file w]
puts $report_channel "# Generated by scripts/power_breakdown.tcl"

set parasitics [expr {$spef eq "" ? "no parasitics" : "parasitics from $spef ($bare_drivers drivers bare)"}]
set switching  [expr {$activity eq "" ? "default activity" : "activity of $annotated pins and ports from $activity"}]
report "power-breakdown: [file tail $database], corner $corner, $parasitics, $switching"

# ------------------------------------------------------------------
# Standard cells and macros
# ------------------------------------------------------------------
# Taps, fill and decap have no Liberty model in the kit, so they add
# cells to their flavour but no leakage.
set scene [sta::cmd_scene]
foreach flavour $flavours {
  dict set cells    $flavour 0
  dict set physical $flavour 0
  dict set logic    $flavour 0
  dict set leakage  $flavour 0.0
}
set modelled       [dict create]
set unmodelled     0
set unplaced       0
set macros         0
set macro_leakage  0.0
set logic_area     0.0
set physical_area  0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
    set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    set macro_leakage [expr {$macro_leakage + [lindex $power 2]}]
    continue
  }

  set flavour [flavour_of $name]
  set is_physical [expr {[regexp $physical_cells $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
  dict incr cells $flavour
  if {$is_physical} {
    dict incr physical $flavour
  } else {
    dict incr logic $flavour
  }

  if {![dict exists $modelled $name]} {
    dict set modelled $name [expr {[sta::find_liberty_cell $name] ne "NULL"}]
  }
  if {[dict get $modelled $name]} {
    set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex $power 2]}]
  } elseif {$is_physical} {
    incr unmodelled
  } else {
    fail_breakdown "cell $name of [$inst getName] has no Liberty model"
  }

  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$is_physical} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

# ------------------------------------------------------------------
# 1 Leakage by flavour
# ------------------------------------------------------------------
report ""
report "1 Leakage at $corner by threshold flavour"
report [format "  %-16s %8s %16s %12s" Flavour Cells "Taps/fill/decap" "Leakage mW"]
set std_cells   0
set std_leakage 0.0
foreach flavour $flavours {
  set milli [milliwatts [dict get $leakage $flavour]]
  report [format "  %-16s %8d %16d %12.6f" $flavour [dict get $cells $flavour] [dict get $physical $flavour] $milli]
  incr std_cells [dict get $cells $flavour]
  set std_leakage [expr {$std_leakage + $milli}]
}
set physical_total [tcl::mathop::+ {*}[dict values $physical]]
report [format "  %-16s %8d %16d %12.6f" "Standard cells" $std_cells $physical_total $std_leakage]
report [format "  %-16s %8d %16s %12.6f" "SRAM macros" $macros - [milliwatts $macro_leakage]]
report "  $unmodelled taps and fill cells have no Liberty model and count no leakage"
foreach flavour $flavours {
  figure leakage_[string tolower $flavour]_${tag}_mw [format %.6f [milliwatts [dict get $leakage $flavour]]]
}
figure leakage_std_cells_${tag}_mw [format %.6f $std_leakage]
figure leakage_macros_${tag}_mw    [format %.6f [milliwatts $macro_leakage]]

# ------------------------------------------------------------------
# 2 Clock tree power
# ------------------------------------------------------------------
# The tree is followed from the clock ports through every cell it
# feeds, and ends at the clock pins of registers and SRAMs.
set nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_breakdown "no net on clock port $port"
  }
  lappend nets [$bterm getNet]
}
set tree          {}
set in_tree       [dict create]
set register_pins 0
set macro_pins    0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macro_pins
      continue
    }
    if {[regexp $registers [$master getName]]} {
      incr register_pins
      continue
    }
    if {[dict exists $in_tree [$inst getName]]} continue
    dict set in_tree [$inst getName] 1
    lappend tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set by_master [dict create]
set gates_in_tree 0
foreach inst $tree {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    incr gates_in_tree
  }
  if {![dict exists $by_master $name]} {
    dict set by_master $name {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $by_master $name] count internal switching leak total
  if {$spef ne ""} {
    lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] add_internal add_switching add_leak add_total
    set internal  [expr {$internal + $add_internal}]
    set switching [expr {$switching + $add_switching}]
    set leak      [expr {$leak + $add_leak}]
    set total     [expr {$total + $add_total}]
  }
  dict set by_master $name [list [incr count] $internal $switching $leak $total]
}
set buffers [expr {[llength $tree] - $gates_in_tree}]
if {$buffers == 0} {
  fail_breakdown "no clock buffer found behind [join $clock_ports { and }]"
}

report ""
report "2 Clock tree at $corner"
report "  [llength $tree] cells from [join $clock_ports { and }] to $register_pins register and $macro_pins SRAM clock pins"
if {$spef eq ""} {
  report [format "  %-24s %6s" Cell Count]
  foreach name [lsort [dict keys $by_master]] {
    report [format "  %-24s %6d" $name [lindex [dict get $by_master $name] 0]]
  }
  report [format "  %-24s %6d" Total [llength $tree]]
  report "  no parasitics given (SPEF), so the clock tree power is not computed"
} else {
  report [format "  %-24s %6s %12s %12s %12s %12s" Cell Count "Internal mW" "Switching mW" "Leakage mW" "Total mW"]
  set sums {0 0.0 0.0 0.0 0.0}
  foreach name [lsort [dict keys $by_master]] {
    set row [dict get $by_master $name]
    report [format "  %-24s %6d %12.4f %12.4f %12.6f %12.4f" $name [lindex $row 0] \
              {*}[lmap value [lrange $row 1 end] {milliwatts $value}]]
    set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  }
  lassign $sums count internal switching leak total
  report [format "  %-24s %6d %12.4f %12.4f %12.6f %12.4f" Total $count \
            [milliwatts $internal] [milliwatts $switching] [milliwatts $leak] [milliwatts $total]]
  if {$activity eq ""} {
    report "  no activity file given, so every clock gate counts as enabled in every cycle"
  }
}
figure clock_tree_cells   [llength $tree]
figure clock_tree_buffers $buffers
figure clock_tree_gates   $gates_in_tree
if {$spef ne ""} {
  figure clock_tree_internal_${tag}_mw  [format %.4f [milliwatts $internal]]
  figure clock_tree_switching_${tag}_mw [format %.4f [milliwatts $switching]]
  figure clock_tree_leakage_${tag}_mw   [format %.6f [milliwatts $leak]]
  figure clock_tree_${tag}_mw           [format %.4f [milliwatts $total]]
}

# Groups of the timer's own power report
if {$activity ne "" && $spef eq ""} {
  report "  no parasitics given (SPEF), so the power by group is not computed"
} elseif {$activity ne ""} {
  sta::redirect_string_begin
  report_power -digits 6
  set lines [split [sta::redirect_string_end] \n]
  set groups [dict create]
  foreach line $lines {
    set line [string trim $line]
    switch -regexp -matchvar fields -- $line {
      {^$} - {^-+$} - {^Group\s+Internal\s+Switching\s+Leakage\s+Total$} -
      {^Power\s+Power\s+Power\s+Power \(Watts\)$} - {^[\d.]+%(\s+[\d.]+%)*$} {}
      {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$} {
        dict set groups [lindex $fields 1] [lrange $fields 2 5]
      }
      default { fail_breakdown "power report line not understood: $line" }
    }
  }
  report ""
  report "  Power by group at $corner"
  report [format "  %-24s %12s %12s %12s %12s" Group "Internal mW" "Switching mW" "Leakage mW" "Total mW"]
  set group_names {Clock Sequential Combinational Macro Pad Total}
  foreach group $group_names {
    if {![dict exists $groups $group]} {
      fail_breakdown "power report has no $group row"
    }
    set values [lmap value [dict get $groups $group] {milliwatts $value}]
    report [format "  %-24s %12.4f %12.4f %12.6f %12.4f" $group {*}$values]
  }
  foreach group $group_names {
    figure power_[string tolower $group]_${tag}_mw [format %.4f [milliwatts [lindex [dict get $groups $group] 3]]]
  }
}

# ------------------------------------------------------------------
# 3 Gated flops
# ------------------------------------------------------------------
# Each clock pin is traced back through buffers and inverters to the
# clock gate or the port that drives it.
set clock_source [dict create]

proc clock_source_of {net} {
  set visited {}
  while {true} {
    set key [$net getName]
    if {[dict exists $::clock_source $key]} {
      set source [dict get $::clock_source $key]
      break
    }
    lappend visited $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} {
        fail_breakdown "clock net $key has no driver"
      }
      set source ""
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [$inst getName]
      break
    }
    if {![regexp $::clock_cells $master]} {
      fail_breakdown "clock net $key is driven by $master [$inst getName]"
    }
    set net [[input_of $inst] getNet]
  }
  foreach key $visited {
    dict set ::clock_source $key $source
  }
  return $source
}

set flops    0
set gated    0
set idle_spare_flops 0
set gates    [dict create]
set gates_in_design 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    incr gates_in_design
  }
  if {![regexp $registers $name]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    fail_breakdown "flop [$inst getName] has no clock net"
  }

  # An idle spare flop has its clock tied low and is left out.
  set driver [[$clock_pin getNet] getFirstOutput]
  if {[string match spare_* [$inst getName]] && $driver ne "NULL" &&
      [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr idle_spare_flops
    continue
  }
  incr flops
  set gate [clock_source_of [$clock_pin getNet]]
  if {$gate ne ""} {
    incr gated
    dict incr gates $gate
  }
}
if {$flops == 0} {
  fail_breakdown "no flop (SDF*, DFF*) found in $database"
}
set ungated [expr {$flops - $gated}]
set share   [expr {100.0 * $gated / $flops}]

report ""
report "3 Gated flops"
report [format "  %-36s %8d" "Flops" $flops]
if {$idle_spare_flops} {
  report [format "  %-36s %8d" "Idle spare flops, left out" $idle_spare_flops]
}
report [format "  %-36s %8d" "Behind a clock gate" $gated]
report [format "  %-36s %8d" "Clocked from a port" $ungated]
report [format "  %-36s %8.2f" "Gated share %" $share]
report [format "  %-36s %8d" "Clock gates" $gates_in_design]
report [format "  %-36s %8d" "Clock gates with flops behind them" [dict size $gates]]
figure flops           $flops
figure flops_gated     $gated
figure flops_ungated   $ungated
figure flops_gated_pct [format %.2f $share]
figure clock_gates     $gates_in_design

# ------------------------------------------------------------------
# 4 Hold buffers
# ------------------------------------------------------------------
# A class is the name of the load at the end of a chain of hold
# buffers, with generate indices as [*] and bit indices and
# synthesis suffixes taken off, and the pin. Unnamed cells are
# classed by their cell family.
proc load_class {inst pin} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^_\d+_$} $name]} {
    set name "(unnamed [regsub {x[^x]*_ASAP7_75t_.*$} [[$inst getMaster] getName] {}])"
  }
  regsub {\$.*$} $name {} name
  regsub {__clone\d+$} $name {} name
  regsub -all {\[\d+\](?=\.)} $name {[*]} name
  regsub -all {\[\d+\]} $name {} name
  list $name [regsub -all {\[\d+\]} $pin {}]
}

# Classes of the loads behind one hold buffer, in the order found
set hold_loads [dict create]
proc loads_behind {inst} {
  set key [$inst getName]
  if {[dict exists $::hold_loads $key]} {
    return [dict get $::hold_loads $key]
  }
  set output [output_of $inst]
  set net    [$output getNet]
  set found  {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend found [list "port [regsub -all {\[\d+\]} [$bterm getName] {}]" ""]
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold} [$load getName]]} {
        lappend found {*}[loads_behind $load]
      } else {
        lappend found [load_class $load [[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $found]} {
    set found [list {"(no load)" ""}]
  }
  dict set ::hold_loads $key $found
  return $found
}

set holds      0
set chains     0
set shared     0
set by_class   [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold} [$inst getName]]} continue
  incr holds
  set driver [[[input_of $inst] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^hold} [[$driver getInst] getName]]} {
    incr chains
  }
  set classes [lsort -unique [loads_behind $inst]]
  if {[llength $classes] > 1} {
    incr shared
  }
  dict incr by_class [lindex [loads_behind $inst] 0]
}

report ""
report "4 Hold buffers by load"
report "  $holds hold buffers in $chains chains"
report "  $shared buffers serve loads of more than one class and count in the first found"
report [format "  %8s  %-64s %s" Buffers Class Pin]
set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [dict get $by_class]]]
set rank 0
set other_buffers 0
set other_classes 0
foreach {class count} $ranked {
  if {[incr rank] > $top_classes} {
    incr other_buffers $count
    incr other_classes
    continue
  }
  report [format "  %8d  %-64s %s" $count [lindex $class 0] [lindex $class 1]]
}
if {$other_classes} {
  report [format "  %8d  %-64s" $other_buffers "other ($other_classes classes)"]
}
report [format "  %8d  %-64s" $holds Total]
figure hold_buffers $holds
figure hold_chains  $chains
figure hold_classes [dict size $by_class]

# ------------------------------------------------------------------
# 5 Threshold mix and area
# ------------------------------------------------------------------
set logic_cells [tcl::mathop::+ {*}[dict values $logic]]
if {$logic_cells == 0} {
  fail_breakdown "no standard logic cell in $database"
}
report ""
report "5 Threshold mix and standard cell area"
report [format "  %-16s %8s %8s" Flavour Cells Share%]
foreach flavour $flavours {
  dict set shares $flavour [expr {100.0 * [dict get $logic $flavour] / $logic_cells}]
  report [format "  %-16s %8d %8.2f" $flavour [dict get $logic $flavour] [dict get $shares $flavour]]
}
report [format "  %-16s %8d %8.2f" Total $logic_cells 100.0]
report "  taps, fill, decap and SRAM macros are left out of the mix"
if {$unplaced} {
  report "  $unplaced unplaced cells are left out of the area"
}
report [format "  %-40s %12.2f um2" "Area without taps, fill and decap" $logic_area]
report [format "  %-40s %12.2f um2" "Area with taps, fill and decap" [expr {$logic_area + $physical_area}]]
report "  the sign-off's cell area is the one without taps, fill and decap"
foreach flavour $flavours {
  figure [string tolower $flavour]_share_pct [format %.2f [dict get $shares $flavour]]
}
figure std_cells                   $logic_cells
figure cell_area_um2               [format %.2f $logic_area]
figure cell_area_with_physical_um2 [format %.2f [expr {$logic_area + $physical_area}]]

close $report_channel
set report_channel ""
puts "power-breakdown: report written to $report_file"

} message]} {
  fail_breakdown [lindex [split $message \n] 0]
}
