# Timing repair on global routes

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start repair_route
open_stage $build_dir/6_global_route.odb $repair_corners
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers

proc report_route_slack {label} {
  global repair_corners report_dir
  set handle [open $report_dir/repair_route_$label.rpt w]
  foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $handle [format "%s_%s_wns_ps %.1f" $check $corner $wns]
      puts $handle [format "%s_%s_tns_ps %.1f" $check $corner $tns]
    }
  }
  close $handle
  puts "flow: slack $label"
  puts [exec cat $report_dir/repair_route_$label.rpt]
}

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

# Repair with the wires of the global routes
# Setup paths lose up to 45 ps to the tree's skew here, and each repair reroutes only the
# nets that it touched.
estimate_parasitics -global_routing
report_route_slack before
global_route -start_incremental

# Buffer the nets that the global router detoured first: on the frozen RTL one such net
# (net13256, 74 fF) reached its far sink with a 1.33 ns slew and took 444 ps of wire delay,
# and setup repair, which works on the worst endpoints, left it at -185.7 ps
# Release the mode inputs for this repair, since a net held constant gets none: the scan enable
# net of the register block's 135 clock gates (net19316) was left at 0.374 ns of slew at SS
unset_case_analysis [get_ports $mode_ports]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_utilization $max_utilization_pct
set_case_analysis 0 [get_ports $mode_ports]
report_route_slack electrical
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns $route_repair_tns_percent \
  -max_utilization $max_utilization_pct
repair_timing -hold -hold_margin $post_tree_hold_margin_ps -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilization_pct

# Repair slew again, since the setup and hold repairs load nets that the first pass left in margin
# On route 5 two nets of 104 and 71 loads ended at 278 and 262 ps on global routes, over the
# 256 ps that the margin allows, and at 328 and 326 ps once routed, over the 320 ps limit
unset_case_analysis [get_ports $mode_ports]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_utilization $max_utilization_pct
set_case_analysis 0 [get_ports $mode_ports]
report_route_slack second_electrical
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/repair_route_congestion.rpt
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_route_slack after
save_stage 6_1_repaired
stage_end
