# Hold repair of the CONTROL register ECO by threshold swaps to slower flavours, at FF

# Runs after release 1.0's threshold swaps and their FF check (flow/eco_swap.tcl,
# flow/eco_check.tcl), on the routed database that they saved. A hold path that still misses at
# FF gets one cell of its data path, from the endpoint back to the launching flop, swapped to
# the next slower flavour of the same footprint (SLVT to LVT, LVT to RVT). A swap keeps the
# cell's pins where they were, so that no wire moves and no net is rerouted. Release 1.0's swaps
# keep flops (they only speed cells up); a flop slowed here only lengthens its clock-to-output
# delay. The setup cost shows at SS in the check that runs after this session
# (flow/eco_check.tcl at SS), and sign-off times both corners again.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_hold

# Rounds of one swap for each hold path that misses
set eco_hold_swap_rounds 5
open_stage $build_dir/7_1_eco.odb FF
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/eco_before.spef
set block [ord::get_db_block]

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The next slower flavour of the same footprint, or nothing
proc slower_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    return ""
  }
  if {[string match clkbuf* [$inst getName]] || [regexp {^(ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return [$twin getName]
}

proc hold_state {} {
  return [format "hold WNS %.1f ps, TNS %.1f ps at FF" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
set before [hold_state]
puts "flow: before hold swaps, $before"

set swapped [dict create]
for {set round 1} {$round <= $eco_hold_swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach end $ends {
    # The data path runs from the startpoint (the launching flop's clock pin) to the endpoint
    set start [get_full_name [get_property $end startpoint]]
    set cells {}
    set on_data 0
    foreach pin [[$end path] pins] {
      if {[get_full_name $pin] eq $start} {
        set on_data 1
      }
      if {$on_data} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $cells} {
          lappend cells $name
        }
      }
    }
    if {!$on_data} {
      error "flow: no startpoint $start on the hold path to [get_full_name [get_property $end endpoint]]"
    }
    # The endpoint's flop stays; swap the data cell nearest to it that has a slower twin
    foreach name [lreverse [lrange $cells 0 end-1]] {
      set inst [db_inst $name]
      if {$inst eq "NULL"} {
        error "flow: no instance $name"
      }
      set twin [slower_twin $inst]
      if {$twin ne ""} {
        set old [[$inst getMaster] getName]
        replace_cell [get_cells $name] [get_lib_cells */$twin]
        if {[dict exists $swapped $name]} {
          dict set swapped $name [list [lindex [dict get $swapped $name] 0] $twin]
        } else {
          dict set swapped $name [list $old $twin]
        }
        incr count
        break
      }
    }
  }
  puts "flow: hold round $round, [llength $ends] endpoints missing, $count swaps, [hold_state]"
  if {!$count} {
    break
  }
}
set after [hold_state]

set handle [open $report_dir/eco1_hold_swaps.txt w]
dict for {name pair} $swapped {
  puts $handle "$name [join $pair { }]"
}
close $handle
set handle [open $report_dir/eco1_hold.rpt w]
puts $handle "hold_swaps [dict size $swapped]"
puts $handle [format "hold_FF_wns_ps_before %.1f" [lindex [regexp -inline {WNS (\S+)} $before] 1]]
puts $handle [format "hold_FF_wns_ps_after %.1f" [lindex [regexp -inline {WNS (\S+)} $after] 1]]
close $handle
puts [exec cat $report_dir/eco1_hold.rpt]
if {[dict size $swapped]} {
  save_stage 7_1_eco
}
stage_end
