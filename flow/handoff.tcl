# Hand-off views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]

# Load one corner only, since with several loaded the fast model takes the slow delays
set corner $::env(HANDOFF_CORNER)
stage_start handoff_$corner
open_stage $build_dir/final.odb $corner
set ::clock_tree_built 1
set ::handoff_view 1
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
file mkdir $build_dir/handoff/raw

# Write the timing model of the functional mode, which calibrate_timing_model.py then corrects
write_timing_model -library_name xcopy_engine_$corner -cell_name xcopy_engine \
  $build_dir/handoff/raw/xcopy_engine_$corner.lib
puts "flow: wrote handoff/raw/xcopy_engine_$corner.lib"

# Write the abstract once
# Every layer that holds a shape is blocked over the whole block, so that the top level routes
# only to the pins.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/handoff/xcopy_engine.lef
  puts "flow: wrote handoff/xcopy_engine.lef"
}
stage_end
