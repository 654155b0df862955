# ------------------------------------------------------------------
# place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source flow/common.tcl
open_stage 3_scan_swap
file mkdir $build_dir/reports

check_constraints $build_dir/reports/4_place_setup.rpt

source flow/regions.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The fences serve global placement only. Legalization keeps the
# despread logic where it was placed, and the clock tree and repair
# may then put their buffers among it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_place
