# ----------------------------------------------------------------------------
# picture.tcl : floorplan picture of a placed or routed block
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Display
# ============================================================================

# The display controls work only in the GUI, so openroad runs with -gui on
# an offscreen display. Wires and supply straps are left out, but the signal
# nets and pin names stay on, because the block pin markers are drawn with them.
gui::set_display_controls "*"                           visible false
gui::set_display_controls "Layers/*"                    visible true
gui::set_display_controls "Nets/Signal"                 visible true
gui::set_display_controls "Shape Types/Pins"            visible true
gui::set_display_controls "Shape Types/Pin Names"       visible true
gui::set_display_controls "Instances/Macro"             visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Labels"                 visible true

gui::set_heatmap Placement GridX      4
gui::set_heatmap Placement GridY      4
gui::set_heatmap Placement Alpha      200
gui::set_heatmap Placement ShowLegend 1

# PICTURE_MODE=spares marks the spare cell groups over the standard cells
# in place of the density map (Frondelite-SF Specification, section 17.2).
set spare_mode [expr {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "spares"}]
if {$spare_mode} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Instances/*"                 visible true
    gui::set_display_controls "Instances/Physical/*"        visible false
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group [$inst getBBox]
        }
    }
    select -type Inst -name "spare_g*" -highlight 0
    dict for {group boxes} $groups {
        set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set cx [expr {($x0 + $x1) / 2.0 / $dbu}]
        set cy [expr {($y0 + $y1) / 2.0 / $dbu}]
        add_label -position [list $cx [expr {$cy + 3}]] -size 7 "g$group"
    }
    puts "picture: [dict size $groups] spare groups marked"
}

# ============================================================================
# Labels
# ============================================================================

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_bank\[([0-9]+)\]\.u_bank\.u_way([0-9])\.} $name -> bank way]} {
        add_label -position [list $x [expr {$y + 3}]] -size 9 "bank $bank"
        add_label -position [list $x [expr {$y - 3}]] -size 9 "way $way"
    } elseif {[regexp {u_replay_([a-z]+)\.} $name -> half]} {
        add_label -position [list $x $y] -size 9 "replay $half"
    } else {
        add_label -position [list $x $y] -size 9 $name
    }
}

# Edge names sit in a margin outside the pin markers, and the legend in the
# wider east margin.
set west_margin  36
set east_margin  60
set margin       12
add_label -position [list -10 [expr {$die_y / 2}]] -anchor "right center" -size 9 "link layer"
add_label -position [list [expr {$die_x + 10}] [expr {$die_y / 2}]] -anchor "left center" -size 9 "memory controller"
add_label -position [list [expr {$die_x / 2}] [expr {$die_y + 6}]] -anchor "bottom center" -size 9 "register port and scan"

save_image -width 1200 \
    -area [list -$west_margin -$margin [expr {$die_x + $east_margin}] [expr {$die_y + $margin}]] \
    $::env(PICTURE)
