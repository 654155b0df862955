# ------------------------------------------------------------------
# zaniah.toml
# Sign-off configuration of the Zaniah-SIC block
# ------------------------------------------------------------------

include = ["signoff/zaniah.limits.toml", "signoff/zaniah.power.toml"]
design  = "design.json"

# The build folder of the layout under judgement
[vars]
build = "build/zaniah"

# clk and lite_clk come from one source with aligned rising edges.
related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
# Sign-off reads the routed DEF and writes its own final netlist from
# it. The netlist handed over with the views is build/zaniah/final.v.
[files]
synth = "$build/synth/zaniah.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# Each SRAM must count 3.5 mW. Its Liberty view already gives 3.03 mW
# of clock-pin power at 1.125 GHz (1.345 pJ on each edge) and 0.13 mW
# of leakage, and its data pins add a few microwatts, so 0.35 mW is
# added to every instance. The feed points are in zaniah.power.toml.
[power]
workload = "test=workload"
mode     = "func"
macro_mw.fakeram_256x128 = 0.35

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are word aligned and protection is ignored, as the interface specifies"

# ------------------------------------------------------------------
# Goals of the power recovery
# ------------------------------------------------------------------
# Workload power, logic power and cell area of layout R13 (release
# 1.1). Release 1.0 gave 44.40 mW, 23.29 mW of logic and 8,975 um2;
# logic power is bound at 10% below that.
[[goal]]
figure = "power_mw"
max = 40.4

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.96

[[goal]]
figure = "cell_area_um2"
max = 8540

# The six SRAMs leak 0.7734 mW by their view, so this bound holds the
# standard cells' leakage at TT to 0.0226 mW at most, under half of
# release 1.0's 0.0532 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.796
