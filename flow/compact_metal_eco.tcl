# ------------------------------------------------------------------
# compact_metal_eco.tcl
# Header bit OVERLAP and ID from D4's spare cells
# ------------------------------------------------------------------

# D4's routed database is read from its own build folder, and every
# result is written to F2's folder. No cell is added, moved, resized or
# removed, and the fill stays: only pin connections and wires change.
source flow/common.tcl
set start_dir $::env(CMETAL_START)
set plan_only [expr {[info exists ::env(CMETAL_PLAN_ONLY)] && $::env(CMETAL_PLAN_ONLY)}]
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

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
# Names are matched without the escapes that bus bits carry.
proc plain {name} {
  string map {\\ {}} $name
}

proc find_all {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

# The one register that a pattern matches, beside cells named after it
proc find_register {pattern} {
  set found {}
  foreach inst [find_all $pattern] {
    if {[is_register $inst]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "compact-metal: '$pattern' matches [llength $found] registers"
  }
  return [lindex $found 0]
}

# A bus of registers, bit 0 first
proc find_bus {prefix width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [find_register "$prefix\\\[$bit\\\]*"]
  }
  return $bits
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "compact-metal: [$inst getName]/$pin is not connected" }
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
  if {$driver eq "NULL"} { error "compact-metal: [$net getName] has no driving cell" }
  return [$driver getInst]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_register {inst} {
  string match SDF* [master_of $inst]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc microns {point} {
  lassign $point x y
  format "(%.2f, %.2f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]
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
  lsort [dict keys $registers]
}

# Nets driven by combinational cells within a depth of the given
# registers' outputs
proc fanout_nets {registers depth} {
  set nets  [dict create]
  set front {}
  foreach register $registers { lappend front [pin_net $register QN] }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set name [[$output getNet] getName]
          if {[dict exists $nets $name]} continue
          dict set nets $name [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  dict values $nets
}

# ------------------------------------------------------------------
# Logic evaluation
# ------------------------------------------------------------------
# A net's value is worked out from the Liberty functions of the cells
# ahead of it, with the registers of the cone set by the caller, so
# that a net is chosen for what it computes and not for its name.
set functions [dict create]

proc function_of {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} { error "compact-metal: no Liberty pin $master/$pin" }
    set text [string trim [get_property $lib_pin function]]
    if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $text]} { error "compact-metal: function '$text' of $master/$pin not understood" }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]
    set expression [string map {* && + ||} $expression]
    dict set ::functions $key $expression
  }
  dict get $::functions $key
}

proc net_value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} { return $::value($name) }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "compact-metal: [$net getName] leaves the cone" }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set register [plain [$inst getName]]
    if {![info exists ::state($register)]} { error "compact-metal: $register is not an input of the cone" }
    set result [expr {!$::state($register)}]
  } else {
    array set in {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
      }
    }
    set result [expr [function_of [master_of $inst] [[$driver getMTerm] getName]] ? 1 : 0]
  }
  set ::value($name) $result
  return $result
}

# Compares a net with a reference over every state of its registers,
# given as a list of register lists (one list a field) and a command
# that takes the fields' values. Returns 1 for equal, -1 for the
# complement and 0 otherwise.
proc compare_function {net fields reference} {
  set widths [lmap field $fields {llength $field}]
  set total  0
  foreach width $widths { incr total $width }
  set polarity ""
  for {set vector 0} {$vector < (1 << $total)} {incr vector} {
    array unset ::state
    array unset ::value
    set values {}
    set shift 0
    foreach field $fields width $widths {
      set value [expr {($vector >> $shift) & ((1 << $width) - 1)}]
      for {set bit 0} {$bit < $width} {incr bit} {
        set ::state([plain [[lindex $field $bit] getName]]) [expr {($value >> $bit) & 1}]
      }
      lappend values $value
      incr shift $width
    }
    set expected [{*}$reference {*}$values]
    set actual   [net_value $net]
    set now [expr {$actual == $expected ? 1 : -1}]
    if {$polarity eq ""} { set polarity $now }
    if {$now != $polarity} { return 0 }
  }
  return $polarity
}

# The nets near some registers that compute a reference function of
# exactly those registers, with their polarity
proc nets_computing {fields reference depth} {
  set registers [concat {*}$fields]
  set names [lsort [lmap register $registers {plain [$register getName]}]]
  set found {}
  foreach net [fanout_nets $registers $depth] {
    if {[fanin_registers $net] ne $names} continue
    set polarity [compare_function $net $fields $reference]
    if {$polarity != 0} { lappend found [list $net $polarity] }
  }
  return $found
}

# The found net of a given polarity nearest to a point
proc nearest_net {found polarity point} {
  set best ""
  foreach item $found {
    lassign $item net sign
    if {$sign != $polarity} continue
    lassign [centre [driver_cell $net]] x y
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  lindex $best 0
}

# ------------------------------------------------------------------
# Reference functions
# ------------------------------------------------------------------
# The final-bundle rule of the pilot generator, and the ID address
proc final_bundle {carrier index} {
  expr {($carrier >> 3) == $index && ($carrier & 7) != 0 && $index != 0}
}

proc id_address {address} {
  expr {$address == 0}
}

proc identity {value} {
  return $value
}

# ------------------------------------------------------------------
# Nets of D4
# ------------------------------------------------------------------
# OVERLAP: the sequencer's copy of the first-of-occasion flag and the
# pilot generator's final-bundle condition
set first_flag   [find_register {u_sequencer.first_of_occasion_q*}]
set pilot_first  [find_register {u_pilot.first_of_occasion_q*}]
set bundle_begin [find_register {u_sequencer.bundle_begin_q*}]
set carrier      [find_bus u_pilot.carrier_prbs_q 9]
set index        [find_bus u_pilot.bundle_index_q 6]

# The first flag loads through an AO32 whose A group holds the pilot's
# flag and the load select twice, and whose B group holds the flag's
# own state and the hold select.
set first_d [driver_cell [pin_net $first_flag D]]
if {![string match AO32* [master_of $first_d]]} { error "compact-metal: [$first_d getName] is no AO32" }
set load_selects {}
foreach pin {A1 A2 A3} {
  set net [pin_net $first_d $pin]
  set registers [fanin_registers $net]
  if {$registers eq [list [plain [$bundle_begin getName]]]} {
    if {[compare_function $net [list [list $bundle_begin]] identity] != 1} {
      error "compact-metal: [$net getName] is not the bundle start"
    }
    lappend load_selects $net
  } elseif {$registers ne [list [plain [$pilot_first getName]]]} {
    error "compact-metal: [$first_d getName]/$pin has the fan-in $registers"
  }
}
if {![llength $load_selects]} { error "compact-metal: no load select at [$first_d getName]" }
set load_select [nearest_net [lmap net $load_selects {list $net 1}] 1 [centre $first_flag]]

set found [nets_computing [list $carrier $index] final_bundle 8]
set final [nearest_net $found 1 [centre $first_flag]]
if {$final eq ""} { error "compact-metal: no net computes the final-bundle rule" }
puts "compact-metal: [llength $found] nets compute the final-bundle rule or its complement"

# The egress header bit, a kept register whose D pin is tied low
set header_bit [find_register {u_egress.header_q\[25\]*}]
set header_tie [pin_net $header_bit D]
set tie_cell   [driver_cell $header_tie]
if {![string match TIELO* [master_of $tie_cell]] || [llength [loads_of $header_tie]] != 1} {
  error "compact-metal: [$header_bit getName]/D is not on a tie of its own"
}

# ID: bit 0 of the read word gains the ID address. The read data are
# clock-gated by the read, so its D pin is the word's bit itself.
set data_0  [find_register {u_regs.read_data_q\[0\]*}]
set address [find_bus u_regs.read_address_q 6]
set data_0_old [pin_net $data_0 D]
set found [nets_computing [list $address] id_address 4]
set id_select  [nearest_net $found 1 [centre $data_0]]
set id_other   [nearest_net $found -1 [centre $data_0]]
puts "compact-metal: [llength $found] nets compute the ID address or its complement"

foreach {label net} [list load_select $load_select final $final header_tie $header_tie data_0 $data_0_old \
                       id_select $id_select id_other $id_other] {
  if {$net eq ""} {
    puts [format "compact-metal: %-11s none" $label]
  } else {
    puts [format "compact-metal: %-11s %-24s from %s %s" $label [$net getName] [[driver_cell $net] getName] \
            [microns [centre [driver_cell $net]]]]
  }
}

if {$plan_only} { exit }

# ------------------------------------------------------------------
# Start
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

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners cmetal_start
set endpoint_window 20
set start_setup [endpoint_slacks slow max $endpoint_window]
set start_hold  [endpoint_slacks fast min $endpoint_window]
suppress_message STA 3192

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/cmetal_groute_congestion.rpt
global_route -start_incremental

# ------------------------------------------------------------------
# Idle spares
# ------------------------------------------------------------------
# A spare is idle while every input is on its group's tie net and no
# output is connected. D4's group table gives each group's grid.
set grids [dict create]
set channel [open $start_dir/reports/spare_groups.tsv]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] group grid
  dict set grids $group $grid
}
close $channel

set idle [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group type]} continue
  if {$type eq "tie"} continue
  if {![dict exists $grids $group]} { error "compact-metal: group $group is not in D4's table" }
  set tie  [$block findNet spare_${group}_tie]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set free 0 }
  }
  if {$free} { dict lappend idle $type [list $inst [dict get $grids $group]] }
}
dict for {type insts} $idle {
  puts [format "compact-metal: %4d idle %s spares" [llength $insts] $type]
}

# The nearest idle spare of a type on one grid to a point
set used    {}
set touched [dict create]
set mapping [dict create]

proc take {type grid point} {
  lassign $point px py
  set best ""
  foreach item [dict get $::idle $type] {
    lassign $item inst on
    if {$on ne $grid} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $item $distance] }
  }
  if {$best eq ""} { error "compact-metal: no idle $type spare left on the $grid grid" }
  lassign $best item distance
  dict set ::idle $type [lsearch -all -inline -not -exact [dict get $::idle $type] $item]
  set inst [lindex $item 0]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "compact-metal: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# A spare gate: label, type, grid, anchor, output net name, then pin and
# net pairs for its inputs
proc gate {label type grid point output args} {
  set inst [take $type $grid $point]
  foreach {pin net} $args { connect $inst $pin $net }
  set net [new_net fix_$output]
  connect $inst Y $net
  dict set ::mapping $label [list $inst $output $point]
  return $net
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# OVERLAP is loaded with the first-of-occasion flag and from the same
# select, on the coarse grid. Its next state is
# final & load | overlap & ~load.
set at_flag   [centre $first_flag]
set at_header [centre $header_bit]
set at_read   [centre $data_0]

set overlap   [take sdf coarse $at_flag]
set overlap_n [new_net fix_overlap_n]
connect $overlap CLK [pin_net $first_flag CLK]
connect $overlap QN  $overlap_n
dict set mapping FO [list $overlap overlap_n $at_flag]

set overlap_hold [gate G1 nor coarse $at_flag overlap_hold A $overlap_n B $load_select]
set overlap_next [gate G2 ao  coarse $at_flag overlap_next A1 $final A2 $load_select B $overlap_hold]
connect $overlap D $overlap_next

# The header bit leaves its tie. The tie cell keeps its net, now with
# no load, because a cell with no connection at all reads as removed in
# the netlist.
[$header_bit findITerm D] disconnect
touch $header_tie
set overlap_q [gate G3 inv coarse $at_header overlap_q A $overlap_n]
connect $header_bit D $overlap_q

# ID 0x5A530103: bit 0 of the read word is 1 at the ID address, on the
# fine grid over the register file.
if {$id_other eq ""} { error "compact-metal: no net computes 'address is not ID'" }
set data_0_n   [gate G4 inv  fine $at_read data_0_n A $data_0_old]
set data_0_new [gate G5 nand fine $at_read data_0_new A $data_0_n B $id_other]
connect $data_0 D $data_0_new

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

# Chains of D4, each from its scan input port. Idle spares and the new
# flop are on none.
set next  [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst eq $overlap} continue
  if {[string match spare_* [$inst getName]] &&
      [[pin_net $inst CLK] getName] eq "[string range [$inst getName] 0 [string last _ [$inst getName]]]tie"} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set first $source $inst
  } else {
    dict set next $source $inst
  }
}
set clk_nets [clock_nets clk]
set chains [dict create]
set longest 0
dict for {port head} $first {
  set members {}
  set on_clk 0
  for {set inst $head} {1} {set inst [dict get $next $inst]} {
    lappend members $inst
    if {[dict exists $clk_nets [[pin_net $inst CLK] getName]]} { incr on_clk }
    if {![dict exists $next $inst]} break
  }
  set longest [expr {max($longest, [llength $members])}]
  if {$on_clk == [llength $members]} { dict set chains $port $members }
}
puts "compact-metal: [dict size $chains] clk chains, the longest chain holds $longest flops"

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The new flop goes into a clk chain shorter than the longest, at the
# hop of least detour whose next flop is on its own clock net, or of
# any hop if none is.
set place [centre $overlap]
set clock [pin_net $overlap CLK]
set best ""
foreach same {1 0} {
  dict for {port members} $chains {
    if {[llength $members] >= $longest} continue
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
      if {$same && [pin_net $b CLK] ne $clock} continue
      set detour [expr {[distance [centre $a] $place] + [distance $place [centre $b]] - [distance [centre $a] [centre $b]]}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $port $a $b] }
    }
  }
  if {$best ne ""} break
}
if {$best eq ""} { error "compact-metal: no clk chain is shorter than $longest flops" }
lassign $best detour scan_chain a b
set members [dict get $chains $scan_chain]
puts [format "compact-metal: [$overlap getName] joins %s (%d flops) between %s and %s, detour %.1f um" \
        $scan_chain [llength $members] [$a getName] [$b getName] [expr {$detour / 1000.0}]]
connect $overlap SI [pin_net $b SI]
connect $overlap SE [pin_net $b SE]
lassign [centre $b] bx by
lassign $place fx fy
set hop [gate G6 inv coarse [list [expr {($bx + $fx) / 2}] [expr {($by + $fy) / 2}]] overlap_scan A $overlap_n]
connect $b SI $hop
set index [lsearch -exact $members $b]
dict set chains $scan_chain [linsert $members $index $overlap]
puts "compact-metal: chain $scan_chain holds [llength [dict get $chains $scan_chain]] flops"

# The used spares keep the protection that the spare stage gave them.
foreach inst $used {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
# Each used spare with its grid, place and its distance from the pins
# that it joins
set channel [open $reports/cmetal_cells.tsv w]
foreach inst $used {
  lassign [centre $inst] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

set channel [open $reports/cmetal_mapping.tsv w]
puts $channel "gate\tspare\tmaster\tgrid\tx_um\ty_um\toutput\tfarthest_pin_um\tpins"
foreach label [lsort -dictionary [dict keys $mapping]] {
  lassign [dict get $mapping $label] inst output
  regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> group
  set here [centre $inst]
  set farthest 0
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set distance [expr {[distance $here [centre [$other getInst]]] / 1000.0}]
      set farthest [expr {max($farthest, $distance)}]
      lappend others "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
    }
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]([llength $others])"
    }
  }
  lassign $here x y
  puts $channel [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%.1f\t%s" $label [$inst getName] [master_of $inst] \
                   [dict get $grids $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $output $farthest [join $pins " "]]
}
close $channel

set channel [open $reports/cmetal_spares_left.tsv w]
puts $channel "type\tidle_left"
dict for {type items} $idle {
  puts $channel "$type\t[llength $items]"
  puts [format "compact-metal: %4d idle %s spares left" [llength $items] $type]
}
close $channel
puts "compact-metal: [llength $used] spares used"

# ------------------------------------------------------------------
# New paths before routing
# ------------------------------------------------------------------
proc report_spare_paths {stage} {
  set channel [open $::reports/cmetal_paths_$stage.rpt w]
  foreach inst $::used {
    set name [plain [$inst getName]]
    foreach {check corner kind} {setup slow max hold fast min} {
      set path [lindex [find_timing_paths -through [get_pins $name/*] -path_delay $kind -corner $corner -group_path_count 1] 0]
      if {$path eq ""} { error "compact-metal: no $check path through $name" }
      set line [format "%-6s %-5s %-4s %-22s %8.1f ps  %s to %s" $stage $check $corner $name [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $channel $line
      puts "compact-metal: $line"
    }
  }
  close $channel
}

estimate_parasitics -placement
report_spare_paths placed

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------
# Every net whose pins changed loses its wires, tie nets included, and
# is routed again. Cells and fill stay where they are.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/cmetal_groute_congestion.rpt

set channel [open $reports/cmetal_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "compact-metal: [dict size $touched] nets touched"

estimate_parasitics -global_routing
report_spare_paths groute
write_db $build_dir/cmetal_groute.odb

# A net that the router cannot reach on the first try loses its wires
# too, and the route is run once more.
proc route_detail {} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -or_seed              1 \
    -output_drc           $::reports/cmetal_droute_drc.rpt \
    -verbose              1
}

if {[catch route_detail message]} {
  set unreachable [lsort -unique [regexp -all -inline {net [^ ,]+} $message]]
  if {![llength $unreachable]} { error "compact-metal: detailed route stopped: $message" }
  foreach item $unreachable {
    set net [$block findNet [lindex $item 1]]
    if {$net eq "NULL"} { error "compact-metal: detailed route names '$item', not a net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    touch $net
    puts "compact-metal: [$net getName] unreachable, routed again"
  }
  route_detail
}

detailed_route -check_only -output_drc $reports/cmetal_droute_drc.rpt
set channel [open $reports/cmetal_droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "compact-metal: $markers router violations"
if {$markers} { error "compact-metal: router violations, see $reports/cmetal_droute_drc.rpt" }

write_db $build_dir/cmetal_droute.odb

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# Every endpoint within the window is compared with the start. One that
# the fix took below its limit stops the stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners cmetal_droute
report_spare_paths routed

set channel [open $reports/cmetal_endpoints.rpt w]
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
  puts [format "compact-metal: %s at %s: %d endpoints within %d ps, %d worse than at the start" \
          $check $corner [dict size $slacks] $endpoint_window $worse]
}
close $channel
if {$below} {
  error "compact-metal: $below endpoints taken below their limit, see $reports/cmetal_endpoints.rpt"
}
foreach pin [list [$overlap getName]/D [$header_bit getName]/D [$data_0 getName]/D] {
  report_checks -to [get_pins [plain $pin]] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -to [get_pins [plain $pin]] -path_delay min -corner fast -format full_clock_expanded -digits 1
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
