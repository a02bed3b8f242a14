# Hold study driver

# Usage: tclsh run_study.tcl ROUTE_BUILD OUT
# ROUTE_BUILD is the build folder of a routed layout (flow/, kit/ and the sign-off output under
# signoff/xcopy_engine/). Runs the timing sessions of hold_session.tcl, four at a time on one
# thread each, then compares the two SPEF files and prints the figures of each setting.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh run_study.tcl ROUTE_BUILD OUT"
  exit 2
}
lassign $argv route_build out_dir
set route_build [file normalize $route_build]
set out_dir [file normalize $out_dir]
set here [file normalize [file dirname [info script]]]
set session_limit [expr {[info exists ::env(HOLD_SESSION_LIMIT)] ? $::env(HOLD_SESSION_LIMIT) : 2400}]
set compare_limit 1800
set parallel 4
set settings {flow_FF signoff_FF flow_SS_FF signoff_order_FF signoff_order_SS_FF}

# Check the tools
foreach tool {openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    error "study: $tool is not on the path"
  }
}

# Link the layout and both extractions into a folder of our own
set layout_dir $out_dir/layout
file mkdir $layout_dir
foreach {name target} [list \
    final.odb $route_build/flow/final.odb \
    final.spef $route_build/flow/final.spef \
    signoff_FF.spef $route_build/signoff/xcopy_engine/parasitics/FF.spef] {
  if {![file exists $target]} {
    error "study: missing $target"
  }
  file delete $layout_dir/$name
  file link -symbolic $layout_dir/$name $target
}
if {![file exists $route_build/kit/asap7_tech_7m.lef]} {
  error "study: missing kit views in $route_build/kit"
}

# Start one job, its output going to a log
proc start {name command env_settings} {
  global jobs out_dir
  foreach {key value} $env_settings {
    set ::env($key) $value
  }
  set log [open $out_dir/$name.log w]
  set pipe [open |[concat $command [list 2>@1]] r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list drain $name $pipe $log]
  dict set jobs $name running
  puts "study: started $name"
}

proc drain {name pipe log} {
  global jobs
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} {
    return
  }
  fconfigure $pipe -blocking 1
  set status [catch {close $pipe} message options]
  close $log
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    dict set jobs $name "failed ($code)"
  } else {
    dict set jobs $name passed
  }
  puts "study: $name [dict get $jobs $name]"
  set ::job_done 1
}

proc running {} {
  global jobs
  llength [lmap {name state} $jobs { if {$state ne "running"} continue; set name }]
}

# Run the sessions
set jobs [dict create]
set waiting $settings
while {[llength $waiting] || [running]} {
  while {[llength $waiting] && [running] < $parallel} {
    set setting [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    file delete -force $out_dir/$setting
    start $setting [list timeout $session_limit openroad -no_splash -no_init -threads 1 -exit $here/hold_session.tcl] \
      [list FLOW_BUILD $layout_dir KIT_DIR $route_build/kit HOLD_SETTING $setting HOLD_OUT $out_dir/$setting]
  }
  vwait ::job_done
}

# Read each setting's figures
proc read_facts {file} {
  if {![file exists $file]} {
    error "study: missing $file"
  }
  set handle [open $file]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $rows end] ne "end"} {
    error "study: $file is incomplete"
  }
  return [lmap row $rows { split $row \t }]
}

set failed [lmap {name state} $jobs { if {$state eq "passed"} continue; set name }]
if {[llength $failed]} {
  error "study: sessions failed: $failed (logs in $out_dir)"
}
set watched_nets {}
set table {}
foreach setting $settings {
  set rows [read_facts $out_dir/$setting/facts.tsv]
  set figures [dict create setting $setting]
  foreach row $rows {
    switch -- [lindex $row 0] {
      reference {
        lassign $row - stage corner label arrival mean
        if {$corner eq "FF"} {
          dict set figures ${stage}_reference $label
          dict set figures ${stage}_reference_ps $arrival
          dict set figures ${stage}_mean_ps $mean
        }
      }
      unannotated {
        dict set figures [lindex $row 1]_unannotated [lindex $row 2]
      }
      nearest_now {
        lassign $row - corner label arrival
        if {$corner eq "FF"} {
          dict set figures nearest_now $label
        }
      }
      path {
        lassign $row - kind slack start end budget external port cell net capture_clock
        if {$kind eq "watched"} {
          dict set figures watched $end [list $slack $budget $capture_clock $cell $net $port]
        }
      }
      path_net {
        lassign $row - end net delay
        if {$setting eq "flow_FF" && [string match {u_host_cmd_slice.skid_data\[31[59]\]*} $end]} {
          lappend watched_nets $net
        }
      }
      worst_hold_FF {
        dict set figures worst_hold_ps [lindex $row 1]
      }
    }
  }
  foreach key {at_sdc_reference timed_reference timed_reference_ps at_sdc_unannotated timed_unannotated nearest_now worst_hold_ps watched} {
    if {![dict exists $figures $key]} {
      error "study: no $key for $setting"
    }
  }
  lappend table $figures
}

# Compare the two extractions, with the nets of the watched paths named
set compare_log $out_dir/compare_spef.log
set status [catch {exec timeout $compare_limit tclsh $here/compare_spef.tcl $layout_dir/final.spef \
  $layout_dir/signoff_FF.spef $out_dir/spef_nets.tsv {*}[lsort -unique $watched_nets] > $compare_log 2>@1} message]
if {$status} {
  error "study: SPEF comparison failed: $message (log $compare_log)"
}
puts [exec cat $compare_log]

# Figures of each setting
set summary [open $out_dir/summary.txt w]
foreach figures $table {
  set lines [list \
    "setting [dict get $figures setting]" \
    "  unannotated drivers when the SDC was read: [dict get $figures at_sdc_unannotated], as timed: [dict get $figures timed_unannotated]" \
    "  reference at the SDC: [dict get $figures at_sdc_reference] ([dict get $figures at_sdc_reference_ps] ps against a mean of [dict get $figures at_sdc_mean_ps] ps)" \
    "  reference as timed: [dict get $figures timed_reference_ps] ps against a mean of [dict get $figures timed_mean_ps] ps" \
    "  nearest register with every wire annotated: [dict get $figures nearest_now]" \
    "  worst hold slack at FF: [dict get $figures worst_hold_ps] ps"]
  dict for {end values} [dict get $figures watched] {
    lassign $values slack budget capture_clock cell net port
    lappend lines "  $end: slack $slack, budget $budget, capture clock $capture_clock, cells $cell, nets $net, port $port"
  }
  foreach line $lines {
    puts $line
    puts $summary $line
  }
}
close $summary
puts "study: figures in $out_dir/summary.txt"
