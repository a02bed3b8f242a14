# Slew at every pin of the clock trees

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
foreach path [list $database $spef {*}$::env(CHECK_SDC)] {
  if {![file exists $path]} {
    error "clock_slews: missing $path"
  }
}

# Load the layout at one corner in one mode
read_libraries [list $corner]
read_db $database
read_spef $spef
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]

# Walk each clock from its port through buffers, inverters and gates to the register clock pins
set block [ord::get_db_block]
set handle [open $out w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock_slews: $clock_name has [llength $sources] sources"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_slews: the source of $clock_name is not a connected port"
  }
  set stack [list [$port getNet]]
  set seen {}
  set pins 0
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set names [list "[$inst getName]/[[$iterm getMTerm] getName]"]
      set sink [regexp {^(SDF|DFF|DHL|DLL|fakeram)} $master]
      if {!$sink} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend names "[$inst getName]/[[$output getMTerm] getName]"
            lappend stack [$output getNet]
          }
        }
      }
      foreach name $names {
        set pin [get_pins $name]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts $handle [format "pin %s %s %s %s %s" $clock_name [expr {$sink ? "sink" : "tree"}] \
          [string map {" " _} $name] [expr {$rise eq "" ? "none" : $rise}] [expr {$fall eq "" ? "none" : $fall}]]
        incr pins
      }
    }
  }
  puts "clock_slews: $clock_name from [$port getName], $pins pins"
  puts $handle "clock $clock_name $pins"
}
puts $handle "end"
close $handle
puts "clock_slews: wrote $out"
