# ------------------------------------------------------------------
# func_1200.sdc
# Functional mode constraints of zaniah, 1.2 GHz grade
# ------------------------------------------------------------------
# The 1.2 GHz grade: clk at 833.333 ps and lite_clk at half its rate.
# Stream and control budgets are those of the 1.125 GHz grade in ps;
# the other ports get half the core period, 417 ps.
# Times in ps, loads in fF. The flow sets ::clock_tree_built to 1 once
# the tree is built, and sign-off reads the file that way.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk -period 833.333 -waveform {0 416.667} [get_ports clk]

# lite_clk is divided from the source of clk outside the block and
# arrives on its own pin with rising edges aligned, so both clocks are
# timed together and a crossing gets one core period.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# scan_en is low in operation, so the scan paths through SI and the
# test enables of the clock gates are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Input stream
set stream_in  [get_ports -filter "direction == input"  s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$core -max 310 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 310 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# Output stream
set report_in  [get_ports -filter "direction == input"  m_axis_*]
set report_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay  {*}$core -max 445 $report_in
set_input_delay  {*}$core -min 0   $report_in
set_output_delay {*}$core -max 445 $report_out
set_output_delay {*}$core -min 0   $report_out

# AXI4-Lite control
set control_in  [concat [get_ports -filter "direction == input"  s_axil_*] [get_ports lite_rst_n]]
set control_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay  {*}$lite -max 890 $control_in
set_input_delay  {*}$lite -min 0   $control_in
set_output_delay {*}$lite -max 890 $control_out
set_output_delay {*}$lite -min 0   $control_out

# Core reset
set_input_delay {*}$core -max 417 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# Scan ports keep the budget of the other ports here. The last chain
# holds the lite_clk flops, so its pins go with that clock.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 417 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 417 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out
set_input_delay  {*}$lite -max 417 [get_ports {scan_in[15]}]
set_input_delay  {*}$lite -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$lite -max 417 [get_ports {scan_out[15]}]
set_output_delay {*}$lite -min 0   [get_ports {scan_out[15]}]
