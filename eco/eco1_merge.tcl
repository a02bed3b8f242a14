# Routed database of the CONTROL register ECO, from the spliced layout

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_merge
read_kit
read_def $build_dir/eco1_spliced.def
set block [ord::get_db_block]
set cells_routed [llength [$block getInsts]]

# Fill the gaps that the new cells left
filler_placement -prefix ECO1_FILL_ $fill_cells
set refill [expr {[llength [$block getInsts]] - $cells_routed}]
check_placement -verbose

# Connect every supply pin, as the grid stage's rules do
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# Remove the nets that the patch left without pins
set empty 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
if {![design_is_routed]} {
  error "flow: nets are left unrouted"
}
set handle [open $report_dir/eco1_merge.rpt w]
puts $handle "refill_cells $refill"
puts $handle "empty_nets_removed $empty"
close $handle
puts [exec cat $report_dir/eco1_merge.rpt]

# The database is saved before any extraction, which drops the router's patches.
save_stage 7_routed
stage_end
