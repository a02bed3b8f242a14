# Hold study timing session

# Times one setting of run hold_01_extraction on the final layout and splits the worst hold
# paths at FF into input budget, capture clock, cell and net delay. Environment: FLOW_BUILD
# (folder with final.odb, final.spef and signoff_FF.spef), KIT_DIR, HOLD_SETTING, HOLD_OUT.
source [file join [file dirname [info script]] .. .. flow load.tcl]
source [file join [file dirname [info script]] .. .. flow settings_late.tcl]

# Settings: corners loaded, parasitics, and whether the SDC is read before the SPEF (as the
# flow stages do) or after it (as sign-off does)
set settings {
  flow_FF             {corners FF      spef final.spef      order sdc_first}
  signoff_FF          {corners FF      spef signoff_FF.spef order sdc_first}
  flow_SS_FF          {corners {SS FF} spef final.spef      order sdc_first}
  signoff_order_FF    {corners FF      spef signoff_FF.spef order spef_first}
  signoff_order_SS_FF {corners {SS FF} spef signoff_FF.spef order spef_first}
}
set setting $::env(HOLD_SETTING)
if {![dict exists $settings $setting]} {
  error "hold: unknown setting $setting"
}
set session_corners [dict get $settings $setting corners]
set spef $build_dir/[dict get $settings $setting spef]
set order [dict get $settings $setting order]
set out_dir [file normalize $::env(HOLD_OUT)]
set report_dir $out_dir
file mkdir $out_dir
foreach file [list $build_dir/final.odb $spef] {
  if {![file exists $file]} {
    error "hold: missing $file"
  }
}
set_thread_count 1
puts "hold: setting $setting, corners $session_corners, [file tail $spef], $order"

# Endpoints reported whether or not they are among the worst
set watched_endpoints {
  {u_host_cmd_slice.skid_data[319]$_DFFE_PP_/D}
  {u_host_cmd_slice.skid_data[315]$_DFFE_PP_/D}
  {u_drv_rd_slice.skid_data[151]$_DFFE_PP_/D}
  {u_host_cmd_slice.skid_data[304]$_DFFE_PP_/D}
  {u_host_cmd_slice.skid_data[227]$_DFFE_PP_/D}
  {u_host_cmd_slice.main_data[245]$_DFFE_PP_/D}
  {u_host_cmd_slice.skid_data[28]$_DFFE_PP_/D}
  {u_host_cmd_slice.main_data[9]$_DFFE_PP_/D}
  {u_desc_parser.window_high[108]$_DFFE_PP_/D}
}
set worst_count 10

# Open the layout as the flow stages do
open_stage $build_dir/final.odb $session_corners
set ::clock_tree_built 1

proc read_parasitics {} {
  global session_corners spef
  foreach corner $session_corners {
    read_spef -corner $corner $spef
  }
  puts "hold: read [file tail $spef] for $session_corners"
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc chosen_pin {clock} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    error "hold: expected one reference pin for $clock, found [llength $keys]"
  }
  set key [lindex $keys 0]
  return [list [string range $key [string length $clock,] end] $::clock_arrival::chosen($key)]
}

# Midway arrival of the rising clock at a pin, by corner, as at_mean_arrival ranks it
proc pin_arrivals {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "hold: no $clock arrival at [sta::get_full_name $pin]"
  }
  return [dict get $found $clock]
}

proc note {args} {
  puts $::facts [join $args \t]
}

# Record the chosen register against the mean of the moment
proc describe_reference {stage} {
  lassign [::clock_arrival::measure core_clk] name pins means
  lassign [chosen_pin core_clk] label pin
  set arrivals [pin_arrivals $pin core_clk]
  dict for {corner mean} $means {
    set arrival [dict get $arrivals $corner]
    note reference $stage $corner $label [ps $arrival] [ps $mean]
    puts "hold: $stage, $corner: reference $label at [ps $arrival] ps, register mean [ps $mean] ps"
  }
}

# Count the drivers without parasitics
proc count_unannotated {stage} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "hold: cannot read report_parasitic_annotation: $annotation"
  }
  note unannotated $stage $unannotated
  puts "hold: $stage, $unannotated unannotated drivers"
}

# Read constraints and parasitics in the setting's order
# Sign-off reads the SPEF again after the SDC, because a load set after an arrival query is
# timed wrongly until the SPEF is read again, so the second read is kept here too.
set facts [open $out_dir/facts.tsv w]
note setting $setting $session_corners [file tail $spef] $order
if {$order eq "spef_first"} {
  read_parasitics
}
read_constraints $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
count_unannotated at_sdc
describe_reference at_sdc
read_parasitics
count_unannotated timed
describe_reference timed

# The register at_mean_arrival would choose now, with the extracted wires in place
array set sdc_choice [array get ::clock_arrival::chosen]
array unset ::clock_arrival::chosen
at_mean_arrival core_clk
lassign [chosen_pin core_clk] label pin
dict for {corner arrival} [pin_arrivals $pin core_clk] {
  note nearest_now $corner $label [ps $arrival]
  puts "hold: with every wire annotated the nearest register at $corner is $label at [ps $arrival] ps"
}
array unset ::clock_arrival::chosen
array set ::clock_arrival::chosen [array get sdc_choice]

# Split one full_clock_expanded hold path into its parts
proc pin_direction {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    error "hold: no single pin $name"
  }
  return [get_property $pins direction]
}

proc split_path {text} {
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind]
      || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {Path Type: min} $text]} {
    error "hold: path header not understood:\n$text"
  }
  set start_is_port [string match {input port*} $start_kind]
  set parts [dict create start $start end $end budget 0.0 external 0.0 launch_clock 0.0 port 0.0 \
    cell 0.0 net 0.0 capture_clock 0.0 uncertainty 0.0 crpr 0.0 library 0.0 output_external 0.0 \
    arrival {} required {} slack {} nets {}]
  set section launch_clock
  set previous_time 0.0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Scene|Corner):} $trimmed]
        || [regexp {^\(.*\)$} $trimmed] || [regexp {^Delay\s+Time\s+Description$} $trimmed]} {
      continue
    }
    if {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$} $trimmed -> delay time description]} {
    } elseif {[regexp {^(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$} $trimmed -> time description]} {
      set delay {}
    } else {
      error "hold: line not understood: $line"
    }
    switch -regexp -matchvar match -- $description {
      {^clock \S+ \((rise|fall) edge\)$} - {^clock (source latency|network delay \(propagated\))$} {
        if {$section eq "capture_clock"} {
          dict set parts capture_clock $time
        } elseif {$section ne "launch_clock"} {
          error "hold: clock line in the data path: $line"
        }
      }
      {^input external delay$} {
        dict set parts budget $previous_time
        dict set parts external $delay
        set section data
      }
      {^output external delay$} {
        dict set parts output_external $delay
        set section checks
      }
      {^clock uncertainty$} {
        dict set parts uncertainty $delay
        set section checks
      }
      {^clock reconvergence pessimism$} {
        dict set parts crpr $delay
        set section checks
      }
      {^library (hold|removal) time$} {
        dict set parts library $delay
        set section checks
      }
      {^data arrival time$} {
        if {[dict get $parts arrival] eq ""} {
          dict set parts arrival $time
          set section capture_clock
        }
      }
      {^data required time$} {
        if {[dict get $parts required] eq ""} {
          dict set parts required $time
          set section summary
        }
      }
      {^slack \((MET|VIOLATED)\)$} {
        dict set parts slack $time
      }
      {^(\S+) \((in|out)\)$} {
        if {$section eq "data"} {
          dict set parts port [expr {[dict get $parts port] + $delay}]
        } elseif {$section eq "capture_clock"} {
          dict set parts capture_clock $time
        } elseif {$section ne "launch_clock"} {
          error "hold: port line out of place: $line"
        }
      }
      {^(\S+)/(\S+) \((\S+)\)$} {
        set name [lindex $match 1]/[lindex $match 2]
        if {$section eq "launch_clock" && !$start_is_port && [lindex $match 1] eq [string map {\\ {}} $start]} {
          dict set parts budget $time
          set section data
        } elseif {$section eq "launch_clock"} {
        } elseif {$section eq "capture_clock"} {
          dict set parts capture_clock $time
        } elseif {$section eq "data"} {
          if {$delay eq ""} {
            error "hold: data path line without a delay: $line"
          }
          set kind [expr {[pin_direction $name] eq "input" ? "net" : "cell"}]
          dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
          if {$kind eq "net" && $delay ne ""} {
            set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
            dict lappend parts nets [list [get_full_name $net] $delay]
          }
        } else {
          error "hold: pin line out of place: $line"
        }
      }
      default {
        if {![regexp {^(data required time|data arrival time)$} $description]} {
          error "hold: line not understood: $line"
        }
      }
    }
    set previous_time $time
  }
  foreach key {arrival required slack} {
    if {[dict get $parts $key] eq ""} {
      error "hold: no $key in path to $end"
    }
  }

  # The parts must add up to the reported times
  set arrival [expr {[dict get $parts budget] + [dict get $parts external] + [dict get $parts port] \
    + [dict get $parts cell] + [dict get $parts net]}]
  set required [expr {[dict get $parts capture_clock] + [dict get $parts uncertainty] + [dict get $parts crpr] \
    + [dict get $parts library] - [dict get $parts output_external]}]
  if {abs($arrival - [dict get $parts arrival]) > 0.01 || abs($required - [dict get $parts required]) > 0.01} {
    error "hold: parts of the path to $end do not add up ($arrival against [dict get $parts arrival], $required against [dict get $parts required])"
  }
  return $parts
}

proc report_path_to {args} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes FF {*}$args -format full_clock_expanded -fields {input_pins} -digits 3
  return [sta::redirect_string_end]
}

proc write_parts {label parts} {
  set row [list path $label]
  foreach key {slack start end budget external port cell net capture_clock uncertainty crpr library output_external arrival required} {
    set value [dict get $parts $key]
    lappend row [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
  }
  note {*}$row
  foreach entry [dict get $parts nets] {
    note path_net [dict get $parts end] {*}$entry
  }
}

# Worst hold endpoints at FF
set text [report_path_to -group_path_count $worst_count -endpoint_path_count 1]
set handle [open $out_dir/worst_hold_FF.rpt w]
puts $handle $text
close $handle
set ranked {}
foreach block [lrange [split [regsub -all {Startpoint: } $text "\x01Startpoint: "] \x01] 1 end] {
  set parts [split_path $block]
  lappend ranked [list [dict get $parts slack] $parts]
}
if {[llength $ranked] < $worst_count} {
  error "hold: only [llength $ranked] hold paths at FF"
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$worst_count - 1}]] { lindex $entry 1 }]
foreach parts $paths {
  write_parts worst $parts
  puts [format "hold: %8.3f ps  %s -> %s" [dict get $parts slack] [dict get $parts start] [dict get $parts end]]
}

# The watched endpoints
set handle [open $out_dir/watched_hold_FF.rpt w]
foreach name $watched_endpoints {
  set pins [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    error "hold: no endpoint $name"
  }
  set text [report_path_to -to $pins]
  puts $handle $text
  set parts [split_path [lindex [split [regsub -all {Startpoint: } $text "\x01Startpoint: "] \x01] 1]]
  write_parts watched $parts
  puts [format "hold: watched %8.3f ps, budget %.3f, capture clock %.3f, cells %.3f, nets %.3f, port %.3f, %s" \
    [dict get $parts slack] [dict get $parts budget] [dict get $parts capture_clock] [dict get $parts cell] \
    [dict get $parts net] [dict get $parts port] $name]
}
close $handle

# Worst hold slack at FF
set worst [ps [sta::worst_slack_scene [sta::find_scene FF] min]]
if {![string is double -strict $worst]} {
  error "hold: no worst hold slack at FF"
}
note worst_hold_FF $worst
puts "hold: worst hold slack at FF $worst ps"
note end
close $facts
puts "hold: setting $setting done"
