# ------------------------------------------------------------------
# common.tcl
# Opening and saving a layout stage
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
  foreach file $::lib_files {
    read_liberty $file
  }
}

proc read_constraints {} {
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Any endpoint without a clock or budget, and any port without a
# delay, stops the flow.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: gaps found, see $report"
  }
}

# Hold repair may use the delay cells, which stay barred elsewhere
# because their weak drive would serve setup repair badly. It mends
# only the ends that miss its margin: padding every end near it took
# 724 buffers at global route on R12, where five ends missed. The
# router's command for that is a hook of the tool.
source tools/hold_repair.tcl

# ------------------------------------------------------------------
# Threshold voltage swap
# ------------------------------------------------------------------
# Instances of the clock network, from the clock ports through
# buffers, inverters and gates
proc clock_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port {clk lite_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} continue
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Worst setup slack of the paths through any signal pin of an instance
proc instance_slack {inst} {
  set worst 1e30
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $port eq "CLK" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet $name/$port]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of one flavour take the slower flavour of the same footprint,
# from the largest slack down, while every path through them keeps
# the guard band at the slow corner. They are swapped a batch at a
# time, and each cell of a batch whose slack then falls below the
# guard band is swapped back. The clock network, the clock gates and
# cells that must not be touched keep their flavour.
proc swap_vt {from to guard {batch 1000}} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set clocks [clock_cells]
  set rows   {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master]} continue
    if {[dict exists $clocks [$inst getName]] || [$inst isDoNotTouch]} continue
    set new [$db findMaster [regsub "_$from\$" $master "_$to"]]
    if {$new eq "NULL"} continue
    set slack [instance_slack $inst]
    if {$slack >= $guard} {
      lappend rows [list $inst $slack $new]
    }
  }
  set rows    [lsort -real -decreasing -index 1 $rows]
  set swapped 0
  for {set first 0} {$first < [llength $rows]} {incr first $batch} {
    set changed {}
    foreach row [lrange $rows $first [expr {$first + $batch - 1}]] {
      lassign $row inst slack new
      lappend changed [list $inst [$inst getMaster]]
      $inst swapMaster $new
    }
    set failing {}
    foreach pair $changed {
      set slack [instance_slack [lindex $pair 0]]
      if {$slack < $guard} {
        lappend failing [list {*}$pair $slack]
      }
    }
    foreach row [lsort -real -increasing -index 2 $failing] {
      lassign $row inst old
      $inst swapMaster $old
    }
    incr swapped [expr {[llength $changed] - [llength $failing]}]
  }
  puts [format "swap_vt: %d of %d candidates from %s to %s, guard band %.1f ps, worst setup slack %.1f ps" \
          $swapped [llength $rows] $from $to $guard [worst_slack -max]]
  return $swapped
}
