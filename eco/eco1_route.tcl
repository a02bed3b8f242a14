# Route of the CONTROL register ECO's touched nets, with every other net held

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_route

# Each round reads a layout as DEF: the first the patched database's, each later one the layout
# that the rounds before it spliced together. Every regular net's wiring in it is FIXED
# (eco/hold_def.py): the detailed router never rips up a FIXED net, and checks its new wires
# against FIXED wires by the same rules as between any two regular nets. A round routes only the
# nets of its list, every other net keeping the wires that release 1.0 or an earlier round gave
# it, so that the route's other spots stay as they were.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $route_end_iteration}]
set layout [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : ""}]
if {$layout eq "" || ![file exists $layout]} {
  error "flow: missing layout '$layout' (ECO_ROUTE_FROM)"
}
read_kit
read_def $layout
set block [ord::get_db_block]

# Read the round's list of nets
# The first round's list is the nets that the patch touched and the nets whose release 1.0
# wires lie on a new cell; a later round's is the nets at and beside what the rounds before it
# left (eco/route_rounds.sh).
set touched [dict create]
set handle [open $report_dir/eco1_repair_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $handle
if {![dict size $touched]} {
  error "flow: no nets listed for the round"
}
puts "flow: route round $round of [dict size $touched] nets, at most $iterations passes, from $layout"
set handle [open $report_dir/eco1_round_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Route the listed nets globally among the wires of all the others
# A layout read from DEF has no global routing guides. The listed nets lose their wires here,
# and the global router routes them, and only them, among the others' wires.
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

# Hold every other routed net by its FIXED wires
# The held nets' cell pins are disconnected in this session, so that the router computes no
# access to them: with the pins connected it stopped on pins of held nets next to new cells
# that it found no access to (DRT-1231), although release 1.0's wires reach them. A FIXED net
# without pins is never routed or ripped up, and its wires still count in every check of the
# router's new wires. Their ports stay connected: without a net the router's reader crashed on
# them. The layout that keeps every connection is the DEF written above, into which the routed
# nets are spliced.
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  $net clearGuides
  incr held
}
puts "flow: held $held nets by their FIXED wires, cell pins disconnected"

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
foreach {key value} [list round $round nets_routed [dict size $touched] wires_removed $destroyed nets_without_guides $marked nets_held $held \
  unrouted_nets $unrouted routing_violations $violations] {
  puts $handle "$key $value"
}
close $handle
puts [exec cat $report_dir/eco1_route.rpt]
stage_end
