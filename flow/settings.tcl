# Settings of the layout flow, by stage

# Kit and macros
# Cells and technology come from the open flow's platform, whose LEF has
# the via rules that sign-off reads; the SRAMs from the kit.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set site CoreSite
set row_height 3.78

# Corners, as the kit's Liberty files end
set cell_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
set sram_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Cells that no step may add: clock gates and lockup latches come from
# the RTL and the stitching, and scan flops from the scan swap.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1}

# Floorplan
set utilization 0.52
# Outline frozen with the RTL: the side that 52% gave from the synthesized
# netlist at N = 32, every flop counted as a scan flop
set outline_side 1840.86
set core_margin 3.78
set macro_halo 20
set sram_channel 80
set record_offset 180
set mouth_depth 30
set pin_pitch 4
set place_density 0.60

# Routing and power grid
set signal_layers {Metal1 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock tree and repair
# The SRAM clock pins lead their domain's registers by sram_lead. A lead
# buffer and its wire are guessed at 0.12 ns and 0.4 ps per um when the
# candidate taps are ranked.
set clock_domains {core ctl smp lrx}
set sram_lead 0.3
set lead_buffer_delay 0.12
set lead_wire_delay 0.0004
set setup_margin 0.0
set hold_margin 0.05

# Scan
set scan_chains 8
set scan_balance 0.05
set scan_end_domain u_smp_clock_mux
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_cell sg13g2_dllrq_1
set scan_port_buffer sg13g2_buf_2

# Spare cells
# Each cluster holds this mix, with the tie cells that its inputs need at
# the kit's fanout limit. Reach is routable distance to a cluster's centre,
# planned with room for legalization and the grid below the limits.
set spare_mix {
  flop0 sg13g2_sdfrbpq_1  flop1 sg13g2_sdfrbpq_1  mux sg13g2_mux2_1
  nand0 sg13g2_nand2_1    nand1 sg13g2_nand2_1    nor0 sg13g2_nor2_1   nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_1       inv1 sg13g2_inv_1       and sg13g2_and2_1    or sg13g2_or2_1
  xor sg13g2_xor2_1       xnor sg13g2_xnor2_1     a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  buf0 sg13g2_buf_4       buf1 sg13g2_buf_4
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_cluster_width 24
set spare_pitch 136
set spare_zone_pitch 64
set spare_units {u_weights.u_line. u_weights.u_cordic.stage[0]. u_weights.u_cordic.stage[1]. u_estimator.u_normalise.}
set spare_zone_margin 10
set spare_reach 150
set spare_zone_reach 75
set spare_reach_target 140
set spare_zone_reach_target 70
set spare_channel_step 300
set spare_channel_depth 100
set spare_pin_band 30
set spare_transmit_depth 80
set spare_transmit_margin 10
set spare_merge 30
set spare_fill_limit 40
set grid_step 4
