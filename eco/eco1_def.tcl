# Patched database of the CONTROL register ECO as DEF, the first route round's layout

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
stage_start eco1_def
if {![file exists $build_dir/7_0_patched.odb]} {
  error "flow: missing database $build_dir/7_0_patched.odb"
}
read_kit
read_db $build_dir/7_0_patched.odb
write_def $build_dir/eco1_patched.def
puts "flow: wrote $build_dir/eco1_patched.def"
stage_end
