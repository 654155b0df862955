# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of zaniah
# ------------------------------------------------------------------
# Times in ps, loads in fF.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]

# The tester drives lite_clk from the same source at the shift rate.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 1 [get_ports lite_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Core ports and the clk chains. scan_en is timed as an input here,
# with no case analysis, so that its change between shift and capture
# and its buffer tree are checked at every SE pin and clock gate.
set core_in  [concat [get_ports -filter "direction == input"  {s_axis_* m_axis_*}] [get_ports {rst_n scan_en}]]
set core_out [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in  [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

# Control ports and the lite_clk chain
set lite_in  [concat [get_ports -filter "direction == input"  s_axil_*] [get_ports {lite_rst_n scan_in[15]}]]
set lite_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {irq scan_out[15]}]]
set_input_delay  {*}$lite -max 2000 $lite_in
set_input_delay  {*}$lite -min 0    $lite_in
set_output_delay {*}$lite -max 2000 $lite_out
set_output_delay {*}$lite -min 0    $lite_out
