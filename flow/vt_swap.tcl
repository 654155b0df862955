# ------------------------------------------------------------------
# vt_swap.tcl
# Threshold voltage swap on the routed layout
# ------------------------------------------------------------------

source flow/common.tcl
set reports $build_dir/reports
file mkdir $reports

# lite_clk is divided outside the block, so the timer finds no way to
# its pin from clk once the clocks are propagated.
suppress_message STA 1062

set ::clock_tree_built 1
open_stage 10_droute

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# Extraction drops the router's patches, so this session writes the
# swaps as a list and the finishing stage makes them on the routed
# layout. A swap keeps the footprint and the pins, so no wire moves.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set before [worst_slack -max]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
# On R8 the extracted wires here gave at most 5.1 ps more setup slack
# than the sign-off's at any endpoint within 200 ps of failing, and
# none more than 0.2 ps among those within 100 ps. The guard band of
# 10 ps leaves about 5 ps at sign-off.
set route_vt_guard 10
swap_vt L R $route_vt_guard

set after [worst_slack -max]
set channel [open $build_dir/10_vt_swap.tsv w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $channel "[$inst getName]\t$master"
    incr count
  }
}
close $channel

set channel [open $reports/10_vt_wns.rpt w]
puts $channel [format "slow  setup WNS %7.1f before, %7.1f after %d swaps" $before $after $count]
close $channel
puts [format "vt_swap: setup WNS %.1f ps before, %.1f ps after %d swaps" $before $after $count]
