# Global route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start global_route
open_stage $build_dir/5_2_repair.odb SS
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Mirror the cells of the post-tree placement for wire length, in this new session where the
# result repeats (see flow/repair_post_cts.tcl)
optimize_mirroring
check_placement -verbose

# Space the upper nets of the clock tree on the clock layers
# The rule is assigned only now, because repair on nets that carry a rule can stop with ODB-0445.
# It doubles the spacing on the clock layers only, at the default width: with twice the width on
# every layer, the wide wires met the default vias of the pin stacks in shapes that are not
# rectangles: after two passes the detailed router had 1,364 RECTONLY markers, all on these nets,
# and they had not fallen since the first pass (run route_03_rect_only). The insertion estimates use the
# default width in any case.
set widths {}
set spacings {}
set dbu [$tech getDbUnitsPerMicron]
lassign [split $clock_route_layers -] clock_low_layer clock_high_layer
set clock_levels_range [list [[$tech findLayer $clock_low_layer] getRoutingLevel] [[$tech findLayer $clock_high_layer] getRoutingLevel]]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < [lindex $clock_levels_range 0] || $level > [lindex $clock_levels_range 1]} {
    continue
  }
  lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
}
set clock_ndr clock_upper_2s
create_ndr -name $clock_ndr -width $widths -spacing $spacings
if {[$block findNonDefaultRule $clock_ndr] eq "NULL"} {
  error "flow: rule $clock_ndr was not created"
}
set wide_nets {}
foreach net [$block getNets] {
  foreach pattern $clock_wide_nets {
    if {[string match $pattern [$net getName]]} {
      assign_ndr -ndr $clock_ndr -net [$net getName]
      lappend wide_nets [$net getName]
      break
    }
  }
}
puts "flow: rule $clock_ndr on [llength $wide_nets] clock nets"
if {![llength $wide_nets]} {
  error "flow: no clock net matches $clock_wide_nets"
}

# Route signals on M2 to M7 and clocks on the upper layers
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose

# Sum usage against capacity in a window of gcells
proc gcell_usage {grid layer x_low x_high y_low y_high} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set capacity 0
  set usage 0
  set overflow 0
  set worst 0.0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    if {$x < $x_low || $x >= $x_high} {
      continue
    }
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set y [lindex $ys $j]
      if {$y < $y_low || $y >= $y_high} {
        continue
      }
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
      }
      if {$cell_capacity > 0} {
        set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
      }
    }
  }
  return [list $capacity $usage $overflow $worst]
}

# Find the staging columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $staging_macro_pattern [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {[dict size $columns] != $staging_columns} {
  error "flow: found [dict size $columns] staging columns, expected $staging_columns"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "flow: the global router left no gcell grid"
}
set die [$block getDieArea]
set routing_layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]

# Report overflow over the whole block and the east staging area
set congestion_report $report_dir/global_route_summary.rpt
set handle [open $congestion_report w]
set total_capacity 0
set total_overflow 0
foreach layer $routing_layers {
  lassign [gcell_usage $grid $layer [$die xMin] [$die xMax] [$die yMin] [$die yMax]] capacity usage overflow worst
  set total_capacity [expr {$total_capacity + $capacity}]
  set total_overflow [expr {$total_overflow + $overflow}]
  puts $handle [format "block %s capacity %.0f usage %.0f use_pct %.1f overflow %.0f worst_gcell_pct %.0f" \
    [$layer getName] $capacity $usage [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $overflow [expr {100 * $worst}]]
}
if {$total_capacity == 0} {
  error "flow: the gcell grid holds no capacity"
}
set regions {}
set column_index 0
foreach x_low [lsort -integer [dict keys $columns]] {
  set x_high [tcl::mathfunc::max {*}[lmap entry [dict get $columns $x_low] {lindex $entry 0}]]
  set y_low [tcl::mathfunc::min {*}[lmap entry [dict get $columns $x_low] {lindex $entry 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap entry [dict get $columns $x_low] {lindex $entry 2}]]
  lappend regions column$column_index [list $x_low $x_high $y_low $y_high]
  incr column_index
}
set east_low [tcl::mathfunc::min {*}[dict keys $columns]]
lappend regions east_staging [list $east_low [$die xMax] [$die yMin] [$die yMax]]
foreach {name window} $regions {
  foreach layer $routing_layers {
    lassign [gcell_usage $grid $layer {*}$window] capacity usage overflow worst
    puts $handle [format "%s %s capacity %.0f usage %.0f use_pct %.1f overflow %.0f worst_gcell_pct %.0f" $name \
      [$layer getName] $capacity $usage [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $overflow [expr {100 * $worst}]]
  }
}
puts $handle [format "total_overflow %.0f" $total_overflow]
close $handle
puts [exec cat $congestion_report]

# Report timing on the global routes
estimate_parasitics -global_routing
set timing_report $report_dir/global_route_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
set handle [open $timing_report a]
puts $handle [format "core_clk insertion %.1f ps, skew %.1f ps over %d sinks" $latest [expr {$latest - $earliest}] [llength $sinks]]
close $handle
puts [format "flow: core_clk insertion %.1f ps, skew %.1f ps on global routes" $latest [expr {$latest - $earliest}]]
puts [format "flow: setup WNS %.1f ps, hold WNS %.1f ps at SS on global routes" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Keep a congested result out of the flow
# The database is still written under another name, so that the congestion can be examined.
if {$total_overflow > 0} {
  save_stage 6_global_route_congested
  error "flow: global route left $total_overflow overflow"
}
save_stage 6_global_route
stage_end
