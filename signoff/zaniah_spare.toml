# ------------------------------------------------------------------
# zaniah_spare.toml
# Sign-off configuration of the spare-cell base
# ------------------------------------------------------------------

include = ["signoff/zaniah.limits.toml", "signoff/zaniah.power.toml"]
name    = "zaniah_spare"
design  = "$src/design.json"

# The base's build folder, and the build folder of layout E1, whose
# patched copy of the RTL and bench and whose netlist it keeps
[vars]
build = "build/zaniah_spare"
src   = "build/zaniah_eco/src"
start = "build/zaniah_eco"

related_clocks = [["clk", "lite_clk"]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
# The reference netlist is that of layout E1.
[files]
synth = "$start/synth/zaniah.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare*"]
reason = "spare cells are added into free sites with every input tied low and every output open; no cell of E1 moves or is removed"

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
# As for release 1.2: each SRAM instance adds 0.35 mW to its view. The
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
# Goals of release 1.2
# ------------------------------------------------------------------
# Cell area may grow by 2% for the spares.
[[goal]]
figure = "power_mw"
max = 40.4

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.96

[[goal]]
figure = "cell_area_um2"
max = 8711

[[goal]]
figure = "leakage_power_mw"
max = 0.796

# ------------------------------------------------------------------
# Goals of the spare plan
# ------------------------------------------------------------------
# 69 groups of 13 cells. The nets whose wires may change are stated by
# the plan before the ECO runs.
[[goal]]
figure = "cells_added"
min = 897
max = 897

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
