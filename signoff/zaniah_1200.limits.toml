# ------------------------------------------------------------------
# zaniah_1200.limits.toml
# Sign-off limits of the 1.2 GHz grade
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# The ceiling is twice the planned 50,000 cells, because synthesis
# settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

# Signals up to M7, modem grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks: core 1.2 GHz, control 600 MHz divided by 2
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.025]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Input stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Output stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite control
[[timing.port]]
name = ["s_axil_*", "lite_rst_n", "irq"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Other ports in functional mode: half the core period, as for the
# 1.125 GHz grade
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAM power for IR: 3.5 mW each at 1.125 GHz, the same energy per
# access at 1.2 GHz gives 3.733 mW each
[[goal]]
figure = "macro_power_mw"
min = 22.4

# Logic power: the energy per cycle of the 1.125 GHz grade's goal
# (20.96 mW) at 1.2 GHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.36

# Sustained bundle throughput
[[goal]]
figure = "bench_bundle_cycles"
max = 3200

# Cancellation loop latency
[[goal]]
figure = "bench_cancel_latency_cycles"
max = 30

# Iteration decision latency
[[goal]]
figure = "bench_decision_latency_cycles"
max = 10

# Outline of the 1.125 GHz grade, so that this grade takes its slot: 3:2
# at 54% starting utilization gives 216.432 x 144.180 um (31,205 um2); the
# bound allows for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 31250
