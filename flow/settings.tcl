# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root_dir/build/navelwort"}]]
set report_dir $build_dir/reports
set constraint_dir [file normalize [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$root_dir/constraints"}]]
set design_top navelwort_chip

# THREADS
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set timing_corner slow_1p08V_125C
set sram_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Liberty file suffixes per corner. The pads are characterized at their own
# I/O supply, and the SRAM's fast view is at -55 C, the coldest the kit has.
set io_lib_corner(slow_1p08V_125C) slow_1p08V_3p0V_125C
set io_lib_corner(typ_1p20V_25C) typ_1p2V_3p3V_25C
set io_lib_corner(fast_1p32V_m40C) fast_1p32V_3p6V_m40C
set sram_lib_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_lib_corner(typ_1p20V_25C) typ_1p20V_25C
set sram_lib_corner(fast_1p32V_m40C) fast_1p32V_m55C

# The kit ships its bond pad only as a layout generator, so the abstract of
# the 70 um pad comes from the flow's IHP platform, as sign-off reads it.
set bondpad_master bondpad_70x70
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# FLOORPLAN
set die_size 2820.0
set core_size 2090.0
set seal_ring_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set site_width 0.48
set row_height 3.78

set io_corner_cell sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pads in the order of the pad list: west and east from their north end,
# north and south from their west end. Names are the pad instances without
# their u_pad_ prefix.
set pad_order(west) {
  vdd_west_0 iovss_west_0 vss_west_0 rst_n clk vdd_west_1 ch_soft_3
  ch_soft_2 ch_valid ch_clk ch_sof ch_soft_1 ch_soft_0 vss_west_1
  iovdd_west_0
}
set pad_order(north) {
  vdd_north_0 vss_north_0 test_mode scan_en iovdd_north_0 trst_n tck
  tms tdi tdo vdd_north_1 spi_sclk spi_cs_n spi_mosi spi_miso irq
  iovss_north_0 vss_north_1
}
set pad_order(east) {
  iovdd_east_0 out_crc_ok out_last out_valid iovss_east_0 out_data_7
  out_data_6 out_data_5 vdd_east_0 out_clk vss_east_0 out_data_4 out_data_3
  out_data_2 iovdd_east_1 out_data_1 out_data_0 iovss_east_1
}
set pad_order(south) {
  iovss_south_0 vdd_south_0 scan_in_0 scan_out_0 scan_in_1 scan_out_1
  iovdd_south_0 scan_in_2 scan_out_2 scan_in_3 scan_out_3 vss_south_0
  scan_in_4 scan_out_4 scan_in_5 scan_out_5 iovdd_south_1 scan_in_6
  scan_out_6 scan_in_7 scan_out_7 iovss_south_1
}

# Macros by wrapper instance: column, row from the south, orientation. The
# SRAM pins lie on the bottom edge, so R0 faces them down and MX up.
set macro_plan {
  u_sv2 west 0 MX
  u_sv3 east 0 MX
  u_ex2 west 1 R0
  u_ex3 east 1 R0
  u_ch0 west 2 R0
  u_ch1 east 2 R0
  u_ex0 west 3 MX
  u_ex1 east 3 MX
  u_sv0 west 4 R0
  u_sv1 east 4 R0
}

# Logic bands between the macro rows, from the south. Rows 2 and 3 stand
# back to back with only the halo between them.
set band_below_row {1 2 4}
set macro_halo 10.0
set pin_channel 40.0
set pin_channel_row_step 3   ;# one row kept in three along a pin edge
set keepout_size 250.0
set keepout_margin 2.0      ;# cells stay this far off the keep-out's edges
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set utilization_target 52.0

# The ACS and register-exchange array of each engine (u_acs) goes to the
# outer half of its band: engine 0 north-west, 1 north-east, 2 south-west,
# 3 south-east.
set engine_array_pattern {^u_core[./\\]+u_engine%d[./\\]+u_acs[./\\]}

# TRACKS
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# SCAN
set scan_enable_pad u_pad_scan_en
set clock_pads {clk ch_clk tck}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set supply_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set strap_tm1_width 6.0
set strap_tm1_spacing 3.0
set strap_tm2_width 8.0
set strap_tm2_spacing 5.0
set strap_pitch 80.0
set strap_offset 30.0
set strap_tm2_pitch 40.0
set strap_tm2_offset 10.0
set followpin_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# PLACEMENT
# Until routing, wires take the technology LEF's values of a middle layer.
set wire_rc_layer(signal) Metal3
set wire_rc_layer(clock) Metal4
set place_density 0.60
set timing_driven 1
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# CLOCK TREE
# Trunk and branch repeaters stand 350 um apart, which keeps the slew at a
# buf_16 input under 0.1 ns at the slow corner. Balancing adds buf_4 stages.
set clock_gate_cell sg13g2_slgcp_1
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_inverter sg13g2_inv_16
set clock_trunk_step 350.0
set clock_delay_buffer sg13g2_buf_4
set clock_delay_limit 20
# Ungated registers further than this from the core's centre line in x take
# the branch of their macro column (um).
set clock_column_offset 500.0
set clock_balance_tolerance 0.05
set sram_clock_offset 0.8

# ROUTING LAYERS
# Metal1 carries only the cells' pins and the followpins.
set signal_layers {Metal2 Metal5}
set top_signal_layer Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# TIMING REPORT
set modes {func bist shift capture}
set ocv_derate 0.05
