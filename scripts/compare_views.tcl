# ------------------------------------------------------------------
# compare_views.tcl
# Port slacks of a timing model against the block
# ------------------------------------------------------------------

# Bounds on the model's port slack minus the block's, in ps. A model
# that reads better than the block hides misses from the parent, so
# it may do so by 5 ps at most, well inside the 8 ps hold uncertainty
# at the block's pins. One that reads worse only costs the parent
# margin and may do so by 10 ps; beyond that it no longer follows the
# block.
set optimism_ps  5.0
set pessimism_ps 10.0

source flow/settings.tcl
set_thread_count $threads

proc fail_check {message} {
  puts "FAIL compare: $message"
  exit 1
}

proc environment {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_check "$name is not set"
  }
  string trim $::env($name)
}

set step   [environment STEP]
set corner [environment CORNER]
set views  [environment VIEWS]
set work   $views/work/compare_$corner
file mkdir $work
if {$corner ni {SS FF}} {
  fail_check "corner '$corner' is neither SS nor FF"
}

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062

set ::clock_tree_built 1

# ------------------------------------------------------------------
# Ports and their groups
# ------------------------------------------------------------------
set groups {
  stream_in    input  {s_axis_*}
  stream_out   output {s_axis_*}
  report_in    input  {m_axis_*}
  report_out   output {m_axis_*}
  control_in   input  {s_axil_* lite_rst_n}
  control_out  output {s_axil_* irq}
  reset_in     input  {rst_n}
  mode_in      input  {scan_en}
  scan_in      input  {scan_in*}
  scan_out     output {scan_out*}
}

proc group_of {name direction} {
  foreach {group side patterns} $::groups {
    if {$side ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$group in {scan_in scan_out} && [regexp {\[(\d+)\]$} $name -> chain] && $chain == $::scan_lite_chain} {
          return ${group}_lite
        }
        return $group
      }
    }
  }
  return other_$direction
}

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

# Worst setup and hold slack through each port, in ps
proc port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk lite_clk} || $direction ni {input output}} continue
    lappend rows [list $name $direction [group_of $name $direction] \
                    [number [get_property $port slack_max]] [number [get_property $port slack_min]]]
  }
  return $rows
}

proc write_rows {path rows} {
  set channel [open $path w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

proc read_rows {path} {
  if {![file isfile $path]} {
    fail_check "no table $path"
  }
  set channel [open $path]
  set rows {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

proc shown {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f $value
}

proc path_text {port direction side} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks $ends [get_ports $port] -path_delay $side -format full_clock_expanded -digits 2
  return [sta::redirect_string_end]
}

# Outputs driven from another output's net, with that partner, its
# load limit and its capacitance, as the model's pins give them
proc shared_ports {path} {
  set channel [open $path]
  set pin      ""
  set partners {}
  set limits   {}
  set least    {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin eq ""} continue
    if {[regexp {^\s*same_signal : "[=!]([^"]+)"} $line -> partner]} {
      dict set partners $pin $partner
    } elseif {[regexp {^\s*max_capacitance : ([\d.]+)} $line -> limit]} {
      dict set limits $pin $limit
    } elseif {[regexp {^\s*capacitance : ([\d.]+)} $line -> capacitance]} {
      dict set least $pin $capacitance
    }
  }
  close $channel
  set shared {}
  dict for {pin partner} $partners {
    if {![dict exists $limits $partner] || ![dict exists $least $partner]} {
      fail_check "$partner, which $pin follows, has no load limit or capacitance in $path"
    }
    dict set shared $pin [list $partner [dict get $limits $partner] [dict get $least $partner]]
  }
  return $shared
}

proc read_block {} {
  foreach file $::lib_files {
    read_liberty [string map [list _SS_ _$::corner\_] $file]
  }
  read_db [environment DB]
  source $::platform_dir/setRC.tcl
  read_spef [environment SPEF]
}

# ------------------------------------------------------------------
# Budgets: the block as its constraints are written
# ------------------------------------------------------------------
# The port budgets count from a register's clock pin inside the block,
# which the model does not have. Each is turned into a delay from the
# clock's edge at the port, with that pin's arrival at this corner
# added to an input delay and taken from an output delay: the late
# arrival for input -max and output -min, the early one for input
# -min and output -max, as the timer takes them.
if {$step eq "budgets"} {
  read_block
  read_sdc [environment SDC]
  write_rows $work/written.tsv [port_slacks]
  write_sdc -digits 6 $work/written.sdc

  # Each written line is run in an interpreter of its own, which
  # sorts it and keeps the arguments of the port delays.
  interp create capture
  capture eval {
    set delays {}
    proc get_clocks    {names} { list clock $names }
    proc get_ports     {names} { list port $names }
    proc get_pins      {names} { list pin $names }
    proc get_lib_cells {names} { list lib_cell $names }
    proc current_design {args} { return skip }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                     set_case_analysis set_load set_driving_cell} {
      proc $command {args} { return keep }
    }
    proc set_timing_derate {args} {
      expr {[lsearch -index 0 $args lib_cell] >= 0 ? "cell_derate" : "derate"}
    }
    proc set_input_delay  {args} { lappend ::delays [concat set_input_delay $args]; return delay }
    proc set_output_delay {args} { lappend ::delays [concat set_output_delay $args]; return delay }
  }

  set kept    {}
  set derates {}
  set cell_derates {}
  set channel [open $work/written.sdc]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    if {[catch {capture eval $line} kind]} {
      fail_check "written constraint not understood: $line ($kind)"
    }
    switch -- $kind {
      keep   { lappend kept $line }
      derate { lappend derates $line }
      cell_derate { lappend cell_derates $line }
    }
  }
  close $channel

  set ports {}
  foreach entry [capture eval {set ::delays}] {
    set command [lindex $entry 0]
    set value   [lindex $entry 1]
    set side    ""
    set flags   {}
    set clock   ""
    set pin     ""
    set targets ""
    set words   [lrange $entry 2 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock         { set clock [lindex $words [incr index] 1] }
        -reference_pin { set pin [lindex $words [incr index] 1] }
        -min - -max    { set side $word }
        -add_delay     {}
        -rise - -fall  { lappend flags $word }
        default {
          if {[lindex $word 0] eq "port"} {
            set targets [lindex $word 1]
          } else {
            fail_check "$command option '$word' not understood"
          }
        }
      }
    }
    if {$clock eq "" || $side eq "" || $targets eq ""} {
      fail_check "$command without clock, side or port: $entry"
    }
    set offset 0.0
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {$pin ne ""} {
      set late [expr {($command eq "set_input_delay") == ($side eq "-max")}]
      set offset [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {[number $offset] eq ""} {
        fail_check "no clock arrival at reference pin $pin"
      }
    }
    lappend ports [format "%s %.6f -clock \[get_clocks {%s}\] %s %s -add_delay \[get_ports {%s}\]" \
                     $command [expr {$value + $sign * $offset}] $clock $side [join $flags] $targets]
  }
  if {![llength $ports]} {
    fail_check "no port delay in the written constraints"
  }

  set channel [open $work/ports.sdc w]
  puts $channel [join [concat $kept $ports] \n]
  close $channel
  set channel [open $work/derates.sdc w]
  puts $channel [join $derates \n]
  close $channel
  set channel [open $work/cell_derates.sdc w]
  puts $channel [join $cell_derates \n]
  close $channel
  puts "compare: $corner budgets of [llength $ports] port delays, [llength $derates] derates"
  exit
}

# ------------------------------------------------------------------
# Model in a parent of its own
# ------------------------------------------------------------------
# The parent derates the model's arcs as it does every cell; the
# derates of the SRAM cells stay inside the block.
if {$step eq "model"} {
  set netlist [environment NETLIST]
  set channel [open $netlist]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z])} $line]} {
      break
    }
  }
  close $channel
  set channel [open $work/parent.v w]
  puts $channel "module zaniah_parent ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  zaniah u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_liberty [environment MODEL]
  read_verilog $work/parent.v
  link_design zaniah_parent
  read_sdc $work/ports.sdc
  read_sdc $work/derates.sdc

  set rows [port_slacks]
  write_rows $work/model.tsv $rows
  set channel [open $work/model_paths.tcl w]
  foreach row $rows {
    lassign $row name direction
    foreach side {max min} {
      puts $channel [list set paths($name,$side) [path_text $name $direction $side]]
    }
  }
  close $channel
  puts "compare: $corner model timed on [llength $rows] ports"
  exit
}

if {$step ne "block"} {
  fail_check "step '$step' is none of budgets, model and block"
}

# ------------------------------------------------------------------
# Block, and the comparison
# ------------------------------------------------------------------
read_block
read_sdc $work/ports.sdc
read_sdc $work/derates.sdc
read_sdc $work/cell_derates.sdc

set block [port_slacks]

# The model writer cannot know the load on a partner's pin, so it
# takes the partner's load limit for the late arc and the partner
# pin's own capacitance, its least table load, for the early one.
# Those ports are compared with the block at the same loads, and
# their slack at the budget load is reported beside.
set budget_loads {}
set channel [open $work/ports.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set budget_loads $port $load
  }
}
close $channel

set shared  [shared_ports [environment MODEL]]
set bounded [dict create]
dict for {name entry} $shared {
  lassign $entry partner limit capacitance
  if {![dict exists $budget_loads $partner]} {
    fail_check "$partner has no load in the budgets"
  }
  foreach side {max min} load [list $limit $capacitance] {
    set_load -pin_load $load [get_ports $partner]
    read_spef [environment SPEF]
    dict set bounded $name $side [list [number [get_property [get_ports $name] slack_$side]] $load \
                                       [path_text $name output $side]]
  }
  set_load -pin_load [dict get $budget_loads $partner] [get_ports $partner]
  read_spef [environment SPEF]
}

set model   [dict create]
set written [dict create]
foreach row [read_rows $work/model.tsv] {
  dict set model [lindex $row 0] [lrange $row 3 4]
}
foreach row [read_rows $work/written.tsv] {
  dict set written [lindex $row 0] [lrange $row 3 4]
}
source $work/model_paths.tcl

# Largest difference per group and side
set label     [dict create max setup min hold]
set exceeded  {}
set missing   {}
set worst     [dict create]
set counts    [dict create]
set at_budget [dict create]
foreach row $block {
  lassign $row name direction group setup hold
  dict incr counts $group
  if {[dict exists $bounded $name]} {
    dict set at_budget $name [list $setup $hold]
    set setup [lindex [dict get $bounded $name max] 0]
    set hold  [lindex [dict get $bounded $name min] 0]
  }
  if {![dict exists $model $name]} {
    lappend missing "$name has no pin on the model"
    continue
  }
  foreach side {max min} ours [list $setup $hold] theirs [dict get $model $name] \
          as_written [dict get $written $name] {
    if {($ours eq "") != ($theirs eq "")} {
      lappend missing "$name is timed for $side [expr {$ours eq "" ? "on the model only" : "on the block only"}]"
      continue
    }
    if {$ours eq ""} continue
    set difference [expr {$theirs - $ours}]
    if {$difference > $optimism_ps || -$difference > $pessimism_ps} {
      lappend exceeded [format "%s %s of %s differs by %.2f ps" $group [dict get $label $side] $name $difference]
    }
    set key $group,$side
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
      dict set worst $key [list $name $difference $ours $theirs $as_written $direction]
    }
  }
}

set primary [expr {$corner eq "SS" ? "max" : "min"}]
set report  $views/compare_$corner.rpt
set channel [open $report w]
puts $channel "Port slacks of zaniah_$corner.lib against the routed block at $corner"
puts $channel ""
puts $channel "Both are timed with the port budgets of the functional constraints, each counted"
puts $channel "from the clock edge at the port with its reference register's arrival at $corner."
puts $channel "The block carries its extracted parasitics and derates, the model its own arcs."
puts $channel "Difference is model minus block, in ps, bounded by +$optimism_ps and -$pessimism_ps ps."
puts $channel "As written is the block's slack with the budgets counted from the reference register"
puts $channel "itself, where clock reconvergence credit may apply."
puts $channel ""
puts $channel [format "%-14s %-5s %5s  %-22s %9s %9s %9s %11s" Group Check Ports "Worst port" Block Model Difference "As written"]
set largest [dict create max 0.0 min 0.0]
set order {}
foreach {group side patterns} $groups {
  lappend order $group
  if {$group in {scan_in scan_out}} {
    lappend order ${group}_lite
  }
}
foreach group [dict keys $counts] {
  if {$group ni $order} {
    lappend order $group
  }
}

foreach group $order {
  if {![dict exists $counts $group]} continue
  foreach check {max min} {
    if {![dict exists $worst $group,$check]} {
      puts $channel [format "%-14s %-5s %5d  %-22s" $group [dict get $label $check] [dict get $counts $group] "not timed"]
      continue
    }
    lassign [dict get $worst $group,$check] name difference ours theirs as_written
    puts $channel [format "%-14s %-5s %5d  %-22s %9.2f %9.2f %9.2f %11s" $group [dict get $label $check] \
                     [dict get $counts $group] $name $ours $theirs $difference [shown $as_written]]
    if {abs($difference) > abs([dict get $largest $check])} {
      dict set largest $check $difference
    }
  }
}
foreach problem $missing {
  puts $channel "missing: $problem"
}

if {[dict size $bounded]} {
  puts $channel ""
  puts $channel "Outputs on a partner's net are compared above with the partner at the load that"
  puts $channel "the model assumes. At the budget load the model is pessimistic by the last column."
  puts $channel ""
  puts $channel [format "%-16s %-16s %-5s %8s %9s %9s %9s %11s" Port Partner Check "Load fF" Block Model "At budget" Pessimism]
  dict for {name entry} $bounded {
    foreach check {max min} column {0 1} {
      lassign [dict get $entry $check] slack load
      set theirs [lindex [dict get $model $name] $column]
      set budget [lindex [dict get $at_budget $name] $column]
      set pessimism [expr {$budget eq "" || $theirs eq "" ? "" : $budget - $theirs}]
      puts $channel [format "%-16s %-16s %-5s %8.2f %9s %9s %9s %11s" $name \
                       [lindex [dict get $shared $name] 0] [dict get $label $check] $load \
                       [shown $slack] [shown $theirs] [shown $budget] [shown $pessimism]]
    }
  }
}

# Paths behind the largest difference of each group, for the
# corner's own check
foreach group $order {
  if {![dict exists $worst $group,$primary]} continue
  lassign [dict get $worst $group,$primary] name difference ours theirs as_written direction
  puts $channel ""
  puts $channel [string repeat = 78]
  puts $channel [format "%s, %s at %s: %s, difference %.2f ps" $group [dict get $label $primary] $corner $name $difference]
  puts $channel [string repeat = 78]
  if {[dict exists $bounded $name]} {
    lassign [dict get $bounded $name $primary] slack load text
    puts $channel "Block, with [lindex [dict get $shared $name] 0] at $load fF:"
    puts $channel $text
  } else {
    puts $channel "Block:"
    puts $channel [path_text $name $direction $primary]
  }
  puts $channel "Model:"
  puts $channel $paths($name,$primary)
}
close $channel

foreach check {max min} {
  puts [format "FIGURE model_%s_difference_%s_ps %.2f" [dict get $label $check] $corner [dict get $largest $check]]
}
puts "compare: report in $report"
foreach problem [lrange [concat $missing $exceeded] 0 19] {
  puts "FAIL compare: $problem"
}
if {[llength $exceeded]} {
  puts "FAIL compare: [llength $exceeded] port slacks outside the bounds"
}
if {[llength $exceeded] || [llength $missing]} {
  exit 1
}
puts [format "PASS compare: every port slack of the %s model within +%.1f and -%.1f ps of the block's" \
        $corner $optimism_ps $pessimism_ps]
