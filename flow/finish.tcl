# ------------------------------------------------------------------
# finish.tcl
# Final database, DEF and netlist
# ------------------------------------------------------------------

source flow/common.tcl

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062

set ::clock_tree_built 1
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

read_libraries
read_db $build_dir/10_droute.odb
read_constraints

# ------------------------------------------------------------------
# Threshold voltage swaps
# ------------------------------------------------------------------
set block   [ord::get_db_block]
set channel [open $build_dir/10_vt_swap.tsv]
set swapped 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "finish: swap '$line' names no instance or master"
  }
  if {[[$inst getMaster] getWidth] != [$cell getWidth]} {
    error "finish: $master does not fit the footprint of $name"
  }
  $inst swapMaster $cell
  incr swapped
}
close $channel
puts "finish: $swapped threshold voltage swaps"

# A grade that ends with an ECO on the routed layout names this stage's
# result otherwise.
set result [expr {[info exists finish_name] ? $finish_name : "final"}]
write_db      $build_dir/$result.odb
write_def     $build_dir/$result.def
write_verilog -remove_cells [concat $fillers $tap_master] $build_dir/$result.v
