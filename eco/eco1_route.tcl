# Incremental route of the CONTROL register ECO

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_route
open_stage $build_dir/7_0_patched.odb SS
set block [ord::get_db_block]
set cells_patched [llength [$block getInsts]]

# Read the nets that the patch touched
set handle [open $report_dir/eco1_touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle
if {![llength $touched]} {
  error "flow: no touched nets listed"
}

# Mark the touched nets for the global router
# A net with wires loses them; a new net has none, so one of its pins is connected again,
# which marks it for the router just the same.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_layers
global_route -start_incremental
set destroyed 0
set marked 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: touched net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } else {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
      incr marked
    }
  }
}
puts "flow: [llength $touched] nets touched: $destroyed lost their wires, $marked new nets marked"
global_route -end_incremental

# Route the touched nets, then fill the gaps again
# The router can stop on a pin without an access point on a net that the patch did not touch
# but that the router took up again (DRT-1231). Those nets lose their wires too, and the route
# runs again, at most four times.
set route_log [expr {[info exists ::env(ECO_ROUTE_LOG)] ? $::env(ECO_ROUTE_LOG) : "$build_dir/logs/eco1_route.log"}]
set rerouted_for_access {}
for {set round 1} {1} {incr round} {
  set log_start [file size $route_log]
  if {![catch {detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]} {
    break
  }
  if {$round >= 4 || ![string match "*DRT-1231*" $message]} {
    error "flow: detailed route failed in round $round: $message"
  }
  set handle [open $route_log]
  seek $handle $log_start
  set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} [read $handle]]]
  close $handle
  if {![llength $pins]} {
    error "flow: DRT-1231 without a pin in the log"
  }
  global_route -start_incremental
  foreach line $pins {
    regexp {Pin (\S+) does} $line -> pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "flow: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted_for_access [$net getName]
      }
    }
  }
  global_route -end_incremental
  puts "flow: round $round stopped on [llength $pins] pins without access; their nets lose their wires"
}
filler_placement -prefix ECO1_FILL_ $fill_cells
set refill [expr {[llength [$block getInsts]] - $cells_patched}]
check_placement -verbose
global_connect
check_supply_pins
set handle [open $report_dir/eco1_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "flow: $violations routing violations left"
if {![design_is_routed]} {
  error "flow: nets are left unrouted"
}

# Remove the nets that the patch left without pins
set empty 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}

# Count the route
set handle [open $report_dir/eco1_route.rpt w]
foreach {key value} [list nets_touched [llength $touched] wires_removed $destroyed new_nets_marked $marked \
  route_rounds $round nets_rerouted_for_access [llength [lsort -unique $rerouted_for_access]] \
  refill_cells $refill empty_nets_removed $empty routing_violations $violations] {
  puts $handle "$key $value"
}
close $handle
puts [exec cat $report_dir/eco1_route.rpt]

# The database is saved before any extraction, which drops the router's patches.
save_stage 7_routed
stage_end
