# Threshold swaps on the macro paths with the macro views scaled to SS

# The kit's fakeram views are typical only, so the macro paths are timed here with copies scaled
# by the kit's own SS/TT ratio (scripts/macro_scaled_timing.py --views-only), and every cell of a
# path that misses gets its SLVT twin, as flow/eco_swap.tcl does for the kit's views. The swaps
# go into eco_swaps.txt, so that the FF check after this stage takes back any that breaks hold.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] .. flow settings_eco.tcl]
stage_start eco1_macro_swap

# Read the scaled views in place of the kit's
set scaled_dir $::env(ECO_SCALED_VIEWS)
set macro_libs {}
foreach name $macro_masters {
  set path $scaled_dir/${name}_SS_scaled.lib
  if {![file isfile $path]} {
    error "flow: missing scaled view $path"
  }
  lappend macro_libs $path
}
open_stage $build_dir/7_1_eco.odb SS
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/eco_before.spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $build_dir/eco_before.spef
set block [ord::get_db_block]

proc faster_twin {inst} {
  global eco_swap_keep
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
    return ""
  }
  if {[regexp $eco_swap_keep $base] || [string match clkbuf* [$inst getName]]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return [$twin getName]
}

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Read the swaps made so far
set swapped [dict create]
set handle [open $report_dir/eco_swaps.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    dict set swapped [lindex $line 0] [lindex $line 1]
  }
}
close $handle
set new_swaps [dict create]

proc swap {inst} {
  global swapped new_swaps
  set twin [faster_twin $inst]
  if {$twin eq "" || [dict exists $new_swaps [$inst getName]]} {
    return 0
  }
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  dict set new_swaps [$inst getName] 1
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
  return 1
}

proc report_state {label} {
  puts [format "flow: %s, setup WNS %.1f ps, TNS %.1f ps at SS with the scaled macro views" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
report_state "before swaps"

# Swap the cells of failing setup paths, worst first
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $eco_swap_paths -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        incr count [swap $inst]
      }
    }
  }
  report_state "after round $round, $count swaps"
  if {!$count} {
    break
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
  > $report_dir/eco1_macro_swap_worst.rpt

# List every swap and save
set handle [open $report_dir/eco_swaps.txt w]
dict for {name master} $swapped {
  puts $handle "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "flow: [dict size $new_swaps] cells swapped to SLVT on the macro paths, [dict size $swapped] swaps in all"
puts [format "flow: setup WNS %.1f ps at SS with the scaled macro views" $worst]
save_stage 7_1_eco
stage_end
