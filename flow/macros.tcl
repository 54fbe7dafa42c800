# ----------------------------------------------------------------------------
# macros.tcl : bank tiles and replay buffer in two bands
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Macros by bank
# ============================================================================

# Way macros are grouped by the bank instance above their wrapper, and the
# banks are ordered by their index.
set way_macros    [dict create]
set replay_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path   [split [$inst getName] ./]
    if {$master eq "fakeram_256x64"} {
        dict lappend way_macros [join [lrange $path 0 end-2] .] [$inst getName]
    } elseif {$master eq "fakeram7_64x256"} {
        lappend replay_macros [$inst getName]
    }
}
set banks [lsort -dictionary [dict keys $way_macros]]
set replay_macros [lsort -dictionary $replay_macros]

if {[llength $banks] != 8 || [llength $replay_macros] != 2} {
    error "macros: expected 8 banks and 2 replay macros, found [llength $banks] and [llength $replay_macros]"
}
dict for {bank ways} $way_macros {
    if {[llength $ways] != 2} {
        error "macros: bank $bank has [llength $ways] way macros"
    }
}

# ============================================================================
# Tile geometry
# ============================================================================

set way_master    [$db findMaster fakeram_256x64]
set replay_master [$db findMaster fakeram7_64x256]
set way_width     [expr {[$way_master getWidth] / double($dbu)}]
set way_height    [expr {[$way_master getHeight] / double($dbu)}]
set replay_width  [expr {[$replay_master getWidth] / double($dbu)}]
set replay_height [expr {[$replay_master getHeight] / double($dbu)}]

set tile_width  [expr {2 * $way_width + $tile_channel}]
set replay_x    [expr {$core_right - $east_column - $replay_width}]
set tiles_left  [expr {$replay_x - $replay_gap - 4 * $tile_width - 3 * $tile_gap}]
set west_column [expr {$tiles_left - $core_left}]

puts [format "macros: west column %.1f um, east column %.1f um, central band %.1f um" \
    $west_column $east_column [expr {$core_top - $core_bottom - 2 * $replay_height}]]
if {$west_column < $west_column_min} {
    error [format "macros: the west column is %.1f um, narrower than its minimum of %.1f um" \
        $west_column $west_column_min]
}

# ============================================================================
# Placement
# ============================================================================

# Banks 0 to 3 go into the north band and 4 to 7 into the south band, west to
# east. Way 0 is mirrored so that both pin edges face the tile's channel, and
# the replay macros are mirrored so that their pins face east. The north
# band stands one row below the edge, since place_macro moves a macro onto
# the tracks and could push it past the core.
foreach band {north south} first {0 4} replay $replay_macros {
    if {$band eq "north"} {
        set way_y    [expr {$core_top - $row_height - $way_height}]
        set replay_y [expr {$core_top - $row_height - $replay_height}]
    } else {
        set way_y    $core_bottom
        set replay_y $core_bottom
    }
    for {set i 0} {$i < 4} {incr i} {
        set ways [lsort -dictionary [dict get $way_macros [lindex $banks [expr {$first + $i}]]]]
        set tile_x [expr {$tiles_left + $i * ($tile_width + $tile_gap)}]
        place_macro -macro_name [lindex $ways 0] -location [list $tile_x $way_y] -orientation MY
        place_macro -macro_name [lindex $ways 1] \
            -location [list [expr {$tile_x + $way_width + $tile_channel}] $way_y] -orientation R0
    }
    place_macro -macro_name $replay -location [list $replay_x $replay_y] -orientation MY
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
