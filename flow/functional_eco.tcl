# ------------------------------------------------------------------
# functional_eco.tcl
# Saturating drop count, drop event and ID on the routed layout
# ------------------------------------------------------------------

# The routed layout of the release is read from the build folder, and
# everything is written to the ECO's own folder.
source flow/common.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

define_corners slow fast
suppress_message STA 1140
suppress_message STA 1122
suppress_message STA 1062
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set db      [ord::get_db]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
# Names are matched without the escapes that bus bits carry.
proc plain {name} {
  string map {\\ {}} $name
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco: '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc find_all {pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != $count} {
    error "eco: '$pattern' matches [llength $found] instances, not $count"
  }
  set pairs [lmap inst $found {list [plain [$inst getName]] $inst}]
  lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Registers in the fan-in of a net, through combinational cells
proc fanin_registers {net} {
  set registers [dict create]
  set seen      [dict create]
  set queue     [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  dict keys $registers
}

# Whether a pin's fan-out reaches the D pin of a register matching a
# pattern within some levels of logic
proc reaches {iterm pattern levels} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [string match $pattern [plain [$inst getName]]]}]
  }
  if {$levels == 0} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [loads_of [$output getNet]] {
      if {[reaches $load $pattern [expr {$levels - 1}]]} { return 1 }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
set added   {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# A new cell and the instances whose centre it is placed at
proc new_cell {master name anchors} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [centre $anchor] ax ay
    incr x $ax
    incr y $ay
  }
  set count [llength $anchors]
  $inst setLocation [expr {$x / $count - [$cell getWidth] / 2}] [expr {$y / $count - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
proc report_corners {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set channel [open $::reports/${stage}_wns.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------
# Global routes of the whole layout are made first, so that only the
# nets that the edits touch are routed again.
# Worst slack of every endpoint below a window, by pin
proc endpoint_slacks {corner kind window} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $window \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# The start is timed on its own extracted wires. The edits then join
# nets whose parasitics predate them, which the timer warns of; they
# are extracted again once routed.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners eco_start
set endpoint_window 20
set start_setup [endpoint_slacks slow max $endpoint_window]
set start_hold  [endpoint_slacks fast min $endpoint_window]
suppress_message STA 3192

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/eco_groute_congestion.rpt
global_route -start_incremental

# ------------------------------------------------------------------
# Saturating drop count
# ------------------------------------------------------------------
# The count's registers load a new value when bundle_dropped is high.
# The buffer of bundle_dropped that feeds their next-state logic is
# found from the register, and a drop is let through only while some
# bit of the count is still 0.
set counts   [find_all {u_sequencer.drop_count_q\[*\]*} 16]
set dropped  [find_one {u_ingress.bundle_dropped_q*}]

set queue [list [pin_net $dropped QN]]
set raw_drop ""
while {[llength $queue] && $raw_drop eq ""} {
  set queue [lassign $queue net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[reaches $load {u_sequencer.drop_count_q*} 3]} {
      if {[string match INV* [[$inst getMaster] getName]] && [llength [loads_of [pin_net $inst Y]]] > 1} {
        set raw_drop [pin_net $inst Y]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
}
if {$raw_drop eq ""} { error "eco: no inverter of bundle_dropped feeds the drop count" }
set raw_driver [[driver_of $raw_drop] getInst]
set raw_inverted [pin_net $raw_driver A]
puts "eco: bundle_dropped reaches the drop count as [$raw_drop getName], from [$raw_driver getName]"

set groups {}
for {set first 0} {$first < 16} {incr first 4} {
  set members [lrange $counts $first [expr {$first + 3}]]
  set gate [new_cell OR4x1_ASAP7_75t_R eco_drop_zero_$first $members]
  set net  [new_net net_eco_drop_zero_$first]
  foreach pin {A B C D} member $members {
    connect $gate $pin [pin_net $member QN]
  }
  connect $gate Y $net
  lappend groups $gate $net
}
set any_zero     [new_net net_eco_drop_any_zero]
set any_zero_or  [new_cell OR4x1_ASAP7_75t_R eco_drop_any_zero [dict keys $groups]]
foreach pin {A B C D} net [dict values $groups] {
  connect $any_zero_or $pin $net
}
connect $any_zero_or Y $any_zero

# The inverted drop goes to the hold term, the drop to the load term.
set inverted_loads {}
foreach load [loads_of $raw_inverted] {
  if {[$load getInst] ne $raw_driver} { lappend inverted_loads $load }
}
set drop_loads [loads_of $raw_drop]

set counted_n [new_net net_eco_drop_counted_n]
set counted   [new_net net_eco_drop_counted]
set nand [new_cell NAND2x1_ASAP7_75t_R eco_drop_counted_n [concat $raw_driver [lmap load $inverted_loads {$load getInst}]]]
connect $nand A $raw_drop
connect $nand B $any_zero
connect $nand Y $counted_n
set inverter [new_cell INVx1_ASAP7_75t_R eco_drop_counted [lmap load $drop_loads {$load getInst}]]
connect $inverter A $counted_n
connect $inverter Y $counted
foreach load $inverted_loads {
  connect [$load getInst] [[$load getMTerm] getName] $counted_n
}
foreach load $drop_loads {
  connect [$load getInst] [[$load getMTerm] getName] $counted
}
puts "eco: [llength $drop_loads] load and [llength $inverted_loads] hold pins of the drop count moved to the saturating drop"

# ------------------------------------------------------------------
# Recent drops
# ------------------------------------------------------------------
# Two ungated flops on the drop count's own leaf of clk, named as
# synthesis names them.
set leaves [dict create]
foreach count $counts {
  dict incr leaves [[pin_net $count CLK] getName]
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set leaf_net [$block findNet $leaf]
puts "eco: new flops on $leaf"

set status_reg [find_one {u_regs.irq_status_q\[1\]*}]
set status_d   [driver_of [pin_net $status_reg D]]
set compare ""
foreach iterm [[$status_d getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set registers [fanin_registers [$iterm getNet]]
  set others    [lsearch -all -inline -not -regexp $registers {^u_(regs\.drop_seen|sequencer\.drop_count)_q}]
  if {[llength $registers] && ![llength $others]} {
    set compare $iterm
  }
}
if {$compare eq ""} { error "eco: no input of [[$status_d getInst] getName] compares the drop count" }
set compare_net [$compare getNet]
set compare_driver [[driver_of $compare_net] getInst]
puts "eco: the drop count comparison enters [[$compare getInst] getName]/[[$compare getMTerm] getName] as [$compare_net getName]"

set recent_0 [new_cell SDFHx1_ASAP7_75t_R {u_sequencer.drop_recent_q\[0\]$_DFF_P_} [list $raw_driver $compare_driver]]
set recent_1 [new_cell SDFHx1_ASAP7_75t_R {u_sequencer.drop_recent_q\[1\]$_DFF_P_} [list $recent_0 $compare_driver]]
set recent_0_n [new_net net_eco_drop_recent_0_n]
set recent_1_n [new_net net_eco_drop_recent_1_n]
set recent_0_q [new_net net_eco_drop_recent_0]
connect $recent_0 CLK $leaf_net
connect $recent_0 D   $raw_drop
connect $recent_0 QN  $recent_0_n
set shift [new_cell INVx1_ASAP7_75t_R eco_drop_recent_0 [list $recent_0 $recent_1]]
connect $shift A $recent_0_n
connect $shift Y $recent_0_q
connect $recent_1 CLK $leaf_net
connect $recent_1 D   $recent_0_q
connect $recent_1 QN  $recent_1_n

# ------------------------------------------------------------------
# Drop event
# ------------------------------------------------------------------
set recent     [new_net net_eco_drop_recent]
set event      [new_net net_eco_drop_event]
set recent_or  [new_cell NAND2x1_ASAP7_75t_R eco_drop_recent [list $recent_0 $recent_1 [$compare getInst]]]
connect $recent_or A $recent_0_n
connect $recent_or B $recent_1_n
connect $recent_or Y $recent
set event_or   [new_cell OR2x2_ASAP7_75t_R eco_drop_event [list $compare_driver [$compare getInst]]]
connect $event_or A $compare_net
connect $event_or B $recent
connect $event_or Y $event
connect [$compare getInst] [[$compare getMTerm] getName] $event

# ------------------------------------------------------------------
# Identifier
# ------------------------------------------------------------------
# Bit 0 of the read data is also set when the ID word is read.
set addresses [find_all {u_regs.read_address_q\[*\]*} 6]
set data_reg  [find_one {u_regs.read_data_q\[0\]*}]
set data_net  [pin_net $data_reg D]
set data_driver [[driver_of $data_net] getInst]
set low  [new_cell AND3x1_ASAP7_75t_R eco_id_low  [lrange $addresses 0 2]]
set high [new_cell AND3x1_ASAP7_75t_R eco_id_high [lrange $addresses 3 5]]
set low_net  [new_net net_eco_id_low]
set high_net [new_net net_eco_id_high]
foreach pin {A B C} address [lrange $addresses 0 2] {
  connect $low $pin [pin_net $address QN]
}
foreach pin {A B C} address [lrange $addresses 3 5] {
  connect $high $pin [pin_net $address QN]
}
connect $low  Y $low_net
connect $high Y $high_net
set data_new [new_net net_eco_id_data]
set data_or  [new_cell AO21x1_ASAP7_75t_R eco_id_data [list $data_driver $data_reg]]
connect $data_or A1 $low_net
connect $data_or A2 $high_net
connect $data_or B  $data_net
connect $data_or Y  $data_new
connect $data_reg D $data_new

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Each new flop joins a chain of clk flops with 705 members, in the hop
# whose detour is shortest, so the full load stays at 706 cycles. An
# inverter after the new flop keeps the chain's polarity.
proc clock_nets {port} {
  set nets  [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# The register or port that drives a scan input, through buffers and
# inverters, and the number of inverters on the way
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inverters 0
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName] $inverters] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "eco: scan net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list register $inst $inverters] }
    if {[regexp {^INV} [[$inst getMaster] getName]]} { incr inverters }
    set net [pin_net $inst A]
  }
}

set lite_nets [clock_nets lite_clk]
set previous  [dict create]
set next      [dict create]
set first     [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [lsearch -exact $added $inst] >= 0} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set first $source $inst
  } else {
    dict set previous $inst $source
    dict set next $source $inst
  }
}
set chains [dict create]
foreach port [lsort -dictionary [dict keys $first]] {
  set members {}
  set lite 0
  for {set inst [dict get $first $port]} {1} {set inst [dict get $next $inst]} {
    lappend members $inst
    if {[dict exists $lite_nets [[pin_net $inst CLK] getName]]} { incr lite }
    if {![dict exists $next $inst]} break
  }
  dict set chains $port [list $members $lite]
  puts [format "eco: chain %-12s %4d flops, %4d on lite_clk" $port [llength $members] $lite]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set used {}
foreach flop [list $recent_0 $recent_1] {
  set place [centre $flop]
  set best ""
  dict for {port chain} $chains {
    lassign $chain members lite
    if {[llength $members] != 705 || $lite || $port in $used} continue
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
      set detour [expr {[distance [centre $a] $place] + [distance $place [centre $b]] - [distance [centre $a] [centre $b]]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $port $a $b]
      }
    }
  }
  lassign $best detour port a b
  lappend used $port
  puts [format "eco: [$flop getName] joins %s between %s and %s, detour %.1f um" $port [$a getName] [$b getName] [expr {$detour / 1000.0}]]
  set hop [pin_net $b SI]
  set name [string map {u_sequencer.drop_recent_q eco_scan_recent {[} _ {]} {} {$_DFF_P_} {}} [plain [$flop getName]]]
  set inverter [new_cell INVx1_ASAP7_75t_R $name [list $flop $b]]
  set hop_net  [new_net net_$name]
  connect $flop SI $hop
  connect $flop SE [pin_net $b SE]
  connect $inverter A [pin_net $flop QN]
  connect $inverter Y $hop_net
  connect $b SI $hop_net
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Every cell of the start is locked, so only the new cells are moved
# to legal sites.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

set channel [open $reports/eco_cells.tsv w]
foreach inst $added {
  lassign [centre $inst] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel
puts "eco: [llength $added] cells added"

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt

set channel [open $reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [dict size $touched] nets touched"

write_db $eco_dir/eco_groute.odb

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -or_seed              1 \
  -output_drc           $reports/eco_droute_drc.rpt \
  -verbose              1

filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/eco_droute_drc.rpt
set channel [open $reports/eco_droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers router violations"

write_db $eco_dir/eco_droute.odb

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners eco_droute

# Every endpoint within the window is compared with the start. One that
# the ECO took below its limit stops the stage.
set channel [open $reports/eco_endpoints.rpt w]
set below 0
foreach {check corner kind start} [list setup slow max $start_setup hold fast min $start_hold] {
  set slacks [endpoint_slacks $corner $kind $endpoint_window]
  set worse  0
  dict for {pin slack} $slacks {
    set before [expr {[dict exists $start $pin] ? [dict get $start $pin] : "above"}]
    if {$before eq "above" || $slack < $before - 0.5} {
      incr worse
      puts $channel [format "%-5s %-4s %-60s %7.1f ps, start %s" $check $corner $pin $slack \
        [expr {$before eq "above" ? "above $endpoint_window ps" : [format "%.1f ps" $before]}]]
    }
    if {$slack < 0 && ($before eq "above" || $before >= 0)} {
      incr below
      puts $channel "BELOW $check $corner $pin"
    }
  }
  puts [format "eco: %s at %s: %d endpoints within %d ps, %d worse than at the start" \
          $check $corner [dict size $slacks] $endpoint_window $worse]
}
close $channel
if {$below} {
  error "eco: $below endpoints taken below their limit, see $reports/eco_endpoints.rpt"
}
foreach flop [list $recent_0 $recent_1] {
  report_checks -through [get_pins [$flop getName]/QN] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -through [get_pins [$flop getName]/QN] -path_delay min -corner fast -format full_clock_expanded -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_droute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_droute_hold.rpt

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $eco_dir/final.v
