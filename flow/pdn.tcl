# ----------------------------------------------------------------------------
# pdn.tcl : taps, cell rails and the M8/M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Taps and keep-outs
# ============================================================================

# Rows are cut back around each macro, which keeps cells out of its halo.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Core grid
# ============================================================================

# M5 straps carry the rails up to the mesh and cross the macros' M4 pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# Cut pitches keep the stacked vias within the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_64x256} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net has shapes or pins that are not connected"
    }
}
