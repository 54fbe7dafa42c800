# ----------------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ----------------------------------------------------------------------------

set design_name  frondelite_sf
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set sdc_file     $::env(SDC_FILE)

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization 0.53
set aspect_width       2.0
set core_margin        2.16
set site_name          asap7sc7p5t

# Columns and bands, in um
set west_column_min    40.0
set east_column        40.0
set tile_channel       12.0
set tile_gap           4.0
set replay_gap         6.0

# Keep-outs around each macro, in um
set macro_halo_x       2.0
set macro_halo_y       1.08

# ============================================================================
# Pins
# ============================================================================

set side_pin_layers    {M4 M6}
set north_pin_layers   {M5 M7}

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m5_offset          1.35
set mesh_width         1.6
set m8_pitch           10.8
set m8_offset          1.0
set m9_pitch           10.8
set m9_offset          1.0
set stack_rows         4
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# The platform leaves M8 and M9 without resistance; these are the values of
# the extraction rules.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ============================================================================
# Placement and scan
# ============================================================================

set signal_layers      M2-M7
set clock_layers       M4-M7
set placement_density  0.62
set port_buffer        BUFx2_ASAP7_75t_R
set port_buffer_reach  5.0
set core_chain_count   7
set scan_chain_count   8
set scan_row_height    10.0

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer   M5
# The port budgets count from the mean arrival at the port registers, so
# every picosecond of skew at a port register comes out of a 1.0 GHz port
# path. A bound of 25 ps gave 35.6 ps of skew over every sink at SS after
# routing, against 40.3 ps with 40.
set clock_max_skew     25
set macro_clock_pin    clk
set macro_clock_buffer BUFx6f_ASAP7_75t_L

# Hold margin in ps, at both corners
set hold_margin        15

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks kept back from global routing. The upper
# layers are only a sixth used, and the bus overflowed M4 and M6 at 0.25.
set route_adjustments  {M2-M3 0.25 M4-M7 0.15}
set route_seed         0
set route_time_limit   5400

# Share of each slew limit, in percent, kept in hand at global routing
set slew_margin        20

# ============================================================================
# Finishing
# ============================================================================

# Fillers only, of each threshold voltage, since the placer fills a gap with
# the voltage of its neighbours. Decap cells placed after routing can break
# spacing to wires.
set fill_cells         {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $platform_dir/rcx_patterns.rules
