# Port slacks of the block or of its timing model

source [file join [file dirname [info script]] .. flow load.tcl]

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set sdc $::env(CHECK_SDC)
foreach path [list $sdc {*}$::env(CHECK_INPUTS)] {
  if {![file exists $path]} {
    error "port_slacks: missing $path"
  }
}

# Load the routed block, or a parent that holds only the model
read_libraries [list $corner]
if {$side eq "flat"} {
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
} elseif {$side eq "model"} {
  read_lef $tech_lef
  read_lef $::env(CHECK_LEF)
  # An early view, where given, serves the minimum delays and the hold checks
  if {[info exists ::env(CHECK_MODEL_MIN)] && $::env(CHECK_MODEL_MIN) ne ""} {
    read_liberty -corner $corner -max $::env(CHECK_MODEL)
    read_liberty -corner $corner -min $::env(CHECK_MODEL_MIN)
  } else {
    read_liberty -corner $corner $::env(CHECK_MODEL)
  }
  read_verilog $::env(CHECK_PARENT)
  link_design xcopy_engine_parent
} else {
  error "port_slacks: CHECK_SIDE is flat or model, not $side"
}

# Read the constraints as the timing models were written, without input drivers
# The clock tree is not declared built, so port budgets count from the clock edge at the
# block's pins, which the model also sees. The sign-off view reads them as the block's own
# sign-off does, with drivers and with budgets from the mean clock arrival.
set view [expr {[info exists ::env(CHECK_VIEW)] && $::env(CHECK_VIEW) ne "" ? $::env(CHECK_VIEW) : "model"}]
if {$view eq "model"} {
  set ::handoff_view 1
} elseif {$view eq "signoff"} {
  set ::clock_tree_built 1
} else {
  error "port_slacks: CHECK_VIEW is model or signoff, not $view"
}
read_constraints $sdc
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack through each port bit
# The pin's slack serves where it is positive. A port held by case analysis reads 0 there,
# and an input that drives nothing reads minus its input delay, though neither has a path.
proc worst_slack {direction port delay} {
  set slack [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "INF" || $slack <= 0.0 || ([info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS))} {
    set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      return none
    }
    set slack [get_property [lindex $paths 0] slack]
  }
  return [format %.2f $slack]
}

set handle [open $out w]
set clock_ports [get_ports {core_clk apb_clk}]
set count 0
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  puts $handle [format "port %s input %s %s" [get_full_name $port] \
    [worst_slack -from $port max] [worst_slack -from $port min]]
  incr count
}
foreach port [all_outputs] {
  puts $handle [format "port %s output %s %s" [get_full_name $port] \
    [worst_slack -to $port max] [worst_slack -to $port min]]
  incr count
}
puts $handle "ports $count"
puts $handle "end"
close $handle
puts "port_slacks: wrote $count ports to $out"
