# Flow settings

# Design and places
set design xcopy_engine
set root_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root_dir/flow
set build_dir [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/flow"}]]
set report_dir $build_dir/reports
set kit_dir [file normalize [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root_dir/build/kit"}]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set tech_lef $kit_dir/asap7_tech_7m.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# Corners and threshold flavours
set corners {SS TT FF}
set flavours {L R SL}
set lib_stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc cell_libs {corner flavours} {
  global lib_dir lib_stamps
  set files {}
  foreach flavour $flavours {
    dict for {group stamp} $lib_stamps {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${stamp}.$suffix
    }
  }
  return $files
}

# Synthesis
set synth_corner SS
set synth_flavours {L R}
set flop_flavour L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.9

# Map against a target under the 1111 ps period, which leaves room for wires and setup
set abc_delay_ps 1000
set abc_script {strash dch map,-B,0.9 topo stime,-c buffer,-c upsize,-c dnsize,-c}

# DFFHQx4 has no scan twin, and the smallest drives are kept out as on the stock platform
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
# The outline is fixed: the core of the signed-off layout of route 8, which the 46 % starting
# utilization and the 1.4:1 aspect ratio gave on the netlist that keeps every register. The
# floorplan reports the utilization that the netlist gives on it and fails outside the band
# that the plan derives (Floorplan, fixed outline).
set core_utilization 0.46
set aspect_ratio 1.4
set core_width 279.936
set core_height 199.800
set utilization_band {44.0 48.0}
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set channel_width 18.0
set port_strip_width 20.0
set macro_halo 1.0
set min_row_length 14.0
set token_macro_offset 0.25
set staging_name_pattern {bank(\d+)_(low|high)}
set pin_layer_side M4
set pin_layer_south M5
set pin_length 0.192
set pin_corner_clearance 2.0
set south_pin_start 1.0
set south_pin_pitch 0.96
set pin_edges {
  west {host_sts_ host_cmd_}
  east {drv_sq_ drv_cq_ drv_rd_ drv_wr_}
  south {core_clk core_rst_n test_mode scan_en scan_in scan_out apb_rst_n apb_clk apb_}
}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}

# The token table and segment queue macros take their supply through M5 alone, and the solver
# loads each at one point, so their M5 straps are wider
set m5_macro_strap {width 0.408 spacing 0.072 pitch 5.4 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}

# M7 straps lie in groups of five under the bump columns of their rail, since a pad feeds only
# the straps that it covers. A grid of one strap per rail every 12.96 um, where a pad covered one
# or two, dropped 5.9 % on VDD and 5.6 % on VSS at SS.
set m7_strap_width 0.416
set m7_pad_offsets {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5}
set m7_staging_slots 0
set m7_staging_gap 1.5
set m6_m7_cut_pitch {0.078 0.078}
set strap_spacing 0.072
set strap_share_limit {M5 0.15 M6 0.20 M7 0.20}
set bump_pitch 50.0
set bump_pad 16.0

# Place the VDD bump lattice 12.5 um in from the west edge and 24.5 um up from the south edge
# From 12.5 um up, the last VDD row lay 37 um below the north edge, and the segment queue macro
# there dropped 3.97 % on VDD at SS. From 24.5 um up each VDD row is within 26 um of an edge, and
# the VSS rows, which then start 49.5 um up, face the port logic of the south edge with low
# power density.
set bump_offset_x 12.5
set bump_offset_y 24.5

# Scan
set scan_chains 8
set apb_chain 7
set synchronizer_modules {sync_bit reset_sync}
set scan_band 10.0
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.62
set cell_padding 1

# The routability-driven mode took 19 minutes of global placement at this size
set place_routability 0
set clock_wire_layer M5
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set setup_margin_ps 0
set repair_tns_percent 100
set max_utilization_pct 70
set port_buffer BUFx2_ASAP7_75t_R

# Inputs that the SDC holds by case analysis, released for electrical repair
set mode_ports {scan_en test_mode}
set tie_separation 5.0
set repair_slew_margin 20

# Fanout bound for electrical repair, in the repair sessions only (the SDC sets none). Placement
# buffers of 48 to 111 loads within 10 to 80 um were the only nets whose loads reached 256 ps of
# slew at FF on route 7, and one of 71 loads (net14347, BUFx10 in SLVT) reached 0.3257 ns at
# sign-off, over the 0.32 ns limit: a larger slew margin does not split them, since a BUFx10
# already drives them, so every net gets at most 40 loads
set repair_max_fanout 40
set repair_cap_margin 20
