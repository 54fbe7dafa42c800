# ----------------------------------------------------------------------------
# pins.tcl : ports by edge and layer
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# Ports by edge
# ============================================================================

set west_pins     {}
set east_pins     {}
set register_pins {}
set north_pins    {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        w_*       { lappend west_pins $name }
        e_*       { lappend east_pins $name }
        csr_*     -
        reg_clk   -
        reg_rst_n { lappend register_pins $name }
        core_clk  { continue }
        default   { lappend north_pins $name }
    }
}

# The register port and its synchronizers sit in the north-west corner.
set register_end [expr {$tiles_left - 2.0}]

set_io_pin_constraint -pin_names $west_pins     -region left:*
set_io_pin_constraint -pin_names $east_pins     -region right:*
set_io_pin_constraint -pin_names $register_pins -region top:0-$register_end
set_io_pin_constraint -pin_names $north_pins    -region top:*

# ============================================================================
# Placement
# ============================================================================

# core_clk enters at the middle of the north edge, above the tree's root.
place_pin -pin_name core_clk -layer [lindex $north_pin_layers 0] \
    -location [list $die_middle $die_top] -force_to_die_boundary

place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layers \
    -exclude bottom:* -corner_avoidance $core_margin
