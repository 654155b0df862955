# ------------------------------------------------------------------
# scan_order.tcl
# Scan chains ordered by clock leaf once the tree stands
# ------------------------------------------------------------------
# Sourced by cts.tcl after the clock trees are built. The chains
# stitched after global placement follow location only, so a hop
# often joins two leaves of the tree, or a gated and a free branch,
# and its capture clock comes late enough to need hold buffers.
# Each chain is stitched again here, leaf after leaf.

set block [ord::get_db_block]

proc leaf_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
      return [$iterm getInst]
    }
  }
  error "scan_order: no driver on the clock net of [$flop getName]"
}

# ------------------------------------------------------------------
# Present chains
# ------------------------------------------------------------------
# Each chain is traced from its scan_out pin back to scan_in, through
# any buffers that repair put on a hop.
proc hop_source {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $port]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_order: undriven scan net [$net getName]"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set chain_flops [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  lassign [hop_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind object
  while {$kind eq "flop"} {
    set flops [linsert $flops 0 $object]
    lassign [hop_source [[$object findITerm SI] getNet]] kind object
  }
  if {[$object getName] ne "scan_in\[$chain\]"} {
    error "scan_order: chain $chain starts at [$object getName]"
  }
  dict set chain_flops $chain $flops
}

# ------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------
# The flops of all core chains are taken leaf by leaf. Leaves are cut
# by x into one strip a chain, and each strip runs up one half and
# down the other, so both ends of a chain stay at the south edge.
# Within a leaf the chain walks to the nearest flop not yet taken.
proc leaf_groups {flops} {
  set groups [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    dict lappend groups [[leaf_driver $flop] getName] [list $flop [$box xCenter] [$box yCenter]]
  }
  set leaves {}
  dict for {leaf items} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    lappend leaves [list $items [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
  }
  return $leaves
}

proc walk_leaf {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item  [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

proc order_strip {leaves x y} {
  set leaves [lsort -real -index 1 $leaves]
  set total 0
  foreach leaf $leaves {
    incr total [llength [lindex $leaf 0]]
  }
  set left  {}
  set right {}
  set count 0
  foreach leaf $leaves {
    if {$count < $total / 2} {
      lappend left $leaf
    } else {
      lappend right $leaf
    }
    incr count [llength [lindex $leaf 0]]
  }
  set order {}
  foreach leaf [concat [lsort -real -index 2 $left] [lsort -real -decreasing -index 2 $right]] {
    set walked [walk_leaf [lindex $leaf 0] $x $y]
    set order  [concat $order $walked]
    set box    [[lindex $walked end] getBBox]
    set x      [$box xCenter]
    set y      [$box yCenter]
  }
  return $order
}

set core_chains {}
set core_flops  {}
dict for {chain flops} $chain_flops {
  if {$chain == $scan_lite_chain} continue
  lappend core_chains $chain
  set core_flops [concat $core_flops $flops]
}

# A leaf that straddles a strip boundary is split there by x.
set leaves [lsort -real -index 1 [leaf_groups $core_flops]]
set sequence {}
foreach leaf $leaves {
  foreach item [lsort -real -index 1 [lindex $leaf 0]] {
    lappend sequence [list $item [lindex $leaf 1] [lindex $leaf 2]]
  }
}
set new_chains [dict create]
set count      [llength $sequence]
set start      0
set position   0
foreach chain $core_chains {
  incr position
  set end   [expr {$count * $position / [llength $core_chains]}]
  set strip [dict create]
  foreach entry [lrange $sequence $start [expr {$end - 1}]] {
    lassign $entry item leaf_x leaf_y
    dict lappend strip [list $leaf_x $leaf_y] $item
  }
  set strip_leaves {}
  dict for {centre items} $strip {
    lappend strip_leaves [list $items {*}$centre]
  }
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  dict set new_chains $chain [order_strip $strip_leaves [$pin xCenter] [$pin yCenter]]
  set start $end
}
set pin [[$block findBTerm "scan_in\[$scan_lite_chain\]"] getBBox]
dict set new_chains $scan_lite_chain \
  [order_strip [leaf_groups [dict get $chain_flops $scan_lite_chain]] [$pin xCenter] [$pin yCenter]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# Buffers left without a load by the new hops are removed.
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

set hops    0
set changed 0
set leaf_hops 0
dict for {chain flops} $new_chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set previous_leaf ""
  foreach flop $flops {
    set si  [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      incr changed
    }
    set leaf [[leaf_driver $flop] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
    set previous [output_net $flop]
    incr hops
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne $previous} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {[llength $flops] != [llength [dict get $chain_flops $chain]]} {
    error "scan_order: chain $chain changed length"
  }
}

# Buffers left without a load go, except those that must not be
# touched, such as idle spares.
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK")} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr dropped
  }
}
puts [format "scan_order: %d flops on %d chains, %d hops changed, %d hops between leaves, %d buffers removed" \
        $hops [dict size $new_chains] $changed $leaf_hops $dropped]
