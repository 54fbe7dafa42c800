# ----------------------------------------------------------------------------
# views.tcl : abstract and supply netlist of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work

read_db $final_dir/$design_name.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef -bloat_occupied_layers $work_dir/$design_name.occupied.lef

# Above the signal and clock layers the block holds only its supply mesh, but
# the abstract blocks those layers over the whole die. They are opened again,
# and the mesh stays blocked on each of them that carries no supply pin, so
# the top can route between the straps.
set top_level 0
foreach range [list $signal_layers $clock_layers] {
    set top_name  [lindex [split $range -] end]
    set top_level [expr {max($top_level, [[$tech findLayer $top_name] getRoutingLevel])}]
}
set mesh_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend mesh_layers [$layer getName]
    }
}

set abstract [open $work_dir/$design_name.occupied.lef]
set lines    [split [string trimright [read $abstract]] \n]
close $abstract

set supply_pin_layers {}
set in_supply_pin 0
foreach line $lines {
    if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
        set in_supply_pin 1
    } elseif {[regexp {^\s*END (\S+)} $line]} {
        set in_supply_pin 0
    } elseif {$in_supply_pin && [regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        lappend supply_pin_layers $layer_name
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]

set mesh_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in $mesh_layers && $layer_name ni $supply_pin_layers} {
                dict lappend mesh_shapes $layer_name [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}

set abstract [open $views_dir/$design_name.lef w]
set in_obs     0
set skip_layer 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        dict for {layer_name shapes} $mesh_shapes {
            puts $abstract "    LAYER $layer_name ;"
            puts $abstract [join $shapes \n]
        }
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        set skip_layer [expr {$layer_name in $mesh_layers}]
    }
    if {!($in_obs && $skip_layer)} {
        puts $abstract $line
    }
}
close $abstract

# ============================================================================
# Checks of the abstract
# ============================================================================

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set abstract [open $views_dir/$design_name.lef]
set text [read $abstract]
close $abstract
set lef_signal_pins [regexp -all {USE SIGNAL ;} $text]
set lef_supply_pins [regexp -all {USE (POWER|GROUND) ;} $text]
set obstructed {}
regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
foreach {match layer_name} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
    lappend obstructed $layer_name
}

puts "views: abstract [format %.2f [expr {[[$block getDieArea] dx] / double($dbu)}]] x\
    [format %.2f [expr {[[$block getDieArea] dy] / double($dbu)}]] um, $lef_signal_pins signal pins\
    of $signal_ports ports, $lef_supply_pins supply pins on [join $supply_pin_layers {, }]"
puts "views: obstructions on [join $obstructed {, }]"
foreach {match net body} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION INOUT ;\n    USE (?:POWER|GROUND) ;(.*?)\n  END \1} $text] {
    puts "views: $net pin of [regexp -all {RECT} $body] straps"
}
dict for {layer_name shapes} $mesh_shapes {
    puts "views: $layer_name blocked under [llength $shapes] mesh straps only"
}
# Each mesh layer must stand in the abstract, as supply pins or as blocked straps
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend grid_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
}
set missing_mesh {}
foreach layer_name $mesh_layers {
    if {$layer_name ni $grid_layers} {
        continue
    }
    if {$layer_name ni $supply_pin_layers && ![dict exists $mesh_shapes $layer_name]} {
        lappend missing_mesh $layer_name
    }
}
if {$lef_signal_pins != $signal_ports || $lef_supply_pins < 2 || [llength $missing_mesh]} {
    error "views: the abstract lacks pins, or the mesh on [join $missing_mesh {, }]"
}

# ============================================================================
# Netlist with supplies
# ============================================================================

# The same cells as the final netlist, so the two differ only in the supply
# ports and pins.
write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $fill_cells] \
    $views_dir/${design_name}_supply.v
