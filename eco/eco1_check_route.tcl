# The router's own checker on the spliced layout of the CONTROL register ECO

# A route round holds every net that it does not route, and the detailed router reports
# nothing between two fixed objects. When the rounds held those nets as special shapes, the
# router also checked its new wires against them with fewer rules than against regular wires:
# the first spliced layout passed the round's own check and then had 345 markers in sign-off's
# run of the checker (corner spacing, end-of-line keep-out and spacing, shorts on new cells),
# each between a routed net and a held one or a new cell. So the spliced layout, in which every
# net is regular, is checked here as sign-off checks it: drt::check_drc over the die with two
# global-cell grids, and only the markers that both find at the same place are kept, since a
# bare check also reports false markers at its tiles' edges. The markers are written in the
# router's report format for eco/release_nets.py.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_check_route
set layout $::env(ECO_CHECK_LAYOUT)
read_kit
read_def $layout
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set reports {}
foreach tracks {17 21} {
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set step [expr {min(int($tracks * $dbu / 7), [$die dx] / 2, [$die dy] / 2)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set report $report_dir/eco1_check_$tracks.rpt
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name eco1_check_$tracks
  lappend reports $report
}

# Keep the markers that both grids found
proc read_report {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set markers [dict create]
  foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*(bbox = [^\n]*)} $text] {
    dict set markers "$type|$box" "violation type: $type\n\tsrcs: $sources\n\t$box"
  }
  if {[regexp -all {violation type} $text] != [regexp -all {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = } $text]} {
    error "flow: cannot read every marker of $path"
  }
  return $markers
}
set first [read_report [lindex $reports 0]]
set second [read_report [lindex $reports 1]]
set kept 0
set handle [open $report_dir/eco1_check.rpt w]
dict for {key text} $first {
  if {[dict exists $second $key]} {
    puts $handle $text
    incr kept
  }
}
close $handle
set handle [open $report_dir/eco1_check_count.rpt w]
puts $handle "markers_grid_17 [dict size $first]"
puts $handle "markers_grid_21 [dict size $second]"
puts $handle "markers $kept"
close $handle
puts [exec cat $report_dir/eco1_check_count.rpt]
stage_end
