# ------------------------------------------------------------------
# zaniah_compact.limits.toml
# Sign-off limits of the compact derivative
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

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.7778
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

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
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

# SRAM power for IR, 3.5 mW each
[[goal]]
figure = "macro_power_mw"
min = 21.0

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

# Logic power on the workload: the 1.125 GHz grade's bound, so that the
# smaller outline gives no power away
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.96

# Outline of the compact derivative: a 3:2 die of 196.560 x 131.220 um
# (25,793 um2) holds, inside the 2.16 um core margin, a core of 192.240 x
# 126.900 um (470 rows) that the frozen RTL's 15,843 um2 of cells and SRAMs
# fill to 65%
[[goal]]
figure = "die_area_um2"
max = 25800
