# ------------------------------------------------------------------
# zaniah_1200.toml
# Sign-off configuration of the 1.2 GHz grade
# ------------------------------------------------------------------

include = ["signoff/zaniah_1200.limits.toml", "signoff/zaniah.power.toml"]
name    = "zaniah_1200"
design  = "$build/design.json"

# The grade's build folder, the patched copy of the RTL and bench of
# release 1.2, the layout whose slot the grade takes, and the layout
# under judgement: final, or routed for the parasitics that the ECO
# stage starts from
[vars]
build  = "build/zaniah_1200"
src    = "build/zaniah_eco/src"
start  = "build/zaniah_eco"
layout = "final"

related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
[files]
synth = "$build/synth/zaniah.v"
def   = "$build/$layout.def"
gds   = "$build/$layout.gds"

# ------------------------------------------------------------------
# Drop-in
# ------------------------------------------------------------------
# The grade is laid out anew in the outline of layout E1, with its
# ports, pin shapes and pin order.
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade takes the slot of release 1.2 in the modem floorplan"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The workload runs at the grade's period. Each SRAM must count
# 3.733 mW, the energy per access of the 1.125 GHz grade at 1.2 GHz.
# Its view gives 3.228 mW of clock-pin power at 1.2 GHz (1.345 pJ on
# each edge) and 0.129 mW of leakage, so 0.376 mW is missing, which is
# added as 0.38 mW to every instance; the data pins come on top.
[power]
workload = "test=workload,cases=cases"
mode     = "func"
macro_mw.fakeram_256x128 = 0.38

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are word aligned and protection is ignored, as the interface specifies"

# ------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------
# Cell area of layout R13 plus 10%; leakage is recorded, not bound.
[[goal]]
figure = "cell_area_um2"
max = 9380

[[goal]]
figure = "leakage_power_mw"
