# ------------------------------------------------------------------
# eco_paths.tcl
# Slack of the paths through the ECO's cells
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc environment {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

proc fail_check {message} {
  puts "FAIL eco-paths: $message"
  exit 1
}

set mode   [environment MODE]
set corner [environment CORNER]
set sdc    [environment SDC]
if {$sdc eq ""} { set sdc constraints/$mode.sdc }
if {![file isfile $sdc]} { fail_check "no constraints for mode '$mode'" }
if {$corner ni {SS FF}} { fail_check "corner '$corner' is neither SS nor FF" }

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO_% INVBUF_% OA_% SIMPLE_%} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]_nldm_$date.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

set database [environment DB]
set spef     [environment SPEF]
set cells    [environment CELLS]
foreach file [list $database $spef $cells] {
  if {![file isfile $file]} { fail_check "no file '$file'" }
}
read_db $database
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc

# ------------------------------------------------------------------
# Paths through each added cell
# ------------------------------------------------------------------
set kind  [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set channel [open $cells]
set count 0
set failed ""
foreach line [split [string trim [read $channel]] \n] {
  set name [lindex [split $line \t] 0]
  set pins [get_pins -quiet [string map {\\ {}} $name]/*]
  set outputs {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
  }
  if {![llength $outputs]} { fail_check "no output pin of $name" }
  set paths [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { fail_check "no $check path through $name" }
  set path [lindex $paths 0]
  puts [format "FIGURE eco_path %-5s %-5s %-42s %8.1f ps  %s to %s" $mode $check $name [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[get_property $path slack] < 0} { set failed "$name" }
  set inputs [expr {[string match SDF* [get_property [get_cells [string map {\\ {}} $name]] ref_name]] ? {D SI} : {}}]
  foreach input $inputs {
    set pin [get_pins -quiet [string map {\\ {}} $name]/$input]
    if {$pin eq ""} continue
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} { fail_check "no $check path to $name/$input" }
    puts [format "FIGURE eco_path %-5s %-5s %-42s %8.1f ps  %s to %s" $mode $check "$name/$input" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[get_property $path slack] < 0} { set failed "$name/$input" }
  }
  incr count
}
close $channel
if {$failed ne ""} { fail_check "$check slack below 0 through $failed, $mode mode, $corner" }
puts "PASS eco-paths: $count cells, $mode mode, $corner"
