# SPEF comparison by net

# Usage: tclsh compare_spef.tcl FIRST.spef SECOND.spef OUT.tsv [NET ...]
# Writes each net's total capacitance and summed resistance from both files, prints the nets
# that differ most and the header and connection lines that differ, and prints the named nets.
if {[llength $argv] < 3} {
  puts stderr "usage: tclsh compare_spef.tcl FIRST.spef SECOND.spef OUT.tsv \[NET ...\]"
  exit 2
}
lassign $argv first second out_file
set watched [lrange $argv 3 end]

# Read one file into net totals
# Returns {name {total ground coupling resistance segments}} and the list of header and
# connection lines, which carry no parasitic values.
proc read_spef {file} {
  if {![file readable $file]} {
    error "compare: cannot read $file"
  }
  puts "compare: reading $file"
  set handle [open $file]
  fconfigure $handle -buffersize 1000000
  set names [dict create]
  set nets [dict create]
  set other {}
  set section header
  set count 0
  while {[gets $handle line] >= 0} {
    incr count
    if {$line eq ""} continue
    if {$section eq "header"} {
      if {[string match {\*NAME_MAP} $line]} {
        set section map
      } else {
        lappend other $line
      }
      continue
    }
    if {$section eq "map"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
        continue
      }
      set section body
    }
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> key total]} {
      set net [resolve $names $key]
      set ground 0.0
      set coupling 0.0
      set resistance 0.0
      set segments 0
      set part conn
    } elseif {$line eq "*CONN" || $line eq "*CAP" || $line eq "*RES"} {
      set part [string tolower [string range $line 1 end]]
    } elseif {$line eq "*END"} {
      dict set nets $net [list $total $ground $coupling $resistance $segments]
      unset net
    } elseif {[info exists net] && $part eq "cap" && [regexp {^\d+ (\S+) (\S+)$} $line -> node value]} {
      set ground [expr {$ground + $value}]
    } elseif {[info exists net] && $part eq "cap" && [regexp {^\d+ (\S+) (\S+) (\S+)$} $line -> node other_node value]} {
      set coupling [expr {$coupling + $value}]
    } elseif {[info exists net] && $part eq "res" && [regexp {^\d+ (\S+) (\S+) (\S+)\s*$} $line -> from to value]} {
      set resistance [expr {$resistance + $value}]
      incr segments
    } elseif {[info exists net] && $part eq "conn" && [regexp {^\*[IP] } $line]} {
      lappend other $line
    } elseif {[regexp {^\*(PORTS|POWER_NETS|GROUND_NETS)} $line] || (![info exists net] && [regexp {^\S+ [IOB]$} $line])} {
      lappend other $line
    } else {
      close $handle
      error "compare: $file line $count not understood: $line"
    }
  }
  close $handle
  if {[info exists net]} {
    error "compare: $file ends inside net $net"
  }
  if {![dict size $nets]} {
    error "compare: no nets in $file"
  }
  puts "compare: [dict size $nets] nets in $file"
  return [list $nets $other]
}

proc resolve {names key} {
  if {[regexp {^\*(\d+)$} $key -> index]} {
    if {![dict exists $names $index]} {
      error "compare: name map has no entry $key"
    }
    return [dict get $names $index]
  }
  return [string map {\\ {}} $key]
}

lassign [read_spef $first] first_nets first_other
lassign [read_spef $second] second_nets second_other

# Both files must hold the same nets
set missing {}
foreach net [dict keys $first_nets] {
  if {![dict exists $second_nets $net]} {
    lappend missing $net
  }
}
foreach net [dict keys $second_nets] {
  if {![dict exists $first_nets $net]} {
    lappend missing $net
  }
}
if {[llength $missing]} {
  error "compare: [llength $missing] nets are in one file only, for example [lrange $missing 0 4]"
}

# Write the totals and rank the differences
set handle [open $out_file w]
puts $handle [join {net total_ff_1 total_ff_2 ground_ff_1 ground_ff_2 coupling_ff_1 coupling_ff_2 resistance_ohm_1 resistance_ohm_2} \t]
set ranked {}
set differing 0
dict for {net values} $first_nets {
  lassign $values total_1 ground_1 coupling_1 resistance_1
  lassign [dict get $second_nets $net] total_2 ground_2 coupling_2 resistance_2
  set row [list $net]
  foreach {a b} [list $total_1 $total_2 $ground_1 $ground_2 $coupling_1 $coupling_2] {
    lappend row [format %.4f [expr {$a * 1e3}]] [format %.4f [expr {$b * 1e3}]]
  }
  lappend row [format %.3f $resistance_1] [format %.3f $resistance_2]
  puts $handle [join $row \t]
  set cap_change [expr {abs($total_2 - $total_1) * 1e3}]
  set res_change [expr {abs($resistance_2 - $resistance_1)}]
  if {$cap_change > 0 || $res_change > 0 || [dict get $first_nets $net] ne [dict get $second_nets $net]} {
    incr differing
  }
  lappend ranked [list $net $cap_change $res_change]
}
close $handle
puts "compare: wrote $out_file"
puts "compare: $differing of [dict size $first_nets] nets differ in capacitance or resistance"
foreach {index label unit} {1 capacitance fF 2 resistance ohm} {
  puts "compare: largest $label changes"
  foreach entry [lrange [lsort -real -decreasing -index $index $ranked] 0 4] {
    puts [format "  %-60s %10.4f %s" [lindex $entry 0] [lindex $entry $index] $unit]
  }
}

# Lines without parasitic values that differ
set first_count [llength $first_other]
set second_count [llength $second_other]
if {$first_count != $second_count} {
  puts "compare: other lines differ in number, $first_count and $second_count"
} else {
  set changed 0
  foreach a $first_other b $second_other {
    if {$a ne $b} {
      if {$changed < 5} {
        puts "  < $a"
        puts "  > $b"
      }
      incr changed
    }
  }
  puts "compare: $changed of $first_count header and connection lines differ"
}

# Named nets
foreach net $watched {
  if {![dict exists $first_nets $net]} {
    error "compare: no net $net"
  }
  lassign [dict get $first_nets $net] total_1 ground_1 coupling_1 resistance_1 segments_1
  lassign [dict get $second_nets $net] total_2 ground_2 coupling_2 resistance_2 segments_2
  puts [format "net %s: %.3f / %.3f fF total, %.3f / %.3f fF coupling, %.2f / %.2f ohm in %d / %d segments" \
    $net [expr {$total_1 * 1e3}] [expr {$total_2 * 1e3}] [expr {$coupling_1 * 1e3}] [expr {$coupling_2 * 1e3}] \
    $resistance_1 $resistance_2 $segments_1 $segments_2]
}
