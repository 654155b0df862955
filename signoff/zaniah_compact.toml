# ------------------------------------------------------------------
# zaniah_compact.toml
# Sign-off configuration of the compact derivative
# ------------------------------------------------------------------

include = ["signoff/zaniah_compact.limits.toml", "signoff/zaniah_compact.power.toml"]
name    = "zaniah_compact"
design  = "$src/design.json"

# The derivative's build folder, the fix's patched copy of the RTL and
# bench, and the fix's build folder, whose ports and pin order it keeps
[vars]
build  = "build/zaniah_compact"
src    = "build/zaniah_metal/src"
start  = "build/zaniah_metal"
layout = "final"

related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
# The reference netlist is the fix's patched copy synthesized with the
# release's script and settings.
[files]
synth = "$build/synth/zaniah.v"
def   = "$build/$layout.def"
gds   = "$build/$layout.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative keeps release 1.4's ports and their order along each edge in a smaller outline"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; spare flops join no chain"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# As for release 1.4: each SRAM instance adds 0.35 mW to its view. The
# runs of the patched bench are named with their cases folder.
[power]
workload = "test=workload,cases=cases"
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
# Goals
# ------------------------------------------------------------------
# Logic power and die area are locked. Cell area counts the spares,
# and standard-cell leakage is release 1.1's bound, checked by the
# power breakdown at TT.
[[goal]]
figure = "cell_area_um2"
max = 8711
