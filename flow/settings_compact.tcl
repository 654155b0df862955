# ------------------------------------------------------------------
# settings_compact.tcl
# Layout settings of the compact derivative
# ------------------------------------------------------------------
# Sourced at the end of settings.tcl; every value not set here is that
# of the 1.125 GHz grade.

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# A 3:2 die that the frozen RTL fills to 65%. The SRAMs keep their
# groups and pin edges, and the pins keep F1's order along each edge.
set outline_width    196.560
set outline_height   131.220
set floorplan_max_utilization 66
set pin_table        flow/pins_compact.tsv

# ------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------
# The escape channel of u_ram_res_a ends at the keep-out's halo and
# that of u_ram_res_b starts 26 um east of its centre, so each lane's
# fence is a C open to the west: a bar above or below the halo and an
# arm east of it. The hot-spot windows step by 2 um from the die's
# origin, so the last windows that touch the keep-out span x and y 40
# to 92 um, and the fences end inside them. Soft blockages beyond the
# bars and over the west half of u_ram_res_b's channel keep the rest of
# the lanes and the channel's registers off the windows one step out.
set fence_boxes      {0 {{-12.0 -25.5 26.0 -9.5} {9.5 -9.5 26.0 0.0} {-12.0 -9.5 -9.5 0.0}}
                      1 {{-12.0 9.5 26.0 26.0} {9.5 0.0 26.0 9.5} {-12.0 0.0 -9.5 9.5}}}
set channel_boxes    {{-12.0 -30.0 26.0 -25.5} {-12.0 26.0 26.0 30.5} {26.0 -25.5 30.0 26.0}}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# The plan of the spare-cell base, placed after detailed placement.
source flow/settings_spare.tcl

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------
# The routed layout goes through the ECO stage on the sign-off's
# parasitics before it is final.
set finish_name      routed

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
set cts_start        7_spares

# s_axil_wready is a buffer on the net of s_axil_awready, so the timing
# model of one port carried the other's load, and on D3 it differed from
# the block by 12.7 ps. Each such output gets a buffer of its own.
set split_output_loads 1
