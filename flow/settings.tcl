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

# The outline is fixed since release 1.2: the core that 53% of that
# release's synthesized area gave, twice as wide as high. The floorplan
# reports the utilization that the netlist gives in it.
set core_width         314.28
set core_height        157.14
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

# Spare cell groups (Frondelite-SF Specification, section 17). Each group
# holds these cells, by name within the group and master, in LVT like the
# logic around them. The grid over each standard-cell region has the fewest
# points that leave no point of the region more than spare_reach (Manhattan)
# from a grid point, so that with the group's own extent and legalization
# every cell stands within 30 um of a whole group. A group's rows are at
# most spare_row_width wide.
set spare_cells {
    nand2_0  NAND2xp33_ASAP7_75t_L
    nand2_1  NAND2xp33_ASAP7_75t_L
    nor2_0   NOR2xp33_ASAP7_75t_L
    nor2_1   NOR2xp33_ASAP7_75t_L
    inv_0    INVx1_ASAP7_75t_L
    inv_1    INVx1_ASAP7_75t_L
    aoi22_0  AOI22xp33_ASAP7_75t_L
    xor2_0   XOR2xp5_ASAP7_75t_L
    buf4_0   BUFx4_ASAP7_75t_L
    dff_0    SDFHx1_ASAP7_75t_L
    dff_1    SDFHx1_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low  TIELOx1_ASAP7_75t_L
}
set spare_reach        26.0
set spare_row_width    2.7
set spare_clock        core_clk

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
