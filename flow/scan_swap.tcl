# ------------------------------------------------------------------
# scan_swap.tcl
# Flops swapped for their scan twins
# ------------------------------------------------------------------

source flow/common.tcl
open_stage 2_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has D, CLK and QN too, so the functional nets move over
# and the register keeps its name. SE joins scan_en now. SI takes
# the flop's own QN until the chains are stitched, so the pin is
# timed and QN carries the load it will have on a chain.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  set output [[$twin findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$twin findITerm QN] connect $output
  }
  [$twin findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Synthesis ties the test enable of the gates that it infers low. It
# joins scan_en too, or shift would leave their registers unclocked.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin  [$inst findITerm SE]
  set net  [$pin getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "scan_swap: $gates inferred clock gates take scan_en"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$left} {
  error "scan_swap: $left flops have no scan twin"
}

save_stage 3_scan_swap
