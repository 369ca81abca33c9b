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

# Floorplan
set utilization 0.52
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
