# ------------------------------------------------------------------
# metal_eco.tcl
# DROP_COUNT_FULL made from the base's spare cells
# ------------------------------------------------------------------

# The base's routed database is read from its own build folder, and
# everything is written to the fix's folder. No cell is added, moved,
# resized or removed, and the fill stays: only pin connections and
# wires change.
source flow/common.tcl
set start_dir $::env(METAL_START)
set reports   $build_dir/reports
file mkdir $reports

define_corners slow fast
suppress_message STA 1140
suppress_message STA 1122
suppress_message STA 1062
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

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
    error "metal: '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_cell {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "metal: [$net getName] has no driving cell" }
  return [$driver getInst]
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

proc master_of {inst} {
  [$inst getMaster] getName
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
      dict set registers [plain [$inst getName]] 1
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

# Whether every register in a list matches one of the patterns, and
# each pattern matches one of them
proc fanin_is {registers patterns} {
  if {![llength $registers]} { return 0 }
  foreach register $registers {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $register]} { set matched 1 }
    }
    if {!$matched} { return 0 }
  }
  foreach pattern $patterns {
    if {![llength [lsearch -all -glob $registers $pattern]]} { return 0 }
  }
  return 1
}

# The one input of a cell whose fan-in registers match the patterns
proc input_by_fanin {inst patterns} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[fanin_is [fanin_registers [$iterm getNet]] $patterns]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] inputs of [$inst getName] have the fan-in $patterns"
  }
  return [lindex $found 0]
}

# The pins of an OR group of a complex gate (A1 A2 A3, B1 B2, ...)
# beside the pin on a given net
proc group_partners {inst net} {
  set letter ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      set letter [string index [[$iterm getMTerm] getName] 0]
    }
  }
  if {$letter eq ""} { error "metal: [$net getName] does not enter [$inst getName]" }
  set partners {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string index $pin 0] eq $letter && [$iterm getNet] ne $net} {
      lappend partners [$iterm getNet]
    }
  }
  return $partners
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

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

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners metal_start
set endpoint_window 20
set start_setup [endpoint_slacks slow max $endpoint_window]
set start_hold  [endpoint_slacks fast min $endpoint_window]
suppress_message STA 3192

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/metal_groute_congestion.rpt
global_route -start_incremental

# ------------------------------------------------------------------
# Registers and nets of the base
# ------------------------------------------------------------------
set status_1   [find_one {u_regs.irq_status_q\[1\]*}]
set enable_1   [find_one {u_regs.irq_enable_q\[1\]*}]
set irq_reg    [find_one {u_regs.irq_q*}]
set data_0     [find_one {u_regs.read_data_q\[0\]*}]
set data_1     [find_one {u_regs.read_data_q\[1\]*}]
set data_2     [find_one {u_regs.read_data_q\[2\]*}]
set wdata_1    [find_one {u_regs.write_data_q\[1\]*}]
set wdata_2    [find_one {u_regs.write_data_q\[2\]*}]
set wdata_1_n  [pin_net $wdata_1 QN]
set wdata_2_n  [pin_net $wdata_2 QN]
set status_1_n [pin_net $status_1 QN]
set enable_1_n [pin_net $enable_1 QN]

# The status bit's next state is nreset & ncore & raw | nreset & hold.
set status_d [driver_cell [pin_net $status_1 D]]
if {![string match AO32* [master_of $status_d]]} { error "metal: [$status_d getName] is no AO32" }
set raw   [[input_by_fanin $status_d {u_regs.drop_seen_q* u_sequencer.drop_count_q* u_sequencer.drop_recent_q*}] getNet]
set ncore [[input_by_fanin $status_d {core_reset*}] getNet]
set hold_cell [driver_cell [[$status_d findITerm B2] getNet]]
if {![string match OA21* [master_of $hold_cell]]} { error "metal: [$hold_cell getName] is no OA21" }
set nclear [[input_by_fanin $hold_cell {u_regs.write_address_q* u_regs.write_execute_q* u_regs.write_strobe_q*}] getNet]

# The enable's next state is nreset & (we ? wdata : enable).
set enable_d [driver_cell [pin_net $enable_1 D]]
if {![string match AND2* [master_of $enable_d]]} { error "metal: [$enable_d getName] is no AND2" }
set nreset ""
set select ""
foreach iterm [$enable_d getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[lsearch -glob [fanin_registers [$iterm getNet]] {u_regs.irq_enable_q*}] >= 0} {
    set select [driver_cell [$iterm getNet]]
  } else {
    set nreset [$iterm getNet]
  }
}
if {$nreset eq "" || $select eq ""} { error "metal: inputs of [$enable_d getName] not understood" }
if {[lsearch [lmap iterm [$status_d getITerms] {$iterm getNet}] $nreset] < 0} {
  error "metal: [$nreset getName] does not reset the status bit"
}
if {![string match OAI22* [master_of $select]]} { error "metal: [$select getName] is no OAI22" }
set we  [lindex [group_partners $select $enable_1_n] 0]
set nwe [lindex [group_partners $select $wdata_1_n] 0]

# Some bit of the drop count is 0: the OR4 of OR4s over the count's
# inverted outputs
set counts {}
foreach inst [$block getInsts] {
  if {[string match {u_sequencer.drop_count_q\[*} [plain [$inst getName]]]} { lappend counts $inst }
}
if {[llength $counts] != 16} { error "metal: [llength $counts] drop count registers" }
set firsts [dict create]
foreach count $counts {
  foreach load [loads_of [pin_net $count QN]] {
    set inst [$load getInst]
    if {[string match OR4* [master_of $inst]]} { dict set firsts [$inst getName] $inst }
  }
}
set notfull {}
foreach first [dict values $firsts] {
  foreach load [loads_of [pin_net $first Y]] {
    set inst [$load getInst]
    if {![string match OR4* [master_of $inst]]} continue
    set all 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![dict exists $firsts [[driver_cell [$iterm getNet]] getName]]} { set all 0 }
    }
    if {$all} { lappend notfull [pin_net $inst Y] }
  }
}
set notfull [lsort -unique $notfull]
if {[llength $notfull] != 1} { error "metal: [llength $notfull] nets of 'some drop count bit is 0'" }
set notfull [lindex $notfull 0]
if {[llength [fanin_registers $notfull]] != 16} { error "metal: [$notfull getName] does not see all 16 count bits" }

# The read word's select terms for IRQ_STATUS and IRQ_ENABLE, in the
# product of sums that takes both bits 1
set select_cell ""
foreach load [loads_of $status_1_n] {
  set inst [$load getInst]
  if {[string match OA33* [master_of $inst]] &&
      [lsearch [lmap iterm [$inst getITerms] {$iterm getNet}] $enable_1_n] >= 0} {
    set select_cell $inst
  }
}
if {$select_cell eq ""} { error "metal: no read term takes both IRQ_STATUS[1] and IRQ_ENABLE[1]" }
set status_terms [group_partners $select_cell $status_1_n]
set enable_terms [group_partners $select_cell $enable_1_n]
if {[llength $status_terms] != 2 || [llength $enable_terms] != 2} { error "metal: read terms not understood" }

set irq_old   [pin_net $irq_reg D]
set data_2_old [pin_net $data_2 D]
set data_1_old [pin_net $data_1 D]

# The identifier's term of release 1.2 ahead of bit 0
set id_cell [driver_cell [pin_net $data_0 D]]
if {![string match AO21* [master_of $id_cell]]} { error "metal: [$id_cell getName] is no AO21" }
foreach pin {A1 A2} {
  if {![fanin_is [fanin_registers [pin_net $id_cell $pin]] {u_regs.read_address_q*}]} {
    error "metal: [$id_cell getName]/$pin is not an address term"
  }
}
set data_0_old [pin_net $id_cell B]

foreach {label net} [list raw $raw ncore $ncore nclear $nclear nreset $nreset we $we nwe $nwe notfull $notfull \
                       irq $irq_old data_2 $data_2_old data_1 $data_1_old data_0 $data_0_old] {
  puts [format "metal: %-8s %s" $label [$net getName]]
}
puts "metal: read terms [join [lmap net [concat $status_terms $enable_terms] {$net getName}]] in [$select_cell getName]"
puts "metal: identifier term [$id_cell getName]"

# ------------------------------------------------------------------
# Idle spares
# ------------------------------------------------------------------
# A spare is idle while every input is on its group's tie net and no
# output is connected.
set idle [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group type]} continue
  if {$type eq "tie"} continue
  set tie [$block findNet spare_${group}_tie]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set free 0 }
  }
  if {$free} { dict lappend idle $type $inst }
}
dict for {type insts} $idle {
  puts [format "metal: %4d idle %s spares" [llength $insts] $type]
}

# The nearest idle spare of a type to a point
set used    {}
set touched [dict create]

proc take {type point} {
  lassign $point px py
  set best ""
  foreach inst [dict get $::idle $type] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "metal: no idle $type spare left" }
  lassign $best inst distance
  dict set ::idle $type [lsearch -all -inline -not -exact [dict get $::idle $type] $inst]
  lappend ::used $inst
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# A spare gate: type, anchor point, output net name, then pin and net
# pairs for its inputs
proc gate {label type point output args} {
  set inst [take $type $point]
  foreach {pin net} $args { connect $inst $pin $net }
  set net [new_net fix_$output]
  connect $inst Y $net
  dict set ::mapping $label [list $inst $output]
  return $net
}
set mapping [dict create]

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# Each gate takes the idle spare of its type nearest to the cell whose
# register it serves, so that short local nets stay short.
set at_status [centre $status_d]
set at_enable [centre $enable_d]
set at_irq    [centre [driver_cell $irq_old]]
set at_read   [centre [driver_cell $data_2_old]]

# DROP_COUNT_FULL
set status_2 [take sdf $at_status]
set status_2_n [new_net fix_status_2_n]
connect $status_2 CLK [pin_net $status_1 CLK]
connect $status_2 QN  $status_2_n
dict set mapping FS2 [list $status_2 status_2]

set event_n  [gate G1 nand $at_status event_n  A $raw B $ncore]
set set_2    [gate G2 nor  $at_status set_2    A $event_n B $notfull]
set clear_2  [gate G3 nor  $at_status clear_2  A $nclear B $wdata_2_n]
set hold_2   [gate G4 nor  $at_status hold_2   A $status_2_n B $clear_2]
set status_2_next [gate G5 oa $at_status status_2_next A1 $set_2 A2 $hold_2 B $nreset]
connect $status_2 D $status_2_next

# Its enable, on the clock of the other enables
set enable_2 [take sdf $at_enable]
set enable_2_n [new_net fix_enable_2_n]
connect $enable_2 CLK [pin_net $enable_1 CLK]
connect $enable_2 QN  $enable_2_n
dict set mapping FE2 [list $enable_2 enable_2]

set write_2  [gate G6 nor $at_enable write_2 A $nwe B $wdata_2_n]
set keep_2   [gate G7 nor $at_enable keep_2  A $we  B $enable_2_n]
set enable_2_next [gate G8 oa $at_enable enable_2_next A1 $write_2 A2 $keep_2 B $nreset]
connect $enable_2 D $enable_2_next

# The interrupt takes the third term.
set irq_next [gate G9 ao $at_irq irq_next A1 $status_2_next A2 $enable_2_next B $irq_old]
connect $irq_reg D $irq_next

# Bit 2 of the read word
set status_read [gate G10 nor $at_read status_read A [lindex $status_terms 0] B [lindex $status_terms 1]]
set enable_read [gate G11 nor $at_read enable_read A [lindex $enable_terms 0] B [lindex $enable_terms 1]]
set status_2_q  [gate G12 inv $at_read status_2_q A $status_2_n]
set enable_2_q  [gate G13 inv $at_read enable_2_q A $enable_2_n]
set data_2_a    [gate G14 ao $at_read data_2_a A1 $status_read A2 $status_2_q B $data_2_old]
set data_2_new  [gate G15 ao $at_read data_2_new A1 $enable_read A2 $enable_2_q B $data_2_a]
connect $data_2 D $data_2_new

# ID 0x5A530102: the identifier's term moves from bit 0 to bit 1.
set id_net [pin_net $id_cell Y]
connect $id_cell B $data_1_old
connect $data_0  D $data_0_old
connect $data_1  D $id_net

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Nets of a clock's tree, from its port through buffers, inverters
# and clock gates
proc clock_nets {port} {
  set nets  [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV)} [master_of $inst]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# The register or port that drives a scan input, through buffers and
# inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set inst [driver_cell $net]
    if {[is_register $inst]} { return [list register $inst] }
    set net [pin_net $inst A]
  }
}

# Chains of the base, each from its scan input port. Idle spares and
# the new flops are on none.
set new_flops [list $status_2 $enable_2]
set next  [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [lsearch -exact $new_flops $inst] >= 0} continue
  if {[string match spare_* [$inst getName]] &&
      [[pin_net $inst CLK] getName] eq "[string range [$inst getName] 0 [string last _ [$inst getName]]]tie"} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set first $source $inst
  } else {
    dict set next $source $inst
  }
}
set lite_nets [clock_nets lite_clk]
set lite_chain ""
dict for {port head} $first {
  set members {}
  set lite 0
  for {set inst $head} {1} {set inst [dict get $next $inst]} {
    lappend members $inst
    if {[dict exists $lite_nets [[pin_net $inst CLK] getName]]} { incr lite }
    if {![dict exists $next $inst]} break
  }
  if {$lite == [llength $members]} {
    if {$lite_chain ne ""} { error "metal: more than one lite_clk chain" }
    set lite_chain $port
    set chain $members
  }
}
if {$lite_chain eq ""} { error "metal: no lite_clk chain" }
puts "metal: chain $lite_chain holds [llength $chain] lite_clk flops"

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each new flop goes into the hop of least detour whose next flop is
# on its own clock net, or of any hop if none is, after the one before.
foreach flop $new_flops label {G16 G17} {
  set place [centre $flop]
  set clock [pin_net $flop CLK]
  set best ""
  foreach same {1 0} {
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      if {$same && [pin_net $b CLK] ne $clock} continue
      set detour [expr {[distance [centre $a] $place] + [distance $place [centre $b]] - [distance [centre $a] [centre $b]]}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $a $b] }
    }
    if {$best ne ""} break
  }
  lassign $best detour a b
  puts [format "metal: [$flop getName] joins %s between %s and %s, detour %.1f um" $lite_chain \
          [$a getName] [$b getName] [expr {$detour / 1000.0}]]
  connect $flop SI [pin_net $b SI]
  connect $flop SE [pin_net $b SE]
  lassign [centre $b] bx by
  lassign $place fx fy
  set hop [gate $label inv [list [expr {($bx + $fx) / 2}] [expr {($by + $fy) / 2}]] [string tolower $label]_scan A [pin_net $flop QN]]
  connect $b SI $hop
  set index [lsearch -exact $chain $b]
  set chain [linsert $chain $index $flop]
}
puts "metal: chain $lite_chain holds [llength $chain] flops"

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
set channel [open $reports/metal_cells.tsv w]
foreach inst $used {
  lassign [centre $inst] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

set channel [open $reports/metal_mapping.tsv w]
puts $channel "gate\tspare\tmaster\toutput\tinputs"
foreach label [lsort -dictionary [dict keys $mapping]] {
  lassign [dict get $mapping $label] inst output
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $channel [format "%s\t%s\t%s\t%s\t%s" $label [$inst getName] [master_of $inst] $output [join $inputs " "]]
}
close $channel
dict for {type insts} $idle {
  puts [format "metal: %4d idle %s spares left" [llength $insts] $type]
}
puts "metal: [llength $used] spares used"

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------
# Every net whose pins changed loses its wires, tie nets included, and
# is routed again. Cells and fill stay where they are.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/metal_groute_congestion.rpt

set channel [open $reports/metal_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "metal: [dict size $touched] nets touched"

write_db $build_dir/metal_groute.odb

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -or_seed              1 \
  -output_drc           $reports/metal_droute_drc.rpt \
  -verbose              1

detailed_route -check_only -output_drc $reports/metal_droute_drc.rpt
set channel [open $reports/metal_droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "metal: $markers router violations"
if {$markers} { error "metal: router violations, see $reports/metal_droute_drc.rpt" }

write_db $build_dir/metal_droute.odb

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# Every endpoint within the window is compared with the start. One that
# the fix took below its limit stops the stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners metal_droute

set channel [open $reports/metal_endpoints.rpt w]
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
  puts [format "metal: %s at %s: %d endpoints within %d ps, %d worse than at the start" \
          $check $corner [dict size $slacks] $endpoint_window $worse]
}
close $channel
if {$below} {
  error "metal: $below endpoints taken below their limit, see $reports/metal_endpoints.rpt"
}
foreach flop $new_flops {
  report_checks -through [get_pins [$flop getName]/QN] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -to [get_pins [$flop getName]/D] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -to [get_pins [$flop getName]/D] -path_delay min -corner fast -format full_clock_expanded -digits 1
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
