# ------------------------------------------------------------------
# common.tcl
# Opening and saving a layout stage
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
  foreach file $::lib_files {
    read_liberty $file
  }
}

proc read_constraints {} {
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Any endpoint without a clock or budget, and any port without a
# delay, stops the flow.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: gaps found, see $report"
  }
}

# Hold repair may use the delay cells, which stay barred elsewhere
# because their weak drive would serve setup repair badly.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}
