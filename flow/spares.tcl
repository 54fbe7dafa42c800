# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups and the revision ties, after global placement
# ----------------------------------------------------------------------------
#
# Sourced by place.tcl once the scan chains are stitched, so that no spare
# flip-flop stands on a chain (Frondelite-SF Specification, section 17).
#
# A group of the cells that settings.tcl lists stands at each point of a
# regular grid over each standard-cell region: the west and east columns,
# the central band between the macro bands, and each channel between two
# macros of a band. The regions are found from the core, the macros and
# their halos. Every spare input is tied to the group's tie-low cell, and
# outputs are left without load. The combinational spares, the ties and the
# tie nets are dont_touch; the spare flip-flops are left free, with their
# clock pins on core_clk as ordinary sinks of its tree.
#
# The two tie cells of each revision bit are put side by side: the placer
# leaves the unloaded one wherever it fell.

set spare_site     [[lindex [$block getRows] 0] getSite]
set spare_site_w   [$spare_site getWidth]
set spare_row_h    [$spare_site getHeight]
set spare_core     [$block getCoreArea]
set spare_halo_x   [expr {round($macro_halo_x * $dbu)}]
set spare_halo_y   [expr {round($macro_halo_y * $dbu)}]
set spare_reach_d  [expr {round($spare_reach * $dbu)}]

proc spare_um {value} {
    return [expr {$value / double($::dbu)}]
}

proc spare_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ============================================================================
# Standard-cell regions
# ============================================================================

set spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core_x0 [$spare_core xMin]
set core_y0 [$spare_core yMin]
set core_x1 [$spare_core xMax]
set core_y1 [$spare_core yMax]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

set west_edge $core_x1
set east_edge $core_x0
set band_lo   $core_y1
set band_hi   $core_y0
set south_macros {}
set north_macros {}
foreach box $spare_macros {
    lassign $box x0 y0 x1 y1
    set west_edge [expr {min($west_edge, $x0 - $spare_halo_x)}]
    set east_edge [expr {max($east_edge, $x1 + $spare_halo_x)}]
    if {$y0 < $core_mid_y} {
        lappend south_macros $box
        set band_lo [expr {min($band_lo, $y1 + $spare_halo_y)}]
    } else {
        lappend north_macros $box
        set band_hi [expr {max($band_hi, $y0 - $spare_halo_y)}]
    }
}

# name x0 y0 x1 y1, in database units
set spare_regions [list \
    [list west_column  $core_x0   $core_y0 $west_edge $core_y1] \
    [list east_column  $east_edge $core_y0 $core_x1   $core_y1] \
    [list central_band $west_edge $band_lo $east_edge $band_hi]]
foreach side {south north} macros [list $south_macros $north_macros] \
        y0 [list $core_y0 $band_hi] y1 [list $band_lo $core_y1] {
    set macros [lsort -integer -index 0 $macros]
    for {set i 1} {$i < [llength $macros]} {incr i} {
        set gap_x0 [expr {[lindex $macros [expr {$i - 1}] 2] + $spare_halo_x}]
        set gap_x1 [expr {[lindex $macros $i 0] - $spare_halo_x}]
        if {$gap_x1 - $gap_x0 >= $dbu} {
            lappend spare_regions [list ${side}_channel_$i $gap_x0 $y0 $gap_x1 $y1]
        }
    }
}

# The grid of a region: the fewest points, nx by ny, whose cells of the
# region are each within spare_reach of their centre.
proc spare_grid {width height reach} {
    set best {}
    for {set nx 1} {$nx <= 64} {incr nx} {
        set left [expr {$reach - $width / (2.0 * $nx)}]
        if {$left <= 0} {
            continue
        }
        set ny [expr {max(1, int(ceil($height / (2.0 * $left))))}]
        set count [expr {$nx * $ny}]
        if {$best eq "" || $count < [lindex $best 2]} {
            set best [list $nx $ny $count]
        }
    }
    if {$best eq ""} {
        error "spares: no grid reaches a region of $width x $height"
    }
    return $best
}

# ============================================================================
# Places to keep clear
# ============================================================================

# The credit counters' fence, with a micron around it.
set spare_keep_out {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_keep_out [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                                     [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
    }
}

# The port registers' rows: a register that a signal pin on the west or
# east edge reaches through at most two buffers keeps its row clear for
# 3 um to each side.
proc spare_port_registers {block} {
    set found {}
    set core [$block getCoreArea]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$port getBBox]
        if {[$pin xMax] > [$core xMin] && [$pin xMin] < [$core xMax]} {
            continue
        }
        set nets [list $net]
        for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
            set next {}
            foreach n $nets {
                foreach iterm [$n getITerms] {
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDFH|DFF)} $master]} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^BUF} $master]} {
                        foreach other [$inst getITerms] {
                            if {$other ne $iterm && [$other isOutputSignal] == [$iterm isInputSignal] \
                                    && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}
set spare_port_registers [spare_port_registers $block]
foreach inst $spare_port_registers {
    set box [$inst getBBox]
    lappend spare_keep_out [list [expr {[$box xMin] - 3 * $dbu}] [$box yMin] \
                                 [expr {[$box xMax] + 3 * $dbu}] [$box yMax]]
}

# ============================================================================
# Groups
# ============================================================================

set spare_clock_net [[$block findBTerm $spare_clock] getNet]
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {![dict exists $row_orient $row_y]} {
        dict set row_orient $row_y [$row getOrient]
    }
}

# Rows of a group, each at most the given width: the flip-flops first.
proc spare_rows {cells width db} {
    set rows {}
    set row {}
    set used 0
    foreach {name master_name} $cells {
        set w [[$db findMaster $master_name] getWidth]
        if {[llength $row] && $used + $w > $width} {
            lappend rows $row
            set row {}
            set used 0
        }
        lappend row [list $name $master_name $w]
        incr used $w
    }
    if {[llength $row]} {
        lappend rows $row
    }
    return $rows
}

set spare_ordered {}
foreach {name master_name} $spare_cells {
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {[string match SDF* $master_name]} {
        set spare_ordered [linsert $spare_ordered 0 $name $master_name]
    } else {
        lappend spare_ordered $name $master_name
    }
}

set group_index  0
set group_boxes  {}
set spare_count  0
set spare_area   0
foreach region $spare_regions {
    lassign $region region_name rx0 ry0 rx1 ry1
    set width  [expr {$rx1 - $rx0}]
    set height [expr {$ry1 - $ry0}]
    lassign [spare_grid $width $height $spare_reach_d] nx ny
    set row_width [expr {min(round($spare_row_width * $dbu), $width - 4 * $spare_site_w)}]
    set rows [spare_rows $spare_ordered $row_width $db]
    set group_w 0
    foreach row $rows {
        set w 0
        foreach cell $row {
            incr w [lindex $cell 2]
        }
        set group_w [expr {max($group_w, $w)}]
    }
    set group_h [expr {[llength $rows] * $spare_row_h}]
    puts [format "spares: %s %.1f x %.1f um, %d x %d groups" $region_name \
        [spare_um $width] [spare_um $height] $nx $ny]

    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set px [expr {$rx0 + ($i + 0.5) * $width / $nx}]
            set py [expr {$ry0 + ($j + 0.5) * $height / $ny}]
            # Nearest clean place, on the site and row grid, inside the region
            set placed 0
            set candidates {}
            for {set dy -40} {$dy <= 40} {incr dy} {
                for {set dx -24} {$dx <= 24} {incr dx} {
                    lappend candidates [list [expr {abs($dx) * $spare_site_w + abs($dy) * $spare_row_h}] $dx $dy]
                }
            }
            foreach candidate [lsort -integer -index 0 $candidates] {
                lassign $candidate cost dx dy
                set gx [expr {$core_x0 + $spare_site_w * round(($px - $group_w / 2.0 - $core_x0) / $spare_site_w) \
                              + $dx * $spare_site_w}]
                set gy [expr {$core_y0 + $spare_row_h * round(($py - $group_h / 2.0 - $core_y0) / $spare_row_h) \
                              + $dy * $spare_row_h}]
                set box [list $gx $gy [expr {$gx + $group_w}] [expr {$gy + $group_h}]]
                if {$gx < $rx0 || $gy < $ry0 || $gx + $group_w > $rx1 || $gy + $group_h > $ry1} {
                    continue
                }
                set clear 1
                foreach other [concat $spare_keep_out $group_boxes] {
                    if {[spare_overlaps $box $other]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error [format "spares: no clear place for a group near (%.1f, %.1f) um in %s" \
                    [spare_um $px] [spare_um $py] $region_name]
            }
            lappend group_boxes [list [expr {$gx - $dbu}] [expr {$gy - $dbu}] \
                                      [expr {$gx + $group_w + $dbu}] [expr {$gy + $group_h + $dbu}]]

            set prefix [format "spare_g%02d" $group_index]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
            $tie_net setSigType SIGNAL
            set held {}
            set y $gy
            foreach row $rows {
                set x $gx
                foreach cell $row {
                    lassign $cell name master_name w
                    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
                    $inst setOrient [dict get $row_orient $y]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                            $iterm connect $spare_clock_net
                        } else {
                            $iterm connect $tie_net
                        }
                    }
                    if {![string match SDF* $master_name]} {
                        lappend held $inst
                    }
                    incr spare_count
                    set spare_area [expr {$spare_area + double($w) * $spare_row_h}]
                    incr x $w
                }
                incr y $spare_row_h
            }
            # The tie-low cell drives the group's tie net.
            [[$block findInst ${prefix}_tie_low] findITerm L] connect $tie_net
            foreach inst $held {
                $inst setDoNotTouch 1
            }
            $tie_net setDoNotTouch 1
            incr group_index
        }
    }
}
global_connect

puts [format "spares: %d groups of %d cells, %d cells, %.1f um2, %d port registers kept clear" \
    $group_index [expr {[llength $spare_cells] / 2}] $spare_count \
    [expr {$spare_area / double($dbu) / $dbu}] [llength $spare_port_registers]]

# ============================================================================
# Revision ties
# ============================================================================

set revision_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_metal_id\.g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
        dict set revision_ties $bit $kind $inst
    }
}
if {[dict size $revision_ties] != 8} {
    error "spares: found revision ties of [dict size $revision_ties] bits, not 8"
}
set loaded_ties 0
dict for {bit ties} $revision_ties {
    if {[dict size $ties] != 2} {
        error "spares: revision bit $bit has [dict size $ties] tie cells"
    }
    set loaded {}
    set unloaded {}
    foreach kind {high low} {
        set inst [dict get $ties $kind]
        set out  [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out $iterm
            }
        }
        set net [$out getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend loaded $inst
        } else {
            lappend unloaded $inst
        }
        $inst setDoNotTouch 1
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    if {[llength $loaded] != 1} {
        error "spares: revision bit $bit has [llength $loaded] loaded tie cells"
    }
    set loaded [lindex $loaded 0]
    set unloaded [lindex $unloaded 0]
    lassign [$loaded getLocation] lx ly
    $unloaded setOrient [$loaded getOrient]
    $unloaded setLocation [expr {$lx + [[$loaded getMaster] getWidth]}] $ly
    $unloaded setPlacementStatus PLACED
    incr loaded_ties
}
puts "spares: 16 revision ties held, $loaded_ties bit nets loaded, each bit's two ties side by side"
