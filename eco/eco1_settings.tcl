# CONTROL register ECO settings

source [file join [file dirname [info script]] .. flow settings_eco.tcl]

# Start and patch
set eco_start_database [file normalize [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$root_dir/build/flow/final.odb"}]]
set eco_patch [file normalize [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$root_dir/eco/control_patch.tcl"}]]

# Repair of the patch's nets on estimated wires
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10
set eco_patch_setup_margin_ps 20
set eco_patch_hold_margin_ps 5

# Spread of the new cells: square bins of this side, each taking new cells up to this share of
# its area before a gap in it costs extra distance
set eco_bin_um 4
set eco_bin_share 0.12
