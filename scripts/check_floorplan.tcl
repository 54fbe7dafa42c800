# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/settings.tcl

set failures 0
proc verdict {ok name detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ============================================================================
# Outline and utilization at the floorplan
# ============================================================================

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $aspect_width) <= 0.02}] outline \
    [format "core %.2f x %.2f um, width over height %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# The floorplan's components are summed from its DEF text, with the sizes of
# the masters read above.
set used    0.0
set section 0
set floorplan [open $::env(FLOORPLAN_DEF)]
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set section 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$section && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {$master_name eq $tap_master} {
            continue
        }
        set master [$db findMaster $master_name]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $floorplan
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
set target      [expr {100.0 * $target_utilization}]
verdict [expr {abs($utilization - $target) <= 1.0}] utilization \
    [format "%.2f%% of the core at the floorplan with scan cells, target %.0f%%" $utilization $target]

# ============================================================================
# Macros
# ============================================================================

set way_macros    [dict create]
set replay_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        dict lappend way_macros [join [lrange [split [$inst getName] ./] 0 end-2] .] $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend replay_macros $inst
    }
}
verdict [expr {[dict size $way_macros] == 8 && [llength $replay_macros] == 2}] macro_count \
    "[dict size $way_macros] banks, [llength $replay_macros] replay macros"

# Each bank is a mirrored pair in one band, MY on the west and R0 on the
# east, so that both pin edges face the channel between them. A band's
# macros stand within a micron of the core's edge.
set edge_tolerance [expr {round(1.0 * $dbu)}]
set north 0
set south 0
dict for {bank ways} $way_macros {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ways]
    lassign $pair west east
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set ok [expr {[llength $ways] == 2 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0"
                  && [[$west getBBox] yMin] == [[$east getBBox] yMin]
                  && abs($channel - $tile_channel) <= 0.5}]
    verdict $ok "tile $bank" [format "%s and %s, channel %.2f um" [$west getOrient] [$east getOrient] $channel]
    if {abs([[$west getBBox] yMax] - [$core yMax]) <= $edge_tolerance} {
        incr north
    } elseif {abs([[$west getBBox] yMin] - [$core yMin]) <= $edge_tolerance} {
        incr south
    }
}
verdict [expr {$north == 4 && $south == 4}] bands "$north tiles on the north edge, $south on the south edge"

foreach replay $replay_macros {
    set east_of_tiles 1
    foreach inst [concat {*}[dict values $way_macros]] {
        if {[[$inst getBBox] yMin] == [[$replay getBBox] yMin] || [[$inst getBBox] yMax] == [[$replay getBBox] yMax]} {
            if {[[$inst getBBox] xMax] > [[$replay getBBox] xMin]} {
                set east_of_tiles 0
            }
        }
    }
    verdict [expr {[$replay getOrient] eq "MY" && $east_of_tiles}] "replay [$replay getName]" \
        "[$replay getOrient], pins facing east, east of its band's tiles: $east_of_tiles"
}

# ============================================================================
# Keep-outs
# ============================================================================

# No row and no placed cell may enter a macro or its halo.
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set intruders 0
foreach macro [concat {*}[dict values $way_macros] $replay_macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr intruders
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set b [$inst getBBox]
    foreach macro [concat {*}[dict values $way_macros] $replay_macros] {
        set m [$macro getBBox]
        if {[$b xMin] < [$m xMax] && [$b xMax] > [$m xMin] && [$b yMin] < [$m yMax] && [$b yMax] > [$m yMin]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keep_outs \
    [format "%d rows or cells within %.2f x %.2f um of a macro" $intruders $macro_halo_x $macro_halo_y]

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
set core_clk_offset ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -glob -- $name {
        w_*     { set ok [expr {[$box xMin] == [$die xMin] && $layer in $side_pin_layers}] }
        e_*     { set ok [expr {[$box xMax] == [$die xMax] && $layer in $side_pin_layers}] }
        default { set ok [expr {[$box yMax] == [$die yMax] && $layer in $north_pin_layers}] }
    }
    if {!$ok} {
        lappend misplaced "$name ($layer)"
    }
    if {$name eq "core_clk"} {
        set core_clk_offset [microns [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]
    }
}
verdict [expr {[llength $misplaced] == 0}] pins \
    "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"
verdict [expr {$core_clk_offset ne "" && $core_clk_offset <= 1.0}] core_clk_pin \
    "[format %.2f $core_clk_offset] um from the middle of the north edge"

# ============================================================================
# Layers
# ============================================================================

lassign [split $signal_layers -] lowest_signal highest_signal
set tech [$db getTech]
set top_level [[$tech findLayer $highest_signal] getRoutingLevel]
verdict [expr {$highest_signal eq "M7" && [[$tech findLayer $lowest_signal] getRoutingLevel] >= 1}] \
    signal_layers "routing from $lowest_signal to $highest_signal"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                lappend supply_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers}] supply_layers "supply wires on $supply_layers"

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr high_pins
                }
            }
        }
    }
}
verdict [expr {$high_pins == 0}] signal_pins "$high_pins signal pins above $highest_signal"

# ============================================================================
# Threshold voltages
# ============================================================================

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_master} {
        continue
    }
    incr cells
    incr slvt [string match *_SL $master]
}
verdict [expr {$slvt <= 0.35 * $cells}] slvt_share \
    [format "%d of %d cells (%.1f%%), at most 35%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ============================================================================
# Scan chains
# ============================================================================

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan cells by clock, through buffers and clock gates
proc cells_of_clock {block port} {
    set found   [dict create]
    set pending [list [[$block findBTerm $port] getNet]]
    set seen    [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set found [$inst getName] 1
            } elseif {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The next scan input or scan output port behind a net, through buffers
proc next_in_chain {net} {
    set pending [list $net]
    set found   {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set core_cells [cells_of_clock $block core_clk]
set reg_cells  [cells_of_clock $block reg_clk]
set chained    [dict create]
set lengths    {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set domain   [expr {$chain < $core_chain_count ? $core_cells : $reg_cells}]
    set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length   0
    set foreign  0
    set last     ""
    set problem  ""
    while 1 {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set problem "branches or breaks after $length cells"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} {
                set problem "ends at $next"
            }
            break
        }
        set last [$next getName]
        if {[dict exists $chained $last]} {
            set problem "loops at $last"
            break
        }
        dict set chained $last 1
        incr length
        incr foreign [expr {![dict exists $domain $last]}]
        set net [[$next findITerm QN] getNet]
    }
    if {$problem eq "" && [string match *.stage1* $last]} {
        set problem "ends on the synchronizer stage $last"
    }
    if {$problem eq "" && $foreign} {
        set problem "$foreign cells on another clock"
    }
    if {$problem eq "" && $length == 0} {
        set problem "is empty"
    }
    lappend lengths $length
    verdict [expr {$problem eq ""}] "chain $chain" "$length cells [expr {$problem eq {} ? {} : $problem}]"
}

# The spare flip-flops of the spare groups stand on no chain; they are
# listed by name, and none may be on a chain.
set scan_cells 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_g\d+_dff_\d+$} [$inst getName]]} {
        lappend spare_flops [$inst getName]
    } else {
        incr scan_cells
    }
}
set chained_spares [llength [lmap name $spare_flops { expr {[dict exists $chained $name] ? $name : [continue]} }]]
verdict [expr {$scan_cells == [dict size $chained] && $chained_spares == 0}] scan_cells \
    "[dict size $chained] of $scan_cells scan cells in chains of [join $lengths {, }], $chained_spares spare flip-flops on a chain"
puts "check_floorplan: [llength $spare_flops] spare flip-flops on no chain: [join $spare_flops { }]"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
