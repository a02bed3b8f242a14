# Detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start detail_route
open_stage $build_dir/6_2_hold.odb SS
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "flow: the database holds no global routes"
}

# Fill the rows
# Fill and decap cells go in ahead of the router, which then keeps its wires clear of them.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Route M2 to M7
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers
set route_arguments [list -output_drc $report_dir/detail_route_drc.rpt -output_maze $build_dir/detail_route_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas and route again
# The kit has no diode cell, so the repair lifts wires to higher layers.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $report_dir/detail_route_antennas_$round.rpt]
  puts "flow: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  if {![repair_antennas]} {
    break
  }
  detailed_route {*}$route_arguments
}
check_antennas -report_file $report_dir/detail_route_antennas.rpt

# Count the routing violations left
set handle [open $report_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "flow: $violations routing violations left"
if {![design_is_routed]} {
  error "flow: nets are left unrouted"
}
save_stage 7_routed
stage_end
