# Timing at one corner after the threshold swaps

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
set corner $::env(ECO_CHECK_CORNER)
stage_start eco_check_$corner
open_stage $build_dir/7_1_eco.odb $corner
set ::clock_tree_built 1

# Time one corner alone, as sign-off does
# A swap changes no net, so the wires extracted before the swaps still hold.
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/eco_before.spef
set block [ord::get_db_block]

proc report_corner {label} {
  global corner report_dir
  set handle [open $report_dir/eco_check_${corner}_$label.rpt w]
  foreach {check side} {setup max hold min} {
    puts $handle [format "%s_%s_wns_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "%s_%s_tns_ps %.1f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  close $handle
  puts "flow: $corner alone, $label"
  puts [exec cat $report_dir/eco_check_${corner}_$label.rpt]
}

# Read the swaps
set swaps [dict create]
set handle [open $report_dir/eco_swaps.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "flow: cannot read the swap line '$line'"
  }
  lassign $line name before after
  dict set swaps $name $before
}
close $handle
report_corner after_swaps

# Take back every swap on a hold path that misses at FF
# At SS the session only reports: every failing setup path got its swaps already, so taking one
# back there could only slow the path further.
set taken_back {}
set rounds [expr {$corner eq "FF" ? 10 : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $swaps $name]} {
        set name [string map {[ \\[ ] \\]} $name]
      }
      if {[dict exists $swaps $name] && $name ni $taken_back} {
        replace_cell [get_cells $name] [get_lib_cells */[dict get $swaps $name]]
        lappend taken_back $name
        incr count
      }
    }
  }
  puts "flow: round $round took back $count swaps at $corner"
  if {!$count} {
    break
  }
}

# Save only when a swap was taken back
set handle [open $report_dir/eco_taken_back_$corner.txt w]
foreach name $taken_back {
  puts $handle "$name [dict get $swaps $name]"
}
close $handle
report_corner final
if {[llength $taken_back]} {
  save_stage 7_1_eco
}
puts "flow: [llength $taken_back] swaps taken back at $corner"
stage_end
