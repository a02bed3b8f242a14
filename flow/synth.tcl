# Synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob $root_dir/rtl/*.sv]]
}

# Read cells and macros as black boxes
set mapping_libs [cell_libs $synth_corner $synth_flavours]
foreach lib [concat $mapping_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Map each array to flops word by word before anything else, so that each flop keeps the
# name of its element (name[word][bit]) as the RTL reads; left to synth, memory sharing
# merged words (ring_q[0][6..11] for ring_q[1][0..5]) and some arrays lost their names
# (u_completion_tracker.ring_count_q), and the sign-off check of the netlist against the
# RTL found 433 RTL registers without a partner by name
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# Keep every register of the RTL as a flop of its own through synthesis. Left free, the
# merge of identical cells took registers with the same next state into one: the staging
# buffer's packet_slot_q into read_done_slot (both load beat_slot every cycle), and the
# parser's held_code[2] into held_code[0] (the status codes used have equal bits 0 and 2).
# The sign-off comparison of the netlist with the RTL then found those RTL registers without
# a partner by name, and its search for the merge did not always end in its time (route 7).
# The mark is taken off after the generic synthesis, so that constant and unread flops are
# still removed.
setattr -set keep 1 -set xcopy_register 1 t:\$*dff*
synth -top $design -nofsm -extra-map +/choices/kogge-stone.v
setattr -unset keep a:xcopy_register
setattr -unset xcopy_register a:xcopy_register
opt_dff
opt_clean
tee -q -o $report_dir/synth_hierarchy.rpt stat -top $design

# Summarize cells by unit
set handle [open $report_dir/synth_hierarchy.rpt]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -glob $lines "*=== design hierarchy ===*"]
if {$start < 0} {
  error "synth: no design hierarchy in the unit statistics"
}
set units {}
set synchronizers {}
set total ""
foreach line [lrange $lines $start end] {
  if {$total ne "" && [string trim $line] eq ""} {
    break
  }
  if {![regexp {^\s+(\d+)\s+(\S+)$} $line -> count name]} {
    continue
  }
  if {$name eq $design} {
    set total $count
  } elseif {[regexp {^([^$]+)\$[^.]+\.(.+)$} $name -> module instance]} {
    if {[string first . $instance] < 0} {
      lappend units [list $instance $module $count]
    }
    if {$module in $synchronizer_modules} {
      lappend synchronizers $instance
    }
  }
}
if {$total eq "" || ![llength $units]} {
  error "synth: could not read the unit counts from the statistics"
}
set handle [open $report_dir/synth_units.rpt w]
puts $handle [format "%-28s %-20s %8s" Instance Module Cells]
set counted 0
foreach unit [lsort -integer -decreasing -index 2 $units] {
  puts $handle [format "%-28s %-20s %8d" {*}$unit]
  incr counted [lindex $unit 2]
}
puts $handle [format "%-28s %-20s %8d" (top) $design [expr {$total - $counted}]]
puts $handle [format "%-28s %-20s %8d" total "" $total]
close $handle
puts "synth: generic cells by unit in $report_dir/synth_units.rpt"

# List the synchronizer instances, which scan leaves alone
if {![llength $synchronizers]} {
  error "synth: found no instance of $synchronizer_modules"
}
set handle [open $build_dir/synchronizers.txt w]
puts $handle [join [lsort -unique $synchronizers] \n]
close $handle
puts "synth: [llength [lsort -unique $synchronizers]] synchronizer instances in $build_dir/synchronizers.txt"

# Name each flop after its register inside its own unit, then flatten
splitnets
yosys rename -wire {t:$_*DFF*}
flatten
opt_clean -purge

# Map flops
set seq_lib [lsearch -inline -glob [cell_libs $synth_corner $flop_flavour] *SEQ*]
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt_clean

# Map logic for delay against the core clock
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $mapping_libs {
  if {![string match *SEQ* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
abc -D $abc_delay_ps -constr $constraints -script +[join $abc_script {;}] {*}$liberty_args {*}$dont_use
opt_clean -purge

# Tie constants and split feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat [cell_libs $synth_corner $synth_flavours] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
