# Power grid

source [file join [file dirname [info script]] load.tcl]
stage_start pdn
open_stage $build_dir/2_floorplan.odb SS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Core grid: rails on M1 and M2, straps on M5, M6 and M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  foreach pad_offset $m7_pad_offsets {
    set centre [expr {$bump_offset_x + $shift + $pad_offset - [microns [[$block getCoreArea] xMin]]}]
    add_pdn_stripe -grid core -layer M7 -nets $net_name -width $m7_strap_width -pitch $bump_pitch \
      -offset [expr {$centre - $m7_strap_width / 2}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart, since the default via arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Staging macros: M5 over their M4 supply pins
define_pdn_grid -name staging -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo]
add_straps staging M5 $m5_strap
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

# Token table and segment queue: M5 over their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram7_128x64} -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo]
add_straps memories M5 $m5_macro_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Collect the M6 and M7 straps of each rail and the via that joins them
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m7_width [expr {round($m7_strap_width * $dbu)}]
set m6_width [expr {round([dict get $m6_strap width] * $dbu)}]
set strap_via ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps($net_name) {}
  set m7_straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$strap_via eq "" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"
            && [$shape getDX] == $m7_width && [$shape getDY] == $m6_width} {
          set strap_via $via
        }
      } elseif {[$shape getTechLayer] eq $m6} {
        lappend m6_straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[$shape getTechLayer] eq $m7 && [$shape getDX] == $m7_width} {
        lappend m7_straps($net_name) [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
}
if {$strap_via eq ""} {
  error "pdn: found no via between an M6 and an M7 strap"
}

# Raise the M7 share over each staging column: fill its strap slots, the rails alternating from slot
# to slot and from column to column, around the core straps that already cross it
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
}
set core [$block getCoreArea]
set min_gap [expr {round($m7_staging_gap * $dbu)}]
set added 0
set column 0
foreach left [lsort -integer [dict keys $columns]] {
  set right [dict get $columns $left]
  set rails {}
  for {set slot 0} {$slot < $m7_staging_slots} {incr slot} {
    lappend rails [expr {($slot + $column) % 2 ? "VSS" : "VDD"}]
  }
  incr column
  set wanted [dict create VDD [llength [lsearch -all $rails VDD]] VSS [llength [lsearch -all $rails VSS]]]
  set present {}
  foreach net_name {VDD VSS} {
    foreach centre $m7_straps($net_name) {
      if {$centre + $m7_width / 2 > $left && $centre - $m7_width / 2 < $right} {
        lappend present $centre
        dict incr wanted $net_name -1
      }
    }
  }
  set step [expr {double($right - $left) / max(1, $m7_staging_slots)}]
  foreach net_name $rails slot [lsearch -all $rails *] {
    set centre [expr {$left + round(($slot + 0.5) * $step)}]
    set clear 1
    foreach other $present {
      if {abs($other - $centre) < $min_gap} {
        set clear 0
      }
    }
    if {[dict get $wanted $net_name] <= 0} {
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    }
    if {!$clear || [dict get $wanted $net_name] <= 0} {
      continue
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m7 [expr {$centre - $m7_width / 2}] [$core yMin] [expr {$centre + $m7_width / 2}] [$core yMax] STRIPE
    foreach crossing $m6_straps($net_name) {
      lassign $crossing m6_low_x m6_low_y m6_high_x m6_high_y
      if {$m6_low_x <= $centre - $m7_width / 2 && $centre + $m7_width / 2 <= $m6_high_x && $m6_high_y - $m6_low_y == $m6_width} {
        odb::dbSBox_create $swire $strap_via $centre [expr {($m6_low_y + $m6_high_y) / 2}] STRIPE
      }
    }
    lappend present $centre
    dict incr wanted $net_name -1
    incr added
  }
}
puts "pdn: $added M7 straps added over the staging columns"

# Check the grid and the supply pins
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: grid checked"

# Measure the share of routing tracks that the straps take, over the core and over each staging macro
set core [$block getCoreArea]
set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend regions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set handle [open $report_dir/pdn_share.rpt w]
foreach {layer_name limit} $strap_share_limit {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half_wire [expr {[$layer getWidth] / 2}]
  set keep_out [expr {round($strap_spacing * $dbu) + $half_wire}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  # Collect the straps of this layer as bands across the tracks
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        set across [expr {$vertical ? [list [$shape xMin] [$shape xMax]] : [list [$shape yMin] [$shape yMax]]}]
        set along [expr {$vertical ? [list [$shape yMin] [$shape yMax]] : [list [$shape xMin] [$shape xMax]]}]
        if {[lindex $across 1] - [lindex $across 0] > 2 * $half_wire} {
          lappend straps [list [expr {[lindex $across 0] - $keep_out}] [expr {[lindex $across 1] + $keep_out}] {*}$along]
        }
      }
    }
  }

  foreach {region box} $regions {
    lassign $box low_x low_y high_x high_y
    lassign [expr {$vertical ? [list $low_x $high_x $low_y $high_y] : [list $low_y $high_y $low_x $high_x]}] low high start end
    set bands {}
    foreach strap $straps {
      if {[lindex $strap 3] > $start && [lindex $strap 2] < $end} {
        lappend bands [lrange $strap 0 1]
      }
    }
    set bands [lsort -integer -index 0 $bands]
    set total 0
    set blocked 0
    set next 0
    foreach track $tracks {
      if {$track <= $low || $track >= $high} {
        continue
      }
      incr total
      while {$next < [llength $bands] && [lindex $bands $next 1] <= $track} {
        incr next
      }
      for {set index $next} {$index < [llength $bands] && [lindex $bands $index 0] < $track} {incr index} {
        if {[lindex $bands $index 1] > $track} {
          incr blocked
          break
        }
      }
    }
    set share [expr {$total ? double($blocked) / $total : 0}]
    puts $handle [format "%s %s %d %d %.4f" $layer_name $region $blocked $total $share]
    if {$region eq "core" || $layer_name eq "M7"} {
      puts [format "pdn: %s straps take %.1f %% of the tracks over %s" $layer_name [expr {100 * $share}] $region]
    }
    if {$share > $limit} {
      error "pdn: $layer_name straps take [format %.1f [expr {100 * $share}]] % of the tracks over $region, more than [expr {100 * $limit}] %"
    }
  }
}
close $handle

# Write the bump feed points: every M7 strap of a rail under each of its 16 um pads, at the pad's centre line
# A row of pads whose centre line crosses the die still feeds the straps below it
set die [$block getDieArea]
set handle [open $build_dir/power_sources.toml w]
puts $handle "# Generated by flow/pdn.tcl from the power grid; do not edit."
puts $handle "# Bumps on a [format %g $bump_pitch] um grid per rail, VSS offset by half a pitch, [format %g $bump_pad] um pads on M7."
puts $handle "\[power.sources\]"
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        lappend straps [list [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
          [microns [expr {[$shape xMax] - [$shape xMin]}]] [microns [$shape yMin]] [microns [$shape yMax]]]
      }
    }
  }
  set points {}
  for {set bump_y [expr {$bump_offset_y + $shift}]} {$bump_y <= [microns [$die yMax]]} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x [expr {$bump_offset_x + $shift}]} {$bump_x + $bump_pad / 2 <= [microns [$die xMax]]} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      set fed 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap centre width bottom top
        if {abs($centre - $bump_x) <= ($bump_pad - $width) / 2 && $bottom <= $bump_y && $bump_y <= $top} {
          lappend points [format {["M7", %.3f, %.3f]} $centre $bump_y]
          incr fed
        }
      }
      if {!$fed} {
        error "pdn: the $net_name bump at $bump_x $bump_y covers no M7 strap"
      }
    }
  }
  puts $handle "$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "pdn: [llength $points] $net_name feed points"
}
close $handle

save_stage 3_pdn
stage_end
