# Hand-off timing views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_late.tcl]

# Load one corner only, since with several loaded the fast model takes the slow delays
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view ${mode}_$corner
stage_start handoff_$view
open_stage $build_dir/final.odb $corner
set ::clock_tree_built 1
set ::handoff_view 1
read_constraints $root_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set raw_dir $build_dir/handoff/raw
file mkdir $raw_dir

# Write the timing model, which calibrate_timing_model.py then corrects
write_timing_model -library_name xcopy_engine_$view -cell_name xcopy_engine $raw_dir/xcopy_engine_$view.lib
puts "flow: wrote handoff/raw/xcopy_engine_$view.lib"

# Add the input drivers that the model leaves out
# The shared constraints are read again without the hand-off setting, which restores the
# drivers and leaves the other settings as they were.
unset ::handoff_view
read_constraints $root_dir/constraints/common.sdc

# Write the constraints and the clock arrival at each reference pin
# handoff_sdc.py turns each budget into a plain number from these arrivals. The reference pin is
# found again with the drivers in place, as the block's own constraints find it.
write_sdc -no_timestamp -digits 4 $raw_dir/xcopy_engine_$view.sdc
set handle [open $raw_dir/xcopy_engine_$view.arrivals w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "flow: at_mean_arrival gave no reference pin for $name"
  }
  set pin [lindex $words 3]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "flow: no rising clock arrival at [get_full_name $pin]"
  }
  puts $handle [format "reference %s %s %.4f %.4f" $name [get_full_name $pin] $late $early]
}
puts $handle "end"
close $handle
puts "flow: wrote handoff/raw/xcopy_engine_$view.sdc and its clock arrivals"
stage_end
