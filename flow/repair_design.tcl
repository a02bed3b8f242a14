# Electrical repair

source [file join [file dirname [info script]] load.tcl]
stage_start repair_design
open_stage $build_dir/4_1_global.odb SS
read_constraints $root_dir/constraints/func.sdc
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
estimate_parasitics -placement

# Constant nets get no repair, so release the mode inputs from case analysis for this stage
unset_case_analysis [get_ports $mode_ports]

# Buffer every port, so that the outside sees one cell
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[$port getIoType] eq "INPUT" && ![llength $cells]} {
    puts "repair_design: input [$port getName] drives nothing"
    continue
  }
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    error "repair_design: port [$port getName] is not buffered ([join $cells])"
  }
}

# Split the tie cells and fix slew, capacitance and fanout
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

global_connect
check_supply_pins
save_stage 4_2_repair_design
stage_end
