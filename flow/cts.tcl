# ------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair
# ------------------------------------------------------------------

source flow/common.tcl
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. The SRAM has
# one view, which serves both corners.
define_corners slow fast

# The SRAM view is read once for each corner, and the FF views of some
# RVT cells carry a non-unate arc beside the unate ones of SS. lite_clk
# is divided outside the block, so the timer finds no way to its pin
# from clk and says so once the clocks are propagated.
suppress_message STA 1140
suppress_message STA 1122
suppress_message STA 1062
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
# A layout with a stage after detailed placement names its start.
read_db $build_dir/[expr {[info exists cts_start] ? $cts_start : "7_placed"}].odb
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Test enables
# ------------------------------------------------------------------
# Every clock gate must take scan_en, through buffers and an even
# number of inverters, as its test enable, or shift would leave its
# registers unclocked.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net    [[$inst findITerm SE] getNet]
  set parity 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net NULL
      break
    }
    set parity [expr {$parity ^ [regexp {^(INV|CKINV)} $master]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $parity || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    error "cts: clock gate [$inst getName] does not take scan_en as its test enable"
  }
  incr gates
}
puts "cts: $gates clock gates take scan_en"

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own
# and clock them well ahead of their registers. They come off the
# clock until the register tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "cts: [$inst getName] is not clocked from the clk port"
  }
  $pin disconnect
  lappend macros $inst
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The trunks are
# routed on M4 to M7, so M5 is the nearer estimate.
set_wire_rc -clock -layer M5

# Buffers are sized by their loads against the 60 ps slew aim. On R8,
# with BUFx12 and larger alone, each leaf drove 23 to 26 sinks with
# slews of 25 to 40 ps, and the tree took 4.5 mW on the workload.
set cts_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_leaves   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root     {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_skew     25
set cts_slew     60

clock_tree_synthesis \
  -buf_list               $cts_buffers \
  -sink_clustering_buffer $cts_leaves \
  -root_buf               $cts_root \
  -max_skew               $cts_skew \
  -max_slew               $cts_slew

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------
# An SRAM input holds 50 ps after the clock at every corner. On a leaf
# of its own registers, each SRAM was clocked 60 ps after them at FF,
# and each of its 140 inputs needed about five hold buffers. So each
# SRAM takes a buffer of its own on the tree net two buffers below
# the clk port that lies nearest to its clock pin, and is clocked
# ahead of its registers. Its read and write paths have over 400 ps
# of setup slack at SS to give.
set sram_clock_level 2
set sram_buffer      BUFx12f_ASAP7_75t_L

set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $sram_clock_level} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set level_nets $next
}
puts "cts: [llength $level_nets] tree nets $sram_clock_level buffers below clk"

set dbu [$block getDbUnitsPerMicron]
foreach macro $macros {
  set pin  [$macro findITerm clk]
  set box  [$pin getBBox]
  set x    [$box xCenter]
  set y    [$box yCenter]
  set best ""
  foreach net $level_nets {
    lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set name   [string map {. _} [$macro getName]]_clock
  set offset [expr {[$macro getOrient] eq "MY" ? 2.0 : -2.0}]
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$macro getName]/clk] \
    -location [list [expr {$x / double($dbu) + $offset}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  puts [format "cts: %-26s on %s, driven %.1f um away" [$macro getName] [$best getName] \
          [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------
source flow/scan_order.tcl

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every port that switches must meet a buffer or an inverter first.
# Ports that reach logic or a flop directly get a buffer, which repair
# may not take away again. The clocks have their trees and scan_en
# has its own buffer tree.
set port_buffer BUFx2_ASAP7_75t_L
set buffered    0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net  [$port getNet]
  if {$name in {clk lite_clk scan_en} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] &&
        (([$port getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
         ([$port getIoType] eq "OUTPUT" && [$iterm isOutputSignal]))} {
      set direct 1
    }
  }
  # An output that shares its net with another port would take that
  # port's load into its timing model.
  if {[$port getIoType] eq "OUTPUT" && [llength [$net getBTerms]] > 1} {
    set direct 1
  }

  # Likewise an output whose net also feeds a cell, where the layout's
  # settings ask for it.
  if {[info exists split_output_loads] && $split_output_loads && [$port getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set direct 1
      }
    }
  }
  if {!$direct} continue
  set label port_[regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$port getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $label -net_name $label]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name $label -net_name $label]
  }
  set_dont_touch $buffer
  incr buffered
}
puts "cts: $buffered ports buffered"

# ------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which
# the constraints read once the tree is built and its wires are
# estimated, as the sign-off reads them with its parasitics. Read
# before the estimate, they took a reference register up to 28 ps
# away from the mean on R11, and input hold was repaired far past
# what the routed layout needed.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc

# ------------------------------------------------------------------
# Balance of clk and lite_clk
# ------------------------------------------------------------------
# The lite_clk tree holds 600 sinks against 11,500 on clk and comes out
# shorter, so it is delayed at its root. The registers at the crossings
# are compared by their mean latency. On R7 a mean offset of 15.4 ps at
# SS left the routed paths from lite_clk up to 30.2 ps early at their
# capture and those into lite_clk within 16.6 ps, so the offset is aimed
# at about 22 ps, between 16 and 30 ps. Buffers at the port add about
# 22 ps each, and one at the tree's root, which drives a short wire
# only, adds about 15 ps.
proc crossing_registers {} {
  set found {clk {} lite_clk {}}
  foreach {from to} {lite_clk clk clk lite_clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 5000 -endpoint_path_count 1] {
      foreach {clock side} [list $from startpoint $to endpoint] {
        set cell [get_cells -of_objects [get_property $end $side]]
        dict lappend found $clock [get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  return $found
}

proc mean_latency {clock pins corner} {
  set sum   0.0
  set count 0
  foreach pin [lsort -unique $pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

proc crossing_offsets {} {
  set registers [crossing_registers]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr {[mean_latency clk [dict get $registers clk] $corner] -
                                    [mean_latency lite_clk [dict get $registers lite_clk] $corner]}]
  }
  return $offsets
}

proc remove_delay {name} {
  set buffer [[ord::get_db_block] findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc lite_root {} {
  set net [[[ord::get_db_block] findBTerm lite_clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "cts: lite_clk has [llength $loads] loads ahead of its tree"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match lite_clk_delay* [$inst getName]]} {
      return [lindex $loads 0]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

set lite_port   [$block findBTerm lite_clk]
set lite_delays {BUFx12_ASAP7_75t_L port 40.0
                 BUFx12f_ASAP7_75t_L root 30.0}
set offset_low  16.0
set offset_high 30.0
set offsets     [crossing_offsets]
set index       0
puts [format "cts: clk after lite_clk at the crossings by %.1f ps (SS), %.1f ps (FF)" {*}[dict values $offsets]]
foreach {cell where above} $lite_delays {
  while {$index < 8 && [dict get $offsets slow] > $above} {
    if {$where eq "port"} {
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [[$lite_port getNet] getName]] \
                    -buffer_name lite_clk_delay_$index -net_name lite_clk_delay_$index]
    } else {
      set root [lite_root]
      set box  [[$root getInst] getBBox]
      set buffer [insert_buffer -buffer_cell $cell \
                    -load_pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] \
                    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                    -buffer_name lite_clk_delay_$index -net_name lite_clk_delay_$index]
    }
    estimate_parasitics -placement
    set trial [crossing_offsets]
    if {[dict get $trial slow] < $offset_low} {
      remove_delay [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    set offsets $trial
    incr index
    puts [format "cts: %s on lite_clk at the %s, clk after it by %.1f ps (SS), %.1f ps (FF)" $cell $where {*}[dict values $offsets]]
  }
}
foreach corner {slow fast} {
  if {abs([dict get $offsets $corner]) > $offset_high} {
    error "cts: clk and lite_clk differ by [format %.1f [dict get $offsets $corner]] ps at the crossings ($corner)"
  }
}

report_clock_latency -digits 1
report_clock_skew -digits 1

# ------------------------------------------------------------------
# scan_en in shift
# ------------------------------------------------------------------
# In the shift mode scan_en is timed from the port with a minimum
# budget of 0 against the mean clock arrival, so it has to reach the
# latest SE pins after their clock, where its bare tree came 42 ps
# early at SS on R8. Delay buffers go in at the port until every
# scan_en path holds the hold margin at both corners. Functional
# timing keeps scan_en at 0 again afterwards.
proc scan_en_hold {} {
  set slacks {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? 1e30 : [get_property $path slack]}]
  }
  return $slacks
}

set scan_en_delay BUFx4_ASAP7_75t_R
unset_case_analysis [get_ports scan_en]
set_input_delay 0   -min {*}[at_mean_arrival clk] [get_ports scan_en]
set_input_delay 444 -max {*}[at_mean_arrival clk] [get_ports scan_en]
set slacks [scan_en_hold]
puts [format "cts: scan_en hold slack %.1f ps (SS), %.1f ps (FF)" {*}$slacks]
for {set index 0} {$index < 8 && [tcl::mathfunc::min {*}$slacks] < $hold_margin} {incr index} {
  set port_net [[$block findBTerm scan_en] getNet]
  set buffer [insert_buffer -buffer_cell $scan_en_delay -net [get_nets [$port_net getName]] \
                -buffer_name scan_en_delay_$index -net_name scan_en_delay_$index]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set slacks [scan_en_hold]
  puts [format "cts: %s on scan_en, hold slack %.1f ps (SS), %.1f ps (FF)" $scan_en_delay {*}$slacks]
}
if {[tcl::mathfunc::min {*}$slacks] < $hold_margin} {
  error "cts: scan_en misses hold in shift by [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
}
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
set cts_setup_margin 10

# Inputs have a minimum budget of 0 against the mean clock arrival, so
# a bit needs about 30 ps at FF between its port and a register that
# is clocked late. On R9 that took 521 hold buffers at the input stream
# alone. The port buffer takes the delay instead: it steps to slower
# cells while hold misses at FF and setup through it keeps the margin.
set port_ladder {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                 HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set stepped 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  set inst NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[string match port_* [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} continue
  set output [get_pins [$inst getName]/Y]
  set step   [lsearch $port_ladder [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  while {$step >= 0 && $step < [llength $port_ladder] - 1 && [get_property $output slack_min] < $hold_margin} {
    set old [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [lindex $port_ladder [incr step]]]
    if {[get_property $output slack_max] < $cts_setup_margin} {
      $inst swapMaster $old
      break
    }
    incr stepped
  }
  $inst setDoNotTouch 1
}
puts "cts: $stepped steps of input port buffers for hold"

repair_timing -setup -setup_margin $cts_setup_margin

# LVT cells with slack to spare take RVT before hold repair, so that
# their longer delays do part of the hold work. The guard band covers
# the change from the placement estimate to global routes, which cost
# the worst path 33 ps on R12.
set cts_vt_guard 40
swap_vt L R $cts_vt_guard

repair_hold $hold_margin

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
estimate_parasitics -placement
set summary {}
foreach corner {slow fast} {
  lappend summary [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
lappend summary [format "clk after lite_clk at the crossings by %.1f ps (SS), %.1f ps (FF)" {*}[dict values $offsets]]

# Buffer tree of scan_en
set queue   [list [[$block findBTerm scan_en] getNet]]
set nets    0
set sinks   0
set largest 0
while {[llength $queue]} {
  set queue  [lassign $queue net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend queue [[driver_of_inst $inst] getNet]
    } else {
      incr sinks
    }
  }
  incr nets
  set largest [expr {max($largest, $fanout)}]
}
lappend summary "scan_en tree: $nets nets, $sinks sinks, largest fanout $largest"

set channel [open $reports/8_cts_wns.rpt w]
puts $channel [join $summary \n]
close $channel
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/8_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/8_cts_hold.rpt
report_design_area
puts [join $summary \n]

save_stage 8_cts
