# Flow settings from the clock tree on

# Clock tree
# core_clk gets a tree of its own: leaf buffers and clock gates for compact groups of
# registers, three levels above them, a root at the middle of the sinks and repeaters from
# the pin. The tree is in SLVT, which took about 50 ps off the insertion delay.
set clock_leaf_sinks 24
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_gate_sinks 16
set clock_macro_pin clk
set clock_register_pin CLK
set clock_macro_buffer BUFx16f_ASAP7_75t_SL
set clock_macro_buffer_offset 3.0
set clock_leaf_diameter 25.0
set clock_levels {12 60.0 BUFx24_ASAP7_75t_SL 8 140.0 BUFx24_ASAP7_75t_SL 4 400.0 BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_repeater BUFx24_ASAP7_75t_SL
set clock_repeater_spacing 400.0
set clock_branch_limit 400.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_ndr clock_root_2w2s

# Clock nets route on M6 and M7, and the long upper nets at twice the spacing
# The second level's nets (40 to 60 um, nine pins) route at the default spacing. On route 8 the
# global router spent all 50 extra iterations on clknet_l2_7's doubled spacing and detoured signal
# nets round the staging columns meanwhile, until it dropped the rule on that net at the end.
set clock_route_layers M6-M7
set clock_wire_layer M6
set clock_wide_nets {core_clk clknet_trunk_* clknet_root clknet_branch_* clknet_l3_*}
set clock_insertion_limit_ps 350
set clock_skew_limit_ps 80

# Balancing swaps an early driver for a slower one, from the root level down
set clock_skew_goal_ps 50

# Bound on the slew at a swapped driver's loads at SS with placement estimates. The limit is
# 60 ps at TT, and SS slews on the routed tree were 1.2 to 1.5 times those at TT.
set clock_balance_slew_ps 70
set clock_balance_masters {
  clkbuf_l2_* {
    BUFx24_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    BUFx24_ASAP7_75t_L {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  }
  clkbuf_l1_* {
    BUFx24_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    BUFx24_ASAP7_75t_L {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  }
  clkbuf_* {
    BUFx16f_ASAP7_75t_SL {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    BUFx16f_ASAP7_75t_L {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  }
  *u_icg* {
    ICGx4_ASAP7_75t_SL {ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L}
    ICGx3_ASAP7_75t_L {ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R}
  }
}

# Post-tree repair
set repair_corners {SS FF}
set post_tree_setup_margin_ps 0

# Repair with both corners loaded took over ten minutes without finishing its first 1,200 moves
# at full TNS, so setup repair after the tree works on the worst endpoints only
set post_tree_repair_tns_percent 0

# The macros' 50 ps hold is in their Liberty, so the margin only covers the gap to sign-off's
# extraction. At 10 ps, nine macro write-data pins ended 3.2 ps short at FF once extracted, and
# a margin of 20 ps for every register took 16,907 hold buffers without closing, so the macros'
# clock pins alone get more hold uncertainty for the repairs (the SDC's 8 ps and 17 ps more).
set post_tree_hold_margin_ps 10
set macro_hold_uncertainty_ps 25

# The first flop of each scan chain sits far from its scan_in port, and the routed wire of that
# path came out slower than on global routes: scan_in[3] ended 2.9 ps short at FF after a 10 ps
# margin, so those eight clock pins get the macros' hold uncertainty for the repairs as well
set scan_head_hold_uncertainty_ps 25
set hold_buffer_percent 20

# Repair on global routes
set route_setup_margin_ps 10
set route_repair_tns_percent 50

# Global route
set route_min_layer M2
set route_max_layer M7

# The router's capacity on M2 and M3 is cut hardest, because the detailed router met 60,325
# violations after its first pass, most of them on M2 and M3, when every layer kept 90 %
set route_layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_congestion_iterations 50
set staging_columns 4
set staging_macro_pattern {u_staging_buffer.*u_macro}

# Detailed route
set route_end_iteration 64
set antenna_rounds 3

# Fill and final views
# Rows carry the threshold implant of their cells, so each flavour needs its own fill
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Overrides for trial runs in a build folder of their own
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}
