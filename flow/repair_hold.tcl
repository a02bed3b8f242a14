# Hold repair at FF alone

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start repair_hold
open_stage $build_dir/6_1_repaired.odb FF
set ::clock_tree_built 1

# Load FF on its own, as sign-off times it
# The port budgets take as reference the register nearest the mean clock arrival at every loaded
# corner. With SS and FF loaded that register came 5.5 ps later at FF than the one sign-off picks,
# so the earlier repairs read the input paths of host_cmd 5.5 ps better at FF (route 8).
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers

# Widen the hold margin at the macros' clock pins and the scan chain heads
set_clock_uncertainty -hold $macro_hold_uncertainty_ps \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == $clock_macro_pin"]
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

proc report_hold {label} {
  global report_dir
  set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set count [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$::post_tree_hold_margin_ps}]]]
  set handle [open $report_dir/repair_hold_$label.rpt w]
  puts $handle [format "hold_FF_wns_ps %.1f" $wns]
  puts $handle [format "hold_FF_tns_ps %.1f" $tns]
  puts $handle [format "hold_FF_endpoints_under_margin %d" $count]
  close $handle
  puts [format "flow: hold at FF alone %s, WNS %.1f ps, TNS %.1f ps, %d endpoints under the %s ps margin" \
    $label $wns $tns $count $::post_tree_hold_margin_ps]
}

# Repair hold on the global routes
estimate_parasitics -global_routing
report_hold before
global_route -start_incremental
repair_timing -hold -hold_margin $post_tree_hold_margin_ps -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilization_pct
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/repair_hold_congestion.rpt
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_hold after
save_stage 6_2_hold
stage_end
