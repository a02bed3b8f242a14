# Route of the CONTROL register ECO's touched nets, with every other net held

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_route

# A round starts from the patched database, or a repair round from the layout that the
# rounds before it spliced together
# A repair round reroutes only the nets at and beside the violations left, every other net
# keeping the wires that release 1.0 or an earlier round gave it, so that the route's other
# spots stay as they were.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $route_end_iteration}]
set repair_from [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : ""}]
if {$repair_from eq ""} {
  open_stage $build_dir/7_0_patched.odb SS
} else {
  if {![file exists $repair_from]} {
    error "flow: missing layout $repair_from"
  }
  read_kit
  read_def $repair_from
}
set block [ord::get_db_block]

# Read the nets that the patch touched, and the held nets that earlier rounds released
# A round routes both; every other net keeps release 1.0's wires. A repair round reads its
# own list.
set touched [dict create]
if {$repair_from ne ""} {
  set lists [list $report_dir/eco1_repair_nets.txt]
} else {
  set lists [list $report_dir/eco1_touched_nets.txt]
  if {$round > 1} {
    lappend lists $report_dir/eco1_released_nets.txt
  }
}
foreach path $lists {
  set handle [open $path]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $handle
}
if {![dict size $touched]} {
  error "flow: no touched nets listed"
}
puts "flow: route round $round of [dict size $touched] nets, at most $iterations passes[expr {$repair_from ne {} ? ", repairing $repair_from" : ""}]"
set handle [open $report_dir/eco1_round_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Route the touched nets globally among the routes of all the others
# Release 1.0's database keeps every net's global routing guides. The touched nets lose their
# wires; those that had guides keep them, and the global router routes the nets without
# guides (the patch's new nets and the nets whose pins it rewired) among the others' guides.
# The incremental global route (-start_incremental, -end_incremental) changed no guide here,
# and the detailed router left every net without a guide unrouted, silently. A layout read
# from DEF has no guides; in a repair round the global router routed only the listed nets,
# whose wires are removed here, and left the others, which keep their wires.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers
set destroyed 0
set marked 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: touched net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {![llength [$net getGuides]]} {
    incr marked
  }
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
set unguided {}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "flow: [llength $unguided] touched nets have no guide after the global route, first [lindex $unguided 0]"
}
puts "flow: [dict size $touched] nets touched: $destroyed lost their wires, $marked had no guide and were routed globally"

# Write the layout with every other net's wires
write_def $build_dir/eco1_held.def

# Hold every other routed net as special shapes
# The router reworks nets whose wires it finds in its way, and on release 1.0's routed database
# it took up untouched nets until it stopped on pins without access (DRT-1231); a special net's
# shapes are obstacles that it keeps clear of and never moves. The held nets' cell pins are
# disconnected in this session, since the router crashed writing access points back for the
# pins of special nets (odb::dbITerm::setAccessPoint); an unconnected pin is an obstacle just
# the same. Their ports stay connected: without a net the router's reader crashed on them. The layout that keeps every connection is the DEF written above, into which the
# routed nets are spliced.
set held 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  incr held
}

# Clear the guides of the held nets, since the detailed router reads them too and finds them
# connected to nothing (DRT-0218)
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net clearGuides
  }
}
puts "flow: held $held nets as $shapes special shapes"

# Route the touched nets in detail along their global routes
detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter $iterations -verbose 1
set handle [open $report_dir/eco1_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "flow: $violations routing violations left on the touched nets"

# Every routed net with two pins or more has wires; the router leaves a net without guides
# unrouted and says nothing
set unrouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    if {$unrouted < 10} {
      puts "flow: unrouted $name"
    }
    incr unrouted
  }
}
puts "flow: $unrouted routed nets left without wires"
if {$unrouted} {
  set violations [expr {$violations + $unrouted}]
}
write_def $build_dir/eco1_routed.def

# Count the route
set handle [open $report_dir/eco1_route.rpt w]
foreach {key value} [list round $round repair [expr {$repair_from ne ""}] nets_routed [dict size $touched] wires_removed $destroyed nets_without_guides $marked nets_held $held \
  held_shapes $shapes unrouted_nets $unrouted routing_violations $violations] {
  puts $handle "$key $value"
}
close $handle
puts [exec cat $report_dir/eco1_route.rpt]
stage_end
