# ------------------------------------------------------------------
# pilot_eco.tcl
# Pilot set taken at the first beat, from spares
# ------------------------------------------------------------------

# The start's routed database is read from its own build folder, and
# every result is written to this layout's folder. On a layout with
# spares no cell is added, moved, resized or removed, and the fill
# stays: only pin connections and wires change. On one without, new
# cells are added on free sites and no other cell moves.
source flow/common.tcl
set start_dir $::env(PILOT_START)
set plan_only [expr {[info exists ::env(PILOT_PLAN_ONLY)] && $::env(PILOT_PLAN_ONLY)}]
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

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
# Names are matched without the escapes that bus bits carry.
proc plain {name} {
  string map {\\ {}} $name
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_register {inst} {
  string match SDF* [master_of $inst]
}

proc is_sequential {inst} {
  expr {[is_register $inst] || [string match ICG* [master_of $inst]] || [[$inst getMaster] isBlock]}
}

# The one register that a pattern matches
proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst] && [string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "pilot: '$pattern' matches [llength $found] registers"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "pilot: [$inst getName]/$pin is not connected" }
  return $net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "pilot: no port $name" }
  return [$port getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_cell {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "pilot: [$net getName] has no driving cell" }
  return [$driver getInst]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc midpoint {a b} {
  lassign $a ax ay
  lassign $b bx by
  list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc microns {point} {
  lassign $point x y
  format "(%.2f, %.2f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]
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
    if {$lib_pin eq ""} { error "pilot: no Liberty pin $master/$pin" }
    set text [string trim [get_property $lib_pin function]]
    if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $text]} { error "pilot: function '$text' of $master/$pin not understood" }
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
  if {$driver eq "NULL"} { error "pilot: [$net getName] leaves the cone" }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set register [plain [$inst getName]]
    if {![info exists ::state($register)]} { error "pilot: $register is not an input of the cone" }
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
    if {$driver eq "NULL"} { return {} }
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

# ------------------------------------------------------------------
# Occasion start
# ------------------------------------------------------------------
# The pilot generator's occasion term is bundle_start_q & occasion_start_q
# of the ingress. The root is the net nearest the two registers that
# computes it or its complement over all four states. Every copy of the
# term further on is in the root's fan-out.
set bundle_start   [find_register {u_ingress.bundle_start_q*}]
set occasion_start [find_register {u_ingress.occasion_start_q*}]
set tready         [find_register {u_ingress.tready_q*}]
set pair           [lsort [list [plain [$bundle_start getName]] [plain [$occasion_start getName]]]]

set roots {}
foreach load [loads_of [pin_net $occasion_start QN]] {
  set inst [$load getInst]
  if {[is_sequential $inst]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [fanin_registers $net] ne $pair} continue
  set polarity ""
  foreach {b o} {0 0 0 1 1 0 1 1} {
    array unset ::state
    array unset ::value
    set ::state([plain [$bundle_start getName]])   $b
    set ::state([plain [$occasion_start getName]]) $o
    set now [expr {[net_value $net] == ($b && $o) ? 1 : -1}]
    if {$polarity eq ""} { set polarity $now }
    if {$now != $polarity} { set polarity 0; break }
  }
  if {$polarity != 0} { lappend roots [list $inst $net $polarity] }
}
if {[llength $roots] != 1} {
  error "pilot: [llength $roots] cells compute the occasion term from occasion_start_q"
}
lassign [lindex $roots 0] root root_net root_polarity
puts "pilot: root [$root getName] ([master_of $root]) drives [$root_net getName], polarity $root_polarity"

# The registers whose occasion term stays: the bundle index, the
# first-of-occasion flag and the base position, which the jump holds
# until the occasion start
set keep [dict create]
foreach {bus width} {u_pilot.bundle_index_q 6 u_pilot.base_index_q 6 u_pilot.advance_step_q 2} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set keep [plain [[find_register "$bus\\\[$bit\\\]*"] getName]] 1
  }
}
dict set keep [plain [[find_register {u_pilot.first_of_occasion_q*}] getName]] 1

# ------------------------------------------------------------------
# Split of the fan-out
# ------------------------------------------------------------------
# The occasion term reaches the kept registers and the rest of the
# pilot generator through the root's tree of inverters and buffers.
# The tree stays on the old term up to the nets whose loads are mostly
# on the new side: such a net and the nets under it move to the new
# term with their drivers, and their few kept loads move to the old
# tree. Every other new-side load of an old tree net moves to a new
# net driven from the new term. A logic cell that reaches both sides
# goes with the new side and is rebuilt from spares for the kept side.
set reach [dict create]

proc reach_of {net} {
  set key [$net getName]
  if {[dict exists $::reach $key]} { return [dict get $::reach $key] }
  set kept  0
  set other 0
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_sequential $inst]} {
      if {[is_kept_pin $load]} {
        set kept 1
      } else {
        set other 1
      }
      continue
    }
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    lassign [reach_of $out] k o
    set kept  [expr {$kept || $k}]
    set other [expr {$other || $o}]
  }
  dict set ::reach $key [list $kept $other]
  return [list $kept $other]
}

proc is_kept_pin {iterm} {
  expr {[dict exists $::keep [plain [[$iterm getInst] getName]]] && [[$iterm getMTerm] getName] eq "D"}
}

proc is_buffer {inst} {
  regexp {^(INV|BUF|HB)} [master_of $inst]
}

# The reach of one load: its own pin for a register, else its output's
proc load_reach {iterm} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    return [expr {[is_kept_pin $iterm] ? {1 0} : {0 1}}]
  }
  set out [output_net $inst]
  if {$out eq "NULL"} { return {0 0} }
  reach_of $out
}

lassign [reach_of $root_net] kept other
if {!$kept || !$other} { error "pilot: the root reaches kept $kept, other $other" }

# Tree nets from the root, each with its sense (1 for the term, -1 for
# its complement), its parent and its side
set sense  [dict create [$root_net getName] $root_polarity]
set parent [dict create]
set side_of  [dict create [$root_net getName] old]
set tree   [list $root_net]
set heavy  8
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net  [lindex $tree $index]
  set name [$net getName]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {![is_buffer $inst]} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    set sign [dict get $sense $name]
    if {[string match INV* [master_of $inst]]} { set sign [expr {-$sign}] }
    lassign [reach_of $out] k o
    set kept_loads 0
    set other_loads 0
    foreach item [loads_of $out] {
      lassign [load_reach $item] lk lo
      incr kept_loads  $lk
      incr other_loads $lo
    }
    if {[dict get $side_of $name] eq "new" || ($o && (!$k || ($other_loads > $heavy && $kept_loads <= 2)))} {
      set side new
    } else {
      set side old
    }
    dict set sense  [$out getName] $sign
    dict set parent [$out getName] $net
    dict set side_of  [$out getName] $side
    lappend tree $out
  }
}

# Loads that move to new nets, as pairs of pin and sense. Drivers of
# new subtrees are large and have time to spare, so they are kept apart
# from the logic loads. An AND2 on the complement of the term becomes
# one OA21 of the two first-level NANDs and its other input, and an OR
# of the term an OA21 of the NANDs and the other inputs' NOR, inverted.
# Either saves a level on the late input.
proc absorb_kind {load sign} {
  set inst   [$load getInst]
  set master [master_of $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $load && [dict exists $::sense [[$iterm getNet] getName]]} { return "" }
  }
  if {$sign < 0 && [string match AND2* $master]} { return and }
  if {$sign > 0 && [regexp {^OR[23]x} $master]} { return or }
  return ""
}

set logic_loads {}
set tree_loads  {}
set absorbed    {}
set kept_moves  {}
set mixed       [dict create]
foreach net $tree {
  set name [$net getName]
  set sign [dict get $sense $name]
  if {[dict get $side_of $name] eq "new"} {
    foreach load [loads_of $net] {
      lassign [load_reach $load] k o
      if {$k && !$o} {
        lappend kept_moves $load
      } elseif {$k && $o && ![is_sequential [$load getInst]]} {
        if {![is_buffer [$load getInst]] || ![dict exists $sense [[output_net [$load getInst]] getName]]} {
          dict set mixed [[$load getInst] getName] [$load getInst]
        }
      }
    }
    continue
  }
  lassign [reach_of $net] k o
  if {!($k && $o)} continue
  foreach load [loads_of $net] {
    set inst [$load getInst]
    lassign [load_reach $load] lk lo
    if {!$lo} continue
    if {[is_sequential $inst]} {
      lappend logic_loads [list $load $sign]
      continue
    }
    set out [output_net $inst]
    if {[is_buffer $inst] && [dict exists $sense [$out getName]]} {
      if {[dict get $side_of [$out getName]] eq "new"} { lappend tree_loads [list $load $sign] }
      continue
    }
    if {$lk} {
      dict set mixed [$inst getName] $inst
    }
    if {[absorb_kind $load $sign] ne ""} {
      lappend absorbed [list $load $sign]
      continue
    }
    lappend logic_loads [list $load $sign]
  }
}

# Cells after a mixed cell that reach both sides are mixed too.
set queue [dict values $mixed]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach load [loads_of [output_net $inst]] {
    set cell [$load getInst]
    if {[is_sequential $cell] || [dict exists $mixed [$cell getName]]} continue
    lassign [reach_of [output_net $cell]] k o
    if {$k && $o} {
      dict set mixed [$cell getName] $cell
      lappend queue $cell
    }
  }
}

# The mixed cells' inputs and outputs as they stand, before any edit
set inputs [dict create]
set origin [dict create]
dict for {name inst} $mixed {
  dict set origin [[output_net $inst] getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs $name [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
}

# Kept-side pins on the mixed cells' outputs move to their copies.
dict for {name inst} $mixed {
  foreach load [loads_of [output_net $inst]] {
    set cell [$load getInst]
    if {[is_sequential $cell]} {
      if {[is_kept_pin $load]} { lappend kept_moves $load }
      continue
    }
    if {[dict exists $mixed [$cell getName]]} continue
    lassign [reach_of [output_net $cell]] k o
    if {$k && !$o} { lappend kept_moves $load }
  }
}

foreach net $tree {
  set name [$net getName]
  puts [format "pilot: tree   %-16s sense %2d %-3s reach %s loads %d" $name [dict get $sense $name] \
          [dict get $side_of $name] [reach_of $net] [llength [loads_of $net]]]
}
puts "pilot: [llength $logic_loads] logic loads and [llength $tree_loads] subtree drivers move to new nets"
foreach item $absorbed {
  set load [lindex $item 0]
  puts "pilot: [[$load getInst] getName] ([master_of [$load getInst]]) is rebuilt on the NANDs"
}
dict for {name inst} $mixed {
  puts [format "pilot: mixed  %-28s %-24s %s" $name [master_of $inst] [microns [centre $inst]]]
}
puts "pilot: [llength $kept_moves] kept pins move to the old term"

# ------------------------------------------------------------------
# Terms of the new root
# ------------------------------------------------------------------
# The beat is accepted when s_axis_tvalid and tready_q are high, and it
# opens an occasion when both tuser bits are set.
set tvalid [port_net s_axis_tvalid]
set tuser0 [port_net {s_axis_tuser[0]}]
set tuser1 [port_net {s_axis_tuser[1]}]
set tready_n [pin_net $tready QN]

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
report_corners pilot_start
set endpoint_window 20
set start_setup [endpoint_slacks slow max $endpoint_window]
set start_hold  [endpoint_slacks fast min $endpoint_window]
suppress_message STA 3192

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/pilot_groute_congestion.rpt
global_route -start_incremental

# ------------------------------------------------------------------
# Idle spares or new cells
# ------------------------------------------------------------------
# A layout with spares is mended in its metal layers: a spare is idle
# while every input is on its group's tie net and no output is
# connected. A layout without them takes new cells of the given
# threshold voltage, placed beside their anchors.
set new_cells [expr {[info exists ::env(PILOT_CELLS)] && $::env(PILOT_CELLS) ne ""}]
set idle [dict create]
if {!$new_cells} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([A-Za-z0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group type]} continue
    if {$type eq "tie"} continue
    set tie  [$block findNet spare_${group}_tie]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set free 0 }
    }
    if {$free} { dict lappend idle $type $inst }
  }
  dict for {type insts} $idle {
    puts [format "pilot: %4d idle %s spares" [llength $insts] $type]
  }
} else {
  set masters [dict create inv INVx2 nand NAND2x1 nor NOR2x1 ao AO21x2 oa OA21x2 buf BUFx4f wide BUFx12f]
  set vt $::env(PILOT_CELLS)
}

set used    {}
set touched [dict create]
set mapping [dict create]

# The nearest idle spare of a type to a point, or a new cell there
proc take {type point} {
  if {$::new_cells} {
    set master [$::db findMaster [dict get $::masters $type]_ASAP7_75t_$::vt]
    if {$master eq "NULL"} { error "pilot: no master for $type" }
    set inst [odb::dbInst_create $::block $master pilot_cell_[expr {[llength $::used] + 1}]]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::used $inst
    return $inst
  }
  if {![dict exists $::idle $type]} { error "pilot: no idle $type spare" }
  set best ""
  foreach inst [dict get $::idle $type] {
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $inst $gap] }
  }
  if {$best eq ""} { error "pilot: no idle $type spare left" }
  set inst [lindex $best 0]
  dict set ::idle $type [lsearch -all -inline -not -exact [dict get $::idle $type] $inst]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "pilot: [$inst getName] has no pin $pin" }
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
  if {$net eq "NULL"} { error "pilot: net $name exists" }
  touch $net
  return $net
}

# A spare gate: label, type, anchor, output net name, then pin and net
# pairs for its inputs
proc gate {label type point output args} {
  set inst [take $type $point]
  foreach {pin net} $args { connect $inst $pin $net }
  set net [new_net pilot_$output]
  connect $inst Y $net
  dict set ::mapping $label [list $inst $output $point]
  return $net
}

# ------------------------------------------------------------------
# New term
# ------------------------------------------------------------------
# occasion_accept = s_axis_tvalid & tready_q & s_axis_tuser[0] & s_axis_tuser[1]
# in two levels: a pair of NANDs, then a NOR for the term or an AO21
# with both A inputs joined for its complement. The spares are weak, so
# each gate takes at most two loads, the nearest together, and one where
# the load is required before 900 ps.
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc chunks {items size} {
  set result {}
  while {[llength $items]} {
    set items [lsort -command {apply {{a b} {
      expr {[lindex [centre [[lindex $a 0] getInst]] 0] - [lindex [centre [[lindex $b 0] getInst]] 0]}
    }}} $items]
    set first [lindex $items 0]
    set here  [centre [[lindex $first 0] getInst]]
    set items [lsort -command [list apply {{here a b} {
      expr {[distance [centre [[lindex $a 0] getInst]] $here] - [distance [centre [[lindex $b 0] getInst]] $here]}
    }} $here] $items]
    lappend result [lrange $items 0 [expr {$size - 1}]]
    set items [lrange $items $size end]
  }
  return $result
}

# tready_q is early, so its inverter sits at the register and a buffer
# carries it to the pairs. A port must meet no logic before a buffer,
# and the ports' own buffers are slow hold buffers, so the ports get
# buffers of their own: with spares, a set among the loads for the
# pairs within 15 um, where they drive short wires only, and with new
# cells a large buffer beside each port.
set tready_n1 [gate N0 inv [centre $tready] tready A $tready_n]
set tready_p  [gate N1 buf [centre $tready] tready_buffered A $tready_n1]
set port_sets {}

proc port_set {point} {
  if {$::new_cells} {
    # New cells: one large buffer beside each port drives the long wires.
    if {![llength $::port_sets]} {
      set nets {}
      foreach port {s_axis_tvalid s_axis_tuser[0] s_axis_tuser[1]} name {tvalid tuser0 tuser1} {
        lappend nets [gate B$name wide [port_centre $port] ${name}_buffered A [port_net $port]]
      }
      lappend ::port_sets [list {} $nets]
    }
    return [lindex $::port_sets 0 1]
  }
  foreach item $::port_sets {
    lassign $item at nets
    if {[distance $at $point] <= 15000} { return $nets }
  }
  set label B[expr {[llength $::port_sets] + 1}]
  set nets {}
  foreach port {s_axis_tvalid s_axis_tuser[0] s_axis_tuser[1]} name {tvalid tuser0 tuser1} {
    lappend nets [gate ${label}$name buf $point [string tolower $label]_${name}_buffered A [port_net $port]]
  }
  lappend ::port_sets [list $point $nets]
  return $nets
}
set pairs     {}

# A NAND pair serves up to four gates within 3 um of it, since spares
# are few where the loads gather, and a new pair takes the nearest
# free NANDs.
proc nand_pair {point} {
  set index 0
  foreach pair $::pairs {
    lassign $pair at accept_n user_n served
    if {$served < $::pair_share && [distance $at $point] <= 3000} {
      lset ::pairs $index 3 [expr {$served + 1}]
      return [list $accept_n $user_n]
    }
    incr index
  }
  lassign [port_set $point] tvalid tuser0 tuser1
  set label P[expr {[llength $::pairs] + 1}]
  set accept_n [gate ${label}a nand $point [string tolower $label]_accept_n A $tvalid B $::tready_p]
  set user_n   [gate ${label}b nand $point [string tolower $label]_user_n A $tuser0 B $tuser1]
  lappend ::pairs [list [centre [lindex [dict get $::mapping ${label}a] 0]] $accept_n $user_n 1]
  list $accept_n $user_n
}

# Gates are placed in order of the earliest required time at the start
# of their loads' paths into the new side (at the output of a cell that
# is rebuilt), so the most critical take the nearest spares.
proc least_required {pins} {
  set least ""
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max]
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow \
                    -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_property $path endpoint]
      set register [plain [get_full_name [get_property $endpoint instance]]]
      if {[dict exists $::keep $register]} continue
      set required [expr {$arrival + [get_property $path slack]}]
      if {$least eq "" || $required < $least} { set least $required }
    }
  }
  if {$least eq ""} { error "pilot: no path from [lindex $pins 0] to a register of the new side" }
  return $least
}

proc load_pins {loads} {
  lmap load $loads { string cat [plain [[$load getInst] getName]] / [[$load getMTerm] getName] }
}

proc output_pin {inst} {
  set out [output_net $inst]
  string cat [plain [$inst getName]] / [[[driver_of $out] getMTerm] getName]
}

set consumers {}
set critical_required 900
set pair_share        4
set merge_slack       150
foreach {kind items} [list logic $logic_loads tree $tree_loads] {
  foreach sign {1 -1} {
    set group [lsearch -all -inline -exact -index 1 $items $sign]
    set critical {}
    set relaxed  {}
    foreach item $group {
      if {$kind eq "tree" || [least_required [load_pins [list [lindex $item 0]]]] < $critical_required} {
        lappend critical $item
      } else {
        lappend relaxed $item
      }
    }
    foreach chunk [concat [chunks $critical 1] [chunks $relaxed 2]] {
      set loads [lmap item $chunk {lindex $item 0}]
      lappend consumers [list [least_required [load_pins $loads]] $kind $sign $loads]
    }
  }
}
# An OR whose other inputs are near their limit becomes a NAND of the
# term's complement and their NOR instead, which costs them two small
# gates in place of the OR rather than three.
foreach item $absorbed {
  lassign $item load sign
  set kind absorbed
  if {[absorb_kind $load $sign] eq "or"} {
    set cell [$load getInst]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $load} continue
      set pin [plain [$cell getName]]/[[$iterm getMTerm] getName]
      set other_slack [get_property [get_pins $pin] slack_max]
      puts [format "pilot: %s other input slack %.1f ps" $pin $other_slack]
      if {$other_slack < $::merge_slack} { set kind merged }
    }
  }
  lappend consumers [list [least_required [list [output_pin [$load getInst]]]] $kind $sign [list $load]]
}

# The second-level gates, and the gates that take a rebuilt cell's
# place, are taken first in order and beside their loads, since the
# spares there are few. The NAND pairs follow beside them.
proc other_inputs {load} {
  set others {}
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $load} { lappend others [$iterm getNet] }
  }
  return $others
}

set plans {}
set count 0
foreach consumer [lsort -real -index 0 $consumers] {
  lassign $consumer required kind sign loads
  set label T[incr count]
  set point [centroid $loads]
  set cell  [[lindex $loads 0] getInst]
  set here  [centre $cell]
  set gates [dict create]
  switch -- $kind {
    absorbed {
      dict set gates front [take oa $here]
      if {[absorb_kind [lindex $loads 0] $sign] eq "or"} {
        dict set gates last [take inv $here]
        dict set gates rest [take [expr {[llength [other_inputs [lindex $loads 0]]] == 1 ? "inv" : "nor"}] $here]
      }
    }
    merged {
      dict set gates last  [take nand $here]
      dict set gates front [take ao $here]
      dict set gates rest  [take [expr {[llength [other_inputs [lindex $loads 0]]] == 1 ? "inv" : "nor"}] $here]
    }
    default {
      dict set gates front [take [expr {$sign > 0 ? "nor" : "ao"}] $point]
    }
  }
  lappend plans [list $label $required $kind $sign $loads $gates]
}

set count  0
set fronts {}
foreach plan $plans {
  lassign $plan label required kind sign loads gates
  set front [dict get $gates front]
  lassign [nand_pair [centre $front]] accept_n user_n
  lappend fronts $front
  dict set mapping $label [list $front $kind [centre $front]]
  if {$kind in {absorbed merged}} {
    set load   [lindex $loads 0]
    set cell   [$load getInst]
    set out    [output_net $cell]
    set others [other_inputs $load]
    [$cell findITerm [[[driver_of $out] getMTerm] getName]] disconnect
  }
  if {[dict exists $gates rest]} {
    set rest [dict get $gates rest]
    connect $rest A [lindex $others 0]
    if {[llength $others] > 1} { connect $rest B [lindex $others 1] }
    connect $rest Y [new_net pilot_[string tolower $label]_others_n]
    dict set mapping ${label}z [list $rest others_n [centre $rest]]
  }
  switch -- $kind {
    absorbed {
      # An AND2 on the complement: (a | b) & other. An OR on the term:
      # the complement of (a | b) & ~others.
      connect $front A1 $accept_n
      connect $front A2 $user_n
      if {![dict exists $gates last]} {
        connect $front B [lindex $others 0]
        connect $front Y $out
      } else {
        set last [dict get $gates last]
        connect $front B [output_net $rest]
        connect $front Y [new_net pilot_[string tolower $label]_held_n]
        connect $last A [output_net $front]
        connect $last Y $out
        dict set mapping ${label}i [list $last inverted [centre $last]]
      }
      puts [format "pilot: %-4s %-8s sense %2d required %6.1f ps, [$cell getName]" $label $kind $sign $required]
    }
    merged {
      # An OR on the term: the NAND of the term's complement and ~others
      set last [dict get $gates last]
      connect $front A1 $accept_n
      connect $front A2 $accept_n
      connect $front B  $user_n
      connect $front Y  [new_net pilot_[string tolower $label]_term_n]
      connect $last A [output_net $front]
      connect $last B [output_net $rest]
      connect $last Y $out
      dict set mapping ${label}m [list $last merged [centre $last]]
      puts [format "pilot: %-4s %-8s sense %2d required %6.1f ps, [$cell getName]" $label $kind $sign $required]
    }
    default {
      if {$sign > 0} {
        connect $front A $accept_n
        connect $front B $user_n
      } else {
        connect $front A1 $accept_n
        connect $front A2 $accept_n
        connect $front B  $user_n
      }
      set net [new_net pilot_[string tolower $label]_$kind]
      connect $front Y $net
      foreach load $loads {
        connect [$load getInst] [[$load getMTerm] getName] $net
      }
      puts [format "pilot: %-4s %-8s sense %2d required %6.1f ps, %d loads" $label $kind $sign $required [llength $loads]]
    }
  }
}

# Subtree drivers moved with their nets, so their nets need no edit.

# ------------------------------------------------------------------
# Kept side
# ------------------------------------------------------------------
# A new tree net's old value is its parent's, through a spare inverter
# where the sense changes, and an inverter of the old tree pairs with
# the net it inverts. Each mixed cell is rebuilt from spares beside it
# on the old tree and the other copies.
set copy    [dict create]
set inverse [dict create]
foreach net $tree {
  set name [$net getName]
  if {[dict get $side_of $name] ne "old" || ![dict exists $parent $name]} continue
  set up [dict get $parent $name]
  if {[dict get $sense $name] != [dict get $sense [$up getName]]} {
    dict set inverse $name $up
    dict set inverse [$up getName] $net
  }
}
set count 0

proc inverted {label point net} {
  set name [$net getName]
  if {[dict exists $::inverse $name]} { return [dict get $::inverse $name] }
  set result [gate $label inv $point ${label}_y A $net]
  dict set ::inverse $name $result
  dict set ::inverse [$result getName] $net
  return $result
}

proc copy_of {net} {
  set name [$net getName]
  if {[dict exists $::copy $name]} { return [dict get $::copy $name] }
  if {[dict exists $::side_of $name]} {
    if {[dict get $::side_of $name] eq "old"} { return $net }
    set up [copy_of [dict get $::parent $name]]
    if {[dict get $::sense $name] == [dict get $::sense [[dict get $::parent $name] getName]]} {
      set result $up
    } else {
      set result [inverted K[incr ::count] [centre [driver_cell $net]] $up]
    }
    dict set ::copy $name $result
    return $result
  }
  if {![dict exists $::origin $name]} { return $net }
  set inst [dict get $::origin $name]
  set result [rebuild $inst]
  dict set ::copy $name $result
  puts [format "pilot: %-28s %-24s rebuilt on %s" [$inst getName] [master_of $inst] [$result getName]]
  return $result
}

proc rebuild {inst} {
  set point [centre $inst]
  set name  [plain [$inst getName]]
  array set in {}
  dict for {pin net} [dict get $::inputs [$inst getName]] {
    set in($pin) [copy_of $net]
  }
  set label K[incr ::count]
  set master [master_of $inst]
  switch -regexp -- $master {
    {^(BUF|HB)} { return $in(A) }
    {^INV}      { return [inverted $label $point $in(A)] }
    {^NAND2}    { return [gate $label nand $point ${label}_y A $in(A) B $in(B)] }
    {^NOR2}     { return [gate $label nor $point ${label}_y A $in(A) B $in(B)] }
    {^AND2} { return [gate $label oa $point ${label}_y A1 $in(A) A2 $in(A) B $in(B)] }
    {^OR2}  { return [gate $label ao $point ${label}_y A1 $in(A) A2 $in(A) B $in(B)] }
    {^AO21} { return [gate $label ao $point ${label}_y A1 $in(A1) A2 $in(A2) B $in(B)] }
    {^OA21} { return [gate $label oa $point ${label}_y A1 $in(A1) A2 $in(A2) B $in(B)] }
    {^AOI21} {
      set x [gate ${label}a ao $point ${label}_x A1 $in(A1) A2 $in(A2) B $in(B)]
      return [inverted ${label}b $point $x]
    }
    {^OAI21} {
      set x [gate ${label}a oa $point ${label}_x A1 $in(A1) A2 $in(A2) B $in(B)]
      return [inverted ${label}b $point $x]
    }
    {^(AND3|NAND3)} {
      set x [gate ${label}a nand $point ${label}_x A $in(A) B $in(B)]
      set y [inverted ${label}b $point $x]
      set z [gate ${label}c nand $point ${label}_z A $y B $in(C)]
      if {[string match NAND3* $master]} { return $z }
      return [inverted ${label}d $point $z]
    }
    {^(OR3|NOR3)} {
      set x [gate ${label}a nor $point ${label}_x A $in(A) B $in(B)]
      set y [inverted ${label}b $point $x]
      set z [gate ${label}c nor $point ${label}_z A $y B $in(C)]
      if {[string match NOR3* $master]} { return $z }
      return [inverted ${label}d $point $z]
    }
    default { error "pilot: no spare mapping for $name ($master)" }
  }
}

foreach load $kept_moves {
  set net [copy_of [$load getNet]]
  connect [$load getInst] [[$load getMTerm] getName] $net
}

# A rebuilt inverter whose output no pin takes goes back to its group,
# on the group's tie net, or is not added at all.
set spared 1
while {$spared} {
  set spared 0
  foreach inst $used {
    set out [output_net $inst]
    if {[llength [loads_of $out]]} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    }
    [$inst findITerm Y] disconnect
    dict unset touched [$out getName]
    odb::dbNet_destroy $out
    set used [lsearch -all -inline -not -exact $used $inst]
    dict for {label item} $mapping {
      if {[lindex $item 0] eq $inst} { dict unset mapping $label }
    }
    set fronts [lsearch -all -inline -not -exact $fronts $inst]
    if {$new_cells} {
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
      odb::dbInst_destroy $inst
      puts "pilot: $name left unused, not added"
    } else {
      regexp {^spare_([A-Za-z0-9]+)_([a-z]+)[0-9]+$} $name -> group type
      set tie [$block findNet spare_${group}_tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { connect $inst [[$iterm getMTerm] getName] $tie }
      }
      dict lappend idle $type $inst
      puts "pilot: $name left unused, back on its tie"
    }
    set spared 1
  }
}

# The used spares keep the protection that the spare stage gave them.
# New cells go to the nearest free sites, with every other cell locked
# and the fill taken out; the fill is put back after routing.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {!$new_cells} {
  foreach inst $used {
    $inst setDoNotTouch 1
  }
} else {
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $used $inst] >= 0} continue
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
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
# Each used spare with its place and its farthest pin on the nets that
# it joins
set channel [open $reports/pilot_cells.tsv w]
foreach inst $used {
  lassign [centre $inst] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

set channel [open $reports/pilot_mapping.tsv w]
puts $channel "gate\tspare\tmaster\tx_um\ty_um\toutput\tfarthest_pin_um\tpins"
foreach label [lsort -dictionary [dict keys $mapping]] {
  lassign [dict get $mapping $label] inst output
  set here [centre $inst]
  set farthest 0
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set others 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set farthest [expr {max($farthest, [distance $here [centre [$other getInst]]] / 1000.0)}]
      incr others
    }
    foreach port [$net getBTerms] {
      set farthest [expr {max($farthest, [distance $here [port_centre [$port getName]]] / 1000.0)}]
      incr others
    }
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]($others)"
  }
  lassign $here x y
  puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%.1f\t%s" $label [$inst getName] [master_of $inst] \
                   [expr {$x / 1000.0}] [expr {$y / 1000.0}] $output $farthest [join $pins " "]]
}
close $channel

set channel [open $reports/pilot_spares_left.tsv w]
puts $channel "type\tidle_left"
dict for {type items} $idle {
  puts $channel "$type\t[llength $items]"
  puts [format "pilot: %4d idle %s spares left" [llength $items] $type]
}
close $channel
puts "pilot: [llength $used] spares used"

# ------------------------------------------------------------------
# New paths before routing
# ------------------------------------------------------------------
proc report_spare_paths {stage} {
  set channel [open $::reports/pilot_paths_$stage.rpt w]
  foreach inst $::used {
    set name [plain [$inst getName]]
    foreach {check corner kind} {setup slow max hold fast min} {
      set path [lindex [find_timing_paths -through [get_pins $name/*] -path_delay $kind -corner $corner -group_path_count 1] 0]
      if {$path eq ""} { error "pilot: no $check path through $name" }
      set line [format "%-6s %-5s %-4s %-22s %8.1f ps  %s to %s" $stage $check $corner $name [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $channel $line
      puts "pilot: $line"
    }
  }
  close $channel
}

estimate_parasitics -placement
report_spare_paths placed
foreach inst $fronts {
  report_checks -through [get_pins [plain [$inst getName]]/Y] -path_delay max -corner slow -format full_clock_expanded -digits 1
}

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------
# Every net whose pins changed loses its wires, tie nets included, and
# is routed again. Cells and fill stay where they are.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/pilot_groute_congestion.rpt

set channel [open $reports/pilot_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "pilot: [dict size $touched] nets touched"

estimate_parasitics -global_routing
report_spare_paths groute
write_db $build_dir/pilot_groute.odb

# A net that the router cannot reach on the first try loses its wires
# too, and the route is run once more.
proc route_detail {} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -or_seed              1 \
    -output_drc           $::reports/pilot_droute_drc.rpt \
    -verbose              1
}

if {[catch route_detail message]} {
  set unreachable [lsort -unique [regexp -all -inline {net [^ ,]+} $message]]
  if {![llength $unreachable]} { error "pilot: detailed route stopped: $message" }
  foreach item $unreachable {
    set net [$block findNet [lindex $item 1]]
    if {$net eq "NULL"} { error "pilot: detailed route names '$item', not a net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    touch $net
    puts "pilot: [$net getName] unreachable, routed again"
  }
  route_detail
}

if {$new_cells} {
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

detailed_route -check_only -output_drc $reports/pilot_droute_drc.rpt
set channel [open $reports/pilot_droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "pilot: $markers router violations"
if {$markers} { error "pilot: router violations, see $reports/pilot_droute_drc.rpt" }

write_db $build_dir/pilot_droute.odb

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# Every endpoint within the window is compared with the start. One that
# the change took below its limit stops the stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners pilot_droute
report_spare_paths routed

set channel [open $reports/pilot_endpoints.rpt w]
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
  puts [format "pilot: %s at %s: %d endpoints within %d ps, %d worse than at the start" \
          $check $corner [dict size $slacks] $endpoint_window $worse]
}
close $channel
if {$below} {
  error "pilot: $below endpoints taken below their limit, see $reports/pilot_endpoints.rpt"
}

# The worst setup and hold path through each driver of a new net
foreach inst $fronts {
  report_checks -through [get_pins [plain [$inst getName]]/Y] -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -through [get_pins [plain [$inst getName]]/Y] -path_delay min -corner fast -format full_clock_expanded -digits 1
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/final.v
