# ------------------------------------------------------------------
# hold_repair.tcl
# Hold repair command of the layout tool
# ------------------------------------------------------------------

# The delay cells are freed for hold repair alone. laypnr pads ends
# that already meet the margin and aims past it unless told to mend
# only the ends that miss, 1 ps past the margin.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond 1
  set_dont_use $::hold_cells
}
