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
set m5_pitch           10.8
set m5_offset          2.7
set mesh_width         1.6
set m8_pitch           21.6
set m8_offset          5.4
set m9_pitch           21.6
set m9_offset          5.4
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
set core_chain_count   7
set scan_chain_count   8
set scan_row_height    10.0
