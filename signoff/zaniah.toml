# ------------------------------------------------------------------
# zaniah.toml
# Sign-off configuration of the Zaniah-SIC block
# ------------------------------------------------------------------

include = ["signoff/zaniah.limits.toml", "signoff/zaniah.power.toml"]
design  = "design.json"

# clk and lite_clk come from one source with aligned rising edges.
related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
# Sign-off reads the routed DEF and writes its own final netlist from
# it. The netlist handed over with the views is build/zaniah/final.v.
[files]
synth = "build/zaniah/synth/zaniah.v"
def   = "build/zaniah/final.def"
gds   = "build/zaniah/final.gds"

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
