# CONTROL register ECO on release 1.0's routed database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_patch
open_stage $eco_start_database $eco_corners
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Note each cell's master and place, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
puts "flow: [dict size $cells_before] cells and [dict size $nets_before] signal and clock nets in release 1.0"


# Patch commands
# A net is named by its kind: old (release 1.0's net), new (made by the patch) or tie.
set patch_nets [dict create]
set patch_ties 0
set patch_cells {}
proc patch_net {reference x y} {
  global block patch_nets patch_ties patch_cells
  lassign $reference kind name
  switch $kind {
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "flow: patch names a missing net $name"
      }
      return $net
    }
    new {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $patch_nets $name]
    }
    tie {
      set master [expr {$name eq "high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set pin [expr {$name eq "high" ? "H" : "L"}]
      set inst [patch_instance eco1_tie_[incr patch_ties] $master $x $y]
      set net [odb::dbNet_create $block eco1_tie_net_$patch_ties]
      [$inst findITerm $pin] connect $net
      return $net
    }
  }
  error "flow: unknown net kind $kind"
}

proc patch_instance {name master_name x y} {
  global block patch_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "flow: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "flow: could not create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend patch_cells $inst
  return $inst
}

proc patch_cell {name master location pins} {
  lassign $location x y
  set inst [patch_instance $name $master $x $y]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "flow: $master has no pin $pin"
    }
    $iterm connect [patch_net $reference $x $y]
  }
}

proc patch_flop {name master d q clock scan_enable scan_in location} {
  lassign $location x y
  set inst [patch_instance $name $master $x $y]
  foreach {pin reference} [list D $d QN $q CLK $clock SE $scan_enable SI $scan_in] {
    [$inst findITerm $pin] connect [patch_net $reference $x $y]
  }
}

proc patch_connect {name pin reference} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flow: patch names a missing cell $name"
  }
  set iterm [$inst findITerm $pin]
  lassign [$inst getLocation] x y
  $iterm disconnect
  $iterm connect [patch_net $reference $x $y]
}

# Drive an output port from a new net
# The port keeps its net and pin, so its place and name stay. The old driver and every other
# load of that net move to a net of their own, which the patch's cells read as the old value.
proc patch_port {port reference} {
  global block
  set net [$block findNet $port]
  if {$net eq "NULL" || [$block findBTerm $port] eq "NULL"} {
    error "flow: patch names a missing port $port"
  }
  if {[lindex $reference 0] ne "new"} {
    error "flow: port $port must take a new net"
  }
  set source [patch_net $reference 0 0]
  set old_net [odb::dbNet_create $block eco1_${port}_old]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $old_net
  }
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $source
}

set patch_removed 0
proc patch_remove {name} {
  global block patch_removed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flow: patch removes a missing cell $name"
  }
  odb::dbInst_destroy $inst
  incr patch_removed
}

# Registers that the new synthesis named otherwise keep their place and master and take the new
# name at the end of the stage, after the touched nets are listed, so that their nets stay routed
set patch_renames {}
proc patch_rename {name new_name} {
  global block patch_renames
  if {[$block findInst $name] eq "NULL"} {
    error "flow: patch renames a missing cell $name"
  }
  lappend patch_renames $name $new_name
}

# Apply the gate-level patch
source $eco_patch
puts "flow: patch added [llength $patch_cells] cells (with $patch_ties tie cells) and removed $patch_removed"
global_connect
check_supply_pins

# Keep every net that the patch left alone out of the repairs
# Only the nets that the patch changed may be buffered, and cells are sized only within their
# footprint, so no cell of release 1.0 moves or grows; the marks come off after.
proc mark_release_nets {flag} {
  global block nets_before
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && ($flag == 0 || [dict get $nets_before $name] eq [net_pins $net])} {
      $net setDoNotTouch $flag
    }
  }
}
mark_release_nets 1

# Repair the patch's nets on estimated wires
# Setup, hold and slew are repaired before legalization, so that the repair buffers are placed
# and routed with the rest; a repair after routing would leave them without wires.
estimate_parasitics -placement
set cells_patched [llength [$block getInsts]]
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct -match_cell_footprint
repair_timing -setup -setup_margin $eco_patch_setup_margin_ps -match_cell_footprint -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_patch_hold_margin_ps -max_buffer_percent 1 -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set repair_cells [expr {[llength [$block getInsts]] - $cells_patched}]
puts "flow: repair added $repair_cells cells"

# Take back any resize of a release 1.0 cell that changed its width
# A threshold swap keeps the width and stays; a wider cell would overlap its neighbours.
set kept_resizes 0
set undone_resizes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  set master_name [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    incr kept_resizes
  } else {
    $inst swapMaster $master
    incr undone_resizes
  }
}
puts "flow: $kept_resizes threshold swaps of release 1.0 cells kept, $undone_resizes wider resizes taken back"
mark_release_nets 0
report_worst_slack -max
report_worst_slack -min

# Place the new cells in the nearest gap of fill, decap and free sites
# Every other cell stays where release 1.0 put it, and the fill and decap cells under the new
# cells are removed and listed.
set site_width 0
set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set line_ys [lsort -integer [dict keys $lines]]
set row_height [expr {[lindex $line_ys 1] - [lindex $line_ys 0]}]
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set new_cell_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict set new_cell_names [$inst getName] 1
  }
}
set occupants [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cell_names [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {[dict exists $lines $y]} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] [is_fill $inst] $inst]
  }
}
dict for {y list} $occupants {
  dict set occupants $y [lsort -integer -index 0 $list]
}

# Gaps in a row segment: runs of fill and free sites between other cells
proc row_windows {y xmin xmax} {
  global occupants
  set windows {}
  set start $xmin
  foreach occupant [expr {[dict exists $occupants $y] ? [dict get $occupants $y] : {}}] {
    lassign $occupant left right fill
    if {$fill || $right <= $xmin || $left >= $xmax} {
      continue
    }
    if {$left > $start} {
      lappend windows [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$xmax > $start} {
    lappend windows [list $start $xmax]
  }
  return $windows
}

# New cells that crowd one spot leave the router no room among the held wires: in the first
# route trials the violations that stayed gathered where 120 new cells took the gaps of a 10 by
# 20 um area. So each square bin takes new cells up to a share of its area, and a gap that would
# fill its bin beyond that costs distance in proportion.
set bin_size [expr {int($eco_bin_um * $dbu)}]
set bin_cap [expr {$eco_bin_share * $bin_size * $bin_size}]
set bin_areas [dict create]
proc crowd_cost {x y area} {
  global bin_size bin_cap bin_areas
  set key "[expr {$x / $bin_size}],[expr {$y / $bin_size}]"
  set used [expr {[dict exists $bin_areas $key] ? [dict get $bin_areas $key] : 0.0}]
  return [expr {max(0.0, ($used + $area) / $bin_cap - 1.0) * $bin_size}]
}
proc crowd_add {x y area} {
  global bin_size bin_areas
  dict incr bin_areas "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [expr {int($area)}]
}

set displaced {}
set placed_new 0
set search_rows 40
foreach name [lsort [dict keys $new_cell_names]] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set area [expr {double($width) * [[$inst getMaster] getHeight]}]
  lassign [$inst getLocation] x y
  set home [expr {int(round(double($y - [lindex $line_ys 0]) / $row_height))}]
  set best {}
  for {set offset 0} {$offset <= $search_rows} {incr offset} {
    foreach line [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
      if {$line < 0 || $line >= [llength $line_ys]} {
        continue
      }
      set row_y [lindex $line_ys $line]
      foreach segment [dict get $lines $row_y] {
        lassign $segment row_xmin row_xmax orient
        foreach window [row_windows $row_y $row_xmin $row_xmax] {
          lassign $window left right
          set left [expr {$row_xmin + (($left - $row_xmin + $site_width - 1) / $site_width) * $site_width}]
          set right [expr {$row_xmin + (($right - $row_xmin) / $site_width) * $site_width}]
          if {$right - $left < $width} {
            continue
          }
          set want [expr {$row_xmin + int(round(double($x - $width / 2 - $row_xmin) / $site_width)) * $site_width}]
          set at [expr {min(max($want, $left), $right - $width)}]
          set cost [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)
                          + [crowd_cost [expr {$at + $width / 2}] $row_y $area]}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $at $orient]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < ($offset + 1) * $row_height} {
      break
    }
  }
  if {$best eq ""} {
    error "flow: no gap for $name within $search_rows rows"
  }
  lassign $best cost row_y at orient
  set kept {}
  foreach occupant [expr {[dict exists $occupants $row_y] ? [dict get $occupants $row_y] : {}}] {
    lassign $occupant left right fill other
    if {$fill && $left < $at + $width && $right > $at} {
      lappend displaced [$other getName]
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $occupant
  }
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $at [expr {$at + $width}] 0 $inst]
  crowd_add [expr {$at + $width / 2}] $row_y $area
  dict set occupants $row_y [lsort -integer -index 0 $kept]
  incr placed_new
}
puts "flow: placed $placed_new new cells, displacing [llength $displaced] fill and decap cells"
set handle [open $report_dir/eco1_displaced.txt w]
puts $handle [join [lsort $displaced] \n]
close $handle
check_placement -verbose

# List every net whose pins changed or that sits on a new cell
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set handle [open $report_dir/eco1_touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "flow: [dict size $touched] nets touched"

# Count the change
# The refill, made by the route stage, is counted there.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
set handle [open $report_dir/eco1_patch.rpt w]
foreach {key value} [list patch_cells [llength $patch_cells] repair_cells $repair_cells \
  removed_logic_cells $patch_removed displaced_fill_cells [llength $displaced] \
  cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
  nets_touched [dict size $touched]] {
  puts $handle "$key $value"
}
close $handle
puts [exec cat $report_dir/eco1_patch.rpt]
if {$moved != 0} {
  error "flow: $moved cells of release 1.0 moved"
}

# Rename the registers whose mapped name changed
foreach {name new_name} $patch_renames {
  set inst [$block findInst $name]
  if {![$inst rename $new_name] || [$block findInst $new_name] eq "NULL"} {
    error "flow: could not rename $name to $new_name"
  }
}
set handle [open $report_dir/eco1_patch.rpt a]
puts $handle "cells_renamed [expr {[llength $patch_renames] / 2}]"
close $handle
puts "flow: renamed [expr {[llength $patch_renames] / 2}] registers to the new synthesis' names"
save_stage 7_0_patched
stage_end
