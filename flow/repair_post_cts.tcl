# Post-tree timing repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start repair_post_cts
open_stage $build_dir/5_1_cts.odb $repair_corners

# Read the SDC with the tree built
# The port budgets move to the registers' mean arrival once the tree exists, so the SDC is
# read only after the flag is set.
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# Report slack at each corner
proc report_corner_slack {label} {
  global repair_corners report_dir
  set handle [open $report_dir/repair_post_cts_$label.rpt w]
  foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        error "flow: no $check slack at $corner"
      }
      puts $handle [format "%s_%s_wns_ps %.1f" $check $corner $wns]
      puts $handle [format "%s_%s_tns_ps %.1f" $check $corner $tns]
    }
  }
  close $handle
  puts "flow: slack $label"
  puts [exec cat $report_dir/repair_post_cts_$label.rpt]
}

estimate_parasitics -placement
report_corner_slack before

# Widen the hold margin at the macros' clock pins
set_clock_uncertainty -hold $macro_hold_uncertainty_ps \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == $clock_macro_pin"]

# Widen the hold margin at the first flop of each scan chain
set chain_heads {}
set handle [open $build_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\d+ 0 \S+ (\S+)$} $line -> name]} {
    lappend chain_heads [get_cells $name]
  }
}
close $handle
if {[llength $chain_heads] != $scan_chains} {
  error "flow: found [llength $chain_heads] scan chain heads, expected $scan_chains"
}
set_clock_uncertainty -hold $scan_head_hold_uncertainty_ps \
  [get_pins -of_objects $chain_heads -filter "name == $clock_register_pin"]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $post_tree_setup_margin_ps -repair_tns $post_tree_repair_tns_percent \
  -max_utilization $max_utilization_pct
repair_timing -hold -hold_margin $post_tree_hold_margin_ps -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilization_pct

# Legalize and check
# Mirroring waits for the global route stage: in this session, after the repairs, it did not
# repeat. Two runs of this stage on the same database at 4 threads had equal databases after
# detailed placement and mirrored 44,470 and 44,469 cells, and from there the layouts differed;
# in a session of its own on the same legal database it mirrored 44,470 cells at 1 and at 4
# threads, with equal databases each time.
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_constraints
save_stage 5_2_repair

# Report repaired timing
estimate_parasitics -placement
report_corner_slack after
set timing_report $report_dir/repair_post_cts_timing.rpt
set handle [open $timing_report w]
close $handle
foreach corner $repair_corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
stage_end
