# ------------------------------------------------------------------
# integration_figures.tcl
# Clock, crossing and port figures for chip integration
# ------------------------------------------------------------------

set clocks      {clk lite_clk}
set deep_inputs {m_axis_tready rst_n lite_rst_n}

source flow/settings.tcl
set_thread_count $threads
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}

proc fail_figures {message} {
  puts "FAIL integration-figures: $message"
  exit 1
}

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

proc figure {name value} {
  puts [format "FIGURE %s_%s_ps %.2f" $name $::tag $value]
}

# ------------------------------------------------------------------
# Corner, database and parasitics
# ------------------------------------------------------------------
set corner [environment CORNER]
if {$corner ni {SS FF}} {
  fail_figures "corner '$corner' is neither SS nor FF"
}
set tag [string tolower $corner]

set database [environment DB]
set spef     [environment SPEF]
if {![file isfile $database]} {
  fail_figures "no database '$database'"
}
if {![file isfile $spef]} {
  fail_figures "no parasitics file '$spef'"
}

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $database
set block [ord::get_db_block]

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062

# The parasitics go ahead of the constraints, as in sign-off, so the
# port budgets take their reference register from the routed tree.
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
puts "integration-figures: [file tail $database], corner $corner, parasitics from $spef"

proc worst_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json
  set report [json::json2dict [sta::redirect_string_end]]
  set checks [dict get $report checks]
  if {![llength $checks]} {
    return {}
  }
  return [lindex $checks 0]
}

proc slack_ps {path} {
  expr {[dict get $path slack] * 1e12}
}

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
foreach {from to} {clk lite_clk lite_clk clk} {
  foreach kind {max min} check {setup hold} {
    set path [worst_path -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind]
    if {![llength $path]} {
      fail_figures "no $check path from $from to $to"
    }
    set slack($from,$check) [slack_ps $path]
    puts "integration-figures: $check, $from to $to, [dict get $path startpoint] to [dict get $path endpoint]"
    figure cross_${from}_${check} $slack($from,$check)
  }
}

# A lite_clk pin later than the clk pin eats the hold slack of the
# crossings into lite_clk and the setup slack of those out of it.
figure lite_clk_late_tolerance  [expr {min($slack(clk,hold), $slack(lite_clk,setup))}]
figure lite_clk_early_tolerance [expr {min($slack(clk,setup), $slack(lite_clk,hold))}]

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
foreach port $deep_inputs {
  set path [worst_path -from [get_ports $port] -path_delay max]
  if {![llength $path]} {
    fail_figures "no setup path from $port"
  }
  set points [dict get $path source_path]
  set inside [expr {([dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]) * 1e12}]
  puts "integration-figures: $port reaches [dict get $path endpoint]"
  figure ${port}_inside $inside
  figure ${port}_setup [slack_ps $path]

  set path [worst_path -from [get_ports $port] -path_delay min]
  if {![llength $path]} {
    fail_figures "no hold path from $port"
  }
  figure ${port}_hold [slack_ps $path]
}

set others {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni [concat $clocks scan_en $deep_inputs]} {
    lappend others $port
  }
}
set path [worst_path -from $others -path_delay max]
if {![llength $path]} {
  fail_figures "no setup path from the other inputs"
}
puts "integration-figures: worst other input [dict get $path startpoint] to [dict get $path endpoint]"
figure other_inputs_setup [slack_ps $path]

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------
# An output has a port buffer of its own when that buffer drives no
# other port, and the repeaters behind it start at a register. The
# scan flops have only an inverting output, so most port buffers are
# inverters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set repeaters {^(BUF|HB|INV)}
set outputs   0
set own       0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  incr outputs
  set name   [$bterm getName]
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "integration-figures: output $name has no driving cell"
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[llength [$net getBTerms]] > 1 || ![regexp $repeaters $master]} {
    puts "integration-figures: output $name is driven by $master, shared with [llength [$net getBTerms]] ports"
    continue
  }
  while {[regexp $repeaters $master]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
  }
  if {![regexp {^(SDF|DFF)} $master]} {
    puts "integration-figures: output $name has its buffer behind $master"
    continue
  }
  incr own
}
puts [format "FIGURE outputs %d" $outputs]
puts [format "FIGURE outputs_own_buffer_from_register %d" $own]

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------
# The trees are measured without the derates, as in the clock check.
unset_timing_derate

foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set section ""
  set latency {}
  set skew ""
  foreach line [split [sta::redirect_string_end] \n] {
    set line [string trim $line]
    switch -regexp -matchvar fields -- $line {
      {^$} - {^-+$} - {^min\s+max$} - {^Clock \S+$} - {^\[(INFO|WARNING) } {}
      {^(rise|fall) -> (rise|fall)$} { set section [lindex $fields 1] }
      {^(-?[\d.]+)\s+(-?[\d.]+) source latency} {}
      {^(-?[\d.]+)\s+network latency \S+$} {}
      {^(-?[\d.]+)\s+(-?[\d.]+) latency$} {
        if {$section eq "rise"} { set latency [lrange $fields 1 2] }
      }
      {^(-?[\d.]+) skew$} {
        if {$section eq "rise"} { set skew [lindex $fields 1] }
      }
      default { fail_figures "clock latency report line not understood: $line" }
    }
  }
  if {![llength $latency] || $skew eq ""} {
    fail_figures "no latency of $clock at the rising edge"
  }
  figure ${clock}_insertion [lindex $latency 1]
  figure ${clock}_mean [mean_clock_arrival $clock]
  figure ${clock}_skew $skew
}

set earliest ""
set latest   ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name == clk"] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    fail_figures "no rising clk arrival at [get_full_name $pin]"
  }
  set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
  set latest   [expr {$latest eq "" ? $late : max($latest, $late)}]
}
if {$earliest eq ""} {
  fail_figures "no SRAM clock pin found"
}
figure sram_clock_earliest $earliest
figure sram_clock_latest   $latest
puts "PASS integration-figures: corner $corner"
