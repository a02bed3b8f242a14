# Clock arrivals at every register and macro clock pin

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
foreach path [list $database $spef {*}$::env(CHECK_SDC)] {
  if {![file exists $path]} {
    error "clock_arrivals: missing $path"
  }
}

# Load the layout at one corner
read_libraries [list $corner]
read_db $database
read_spef $spef
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]

# Count the registers by cell, clocked or not
set handle [open $out w]
set block [ord::get_db_block]
puts $handle "registers [llength [all_registers -cells]]"
set sequential 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|fakeram)} $master]} {
    incr sequential
  }
}
puts $handle "sequential_instances $sequential"

# Write the late and early rising arrival of every sink
foreach clock {core_clk apb_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  puts $handle "clock $clock [llength $pins]"
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $handle [format "sink %s %s %s %s %s" $clock [get_full_name $pin] $master \
      [expr {$late eq "" ? "none" : $late}] [expr {$early eq "" ? "none" : $early}]]
  }
}

# List the registers that no clock reaches
set clocked {}
foreach clock {core_clk apb_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach cell [all_registers -cells] {
  if {![dict exists $clocked [get_full_name $cell]]} {
    puts $handle "unclocked [get_full_name $cell]"
  }
}

# Count the drivers without parasitics
report_parasitic_annotation > $out.annotation
puts $handle "end"
close $handle
puts "clock_arrivals: wrote $out"
