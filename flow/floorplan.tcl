# Floorplan

source [file join [file dirname [info script]] load.tcl]
stage_start floorplan

# Load the synthesized netlist
read_kit
read_libraries SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $root_dir/constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Remove the buffers that synthesis placed without a layout
remove_buffers

# Sum cell and macro areas, counting each flop to be swapped at its scan twin's size
set handle [open $build_dir/synchronizers.txt]
set synchronizers [split [string trim [read $handle]] \n]
close $handle
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain flavour]} {
    set synchronizer 0
    foreach prefix $synchronizers {
      if {[string first "$prefix." [$inst getName]] == 0} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      set twin [$db findMaster "[dict get $scan_swaps $plain]_ASAP7_75t_$flavour"]
      set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
      incr flop_count
    }
  }
}

# The core is fixed in the settings: whole pairs of rows high and a multiple of 0.432 um wide,
# which is whole sites and whole M5 tracks
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
if {abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6
    || abs($core_width / 0.432 - round($core_width / 0.432)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not whole row pairs by whole steps of 0.432 um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/make_tracks.tcl
set_parasitic_estimates

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set utilization [expr {$placed_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 over %d flops, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f %%" $core_width $core_height [expr {100 * $utilization}]]

# The netlist must fit the fixed outline at the plan's starting utilization
lassign $utilization_band band_low band_high
if {100 * $utilization < $band_low || 100 * $utilization > $band_high} {
  error [format "floorplan: utilization %.2f %% on the fixed core lies outside %.1f to %.1f %%" \
    [expr {100 * $utilization}] $band_low $band_high]
}

# Swap plain flops for scan flops
source $flow_dir/scan_swap.tcl

# Find the macros by master
set staging {}
set token {}
set queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend staging $inst }
    fakeram7_64x256 { lappend token $inst }
    fakeram7_128x64 { lappend queue $inst }
  }
}
if {[llength $staging] != 8 || [llength $token] != 1 || [llength $queue] != 2} {
  error "floorplan: expected 8 staging, 1 token and 2 queue macros, found [llength $staging], [llength $token] and [llength $queue]"
}

# Tell the staging macros apart by bank and half
set banks {}
foreach inst $staging {
  if {![regexp $staging_name_pattern [$inst getName] -> bank half]} {
    error "floorplan: cannot read bank and half from [$inst getName]"
  }
  dict set banks $bank $half $inst
}
foreach bank {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $banks $bank $half]} {
      error "floorplan: no staging macro for bank $bank $half"
    }
  }
}

# Place a macro with its pins on the M4 tracks
set m4_pitch 0.048
set m4_offset 0.012
proc place_on_track {inst x y orientation} {
  global m4_pitch m4_offset
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set pin_box [lindex [[lindex [[$master findMTerm rd_out\[0\]] getMPins] 0] getGeometry] 0]
  set pin_centre [expr {([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2}]
  if {$orientation in {MX R180}} {
    set pin_centre [expr {$height - $pin_centre}]
  }
  set shift [expr {fmod($y + $pin_centre - $m4_offset, $m4_pitch)}]
  if {$shift > 1e-6 && $shift < $m4_pitch - 1e-6} {
    set y [expr {$y - $shift}]
  }
  set y [expr {round($y * 1000) / 1000.0}]
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return $y
}

# Staging columns from the east edge, each pair facing its channel
set macro_width [microns [[[dict get $banks 0 low] getMaster] getWidth]]
set macro_height [microns [[[dict get $banks 0 low] getMaster] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set column_x(4) [snap_down [expr {$core_right - $port_strip_width - $macro_width - $core_left}] $site_width]
set column_x(4) [expr {$column_x(4) + $core_left}]
set column_x(3) [expr {$column_x(4) - [snap_up $channel_width $site_width] - $macro_width}]
set column_x(2) [expr {$column_x(3) - $macro_width}]
set column_x(1) [expr {$column_x(2) - [snap_up $channel_width $site_width] - $macro_width}]
set columns {
  1 {0 low 1 low MY R180}
  2 {0 high 1 high R0 MX}
  3 {2 low 3 low MY R180}
  4 {2 high 3 high R0 MX}
}
set north_y [expr {$core_top - $macro_height}]
foreach {column content} $columns {
  lassign $content north_bank north_half south_bank south_half north_orientation south_orientation
  set top_y [place_on_track [dict get $banks $north_bank $north_half] $column_x($column) $north_y $north_orientation]
  place_on_track [dict get $banks $south_bank $south_half] $column_x($column) [expr {$top_y - $macro_height}] $south_orientation
}

# Token table on the north edge, facing the parser to its west
set logic_right [expr {$column_x(1) - $channel_width}]
set token_inst [lindex $token 0]
set token_height [microns [[$token_inst getMaster] getHeight]]
set token_x [snap_down [expr {$core_left + $token_macro_offset * ($logic_right - $core_left)}] $site_width]
place_on_track $token_inst $token_x [expr {$core_top - $token_height}] R0

# Segment queue as one column abutting the token table, facing the translator to its east
set queue_height [microns [[[lindex $queue 0] getMaster] getHeight]]
set queue_x [expr {[microns [[$token_inst getBBox] xMax]]}]
if {[[lindex $queue 0] getName] > [[lindex $queue 1] getName]} {
  set queue [lreverse $queue]
}
set queue_top [place_on_track [lindex $queue 0] $queue_x [expr {$core_top - $queue_height}] MY]
place_on_track [lindex $queue 1] $queue_x [expr {$queue_top - $queue_height}] R180

# Check that the macros are legal
set boxes {}
foreach inst [concat $staging $token $queue] {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "floorplan: [$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}
puts "floorplan: [llength [concat $staging $token $queue]] macros placed"

source $flow_dir/pins.tcl

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length

# Report the outline
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "cell_area_um2 %.2f" $cell_area]
puts $handle [format "scan_growth_um2 %.2f" $scan_growth]
puts $handle [format "scan_flops %d" $flop_count]
puts $handle [format "macro_area_um2 %.2f" $macro_area]
puts $handle [format "core_width_um %.3f" $core_width]
puts $handle [format "core_height_um %.3f" $core_height]
puts $handle [format "die_width_um %.3f" $die_width]
puts $handle [format "die_height_um %.3f" $die_height]
puts $handle [format "utilization_pct %.2f" [expr {100 * $utilization}]]
foreach column {1 2 3 4} {
  puts $handle [format "staging_column_%d_x_um %.3f" $column $column_x($column)]
}
close $handle

save_stage 2_floorplan
stage_end
