# ------------------------------------------------------------------
# zaniah_compact_metal_pilot.toml
# Sign-off configuration of the pilot set ECO E4
# ------------------------------------------------------------------

include = ["signoff/zaniah_compact.limits.toml", "signoff/zaniah_compact.power.toml"]
name    = "zaniah_compact_metal_pilot"
design  = "$src/design.json"

# The ECO's build folder, its patched copy of the RTL and bench, and
# the build folder of F2, which it starts from
[vars]
build = "build/zaniah_compact_metal_pilot"
src   = "build/zaniah_compact_metal_pilot/src"
start = "build/zaniah_compact_metal"

related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
# The reference netlist is the patched copy synthesized with the
# release's script and settings.
[files]
synth = "$build/synth/zaniah.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds cells on free sites of F2 and moves none, and drops into its slot"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; F2's spare flop joined a clk chain, and the ECO adds no flop"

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
# Goals of the derivative
# ------------------------------------------------------------------
# The derivative's bounds, not D4's measured figures. Logic power is
# locked; cell area counts the spares.
[[goal]]
figure = "cell_area_um2"
max = 8711

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------
# Fill cells on the new cells' sites are taken out and put back around
# them.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
