# Clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
stage_start cts
open_stage [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/4_placed.odb"}] SS
read_constraints $root_dir/constraints/func.sdc
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Split a list of pins into compact groups
# A group holds at most a given number of pins within a given half-perimeter. The set is cut
# along the longer side of its bounding box, in proportion to the number of groups that
# each side needs, so the groups come out even.
proc split_pins {pins limit {diameter 0}} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {([llength $pins] + $limit - 1) / $limit}]
  if {$diameter > 0} {
    set count [expr {max($count, int(ceil(double($width + $height) / $diameter)))}]
  }
  set count [expr {min($count, [llength $pins])}]
  if {$count <= 1} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set first [expr {max(1, int(round(double([llength $sorted]) * ($count / 2) / $count)))}]
  return [concat [split_pins [lrange $sorted 0 [expr {$first - 1}]] $limit $diameter] \
    [split_pins [lrange $sorted $first end] $limit $diameter]]
}

proc pin_centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc pin_center {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Add a clock driver for a group of pins and return its input pin
proc add_driver {master_name name pins x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "flow: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Clone each clock gate by location
# A gate drives its registers directly and stands in for a leaf buffer. A gate whose
# registers are spread out is cloned, one copy for each compact group, all on one enable.
set gate_master [$db findMaster $clock_gate_master]
if {$gate_master eq "NULL"} {
  error "flow: no master $clock_gate_master"
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_pins {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [split_pins [clock_loads $gated_net] $clock_gate_sinks [expr {$clock_leaf_diameter * $dbu}]]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $group {
        $load disconnect
        $load connect $copy_net
      }
    }
    lassign [pin_centroid $group] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    lappend gate_pins [$copy findITerm CLK]
    incr index
  }
}
puts "flow: [llength $gates] clock gates cloned to [llength $gate_pins], at most $clock_gate_sinks registers each"

# Sort the sinks of core_clk
set clock_net [[$block findBTerm core_clk] getNet]
set register_pins {}
set macro_pins {}
foreach iterm [clock_loads $clock_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    continue
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend register_pins $iterm
  } else {
    error "flow: unexpected load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on core_clk"
  }
}
puts "flow: core_clk drives [llength $register_pins] registers, [llength $gate_pins] gates and [llength $macro_pins] macros"

# Build the leaves
# Registers on the free clock get leaf buffers, and each macro, whose clock pin has 25 fF,
# gets a buffer of its own beside the pin.
set level_pins $gate_pins
set index 0
foreach group [split_pins $register_pins $clock_leaf_sinks [expr {$clock_leaf_diameter * $dbu}]] {
  lassign [pin_centroid $group] x y
  lappend level_pins [add_driver $clock_leaf_buffer "clkbuf_leaf_[incr index]" $group $x $y]
}
set index 0
foreach pin $macro_pins {
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $clock_macro_buffer_offset * $dbu}]
  } else {
    set x [expr {[$box xMax] + $clock_macro_buffer_offset * $dbu}]
  }
  lappend level_pins [add_driver $clock_macro_buffer "clkbuf_macro_[incr index]" [list $pin] $x $y]
}

# Build the upper levels
# A driver above the leaves stands at the middle of its loads' bounding box, which evens
# out its longest wires.
set level 0
foreach {fanout diameter master} $clock_levels {
  incr level
  set next {}
  set index 0
  foreach group [split_pins $level_pins $fanout [expr {$diameter * $dbu}]] {
    lassign [pin_center $group] x y
    lappend next [add_driver $master "clkbuf_l${level}_[incr index]" $group $x $y]
  }
  puts "flow: level $level has [llength $next] buffers of $master"
  set level_pins $next
}
lassign [pin_center $level_pins] root_x root_y
set root_pin [add_driver $clock_root_buffer clkbuf_root $level_pins $root_x $root_y]

# Repeat long branches
# A branch longer than the limit gets repeaters along its path, so that the slow end of a
# long wire does not set the insertion delay.
set branch_repeaters 0
set stack [list [$root_pin getInst]]
while {[llength $stack]} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] driver_x driver_y
  foreach load [clock_loads $net] {
    set load_inst [$load getInst]
    if {[string match {clkbuf_l[0-9]*} [$load_inst getName]]} {
      lappend stack $load_inst
    }
    lassign [$load getAvgXY] found x y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count [expr {int(ceil(double($length) / ($clock_branch_limit * $dbu))) - 1}]
    set pin $load
    for {set index $count} {$index >= 1} {incr index -1} {
      set along [expr {double($length) * $index / ($count + 1)}]
      set run [expr {abs($x - $driver_x)}]
      if {$along <= $run} {
        set repeater_x [expr {$driver_x + ($x > $driver_x ? 1 : -1) * $along}]
        set repeater_y $driver_y
      } else {
        set repeater_x $x
        set repeater_y [expr {$driver_y + ($y > $driver_y ? 1 : -1) * ($along - $run)}]
      }
      set pin [add_driver $clock_repeater "clkbuf_branch_[incr branch_repeaters]" [list $pin] $repeater_x $repeater_y]
    }
    if {$pin ne $load} {
      $pin connect $net
    }
  }
}
puts "flow: $branch_repeaters repeaters on long branches"

# Drive the root from the pin
# The port's own driver is weak, so the first repeater stands at the pin. The others stand
# evenly along the path, up the west side and then across.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + $dbu}]
set path_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set repeaters [expr {int(ceil(double($path_length) / ($clock_repeater_spacing * $dbu))) - 1}]
set load $root_pin
for {set index $repeaters} {$index >= 0} {incr index -1} {
  set along [expr {double($path_length) * $index / ($repeaters + 1)}]
  set rise [expr {abs($root_y - $pin_y)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  set load [add_driver $clock_repeater "clkbuf_trunk_$index" [list $load] $x $y]
}
$load connect $clock_net
puts [format "flow: root at (%.1f, %.1f) um, %.1f um from the pin, %d repeaters" \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] [expr {double($path_length) / $dbu}] [expr {$repeaters + 1}]]

# Build the APB tree
clock_tree_synthesis -clk_nets apb_clk -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks -apply_ndr none

# Legalize the tree
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Buffer the enables and test enables that now reach many gate copies
estimate_parasitics -placement
unset_case_analysis [get_ports $mode_ports]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Collect the clock pins below a tree driver
proc subtree_sinks {inst} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack]} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach load [clock_loads [$output getNet]] {
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isBlock] || [[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend sinks [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
      } else {
        lappend stack $load_inst
      }
    }
  }
  return $sinks
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc load_slew {inst} {
  set slew 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  return $slew
}

# Balance the tree
# Working from the root down, a driver whose subtree is early is swapped for a slower cell,
# as far as its subtree stays within the target spread and below the latest sink. A swap must
# also keep the slew at its loads under a bound, since balancing chose ICGx2_ASAP7_75t_L for
# 109 gate copies of 15 to 17 registers and their clock pins reached 68 ps at TT.
estimate_parasitics -placement
set all_sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
lassign [arrival_range $all_sinks] earliest latest
set floor [expr {$latest - $clock_skew_goal_ps}]
puts [format "flow: before balancing, core_clk arrivals %.1f to %.1f ps" $earliest $latest]
set swaps 0
set swapped {}
foreach {pattern alternatives} $clock_balance_masters {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [string match *apb_clk* [$inst getName]]} {
      continue
    }
    set sinks [subtree_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    lassign [arrival_range $sinks] low high
    if {$low >= $floor} {
      continue
    }
    set original [[$inst getMaster] getName]
    if {![dict exists $alternatives $original]} {
      continue
    }
    set kept $original
    foreach master [dict get $alternatives $original] {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
      lassign [arrival_range $sinks] new_low new_high
      if {$new_high > $latest || [load_slew $inst] > $clock_balance_slew_ps} {
        break
      }
      set kept $master
      if {$new_low >= $floor} {
        break
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$kept]
    }
    if {$kept ne $original} {
      incr swaps
      dict set swapped [$inst getName] $original
    }
  }
}
lassign [arrival_range $all_sinks] earliest latest
puts [format "flow: after %d swaps, core_clk arrivals %.1f to %.1f ps" $swaps $earliest $latest]
detailed_placement

# Undo each swap whose loads see too much slew on the legalized tree
# Slews read during balancing came out low: one level-2 buffer swapped down to BUFx4f_ASAP7_75t_L
# read 56.8 ps at its loads there and 121 ps once legalized, and its registers ended 40 ps late.
estimate_parasitics -placement
set undone 0
dict for {name original} $swapped {
  set inst [$block findInst $name]
  if {[load_slew $inst] > $clock_balance_slew_ps} {
    replace_cell [get_cells $name] [get_lib_cells */$original]
    incr undone
  }
}
lassign [arrival_range $all_sinks] earliest latest
puts [format "flow: %d swaps undone for slew, core_clk arrivals %.1f to %.1f ps" $undone $earliest $latest]
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
save_stage 5_1_cts

# Measure insertion and skew at every sink
# Skew is the spread of the late arrivals, with derates in, over flops and macro clock pins together.
estimate_parasitics -placement
report_worst_slack -max
set tree_report $report_dir/cts_tree.rpt
set handle [open $tree_report w]
foreach clock {core_clk apb_clk} {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $sinks]} {
    error "flow: no sinks found for $clock"
  }
  set latest ""
  set earliest ""
  set macro_sinks 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "flow: no arrival at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      incr macro_sinks
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  puts $handle [format "%s_sinks %d" $clock [llength $sinks]]
  puts $handle [format "%s_macro_sinks %d" $clock $macro_sinks]
  puts $handle [format "%s_insertion_ps %.1f %s" $clock $latest $latest_pin]
  puts $handle [format "%s_earliest_ps %.1f %s" $clock $earliest $earliest_pin]
  puts $handle [format "%s_skew_ps %.1f" $clock [expr {$latest - $earliest}]]
  set bins {}
  foreach pin $sinks {
    dict incr bins [expr {int([get_property $pin arrival_max_rise] / 10) * 10}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $handle [format "%s_arrivals %d-%d ps %d" $clock $bin [expr {$bin + 10}] [dict get $bins $bin]]
  }
}
close $handle
puts [exec cat $tree_report]
report_clock_latency -clocks core_clk >> $tree_report
report_cts -out_file $report_dir/cts_builder.rpt

# Hold the tree to its targets
set handle [open $tree_report]
set text [read $handle]
close $handle
regexp -line {^core_clk_insertion_ps (\S+)} $text -> insertion
regexp -line {^core_clk_skew_ps (\S+)} $text -> skew
if {$insertion > $clock_insertion_limit_ps || $skew > $clock_skew_limit_ps} {
  puts "flow: core_clk misses its tree targets (insertion $insertion ps, skew $skew ps)"
} else {
  puts "flow: core_clk meets its tree targets (insertion $insertion ps, skew $skew ps)"
}
stage_end
