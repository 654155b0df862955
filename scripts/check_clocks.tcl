# ------------------------------------------------------------------
# check_clocks.tcl
# Clock skew, insertion delay and crossing balance
# ------------------------------------------------------------------

set clocks          {clk lite_clk}
set max_cross_ps    30.0
set max_tree_fanout 64

source flow/settings.tcl
set_thread_count $threads
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}

proc fail_check {message} {
  puts "FAIL clocks: $message"
  exit 1
}

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

# ------------------------------------------------------------------
# Mode and corner
# ------------------------------------------------------------------
set mode   [environment MODE]
set corner [environment CORNER]
set sdc    [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
if {![file isfile $sdc]} {
  fail_check "no constraints for mode '$mode'"
}
if {$corner ni {SS FF}} {
  fail_check "corner '$corner' is neither SS nor FF"
}
set tag "${mode}_[string tolower $corner]"

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO_% INVBUF_% OA_% SIMPLE_%} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]_nldm_$date.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------
set database [environment DB]
if {![file isfile $database]} {
  fail_check "no database '$database'"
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

# A clock port that still drives its registers directly has no tree.
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {$loads > $max_tree_fanout} {
    fail_check "$clock drives $loads pins from its port, so no clock tree is built"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl

set spef [environment SPEF]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail_check "no parasitics file '$spef'"
  }
  read_spef $spef
  set source "parasitics from $spef"
} elseif {$routed} {
  set extracted [file rootname $database]_clocks.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set source "parasitics extracted to $extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}

# The tree is measured without the derates, which would count their
# spread as skew.
unset_timing_derate
puts "clocks: [file tail $database], mode $mode, corner $corner, $source"

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------
set failed {}
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set lines [split [sta::redirect_string_end] \n]

  set section ""
  set latency {}
  set skew {}
  foreach line $lines {
    set line [string trim $line]
    switch -regexp -matchvar fields -- $line {
      {^$} - {^-+$} - {^min\s+max$} - {^Clock \S+$} - {^\[(INFO|WARNING) } {}
      {^(rise|fall) -> (rise|fall)$} { set section [lindex $fields 1] }
      {^(-?[\d.]+)\s+(-?[\d.]+) source latency} {}
      {^(-?[\d.]+)\s+network latency \S+$} {}
      {^(-?[\d.]+) network latency \S+$} {}
      {^(-?[\d.]+)\s+(-?[\d.]+) latency$} {
        if {$section eq "rise"} { set latency [lrange $fields 1 2] }
      }
      {^(-?[\d.]+) skew$} {
        if {$section eq "rise"} { set skew [lindex $fields 1] }
      }
      default { fail_check "clock latency report line not understood: $line" }
    }
  }
  if {![llength $latency] || $skew eq ""} {
    fail_check "no latency of $clock at the rising edge"
  }
  lassign $latency earliest latest
  puts [format "clocks: %-8s insertion %7.2f to %7.2f ps, skew %6.2f ps" $clock $earliest $latest $skew]
  puts [format "FIGURE %s_insertion_%s_ps %.2f" $clock $tag $latest]
  puts [format "FIGURE %s_skew_%s_ps %.2f" $clock $tag $skew]
}

# ------------------------------------------------------------------
# Crossing registers
# ------------------------------------------------------------------
# Each crossing path compares the tree latency at its capturing
# register with that at its launching one. A path from an input port,
# such as scan_en in shift, has no launching register and is held by
# its port budget instead.
set worst 0.0
set worst_path ""
set crossings 0
foreach {from to} {clk lite_clk lite_clk clk} {
  sta::redirect_string_begin
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -format json
  set report [json::json2dict [sta::redirect_string_end]]
  foreach path [dict get $report checks] {
    if {![string match */* [dict get $path startpoint]]} continue
    set source_path [dict get $path source_clock_path]
    set target_path [dict get $path target_clock_path]
    if {![llength $source_path] || ![llength $target_path]} {
      fail_check "crossing path to [dict get $path endpoint] has no clock path"
    }
    set launch  [expr {[dict get [lindex $source_path end] arrival] - [dict get [lindex $source_path 0] arrival]}]
    set capture [expr {[dict get [lindex $target_path end] arrival] - [dict get [lindex $target_path 0] arrival]}]
    set skew    [expr {($capture - $launch) * 1e12}]
    incr crossings
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_path "[dict get $path startpoint] to [dict get $path endpoint]"
    }
  }
}
if {$crossings == 0} {
  fail_check "no path crosses between clk and lite_clk"
}
puts [format "clocks: %d crossing endpoints, largest skew %.2f ps from %s" $crossings $worst $worst_path]
puts [format "FIGURE cross_skew_%s_ps %.2f" $tag $worst]
if {abs($worst) > $max_cross_ps} {
  lappend failed [format "crossing skew %.2f ps is over %.0f ps" $worst $max_cross_ps]
}

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------
# Measured only where the constraints limit the clock path slew.
set limit ""
foreach file [glob -nocomplain constraints/*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s+(?:.*\s)?([\d.]+)\s} $line -> value]} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  close $channel
}
if {$limit eq ""} {
  puts "clocks: the constraints set no clock path slew limit, so clock slew is not measured"
} else {
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set pins 0
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![llength [get_property $pin clocks]]} continue
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} { incr over }
    }
  }
  if {$pins == 0} {
    fail_check "no clock tree pin found"
  }
  puts [format "clocks: %d clock tree pins, largest slew %.2f ps at %s" $pins $worst_slew $worst_pin]
  puts [format "FIGURE clock_slew_%s_ps %.2f" $tag $worst_slew]
  if {$over} {
    lappend failed [format "%d clock tree pins over the %s ps slew limit" $over $limit]
  }
}

if {[llength $failed]} {
  puts "FAIL clocks: $mode at $corner, [join $failed {, }]"
  exit 1
}
puts "PASS clocks: $mode at $corner"
