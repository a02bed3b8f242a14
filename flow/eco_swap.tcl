# Threshold-voltage swaps on the routed database

# Faster flavours of the same footprint go on the drivers of nets whose loads see too much slew
# and on every cell of the setup paths that fail at SS, so that no wire moves and no net is
# rerouted. The routed wires are timed from the SPEF that the ECO stage extracted in a session of
# its own, since extraction drops the router's patches from the database.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
stage_start eco_swap
open_stage $build_dir/7_routed.odb SS
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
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

# Find a database instance by its timing name
# The database keeps the brackets of generate blocks escaped, and the timer does not.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set swapped [dict create]
proc swap {inst} {
  global swapped
  set twin [faster_twin $inst]
  if {$twin eq "" || [dict exists $swapped [$inst getName]]} {
    return 0
  }
  dict set swapped [$inst getName] [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
  return 1
}

proc report_swap_state {label} {
  puts [format "flow: %s, setup WNS %.1f ps, TNS %.1f ps, %d slew violations at SS" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count]]
}
report_swap_state "before swaps"

# Swap the drivers of nets with slew violations
report_check_types -max_slew -violators > $report_dir/eco_swap_slew.rpt
set handle [open $report_dir/eco_swap_slew.rpt]
set violations [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [read $handle]]
close $handle
set slew_swaps 0
foreach {line pin} $violations {
  lassign [split $pin /] inst_name term
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    error "flow: no instance for the slew violation at $pin"
  }
  foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr slew_swaps [swap [$iterm getInst]]
    }
  }
}
report_swap_state "after $slew_swaps driver swaps"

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
  report_swap_state "after setup round $round, $count swaps"
  if {!$count} {
    break
  }
}

# List the swaps and save
set handle [open $report_dir/eco_swaps.txt w]
dict for {name master} $swapped {
  puts $handle "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "flow: [dict size $swapped] cells swapped to SLVT, listed in $report_dir/eco_swaps.txt"
save_stage 7_1_eco
stage_end
